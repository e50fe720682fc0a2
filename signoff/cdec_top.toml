# ============================================================================
# cdec_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/cdec_top.limits.toml", "signoff/cdec_top.sources.toml"]
design  = "designs/cdec_top.json"

# The flat layout holds six engines, so every tool gets twice its time.
patience = 2

[vars]
engine = "build/engine"

[files]
synth = "build/synth-top/cdec_top.v"
odb   = "build/top/cdec_top.odb"
gds   = "build/top/cdec_top.gds"

# ============================================================================
# Macros
# ============================================================================

# The engine partition is placed ENGINES times from its own build.
[[macro]]
name = "cdec_engine"
lef  = "$engine/cdec_engine.lef"
gds  = "$engine/cdec_engine.gds"
lib  = { slow = "$engine/cdec_engine_slow.lib", typical = "$engine/cdec_engine_typical.lib", fast = "$engine/cdec_engine_fast.lib" }

# The SRAMs inside the engine take the project's own models here too.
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
sdc  = ["constraints/cdec_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cdec_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdec_top.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The locked limits budget the test pins in shift mode and the functional
# ports in the other modes. The test pins take a fifth of the period in
# functional and BIST modes, and the functional ports half the period in
# shift mode.
[[timing.port]]
name      = ["test_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["axi_*", "config_*", "count_*", "coef_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset pin, synchronized by two flops before the reset tree"

# In shift mode test_mode routes the raw pin around the synchronizer, so that
# the scan tester controls reset directly.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "scan tester drives reset directly, synchronizer bypassed by test_mode"

# ============================================================================
# Test logic
# ============================================================================

[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement"

# Each chain that runs from a top segment into an engine passes a lockup
# latch at the engine's scan input.
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "scan lockup latches between the top's segments and the engine chains"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "case=workload"
