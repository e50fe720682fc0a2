# ============================================================================
# tap.tcl : well taps and row ends at both levels
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps at 25 um leave every cell within 12.5 um of one in its own row, and the
# row-end caps give the short rows beside the macros a tap at each end. The
# halo is the floorplan's keep-out, so the rows cut there stay as they are.
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L \
  -halo_width_x    2.16 \
  -halo_width_y    1.08

global_connect

save_stage $::env(OUTPUT_DB)
