# ============================================================================
# floorplan.tcl : top die, engine rows, spine and edge pins
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl

read_verilog $::env(NETLIST)
link_design cdec_top
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# Engine e stands in column e / 2, the even one in the south row (R0) and the
# odd one in the north row (MX), so both pin edges face the spine.
set engines {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "cdec_engine"} {
    if {![regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: engine [$inst getName] has no index in its name"
    }
    dict set engines $index $inst
  }
}
set engine_count [dict size $engines]
set column_count [expr {($engine_count + 1) / 2}]
if {$engine_count < 6 || $engine_count > 8} {
  error "floorplan: $engine_count engines, 6 to 8 expected"
}

set engine_master [[dict get $engines 0] getMaster]
set engine_width  [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set west_column $::env(TOP_WEST_COLUMN)
set spine       $::env(TOP_SPINE)
set channel     $::env(TOP_CHANNEL)
set die_width   [expr {$west_column + $column_count * $engine_width + ($column_count - 1) * $channel}]
set die_height  [expr {2 * $engine_height + $spine}]

# Both sides are rounded up to 2.16 um, so rows and tracks line up with the
# engines' own grid. The spine and the east edge take the rounding.
set die_width   [expr {ceil($die_width / 2.16 - 1e-6) * 2.16}]
set die_height  [expr {ceil($die_height / 2.16 - 1e-6) * 2.16}]
puts [format "floorplan: %d engines in %d columns, die %.2f x %.2f um, aspect %.2f" \
  $engine_count $column_count $die_width $die_height [expr {$die_width / $die_height}]]

# Rows cover the die but for 1.08 um at the north and south edges, where the
# rails would get no via, and are cut at the engines below. That leaves rows
# in the west column and the spine alone.
set edge 1.08
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge $die_width [expr {$die_height - $edge}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The engines reach the die edge, past the core, so they are placed in the
# database directly. Their origins stay on the 2.16 um grid.
set north_y [expr {$die_height - $engine_height}]
dict for {index inst} $engines {
  set column [expr {$index / 2}]
  set x [expr {$west_column + $column * ($engine_width + $channel)}]
  if {$index % 2} {
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $north_y]
  } else {
    $inst setOrient R0
    $inst setLocation [dbu $x] 0
  }
  $inst setPlacementStatus FIRM
}
check_all_macros_placed

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows keep the engines' own keep-out of 2.16 um beside and 1.08 um above and
# below each engine, which leaves 12.96 um of rows in the spine. The vertical
# channels carry power and spacing only.
cut_rows -halo_width_x 2.16 -halo_width_y 1.08
for {set column 1} {$column < $column_count} {incr column} {
  set x1 [expr {$west_column + $column * ($engine_width + $channel) - $channel}]
  foreach {y1 y2} [list 0 $engine_height $north_y $die_height] {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu [expr {$x1 + $channel}]] [dbu $y2]
  }
}

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------
# The clock enters at the spine's height, where its trunk starts. Pin
# shapes on M6 and M7 are 96 nm wide, because the deck refuses an even
# multiple of the 32 nm minimum width there (M6.W.3, M7.W.3).
set spine_middle [expr {$engine_height + $spine / 2.0}]
place_pin -pin_name core_clk -layer M6 -location [list 0 $spine_middle] \
  -pin_size {0.576 0.096} -force_to_die_boundary

# The raw reset gates every valid and ready output, the coefficient valids
# on the south edge too, so it enters at the south end of the west edge.
place_pin -pin_name core_rst_n -layer M4 -location [list 0 4.32] \
  -pin_size {0.576 0.048} -force_to_die_boundary

# Both groups lie as near the spine as the edge allows, so that the read
# data and the configuration and count wires enter the spine's west end
# directly. With the AXI pins over 60 um beside the north engine, their
# wires filled the west column and six in seven of the router's markers lay
# there (run 12). AXI takes the spine's north half and 25 um above it, the
# other groups its south half and the edge below. On M4 at two tracks a
# pin, 31 um of edge holds the 322 AXI pins and 22 um the 230 others.
set spine_bottom $engine_height
set spine_top    [expr {$engine_height + $spine}]
set_io_pin_constraint -pin_names [get_ports axi_*] \
  -region left:[expr {$spine_middle - 2.0}]-[expr {$spine_top + 25.0}]
set_io_pin_constraint -pin_names [concat [get_ports config_*] [get_ports count_*] [get_ports test_*]] \
  -region left:[expr {$spine_bottom - 40.0}]-[expr {$spine_middle - 3.0}]

# The coefficient streams leave on the south edge on M7, across the south
# engine of their own column, the even engine in the column's west half.
# The pin placer sees the engine's edge as blocked on every layer, so these
# pins are placed one by one, 6 M7 tracks (0.384 um) apart. A pin under an
# M7 strap of the grid would leave its wire no track down to the spine, so
# the positions that the straps and their spacing cover are skipped.
lassign $::env(TOP_M7_STRAPS) strap_offset strap_width strap_spacing strap_pitch
set strap_start [expr {$strap_offset - $strap_spacing}]
set strap_end   [expr {$strap_offset + 2 * $strap_width + 2 * $strap_spacing}]
set coef_pitch  0.384
for {set index 0} {$index < $engine_count} {incr index} {
  set column [expr {$index / 2}]
  set x [expr {$west_column + $column * ($engine_width + $channel) + ($index % 2) * $engine_width / 2.0 + 4.0}]
  set names [list "coef_valid\[$index\]" "coef_ready\[$index\]"]
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend names "coef_data\[$bit\]"
  }
  foreach name $names {
    while {1} {
      set phase [expr {fmod($x, $strap_pitch)}]
      if {$phase < $strap_start || $phase > $strap_end} {
        break
      }
      set x [expr {$x + $coef_pitch}]
    }
    place_pin -pin_name $name -layer M7 -location [list $x 0] -pin_size {0.096 0.576} -force_to_die_boundary
    set x [expr {$x + $coef_pitch}]
  }
}
# The west edge takes M4 only: M6 carries a supply strap pair every 5.4 um,
# and a pin placed under one shorts to it.
place_pins -hor_layers M4 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

save_stage $::env(OUTPUT_DB)
