# ============================================================================
# detail_place.tcl : legal placement and setup repair
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
lift_cells_off_engines
detailed_placement
check_placement -verbose

global_connect

save_stage $::env(OUTPUT_DB)
