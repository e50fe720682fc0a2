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

# Mean register clock arrival, to which the top balances its own registers
set total 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    incr count
  }
}
if {$count == 0} {
  error "abstract: no register found"
}
set handle [open $::env(ABSTRACT_DIR)/cdec_engine_$corner.clock w]
puts $handle [format "mean_register_arrival_ps %.2f" [expr {$total / $count}]]
close $handle
write_timing_model -library_name cdec_engine_$corner -cell_name cdec_engine \
  $::env(ABSTRACT_DIR)/cdec_engine_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/cdec_engine.lef
}
