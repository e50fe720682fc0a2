# ============================================================================
# spef.tcl : extracted parasitics of the final layout
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
