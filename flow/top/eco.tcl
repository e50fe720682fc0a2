# ============================================================================
# eco.tcl : top repair on the routed database
# ============================================================================
# The last slew, setup and hold misses are repaired on the routed layout,
# timed on the parasitics extracted from its wires. Nets that the repair
# makes or changes are estimated from placement while it runs. Every net of
# a new, moved or resized cell loses its wires and keeps the guides that the
# detailed route saved for it, and every new net gets guides of its own.
# The next stage (route.tcl) routes the whole layout again in detail along
# the saved guides, so the routes keep the course that the repair was
# timed on; the router does not keep the wires of untouched nets (see the
# end of this script).
#
# The global route cannot be read back from a routed database: the router
# counts every net with wires as routed (none routed again), and the guides
# that the detailed route saved miss pins (EST-0026), so the resizer could
# not take parasitics from them (RSZ-0074, run 15).
#
# ECO_DRC_REPORT names the first detailed route's violation report. The
# cell whose signal pin lies nearest to each violation moves along its row
# before the legalizer runs, so that the new route does not meet the same
# pin access again (run 17).

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/route_violations.tcl
load_stage $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

proc report_state {when} {
  puts "eco: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/eco_electrical_$when.rpt
  set count 0
  set f [open $::report_dir/eco_electrical_$when.rpt]
  foreach line [split [read $f] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $f
  puts "eco: $count slew and capacitance violations $when"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $report_dir/eco.spef
read_spef $report_dir/eco.spef
report_state before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

est::set_parasitics_src placement

if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
# The nets routed again are timed on placement estimates here, so setup and
# hold keep small margins for their wires.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
report_state repaired

# ----------------------------------------------------------------------------
# Cells at the first route's violations
# ----------------------------------------------------------------------------
# The parser and the move are shared with the route repair
# (flow/common/route_violations.tcl).
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set violations [read_route_violations $::env(ECO_DRC_REPORT)]
  puts "eco: [llength $violations] violations in the first route's report"
  foreach violation $violations {
    move_cell_at $violation
  }
}

lift_cells_off_engines
detailed_placement

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------
set added 0
set moved 0
set resized 0
set touched [dict create]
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that still break the slew or capacitance limit on their extracted
# wires took long detours in the first route (one ran from the west column
# round the die's north edge into the spine, 250 um for 55 um), which the
# repair's estimates do not see. They are routed again inside their pins'
# box as well.
set detoured 0
set detours [dict create]
set f [open $report_dir/eco_electrical_repaired.rpt]
foreach line [split [read $f] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin_name [lindex $line 0]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set net [[$block findBTerm $pin_name] getNet]
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
    }
    dict set detours [$net getName] $net
    continue
  }
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
  }
  dict set detours [$net getName] $net
}
close $f
# Their saved guides would lead the route round again, so they go, and
# these nets get new guides below.
dict for {name net} $detours {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  incr detoured
}
puts "eco: $detoured nets over the slew or capacitance limit routed again"

set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $added cells added, $moved moved, $resized resized; $cleared of [dict size $touched] nets lose their wires"

# Guides for the detailed route. The global route is not run here: on the
# routed layout it counted the wires already drawn and had not routed the
# 4,293 nets after 46 minutes of rounds against the crowded west column.
# Boxes over each net's pins on every layer gave the detailed route 486,667
# violations at 30% of its first pass (run 15). A net that the repair
# changed keeps the guides that the detailed route saved for it, and a new
# net, and a net that the first route took on a detour, gets a comb one
# gcell wide: a trunk on M4 along the median row of its pins, a branch on
# M3 down each pin's column, and a stack from M2 to the pin's layer at each
# pin.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc add_guide {net layer_name col1 row1 col2 row2} {
  if {$col1 > $col2} { lassign [list $col2 $col1] col1 col2 }
  if {$row1 > $row2} { lassign [list $row2 $row1] row1 row2 }
  set layer [$::tech findLayer $layer_name]
  set box [odb::new_Rect [lindex $::grid_x $col1] [lindex $::grid_y $row1] \
             [lindex $::grid_x [expr {$col2 + 1}]] [lindex $::grid_y [expr {$row2 + 1}]]]
  odb::dbGuide_create $net $layer $layer $box 0
}

set engine_boxes {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "cdec_engine"} {
    lappend engine_boxes [$inst getBBox]
  }
}

