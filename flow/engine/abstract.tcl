# ============================================================================
# abstract.tcl : engine LEF and one Liberty model per corner
# ============================================================================

# Each corner is written in a session of its own. With several corners loaded
# the fast model takes the slow clock-to-output and hides hold at the top.
source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name cdec_engine_$corner -cell_name cdec_engine \
  $::env(ABSTRACT_DIR)/cdec_engine_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/cdec_engine.lef
}
