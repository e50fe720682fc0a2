# ============================================================================
# route.tcl : detailed route on the global route's guides
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The global route's spare layer above the top one is left out here, so no
# wire goes above the top layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc           $report_dir/route_drc.rpt \
  -droute_end_iter      $::env(ROUTE_END_ITER) \
  -save_guide_updates \
  -verbose 1

save_stage $::env(OUTPUT_DB)
