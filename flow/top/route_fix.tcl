# ============================================================================
# route_fix.tcl : ECO on the routed layout with the untouched wires kept
# ============================================================================
# The detailed route can end with a few violations that its later passes do
# not resolve (run 16: a short on M2 and an M3 spacing miss, held from the
# twelfth pass to the 28th). This stage mends them on the routed database,
# and with FIX_REPAIR = 1 it also repairs slew, setup and hold on the
# parasitics extracted from the routed wires. Every other wire stays:
#
# - with FIX_REPAIR, the resizer works on the extracted parasitics, with
#   placement estimates for the nets that it makes or changes; the cells
#   that it leaves alone are locked while the new and resized ones are
#   legalized, so that no other cell moves;
# - without the other wires held (FIX_HOLD = 0, below), the cell whose
#   signal pin lies nearest each violation of the first route moves along
#   its row to the nearest free place (flow/common/route_violations.tcl;
#   FIX_MOVE_CELLS);
# - the nets at each violation and the nets of every new, moved or resized
#   cell lose their wires; without the other wires held, so does every net
#   whose saved guides come within FIX_MARGIN um of a violation (on M1 to
#   M4) or of such a cell (on M1 and M2; FIX_NEIGHBOURS and
#   FIX_CELL_NEIGHBOURS);
# - the global route is mended for the changed nets (global_route
#   -start_incremental and -end_incremental; in a fresh session it routes
#   them without the other nets' usage), and the detailed route routes the
#   nets without wires along their guides, with every other wire in place.
#   The router reroutes any regular net near its work (run 18: 4,868
#   violations on M1 to M7 after the first pass of a 407-net route), so
#   every other routed net is held as a special net for the route
#   (flow/common/hold_wires.tcl), its pins disconnected, and is given its
#   own wire, guides and pins back afterwards. FIX_HOLD = 0 routes without
#   holding them, as run 18 did.
#
# The detailed route can stop in its pin access with DRT-1231 on a pin of a
# net whose wires were kept (run 17). The stage then writes that net to
# FIX_NET_FILE and exits with code 3, and the make rule runs it again with
# that net's wires removed as well. A layout whose first route ended clean
# and that needs no repair passes through unchanged.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/route_violations.tcl
# Held nets lose their pins for the route, so that the router's pin access
# treats them as other nets' obstacles (with their pins kept, the router
# stopped in writing access points back to the database, signal 11).
set ::hold_disconnect 1
source $::env(FLOW_DIR)/common/hold_wires.tcl
load_stage $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set margin [dbu [expr {[info exists ::env(FIX_MARGIN)] ? $::env(FIX_MARGIN) : 1.0}]]
set repair [expr {[info exists ::env(FIX_REPAIR)] && $::env(FIX_REPAIR)}]
set hold [expr {![info exists ::env(FIX_HOLD)] || $::env(FIX_HOLD)}]
# Nets near the changed cells lose their wires only on request when the
# other wires are held; near the violations they always do.
set cell_neighbours [expr {[info exists ::env(FIX_CELL_NEIGHBOURS)] ? $::env(FIX_CELL_NEIGHBOURS) : !$hold}]
# With the other wires held, the nets near the violations lose their wires
# only on request too: run 16's two violations lie in the west column, and
# the 329 nets whose guides come within 1 um of them could not all be routed
# again around held wires (2,719 violations after two passes). Instead the
# route runs in rounds: this stage's route is the first, and each later
# round (flow/top/route_round.tcl, which the make rule runs in a session of
# its own, since a second route in one session reuses the router's state
# from the first) routes the nets that the previous round's violations
# name, with all other wires held.
# Moving the cell at a violation, which serves a route that may move its
# neighbours, made it worse with them held (run 19: 2 violations, 9 nets,
# 211 violations after the first pass against 9 unmoved), so with the other
# wires held no cell moves unless FIX_MOVE_CELLS = 1.
set move_cells [expr {[info exists ::env(FIX_MOVE_CELLS)] ? $::env(FIX_MOVE_CELLS) : !$hold}]
# A new or resized cell lands under wires that were routed over free sites,
# and with those wires held its pins may have no way in. FIX_OVER_CELLS = 1
# takes the wires of the nets with a wire on M1 or M2, or a via from them,
# over such a cell grown by FIX_OVER_MARGIN um (default 0.05) too. It is
# off by default: on run 16's repair (300 cells) it took 1,202 nets more,
# and the first pass left 10,135 violations, against 4,299 without it
# (run 19).
set over_cells [expr {[info exists ::env(FIX_OVER_CELLS)] ? $::env(FIX_OVER_CELLS) : 0}]
set over_margin [dbu [expr {[info exists ::env(FIX_OVER_MARGIN)] ? $::env(FIX_OVER_MARGIN) : 0.05}]]
set neighbours [expr {[info exists ::env(FIX_NEIGHBOURS)] ? $::env(FIX_NEIGHBOURS) : !$hold}]
set round_iter [expr {!$hold ? $::env(ROUTE_END_ITER) : ([info exists ::env(FIX_ROUND_ITER)] ? $::env(FIX_ROUND_ITER) : 10)}]

