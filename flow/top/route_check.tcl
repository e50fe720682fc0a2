# ============================================================================
# route_check.tcl : the router's check around the nets that the route fix
# routed, with every wire a regular wire again
# ============================================================================
# While the route fix routes, the other nets are held as special nets
# (flow/common/hold_wires.tcl), and the router does not hold a routed net
# to every rule against special wiring: on the run 16 top a round left
# net2591 with two corner spacing misses to held neighbours (_18162_ on M2,
# net2647 on M3) and reported none (run 20). This session reads the stage's
# database, where every net has its own wire again, runs the router's rule
# check (drt::check_drc) over the box of each net that the stage routed,
# grown by CHECK_MARGIN um (default 1), and keeps the violations that name
# at least one of those nets. The check also reports shapes that the first
# route left and that no other net of the stage touches (on the run 16 top,
# 143 in the west column's 60 x 180 um, end-of-line keep-outs and corner
# spacing at the column's M3 edge); those are left to the first route's
# own report.
#
# CHECK_REPORT gets the kept violations in the router's format. Exit codes:
# 0 with none kept, 5 with some (the make rule then runs further rounds on
# them); anything else is an error.

source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/route_violations.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set margin [dbu [expr {[info exists ::env(CHECK_MARGIN)] ? $::env(CHECK_MARGIN) : 1.0}]]

set list_file $::env(CHECK_NET_FILE)
if {![file exists $list_file]} {
  error "route check: $list_file, the stage's list of routed nets, is missing"
}
set f [open $list_file]
set routed [dict create]
foreach name [split [read $f] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $f
if {[dict size $routed] == 0} {
  error "route check: $list_file names no net"
}

# The box of each routed net's wire, from its shapes.
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set boxes {}
dict for {name _} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route check: net $name of $list_file is not in the design"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route check: net $name has no wire"
  }
  set x1 {}
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set sx1 [odb::dbShape_xMin $shape]
      set sy1 [odb::dbShape_yMin $shape]
      set sx2 [odb::dbShape_xMax $shape]
      set sy2 [odb::dbShape_yMax $shape]
      if {$x1 eq ""} {
        lassign [list $sx1 $sy1 $sx2 $sy2] x1 y1 x2 y2
      } else {
        set x1 [expr {min($x1, $sx1)}]
        set y1 [expr {min($y1, $sy1)}]
        set x2 [expr {max($x2, $sx2)}]
        set y2 [expr {max($y2, $sy2)}]
      }
    }
  }
  if {$x1 eq ""} {
    error "route check: the wire of $name has no shape"
  }
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
odb::delete_dbWirePathItr $itr

set report $::env(CHECK_REPORT)
set kept {}
set checked 0
set index 0
foreach box $boxes {
  set file [file rootname $report]_box$index.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file
  incr index
  # No file means no violation in that box.
  if {![file exists $file]} {
    continue
  }
  foreach violation [read_route_violations $file] {
    incr checked
    set mine 0
    foreach name [dict get $violation nets] {
      if {[dict exists $routed $name]} {
        set mine 1
      }
    }
    if {$mine} {
      set key "[dict get $violation type] [dict get $violation layer] [dict get $violation box]"
      dict set kept $key $violation
    }
  }
}

set f [open $report w]
dict for {key violation} $kept {
  lassign [dict get $violation box] x1 y1 x2 y2
  puts $f "violation type: [dict get $violation type]"
  puts $f "\tsrcs: [join [lmap name [dict get $violation nets] {string cat net: $name}] { }]"
  puts $f [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
             [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] [dict get $violation layer]]
}
close $f
puts "route check: [dict size $routed] routed nets in [llength $boxes] boxes; $checked violations found, [dict size $kept] of them on those nets"
exit [expr {[dict size $kept] ? 5 : 0}]
