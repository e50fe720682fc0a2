# ============================================================================
# route_round.tcl : a later round of the route fix
# ============================================================================
# The route fix (flow/top/route_fix.tcl) routes its nets with every other
# routed net held (flow/common/hold_wires.tcl). What that route leaves is
# mended here, one round a session: the nets that the last round's
# violations name (both sides of a short) lose their wires and are routed
# again, with every other wire held. A second detailed route in the same
# session reuses the router's design from the first: with the pins of the
# first round's held nets left out of its access points it stopped on
# DRT-0218, and after a fresh pin_access it routed a design that still held
# every net (162,637 violations at 60% of its first pass, run 19), so each
# round has a session of its own.
#
# Exit codes: 0 with OUTPUT_DB written and fewer violations than the last
# round; 4 when the round left as many violations or more, with nothing
# written (the rule then keeps the last round's database); anything else
# is an error.

source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/route_violations.tcl
set ::hold_disconnect 1
source $::env(FLOW_DIR)/common/hold_wires.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set previous [read_route_violations $::env(ROUND_INPUT_REPORT)]
set nets [dict create]
set previous_places [dict create]
foreach violation $previous {
  dict set previous_places "[dict get $violation type] [dict get $violation layer] [dict get $violation box]" 1
  foreach name [dict get $violation nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route round: net $name of $::env(ROUND_INPUT_REPORT) is not in the design"
    }
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $name $net
    }
  }
}
if {[llength $previous] == 0} {
  error "route round: $::env(ROUND_INPUT_REPORT) names no violation"
}

# A violation that the round two back left at the same place (within
# 0.1 um, on the same layer) was not mended by routing its nets again, as
# with the first route's two (run 19: the same two boxes after the stage's
# route and its second round). ROUND_PERSIST_ACTION says what is done
# about it: none (the default), move (at a violation against VDD or VSS,
# the cell nearest it moves along its row, flow/common/route_violations.tcl,
# and its nets and the nets with a wire on M1 or M2 over its new place lose
# their wires), swap (at a violation against VDD or VSS, the input pin
# nearest it trades nets with an input that the cell's function treats
# alike), unstack (at a violation against VDD or VSS, the supply's via
# stack there is taken away) or free (the nets with a wire or via on any
# layer within ROUND_FREE_MARGIN um lose their wires). On the run 16 top
# moves and freeing did not help (run 19): moving both cells left 36
# violations, moving the one at the VDD spacing 64 after five passes, and
# freeing 144 nets within 0.5 um left 1,068, where routing the nets once
# more left 2, and 1 with the trunk's non-default rule dropped. On that
# one (run 20) a two-site move of either cell left 32 and 88, the pin swap
# at _32079_ left it in place (its driver _32077_/Y lies under the stack
# too), a 0.3 um window of nets free to move left 211, and the stack's
# removal left none. Round N reads route_fix_drc_<N-2>.rpt beside its own report, and
# round 2 the first route's report (FIX_DRC_REPORT).
if {![regexp {_([0-9]+)\.rpt$} $::env(ROUND_REPORT) -> round]} {
  error "route round: no round number in $::env(ROUND_REPORT)"
}
set earlier_file [expr {$round == 2 ? $::env(FIX_DRC_REPORT)
                        : [file join [file dirname $::env(ROUND_REPORT)] route_fix_drc_[expr {$round - 2}].rpt]}]
