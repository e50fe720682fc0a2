# ============================================================================
# final.tcl : fill, supply connection and hand-off netlist
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each gap takes a filler of its neighbours' threshold voltage.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set name [[ord::get_db_block] getName]
set out_dir [file dirname $::env(OUTPUT_DB)]
write_def     $out_dir/$name.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL] \
  $out_dir/$name.v
save_stage $::env(OUTPUT_DB)
