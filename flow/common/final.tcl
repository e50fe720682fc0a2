# ============================================================================
# final.tcl : fill, supply connection and hand-off netlist
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set name [[ord::get_db_block] getName]
set out_dir [file dirname $::env(OUTPUT_DB)]
write_def     $out_dir/$name.def
write_verilog $out_dir/$name.v
save_stage $::env(OUTPUT_DB)