# FIX_PORT_BUFFERS = 1 moves the buffer of each output port whose input
# wire spans more than FIX_PORT_SPAN um (default 20), and through which the
# way from the driver to the port is a detour (below), from its driver to
# the nearest free place beside that driver, so that the long wire is
# driven by the buffer with a sharp input. On the run 16 top engine 0's
# coefficient outputs leave their multiplexers in the west column, 50 um
# below the spine, and run to buffers in the spine and from there over
# the engine to the die's south edge (59 fF into the buffer, 0.39 ns in
# it, output setup -296.7 ps at SS, run 20).
set port_buffers [expr {[info exists ::env(FIX_PORT_BUFFERS)] && $::env(FIX_PORT_BUFFERS)}]
set port_span [dbu [expr {[info exists ::env(FIX_PORT_SPAN)] ? $::env(FIX_PORT_SPAN) : 20}]]
set port_detour [expr {[info exists ::env(FIX_PORT_DETOUR)] ? $::env(FIX_PORT_DETOUR) : 1.5}]
set port_slack [expr {[info exists ::env(FIX_PORT_SLACK)] ? $::env(FIX_PORT_SLACK) : 0}]

# FIX_SLEW_DRIVERS = 1 gives the buffer or inverter that drives each pin
# over its slew limit on the extracted parasitics a stronger master of the
# same kind (BUFx6f or INVx6 in the same threshold voltage, from smaller
# ones), at the nearest free place to where it stands. On the run 16 top
# the slew misses lie on axi_rdata nets that the router detoured, where a
# BUFx2 drives up to 76 fF (run 17).
set slew_drivers [expr {[info exists ::env(FIX_SLEW_DRIVERS)] && $::env(FIX_SLEW_DRIVERS)}]

set violations [read_route_violations $::env(FIX_DRC_REPORT)]
puts "route fix: [llength $violations] violations in the first route's report"
if {[llength $violations] == 0 && !$repair && !$port_buffers && !$slew_drivers
    && ![info exists ::env(FIX_CHAIN_FILE)] && ![info exists ::env(FIX_PORT_DELAY_WINDOW)]} {
  save_stage $::env(OUTPUT_DB)
  exit 0
}

proc report_state {when} {
  puts "route fix: timing $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/fix_electrical_$when.rpt
  set count 0
  set f [open $::report_dir/fix_electrical_$when.rpt]
  foreach line [split [read $f] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $f
  puts "route fix: $count slew and capacitance violations $when"
}

# The nets that lose their wires, and the boxes near which other nets lose
# theirs too.
set nets [dict create]
set boxes {}
proc add_net {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::nets [$net getName] $net
  }
}
set cell_boxes {}
proc add_inst {inst} {
  set box [$inst getBBox]
  lappend ::cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$::cell_neighbours} {
    lappend ::boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2]
  }
  foreach iterm [$inst getITerms] {
    add_net [$iterm getNet]
  }
}

