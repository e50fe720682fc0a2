# ============================================================================
# pdn.tcl : top grid, M7 to the engines and an M8/M9 mesh
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------
# M1 to M6 serve the west column and the spine, where the top's own cells
# stand. M7 runs over everything and reaches down to the engines' M6 pins.
# The M8 and M9 mesh is fed from the bumps above the block.
#
# The drop analysis feeds each engine's current into its M6 pins at the
# engine's centre, so the M7 pitch divides the column pitch and every
# engine's centre lies midway between a VSS and a VDD strap (TOP_M7_STRAPS).
# With the engine centres up to 2 um from the nearest strap the drop was
# 2.60% (run 13). The M8 and M9 straps at the widest the deck allows and
# twice as many took a trial of this grid from 2.60% to 1.93%, and the
# aligned M7 straps to 1.22% (run 14).
lassign $::env(TOP_M7_STRAPS) m7_offset m7_width m7_spacing m7_pitch
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 are spaced by hand: pdngen's default arrays break the V6
# spacing rule and the M8 to M9 cuts break the layout's via check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Engine grid
# ----------------------------------------------------------------------------
# Inside an engine the top owns only M7 and above. The M7 straps land on the
# engine's M6 supply pins with the same via pitch as in the die grid.
foreach {name orients} {engine_south {R0} engine_north {MX}} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells cdec_engine -orient $orients \
    -halo {0 0 0 0}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $::env(OUTPUT_DB)
