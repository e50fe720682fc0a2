# ============================================================================
# global_place.tcl : top global placement, port buffers and repair
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Past an overflow of about 0.25 the placer diverges here (GPL-0305), with
# or without its timing and routability modes, so it stops at 0.3 and the
# detailed placer legalizes the rest.
global_placement \
  -timing_driven \
  -overflow  0.3 \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  1 \
  -pad_right 1

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# A coefficient pin lies on the south edge under a south engine, where there
# are no rows. Its buffer is moved into the spine straight above the pin, and
# the wire from there down to the pin is kept from repair. Otherwise repair
# strings buffers across the engine, and legalization drags them into the
# west column.
set spine_bottom 0
foreach inst [macro_instances] {
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set spine_bottom [expr {$spine_bottom + [dbu 1.08]}]

set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match coef_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      set box [$bterm getBBox]
      $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth] / 2}] $spine_bottom
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "global_place: $moved coefficient port buffers moved into the spine"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Tie cells and design repair
# ----------------------------------------------------------------------------
# One tie cell drove the fixed AXI and count bits and three engine pins of
# every engine across the die, 68 loads and 3 ns of slew (run 13). Each
# load now gets a tie cell of its own beside it.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2 $port
}

# Nets of 60 to 120 loads on the spine met the slew limit on placement
# estimates and missed it by up to 340 ps once routed (run 13). Repair keeps
# to 32 loads a net and a fifth of the slew and capacitance limits in hand.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
lift_cells_off_engines
global_connect

save_stage $::env(OUTPUT_DB)
