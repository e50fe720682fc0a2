# ============================================================================
# cdec_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/cdec_engine.limits.toml"
design  = "designs/cdec_engine.json"

[files]
synth = "build/synth-engine/cdec_engine.v"
odb   = "build/engine/cdec_engine.odb"
gds   = "build/engine/cdec_engine.gds"

# ============================================================================
# Macros
# ============================================================================

# The project's own models replace the shipped ones, whose fakeregfile ports
# are wrong and whose fakeram ORs every write into the word.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cdec_engine.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cdec_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdec_engine.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Each engine port path is split at the pin with half the period on each
# side.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = ["core_rst_n", "fetch_*", "config_*", "count_*", "coef_*", "bist_*", "test_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["core_rst_n", "fetch_*", "config_*", "count_*", "coef_*", "bist_*", "test_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ============================================================================
# Test logic
# ============================================================================

# The scan chains are stitched after placement. The chain ports stand in the
# RTL with the outputs tied low, so only their wiring changes.
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement"

# The two top bits of the BIST command bus are reserved and driven zero by
# the top, so the engine reads none of them.
[[allow]]
what   = "unread_input"
names  = ["bist_command[14]", "bist_command[15]"]
reason = "reserved bits of the BIST command bus"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "case=workload"