if {![file exists $earlier_file]} {
  error "route round: $earlier_file, the report two rounds back, is missing"
}
set near [dbu 0.1]
set moved_boxes {}
set persist_action [expr {[info exists ::env(ROUND_PERSIST_ACTION)] ? $::env(ROUND_PERSIST_ACTION) : "none"}]
if {$persist_action ni {none move swap unstack free}} {
  error "route round: ROUND_PERSIST_ACTION is none, move, swap, unstack or free, not $persist_action"
}
# The pin swap reads the cells' functions from their slow Liberty views.
if {$persist_action eq "swap"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz
                             INVBUF 220122.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}
    }
  }
}
# ROUND_MOVE_MIN_SITES (default 4): the shortest move, in sites (even).
set move_min_sites [expr {[info exists ::env(ROUND_MOVE_MIN_SITES)] ? $::env(ROUND_MOVE_MIN_SITES) : 4}]
if {![string is integer -strict $move_min_sites] || $move_min_sites < 2 || $move_min_sites % 2} {
  error "route round: ROUND_MOVE_MIN_SITES is an even number of sites, at least two, not $move_min_sites"
}
set free_margin [dbu [expr {[info exists ::env(ROUND_FREE_MARGIN)] ? $::env(ROUND_FREE_MARGIN) : 0.5}]]
set free_boxes {}
foreach violation $previous {
  lassign [dict get $violation box] x1 y1 x2 y2
  set persistent 0
  foreach old [read_route_violations $earlier_file] {
    lassign [dict get $old box] o1 p1 o2 p2
    if {[dict get $old layer] eq [dict get $violation layer]
        && abs($o1 - $x1) <= $near && abs($p1 - $y1) <= $near
        && abs($o2 - $x2) <= $near && abs($p2 - $y2) <= $near} {
      set persistent 1
      break
    }
  }
  if {!$persistent || $persist_action eq "none"} {
    continue
  }
  # A move or a pin swap serves a violation against a supply shape, which
  # no route of the signal net's can leave; the others are routed again.
  if {$persist_action in {move swap unstack} && [llength [lsearch -all -inline -regexp [dict get $violation nets] {^(VDD|VSS)$}]] == 0} {
    continue
  }
  if {$persist_action eq "unstack"} {
    if {[catch {remove_supply_stack_at $violation} count]} {
      puts "route round: no supply via removed at the [dict get $violation type] violation on [dict get $violation layer]: $count"
    }
    continue
  }
  if {$persist_action eq "swap"} {
    if {[catch {swap_pins_at $violation} swapped]} {
      puts "route round: no pins swapped at the [dict get $violation type] violation on [dict get $violation layer]: $swapped"
      continue
    }
    foreach net $swapped {
      dict set nets [$net getName] $net
    }
    continue
  }
  if {$persist_action eq "free"} {
    lappend free_boxes [list [expr {$x1 - $free_margin}] [expr {$y1 - $free_margin}] \
                             [expr {$x2 + $free_margin}] [expr {$y2 + $free_margin}]]
    continue
  }
  if {[catch {move_cell_at $violation $move_min_sites} inst]} {
    puts "route round: no cell moved at the [dict get $violation type] violation on [dict get $violation layer]: $inst"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  set box [$inst getBBox]
  lappend moved_boxes [list [expr {[$box xMin] - [dbu 0.05]}] [expr {[$box yMin] - [dbu 0.05]}] \
                            [expr {[$box xMax] + [dbu 0.05]}] [expr {[$box yMax] + [dbu 0.05]}]]
}
# ROUND_MOVE_INSTS: cells named here move by at least ROUND_MOVE_MIN_SITES
# sites in this round, with the same choice of nets as a move at a
# violation, whatever the reports say.
if {[info exists ::env(ROUND_MOVE_INSTS)]} {
  foreach name $::env(ROUND_MOVE_INSTS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route round: ROUND_MOVE_INSTS names $name, which is not in the design"
    }
    move_cell $inst $move_min_sites "ROUND_MOVE_INSTS"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
    set box [$inst getBBox]
    lappend moved_boxes [list [expr {[$box xMin] - [dbu 0.05]}] [expr {[$box yMin] - [dbu 0.05]}] \
                              [expr {[$box xMax] + [dbu 0.05]}] [expr {[$box yMax] + [dbu 0.05]}]]
  }
}
if {[llength $free_boxes]} {
  set around [nets_over_boxes $free_boxes 9 $nets]
  puts "route round: [llength $free_boxes] violations met again; [dict size $around] nets with wires near them"
  dict for {name net} $around {
    dict set nets $name $net
  }
}
if {[llength $moved_boxes]} {
  set over [nets_over_boxes $moved_boxes 2 $nets]
  puts "route round: [llength $moved_boxes] cells moved at violations met again; [dict size $over] nets with wires over them"
  dict for {name net} $over {
    dict set nets $name $net
  }
}
if {[dict size $nets] == 0} {
  puts "route round: the [llength $previous] violations left name no signal net"
  exit 4
}
# ROUND_DROP_NDR (default 1): a clock net that a violation names loses its
# non-default rule (the tree's double spacing on its root nets), so that
# it may pass a pin in the crowded column at the normal spacing. On the
# run 16 top that took the short of _16725_ with the engine 2 position
# clock trunk away (2 violations to 1, run 19).
if {![info exists ::env(ROUND_DROP_NDR)] || $::env(ROUND_DROP_NDR)} {
  dict for {name net} $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "route round: $name routes without its non-default rule [[$net getNonDefaultRule] getName]"
      $net setNonDefaultRule NULL
    }
  }
}
# ROUND_WINDOW (um, default 0: none): the nets with a wire or via within
# that distance of a violation keep their wires but are not held, so that
# the router may move them, as its own passes do inside a region. On the
# run 16 top's two violations a window of 2 um (519 nets) gave 990
# violations after the first pass and 156 after nine (run 19).
set window_nets [dict create]
set window [expr {[info exists ::env(ROUND_WINDOW)] ? $::env(ROUND_WINDOW) : 0}]
if {$window > 0} {
  set window_boxes {}
  foreach violation $previous {
    lassign [dict get $violation box] x1 y1 x2 y2
    lappend window_boxes [list [expr {$x1 - [dbu $window]}] [expr {$y1 - [dbu $window]}] \
                               [expr {$x2 + [dbu $window]}] [expr {$y2 + [dbu $window]}]]
  }
  set window_nets [nets_over_boxes $window_boxes 9 $nets]
  puts "route round: [dict size $window_nets] nets within $window um of the violations are free to move"
}
set skip [dict merge $nets $window_nets]

set cleared 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route round: [llength $previous] violations left; $cleared of [dict size $nets] nets named lose their wires"

hold_routed_wires $skip
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(ROUND_REPORT)
detailed_route \
  -output_drc      $report \
  -droute_end_iter [expr {[info exists ::env(FIX_ROUND_ITER)] ? $::env(FIX_ROUND_ITER) : 10}] \
  -save_guide_updates \
  -verbose 1
release_held_wires

set remaining [read_route_violations $report]
set same 0
foreach violation $remaining {
  if {[dict exists $previous_places "[dict get $violation type] [dict get $violation layer] [dict get $violation box]"]} {
    incr same
  }
}
puts "route round: [dict size $nets] nets routed, [llength $remaining] violations left ($same of them where the last round left them)"
if {[llength $remaining] > 0 && [llength $remaining] >= [llength $previous]} {
  puts "route round: no progress; the last round's database stands"
  exit 4
}

# The nets that this round routed join the stage's list for its check.
set f [open [file join [file dirname $report] route_fix_routed.txt] a]
puts $f [join [dict keys $nets] \n]
close $f
global_connect
write_db $::env(OUTPUT_DB)