set_route_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair on the extracted parasitics
# ----------------------------------------------------------------------------
# Timing on the parasitics extracted from the routed wires, for the repair
# and for the choice of port buffers.
#
# FIX_SPEF names parasitics extracted from the input database in a session
# of their own (flow/common/spef.tcl). Without it the stage extracts them
# itself, which drops the wires' patches from the database that it saves
# (run 23: a layout saved after extract_parasitics failed sign-off's
# routing check on 21,837 M2 minimum-area violations), so a stage that
# repairs a layout for sign-off names the file. With the file the
# constraints are read again, so that the port budgets count from the mean
# clock arrival on the extracted wires, as sign-off's do.
set edits [expr {[info exists ::env(FIX_CHAIN_FILE)] || [info exists ::env(FIX_PORT_DELAY_WINDOW)]}]
if {$repair || $port_buffers || $slew_drivers || $edits} {
  if {[info exists ::env(FIX_SPEF)]} {
    if {![file exists $::env(FIX_SPEF)]} {
      error "route fix: FIX_SPEF $::env(FIX_SPEF) does not exist"
    }
    read_spef $::env(FIX_SPEF)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $report_dir/fix.spef
    read_spef $report_dir/fix.spef
  }
}
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
# ----------------------------------------------------------------------------
# Scan chain heads and early port registers
# ----------------------------------------------------------------------------
# FIX_CHAIN_FILE: each scan chain whose first flop lies more than
# FIX_CHAIN_WINDOW ps (default 50) from the mean clock arrival at the slow
# corner starts on the flop nearest the mean instead
# (flow/top/port_registers.tcl), ahead of the hold repair, which pads the
# new scan paths; the chains go to FIX_CHAIN_OUT in the new order.
if {[info exists ::env(FIX_CHAIN_FILE)]} {
  source $::env(FLOW_DIR)/top/port_registers.tcl
  set window [expr {[info exists ::env(FIX_CHAIN_WINDOW)] ? $::env(FIX_CHAIN_WINDOW) : 50}]
  foreach net [move_chain_heads $::env(FIX_CHAIN_FILE) $::env(FIX_CHAIN_OUT) $window] {
    add_net $net
  }
}
# FIX_PORT_DELAY_WINDOW: the port registers whose clock arrives more
# than that many ps before the mean at the slow corner get delay buffers
# ahead of their clock pins, one for each FIX_PORT_DELAY_STEP ps (default
# 18) beyond it (flow/top/port_registers.tcl).
if {[info exists ::env(FIX_PORT_DELAY_WINDOW)]} {
  source $::env(FLOW_DIR)/top/port_registers.tcl
  set step [expr {[info exists ::env(FIX_PORT_DELAY_STEP)] ? $::env(FIX_PORT_DELAY_STEP) : 18}]
  foreach net [delay_early_port_registers $::env(FIX_PORT_DELAY_WINDOW) $step] {
    add_net $net
  }
}
if {$repair} {
  # A buffer that the repair takes out leaves its nets joined with no cell
  # of theirs changed, so the nets of every cell are noted first.
  foreach inst [$block getInsts] {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    dict set before_nets [$inst getName] $names
  }
  report_state before
  est::set_parasitics_src placement
  if {[info exists ::env(MAX_FANOUT)]} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
  }
  # The nets that the repair makes are timed on placement estimates, so
  # setup and hold keep small margins for their wires.
  set setup_margin [expr {[info exists ::env(FIX_SETUP_MARGIN)] ? $::env(FIX_SETUP_MARGIN) : 10}]
  set hold_margin [expr {[info exists ::env(FIX_HOLD_MARGIN)] ? $::env(FIX_HOLD_MARGIN) : 5}]
  # FIX_REPAIR_STEPS names the repairs (design, setup, hold), all three by
  # default; a routed layout whose only misses are a few hold endpoints
  # takes hold alone, so that few cells change.
  set steps [expr {[info exists ::env(FIX_REPAIR_STEPS)] ? $::env(FIX_REPAIR_STEPS) : "design setup hold"}]
  foreach step $steps {
    if {$step ni {design setup hold}} {
      error "route fix: unknown repair step $step in FIX_REPAIR_STEPS"
    }
  }
  # The slew and capacitance margins of the design repair, in percent
  # (FIX_DESIGN_MARGIN, default 20): a repair for sign-off's last few slew
  # misses takes a small one, so that only those nets change.
  set design_margin [expr {[info exists ::env(FIX_DESIGN_MARGIN)] ? $::env(FIX_DESIGN_MARGIN) : 20}]
  if {"design" in $steps} {
    repair_design -slew_margin $design_margin -cap_margin $design_margin
  }
  if {"setup" in $steps} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
  }
  if {"hold" in $steps} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  }
  report_state repaired
}

# ----------------------------------------------------------------------------
# Output port buffers beside their drivers
# ----------------------------------------------------------------------------
if {$port_buffers} {
  set port_moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffer {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set output $iterm
      }
    }
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer isFixed]} {
      continue
    }
    # Only a port that misses setup by FIX_PORT_SLACK ps (default 0) or more
    # on the extracted parasitics.
    set slack [get_property [get_pins [$buffer getName]/[[$output getMTerm] getName]] slack_max]
    if {$slack >= $port_slack} {
      continue
    }
    set input {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$input getITerms]] != 2 || [[$driver getMaster] isBlock]} {
      continue
    }
    set driver_box [$driver getBBox]
    set buffer_box [$buffer getBBox]
    set dx [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - ([$buffer_box xMin] + [$buffer_box xMax]) / 2)}]
    set dy [expr {abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - ([$buffer_box yMin] + [$buffer_box yMax]) / 2)}]
    # The port's own position: the buffer stays unless the way from the
    # driver through it to the port is FIX_PORT_DETOUR times (default 1.5)
    # the direct way.
    set port_box [$bterm getBBox]
    set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set bx [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
    set by [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]
    set direct [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $px) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $py)}]
    set through [expr {$dx + $dy + abs($bx - $px) + abs($by - $py)}]
    if {$dx + $dy <= $port_span || $through <= $port_detour * $direct} {
      continue
    }
    set place [free_place_near $buffer [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
                 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}] 6]
    if {[llength $place] == 0} {
      puts "route fix: no free place beside [$driver getName] for [$buffer getName] ([$bterm getName])"
      continue
    }
    puts [format "route fix: %s (%s) of %s moved %.2f um to %s, beside %s" [$buffer getName] \
            [[$buffer getMaster] getName] [$bterm getName] [expr {($dx + $dy) / 1000.0}] \
            [format "(%.3f, %.3f)" [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] [$driver getName]]
    $buffer setLocation {*}$place
    incr port_moved
  }
  puts "route fix: $port_moved port buffers moved beside their drivers"
}

