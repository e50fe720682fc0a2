# ============================================================================
# cdec_engine.sdc : engine partition constraints, all modes
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one and leaves the test and
# BIST controls free, so that repair sees functional, BIST and shift paths.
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

# The SRAM macros have a typical view only, so they take 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
    # Scan and test logic idle in functional operation
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]

    # Collars pass the functional inputs to the macros. The select flops are
    # found by name, since synthesis merges the equal selects of the eleven
    # collars into one or more flops. A select taken from QN is held at 1.
    foreach pin [get_pins -of_objects [get_cells {*u_collar.bist_select*}] -filter "direction == output"] {
        set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
    }
}

# The collar select is left free in BIST mode. It is loaded on the same edge
# as the run's first write and switches every macro input of the engine, so
# its paths through the collar multiplexers are timed in this mode.
if {$mode eq "bist"} {
    # Scan and test logic idle while BIST runs at speed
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
    # Scan shift at 200 MHz, with the macros held disabled by test_mode
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_scan_en]
}

# ============================================================================
# Ports
# ============================================================================

# Each port path is split at the engine pin with half the period on each
# side. The budget counts from the mean clock arrival at the engine's
# registers, to which the top balances its own flops.
set budget [expr {$period / 2}]

# The engine abstract is written with CDEC_ABSTRACT set, because a driving
# cell would be counted into every arc of the timing model.
if {![info exists ::env(CDEC_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Reset, registered once inside the engine
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0       [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Fetch broadcast
# ----------------------------------------------------------------------------

set fetch_in [get_ports {fetch_data fetch_valid fetch_last fetch_error}]
set_input_delay  {*}$outside -max $budget $fetch_in
set_input_delay  {*}$outside -min 0       $fetch_in
set_output_delay {*}$outside -max $budget [get_ports fetch_request]
set_output_delay {*}$outside -min 0       [get_ports fetch_request]

# ----------------------------------------------------------------------------
# Configuration broadcast
# ----------------------------------------------------------------------------

set config_in [get_ports {config_valid config_address config_data}]
set_input_delay  {*}$outside -max $budget $config_in
set_input_delay  {*}$outside -min 0       $config_in
set_output_delay {*}$outside -max $budget [get_ports config_done]
set_output_delay {*}$outside -min 0       [get_ports config_done]

# ----------------------------------------------------------------------------
# Count stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $budget [get_ports count_ready]
set_input_delay  {*}$outside -min 0       [get_ports count_ready]
set_output_delay {*}$outside -max $budget [get_ports {count_record count_valid}]
set_output_delay {*}$outside -min 0       [get_ports {count_record count_valid}]

# ----------------------------------------------------------------------------
# Coefficient stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $budget [get_ports coef_ready]
set_input_delay  {*}$outside -min 0       [get_ports coef_ready]
set_output_delay {*}$outside -max $budget [get_ports {coef_data coef_valid}]
set_output_delay {*}$outside -min 0       [get_ports {coef_data coef_valid}]

# ----------------------------------------------------------------------------
# BIST bus
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $budget [get_ports bist_command]
set_input_delay  {*}$outside -min 0       [get_ports bist_command]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail bist_done}]
set_output_delay {*}$outside -min 0       [get_ports {bist_fail bist_done}]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

set test_in [get_ports {test_mode test_scan_en test_scan_in}]
set_input_delay  {*}$outside -max $budget $test_in
set_input_delay  {*}$outside -min 0       $test_in
set_output_delay {*}$outside -max $budget [get_ports test_scan_out]
set_output_delay {*}$outside -min 0       [get_ports test_scan_out]