set gcell_x [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
set gcell_y [expr {[lindex $grid_y 2] - [lindex $grid_y 1]}]
set kept 0
set combed 0
set over_engine 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set top 2
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set level [[$geometry getTechLayer] getRoutingLevel]
        if {$level > $top} { set top $level }
      }
    }
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $top]
    lappend pins $pin
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set top 2
    foreach bpin [$bterm getBPins] {
      foreach pbox [$bpin getBoxes] {
        set level [[$pbox getTechLayer] getRoutingLevel]
        if {$level > $top} { set top $level }
      }
    }
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $top]
    lappend pins $pin
  }
  if {[llength $pins] < 2} {
    continue
  }
  if {[llength [$net getGuides]] > 0} {
    incr kept
    continue
  }
  set rows {}
  foreach pin $pins {
    lappend rows [gcell_index $grid_y [lindex $pin 1]]
  }
  set trunk_row [lindex [lsort -integer $rows] [expr {[llength $rows] / 2}]]
  set cols {}
  foreach pin $pins {
    lappend cols [gcell_index $grid_x [lindex $pin 0]]
  }
  set col_min [tcl::mathfunc::min {*}$cols]
  set col_max [tcl::mathfunc::max {*}$cols]
  # A comb whose trunk or a branch would run over an engine, which takes M1
  # to M6, gets the box of its pins on M6 and M7 instead, with stacks to M7
  # at its pins (run 17: the coefficient outputs reach their ports over the
  # engines). The gcell of a pin on an engine's edge overlaps the engine, so
  # an engine counts from one gcell inside its edge.
  set spans [list [list $col_min $trunk_row $col_max $trunk_row]]
  foreach col $cols row $rows {
    lappend spans [list $col $row $col $trunk_row]
  }
  set crosses 0
  foreach span $spans {
    lassign $span c1 r1 c2 r2
    if {$c1 > $c2} { lassign [list $c2 $c1] c1 c2 }
    if {$r1 > $r2} { lassign [list $r2 $r1] r1 r2 }
    set x1 [lindex $grid_x $c1]
    set x2 [lindex $grid_x [expr {$c2 + 1}]]
    set y1 [lindex $grid_y $r1]
    set y2 [lindex $grid_y [expr {$r2 + 1}]]
    foreach engine $engine_boxes {
      if {$x2 > [$engine xMin] + $gcell_x && $x1 < [$engine xMax] - $gcell_x
          && $y2 > [$engine yMin] + $gcell_y && $y1 < [$engine yMax] - $gcell_y} {
        set crosses 1
      }
    }
  }
  if {$crosses} {
    foreach col $cols row $rows {
      for {set level 2} {$level <= 7} {incr level} {
        add_guide $net [[$tech findRoutingLayer $level] getName] $col $row $col $row
      }
    }
    set row_min [tcl::mathfunc::min {*}$rows]
    set row_max [tcl::mathfunc::max {*}$rows]
    add_guide $net M6 $col_min $row_min $col_max $row_max
    add_guide $net M7 $col_min $row_min $col_max $row_max
    incr over_engine
    continue
  }
  foreach pin $pins col $cols row $rows {
    set top [lindex $pin 2]
    for {set level 2} {$level <= max($top, 4)} {incr level} {
      add_guide $net [[$tech findRoutingLayer $level] getName] $col $row $col $row
    }
    add_guide $net M3 $col $row $col $trunk_row
  }
  add_guide $net M4 $col_min $trunk_row $col_max $trunk_row
  incr combed
}
puts "eco: nets to route: $kept keep their guides, $combed get combs, $over_engine would cross an engine and get M6 and M7 over their pins' box"

# With the wires of the untouched nets left in place the detailed route met
# 473,960 violations at 30% of its first pass, against 5,208 in a first
# route (run 15), and 314,208 at 20% in a trial on run 14's layout
# (run 17). A route that kept every wire and routed only the nets of two
# moved cells stopped in its first pass: a scan enable pin that it did
# not route had no access point (DRT-1231, run 17), with or without the
# stored access points.
# Every signal wire therefore goes, and the whole layout is routed again
# along the saved guides.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: the wires of the other $removed nets removed"

check_placement -verbose
global_connect
save_stage $::env(OUTPUT_DB)
