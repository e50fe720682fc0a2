# ============================================================================
# global_place.tcl : timing-driven global placement and design repair
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement \
  -timing_driven \
  -routability_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  1 \
  -pad_right 1
release_port_registers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

global_connect

save_stage $::env(OUTPUT_DB)
