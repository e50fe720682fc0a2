# ============================================================================
# grt.tcl : global route and repair on routed parasitics
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A level whose floorplan still overflows is routed on with its overflow
# reported, so that detailed routing shows where it fails.
set_route_layers
set congestion_flags {-congestion_iterations 30}
if {[info exists ::env(ALLOW_CONGESTION)]} {
  set congestion_flags [list -congestion_iterations $::env(ALLOW_CONGESTION) -allow_congestion]
}
global_route {*}$congestion_flags -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair moves and adds cells, so the routes are mended incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set_placement_padding -global -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
lift_cells_off_engines
detailed_placement
global_route -end_incremental {*}[lrange $congestion_flags 2 end] \
  -congestion_report_file $report_dir/congestion_repair.rpt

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