# ----------------------------------------------------------------------------
# Stronger drivers at slew misses
# ----------------------------------------------------------------------------
# The instance of a pin named in the timer's report, whose names carry no
# escapes where the database's do.
proc find_report_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "route fix: no instance for the pin $name of the slew report"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "route fix: no pin $name in the design"
  }
  return $iterm
}

if {$slew_drivers} {
  set slew_report $report_dir/fix_slew_before.rpt
  report_check_types -max_slew -violators > $slew_report
  set f [open $slew_report]
  set drivers [dict create]
  set misses 0
  foreach line [split [read $f] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    incr misses
    set iterm [find_report_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  close $f
  set stronger 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind size fast vt]} {
      puts "route fix: $name ($master) drives a slew miss and is kept"
      continue
    }
    if {$size >= 6} {
      continue
    }
    set target [expr {$kind eq "BUF" ? "BUFx6f_ASAP7_75t_$vt" : "INVx6_ASAP7_75t_$vt"}]
    set new_master [[ord::get_db] findMaster $target]
    if {$new_master eq "NULL"} {
      error "route fix: no master $target"
    }
    lassign [$inst getLocation] x y
    $inst swapMaster $new_master
    set box [$inst getBBox]
    set place [free_place_near $inst [expr {$x + [$box getDX] / 2}] [expr {$y + [$box getDY] / 2}] 2]
    if {[llength $place] == 0} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts "route fix: no free place for $name as $target; kept as $master"
      continue
    }
    $inst setLocation {*}$place
    puts [format "route fix: %s %s to %s at (%.3f, %.3f)" $name $master $target \
            [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    incr stronger
  }
  puts "route fix: $misses slew misses, [dict size $drivers] drivers, $stronger made stronger"
}

# ----------------------------------------------------------------------------
# Cells at the first route's violations
# ----------------------------------------------------------------------------
# FIX_DROP_NDR = 1: a net (a clock trunk) that a violation of the first route names
# loses its non-default rule already in this first round, as later rounds
# do (ROUND_DROP_NDR in flow/top/route_round.tcl).
set drop_ndr [expr {[info exists ::env(FIX_DROP_NDR)] && $::env(FIX_DROP_NDR)}]
foreach violation $violations {
  if {$neighbours} {
    lappend boxes [list {*}[dict get $violation box] 4]
  }
  foreach name [dict get $violation nets] {
    set net [$block findNet $name]
    add_net $net
    if {$drop_ndr && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      puts "route fix: $name routes without its non-default rule [[$net getNonDefaultRule] getName]"
      $net setNonDefaultRule NULL
    }
  }
  if {$move_cells} {
    move_cell_at $violation
  }
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells, with the others locked
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] x y master
  lassign [$inst getLocation] new_x new_y
  if {$x == $new_x && $y == $new_y && $master eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$repair || $edits} {
  lift_cells_off_engines
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {$x == $new_x && $y == $new_y && $master eq [[$inst getMaster] getName]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    incr added
  }
  add_inst $inst
}
set removed 0
dict for {name net_names} $before_nets {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr removed
  foreach net_name $net_names {
    add_net [$block findNet $net_name]
  }
}
puts "route fix: $added cells added, $moved moved, $resized resized, $removed removed"

# Nets named by an earlier attempt (DRT-1231).
set net_file $::env(FIX_NET_FILE)
if {[file exists $net_file]} {
  set f [open $net_file]
  foreach name [split [string trim [read $f]] \n] {
    if {$name eq ""} {
      continue
    }
    # An entry is a net, or a pin (INSTANCE/PIN) whose net is meant.
    set net [$block findNet $name]
    set slash [string last / $name]
    if {$net eq "NULL" && $slash > 0} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      error "route fix: no net or connected pin $name in the design ($net_file)"
    }
    puts "route fix: [$net getName] named by an earlier attempt ($name)"
    add_net $net
  }
  close $f
}

