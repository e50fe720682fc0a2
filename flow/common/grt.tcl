# ============================================================================
# grt.tcl : global route and repair on routed parasitics
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair and global route
# ----------------------------------------------------------------------------
set_route_layers
set_placement_padding -global -left 1 -right 1

# Margins and the fanout limit of the top's placement repair, where nets met
# the slew limit on estimates and missed it once routed (run 13).
set design_margins {}
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  set design_margins {-slew_margin 20 -cap_margin 20}
}

proc repair_all {} {
  repair_design {*}$::design_margins
  repair_timing -setup -skip_pin_swap -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  # As at the clock stage, a second call when the first gave up early.
  if {[info exists ::env(REPAIR_ON_PLACEMENT)] && [sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  }
  lift_cells_off_engines
  detailed_placement
}

# The top's route converged only after 35 extra rounds (run 14).
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]

if {[info exists ::env(REPAIR_ON_PLACEMENT)]} {
  # At the top, hold repair on global-route parasitics legalized and
  # rerouted after every few buffers, 15 rounds in 14 minutes for 200 of
  # about 1,000 endpoints (run 13). The repair is therefore made on
  # placement parasitics and the layout routed once, and the hold misses
  # that the routed parasitics show are left to the routed layout.
  estimate_parasitics -placement
  repair_all
  #
  # GRT_ALLOW_OVERFLOW lets the route end with the overflow that its rounds
  # leave, for the detailed router to resolve, instead of stopping.
  set overflow_args {}
  if {[info exists ::env(GRT_ALLOW_OVERFLOW)]} {
    set overflow_args -allow_congestion
  }
  global_route -congestion_iterations $iterations -verbose {*}$overflow_args \
    -congestion_report_file $report_dir/congestion.rpt
  #
  # GRT_SETUP_REPAIR repairs slew, capacitance and setup once more on the
  # global route's parasitics, where nets that the router led round a
  # crowded region show their length, and the routes are mended
  # incrementally. On run 14's crowded route this legalized every few
  # buffers, and the incremental route stopped at its congestion (GRT-0232);
  # with the west column relieved it took about two minutes (run 16). Hold
  # is left to the placement repair: on the routes it legalized and
  # rerouted after every few buffers.
  if {[info exists ::env(GRT_SETUP_REPAIR)]} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    global_route -start_incremental
    repair_design {*}$::design_margins
    repair_timing -setup -skip_pin_swap -repair_tns 100
    lift_cells_off_engines
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
  }
  #
  # GRT_HOLD_REPAIR repairs hold on the global route's parasitics as well,
  # and mends the routes incrementally. The placement repair met hold on a
  # top whose route's parasitics then read -48.4 ps (TNS -49.2 ns) on the
  # count merge's column paths, and sign-off -50.9 ps at FF on 539
  # endpoints (run 22).
  if {[info exists ::env(GRT_HOLD_REPAIR)] && $::env(GRT_HOLD_REPAIR)} {
    estimate_parasitics -global_routing
    report_worst_slack -min
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
    if {[sta::worst_slack_cmd min] < 0} {
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
    }
    lift_cells_off_engines
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_hold.rpt
  }
} elseif {![info exists ::env(ALLOW_CONGESTION)]} {
  # Repair moves and adds cells, so the routes are mended incrementally.
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $report_dir/congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  repair_all
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
} else {
  # A level whose floorplan still overflows is repaired on placement
  # estimates and routed once with its overflow reported, because every
  # incremental reroute through the overflow is slow. The router would also
  # drop the clock nets' double spacing one net at a time, restarting its
  # passes after each, so the rule is taken off every net first.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  estimate_parasitics -placement
  repair_all
  global_route -congestion_iterations $::env(ALLOW_CONGESTION) -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/grt_hold.rpt

check_placement -verbose
global_connect
save_stage $::env(OUTPUT_DB)
