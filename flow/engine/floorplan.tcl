# ============================================================================
# floorplan.tcl : engine outline, macro columns and spine pins
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl

read_verilog $::env(NETLIST)
link_design cdec_engine
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core margin of 2.16 um is a common multiple of the row height (0.27) and
# the M4 pitch (0.048), so macros placed on that grid keep their pins on track.
set die_width   $::env(ENGINE_WIDTH)
set die_height  $::env(ENGINE_HEIGHT)
set margin      2.16

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
# Pins are on the left edge of every macro in R0 and on the right edge in MY.
# West to east: side column (MY), channel W1, pair W (R0 | MY), centre channel
# with the decision loop, pair E (R0 | MY), channel E1, side column (R0). The
# free width is shared 1:2:1 between W1, the centre and E1.
set regfile_width  8.36
set ram_width      16.72
set core_left      $margin
set core_right     [expr {$die_width - $margin}]
set core_top       [expr {$die_height - $margin}]
set macro_width    [expr {2 * $regfile_width + 2 * $ram_width + $ram_width + $regfile_width}]
set side_channel   [expr {($core_right - $core_left - $macro_width) / 4.0}]

set west_column_x  $core_left
set pair_w_x       [snap_x [expr {$west_column_x + $regfile_width + $side_channel}]]
set pair_w_my_x    [snap_up_x [expr {$pair_w_x + $ram_width}]]
set east_column_x  [snap_down_x [expr {$core_right - $regfile_width}]]
set pair_e_my_x    [snap_down_x [expr {$east_column_x - $side_channel - $ram_width}]]
set pair_e_x       [snap_down_x [expr {$pair_e_my_x - $regfile_width}]]

# Stack rows sit on a 2.16 um grid. Everything stays below a 20 um band under
# the spine edge, which holds the port registers and the fetch FIFO. The pairs
# are centred on the free height, with the token caches in the middle unless
# the Pareto table below them would leave the core.
set band_depth  20.0
set stack_top   [expr {$core_top - $band_depth}]
set row_pitch   [expr {16 * 2.16}]
set row_0       $margin
set row_1       [expr {$row_0 + $row_pitch}]
set row_2       [expr {$row_1 + $row_pitch}]
set middle      [expr {($margin + $stack_top) / 2.0}]
set ram_y       [snap_row [expr {$middle - 42.0}]]
set token_y     [snap_row [expr {$middle - 14.0}]]
set pareto_y    [expr {max($margin, [snap_row [expr {$token_y - 42.0 - 1.08}] down])}]
set token_y     [expr {max($token_y, $pareto_y + 20 * 2.16)}]

# Token caches and the Pareto table face the centre channel, the probability
# and scan tables face W1 and E1, and the counts and above_nz stand at the
# sides, in order of their read budgets.
set macro_plan [list \
  {u_count0    fakeregfile_128x64 west_column_x row_0    MY} \
  {u_count1    fakeregfile_128x64 west_column_x row_1    MY} \
  {u_count2    fakeregfile_128x64 west_column_x row_2    MY} \
  {u_prob      fakeram_256x128    pair_w_x      ram_y    R0} \
  {u_pareto    fakeram_256x64     pair_w_my_x   pareto_y MY} \
  {u_token0    fakeregfile_64x64  pair_w_my_x   token_y  MY} \
  {u_token1    fakeregfile_64x64  pair_e_x      token_y  R0} \
  {u_scan      fakeram_256x128    pair_e_my_x   ram_y    MY} \
  {u_count3    fakeregfile_128x64 east_column_x row_0    R0} \
  {u_count4    fakeregfile_128x64 east_column_x row_1    R0} \
  {u_above_nz  fakeregfile_64x64  east_column_x row_2    R0} \
]

foreach entry $macro_plan {
  lassign $entry unit master x_name y_name orient
  set inst [find_macro $master $unit]
  place_macro -macro_name [$inst getName] \
    -location [list [set $x_name] [set $y_name]] -orientation $orient
  $inst setPlacementStatus FIRM
}
check_all_macros_placed

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop 2.16 um short of each macro side, which is the escape channel of
# a pin edge, and 1.08 um above and below. The same area is held by a hard
# blockage, so the keep-out stays when rows are rebuilt.
set keepout_x 2.16
set keepout_y 1.08
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y
foreach inst [macro_instances] {
  add_macro_keepout $inst $keepout_x $keepout_y
}

# ----------------------------------------------------------------------------
# Spine pins
# ----------------------------------------------------------------------------
# Every engine pin is on the north edge, which faces the spine in both rows of
# the top. The clock pin is placed first at the middle of the edge, so every
# copy offers it at the same place to the clock trunk. It is one wire wide
# (0.024 um): at the top, the detailed router finds no access point on a
# 0.048 um pin (DRT-0073), while a 0.024 um pin of any length is reached.
set clock_x [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.576} -force_to_die_boundary

set pin_groups [list \
  [list {test_* core_rst_n}  0.06 0.14] \
  [list {bist_*}             0.14 0.24] \
  [list {config_*}           0.24 0.42] \
  [list {fetch_*}            0.42 0.49] \
  [list {coef_*}             0.51 0.74] \
  [list {count_*}            0.74 0.96] \
]
foreach group $pin_groups {
  lassign $group patterns start end
  set names {}
  foreach pattern $patterns {
    lappend names {*}[get_ports $pattern]
  }
  set_io_pin_constraint -pin_names $names \
    -region top:[expr {$start * $die_width}]-[expr {$end * $die_width}]
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sixteen rows (4.32 um) under the spine edge take the port registers at
# about 12% fill, so each one starts within a few microns of its pin.
set port_registers [port_register_instances]
place_port_registers $port_registers 16
puts "floorplan: [dict size $port_registers] port registers seeded under their pins"

save_stage $::env(OUTPUT_DB)