# ----------------------------------------------------------------------------
# Nets near the violations and the changed cells
# ----------------------------------------------------------------------------
# The guides that the detailed route saved cover each net's wires, so a net
# counts when one of its guides lies in a gcell that a box, grown by the
# margin, touches: on M1 to M4 near a violation, and on M1 and M2 near a
# new, moved or resized cell, whose pins are on M1. (With M1 to M4 near
# the cells, the repair's 300 cells took the wires of 12,815 nets.) A
# guide spans whole gcells, so this takes a few more nets than the wires
# themselves would.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set marked [dict create]
foreach box $boxes {
  lassign $box x1 y1 x2 y2 level
  set c1 [gcell_index $grid_x [expr {$x1 - $margin}]]
  set c2 [gcell_index $grid_x [expr {$x2 + $margin}]]
  set r1 [gcell_index $grid_y [expr {$y1 - $margin}]]
  set r2 [gcell_index $grid_y [expr {$y2 + $margin}]]
  for {set c $c1} {$c <= $c2} {incr c} {
    for {set r $r1} {$r <= $r2} {incr r} {
      if {![dict exists $marked $c,$r] || [dict get $marked $c,$r] < $level} {
        dict set marked $c,$r $level
      }
    }
  }
}
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $nets [$net getName]]
      || [$net getWire] eq "NULL"} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    incr unguided
    continue
  }
  set near 0
  foreach guide $guides {
    set guide_level [[$guide getLayer] getRoutingLevel]
    if {$guide_level > 4} {
      continue
    }
    set guide_box [$guide getBox]
    set c1 [gcell_index $grid_x [$guide_box xMin]]
    set c2 [gcell_index $grid_x [expr {[$guide_box xMax] - 1}]]
    set r1 [gcell_index $grid_y [$guide_box yMin]]
    set r2 [gcell_index $grid_y [expr {[$guide_box yMax] - 1}]]
    for {set c $c1} {$c <= $c2 && !$near} {incr c} {
      for {set r $r1} {$r <= $r2} {incr r} {
        if {[dict exists $marked $c,$r] && [dict get $marked $c,$r] >= $guide_level} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      add_net $net
      break
    }
  }
}
puts "route fix: [dict size $marked] gcells marked; $unguided routed nets without saved guides are kept"

check_placement -verbose

if {$over_cells && [llength $cell_boxes]} {
  set grown {}
  foreach box $cell_boxes {
    lassign $box x1 y1 x2 y2
    lappend grown [list [expr {$x1 - $over_margin}] [expr {$y1 - $over_margin}] \
                        [expr {$x2 + $over_margin}] [expr {$y2 + $over_margin}]]
  }
  set over [nets_over_boxes $grown 2 $nets]
  puts "route fix: [dict size $over] nets have wires on M1 or M2 over the [llength $cell_boxes] changed cells"
  dict for {name net} $over {
    add_net $net
  }
}

set cleared 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route fix: $cleared of [dict size $nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion_fix.rpt

# Every net with two or more pins and no wires has to have guides now.
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts "route fix: net [$net getName] has neither wires nor guides"
    incr missing
  }
}
if {$missing} {
  error "route fix: $missing nets have neither wires nor guides"
}

# ----------------------------------------------------------------------------
# Detailed route of the nets without wires
# ----------------------------------------------------------------------------
proc count_violations {report} {
  set count 0
  set f [open $report]
  foreach line [split [read $f] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $f
  return $count
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$hold} {
  hold_routed_wires $nets
}
set report $report_dir/route_fix_drc.rpt
if {[catch {
  detailed_route \
    -output_drc      $report \
    -droute_end_iter $round_iter \
    -save_guide_updates \
    -verbose 1
} message]} {
  # A pin without an access point: the Tcl error carries only the message
  # code, so the make rule reads the pin from the log, adds it to
  # FIX_NET_FILE and runs the stage again. Any other error stops the stage.
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "route fix: DRT-1231; the rule names the pin's net for the next attempt"
  exit 3
}
if {$hold} {
  release_held_wires
}
puts "route fix: first round routed [dict size $nets] nets, [count_violations $report] violations"
# The nets that this stage routes, for its check (flow/top/route_check.tcl).
set f [open $report_dir/route_fix_routed.txt w]
puts $f [join [dict keys $nets] \n]
close $f

check_placement -verbose
global_connect
save_stage $::env(OUTPUT_DB)
