# ============================================================================
# cdec_top.sdc : top-level constraints, all modes
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one and leaves the test
# controls free, so that repair sees functional and shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock core_clk
# ============================================================================

set period 1250
if {$mode eq "shift"} {
    set period 5000
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

if {$mode in {func bist}} {
    # Scan and test logic idle. The BIST collars sit inside the engines, so
    # the top's own paths are the same in both modes.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
}

if {$mode eq "flow"} {
    # Flow only. The test controls switch only in shift mode, whose period is
    # four core clock periods, so repair times their fanout at that period.
    set_multicycle_path -setup 4 -from [get_ports {test_mode test_scan_en}]
    set_multicycle_path -hold  3 -from [get_ports {test_mode test_scan_en}]
}

if {$mode eq "shift"} {
    # Scan shift at 200 MHz, with the reset synchronizer bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_scan_en]
    # Reset stays released while chains shift. Its gates on the port valids
    # and readies would otherwise need 1.25 ns against 2.5 ns port budgets.
    set_case_analysis 1 [get_ports core_rst_n]
}

# ============================================================================
# Ports
# ============================================================================

# The budgets are the block's external delays, counted from the mean clock
# arrival at the registers. In shift mode every port takes half the shift
# period, as the test pins do.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# The test pins carry nothing outside shift mode, and scan paths run from
# pin to pin through the engines without a top register. There the pins take
# a fifth of the period each, so such a path still fits in one cycle.
set axi_budget    625
set config_budget 500
set count_budget  500
set coef_budget   560
set test_budget   250
if {$mode eq "shift"} {
    set axi_budget    2500
    set config_budget 2500
    set count_budget  2500
    set coef_budget   2500
    set test_budget   2500
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous to core_clk. It reaches the synchronizer, the
# valid and ready outputs through one gate each, and the configuration
# decoder's word acceptance, which must follow config_ready at the port. It
# has a one-period bound instead of an input delay, and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# AXI4 read master
# ----------------------------------------------------------------------------

set axi_in  [get_ports {axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_rready}]
set_input_delay  {*}$outside -max $axi_budget $axi_in
set_input_delay  {*}$outside -min 0           $axi_in
set_output_delay {*}$outside -max $axi_budget $axi_out
set_output_delay {*}$outside -min 0           $axi_out

# ----------------------------------------------------------------------------
# Configuration link
# ----------------------------------------------------------------------------

set config_in [get_ports {config_data config_valid}]
set_input_delay  {*}$outside -max $config_budget $config_in
set_input_delay  {*}$outside -min 0              $config_in
set_output_delay {*}$outside -max $config_budget [get_ports config_ready]
set_output_delay {*}$outside -min 0              [get_ports config_ready]

# ----------------------------------------------------------------------------
# Count stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $count_budget [get_ports count_ready]
set_input_delay  {*}$outside -min 0             [get_ports count_ready]
set_output_delay {*}$outside -max $count_budget [get_ports {count_data count_valid}]
set_output_delay {*}$outside -min 0             [get_ports {count_data count_valid}]

# ----------------------------------------------------------------------------
# Coefficient streams
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $coef_budget [get_ports coef_ready]
set_input_delay  {*}$outside -min 0            [get_ports coef_ready]
set_output_delay {*}$outside -max $coef_budget [get_ports {coef_data coef_valid}]
set_output_delay {*}$outside -min 0            [get_ports {coef_data coef_valid}]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

set test_in [get_ports {test_mode test_scan_en test_scan_in}]
set_input_delay  {*}$outside -max $test_budget $test_in
set_input_delay  {*}$outside -min 0            $test_in
set_output_delay {*}$outside -max $test_budget [get_ports test_scan_out]
set_output_delay {*}$outside -min 0            [get_ports test_scan_out]
