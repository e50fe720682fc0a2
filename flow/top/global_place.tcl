# ============================================================================
# global_place.tcl : top global placement, port buffers and repair
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# INPUT_BUFFER_CELL gives the input ports a buffer of that cell instead of
# the smallest. The AXI read data buffers are BUFx2 beside the pins, and in
# run 21 one drove 61 fF of wire that the router had led round the west
# column, with 395 ps of slew and 531 ps in the hold buffer after it.
proc buffer_all_ports {} {
  if {[info exists ::env(INPUT_BUFFER_CELL)] && $::env(INPUT_BUFFER_CELL) ne ""} {
    buffer_ports -inputs -buffer_cell $::env(INPUT_BUFFER_CELL)
    buffer_ports -outputs
  } else {
    buffer_ports
  }
}

# A coefficient pin lies on the south edge under a south engine, where there
# are no rows. Its buffer is moved into the spine straight above the pin, and
# the wire from there down to the pin is kept from repair. Otherwise repair
# strings buffers across the engine, and legalization drags them into the
# west column.
proc move_coef_buffers {status} {
  set spine_bottom 0
  foreach inst [macro_instances] {
    if {[$inst getOrient] eq "R0"} {
      set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set spine_bottom [expr {$spine_bottom + [dbu 1.08]}]

  set moved {}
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
        $buffer setPlacementStatus $status
        lappend moved $buffer
      }
    }
    set_dont_touch [get_nets [$net getName]]
  }
  puts "global_place: [llength $moved] coefficient port buffers moved into the spine"
  return $moved
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Past an overflow of about 0.25 the placer diverges here (GPL-0305), with
# or without its timing and routability modes, so it stops at 0.3 and the
# detailed placer legalizes the rest.
#
# With COEF_BUFFERS_FIRST the port buffers come before the placer, and the
# coefficient buffers stand fixed in the spine while it runs. Placed after
# them, the logic that drives a coefficient pin was drawn towards the pin on
# the south edge: under engine 0 the nearest rows are the west column's, and
# in run 21 engine 0's output multiplexers stood there 50 um below their
# buffers, 298 ps short of the output budget at SS.
set coef_first [expr {[info exists ::env(COEF_BUFFERS_FIRST)] && $::env(COEF_BUFFERS_FIRST)}]
if {$coef_first} {
  buffer_all_ports
  set coef_buffers [move_coef_buffers FIRM]
}

global_placement \
  -timing_driven \
  -overflow  0.3 \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  1 \
  -pad_right 1

if {$coef_first} {
  foreach buffer $coef_buffers {
    $buffer setPlacementStatus PLACED
  }
} else {
  estimate_parasitics -placement
  buffer_all_ports
  move_coef_buffers PLACED
}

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
