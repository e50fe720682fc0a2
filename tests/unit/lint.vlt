// ============================================================================
// lint.vlt : Verilator waiver for the engine support units
// ============================================================================

`verilator_config

// The collar reads bits [12:0] of the command bus, and bit 13 is used by
// engine_config alone.
lint_off -rule UNUSEDSIGNAL -file "*/engine_bist_collar.sv" -match "*bist_command*"
