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

# The configuration decoder takes a word on config_ready as the port shows
# it, gated by the raw pin, so that it keeps exactly the words whose
# handshake completed before a reset. This entry comes first, so that it
# takes those paths. Synthesis recodes the decoder's packet state machine
# and names its two state flops _36901_ and _36902_ (top_config_decoder.sv,
# the state register), so they are listed by those names.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_config_decoder.*", "_36901_", "_36902_"]
modes  = ["func", "bist"]
reason = "the decoder takes a configuration word on the port's own ready, which the raw pin gates, so that only words whose handshake completed before a reset are kept; the transfer at an edge inside whose setup and hold window the pin falls is undefined at the port, and the synchronized reset clears the decoder five edges later"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset pin, synchronized by two flops before the reset tree"

# In shift mode test_mode routes the raw pin around the synchronizer, so that
# the scan tester controls reset directly. The crossings check does not search
# shift mode (it only shifts the chains), so that mode has no entry: an entry
# that matches nothing fails.

# ============================================================================
# Test logic
# ============================================================================

# The engines read their scan inputs only while test_scan_en is 1. In the
# layout the top's segments reach them through lockup latches, where the
# synthesized netlist wires them to the scan input ports, so the engines'
# scan input pins are held at 0 for the functional comparison.
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0, "g_engine[0].u_engine/test_scan_in" = 0, "g_engine[1].u_engine/test_scan_in" = 0, "g_engine[2].u_engine/test_scan_in" = 0, "g_engine[3].u_engine/test_scan_in" = 0, "g_engine[4].u_engine/test_scan_in" = 0, "g_engine[5].u_engine/test_scan_in" = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement"

# Each chain that runs from a top segment into an engine passes a lockup
# latch at the engine's scan input.
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "scan lockup latches between the top's segments and the engine chains"

# Outputs that the interface datasheet fixes (sections 2 and 7), so
# synthesis ties them: a read is always one burst of two 32-byte beats
# (ARLEN 1, ARSIZE 5, INCR) from a 64-byte aligned address, and count record
# bits that no record format sets with six engines (the fifth counter sum's
# top bit, reserved field bits and the fail map of engines 6 and 7) read 0.
# With 27 chains the scan outputs 27 to 31 are tied low.
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "count_data[79]", "count_data[83]", "count_data[84]", "count_data[85]", "count_data[86]",
          "count_data[87]", "count_data[89]", "count_data[90]", "count_data[91]", "count_data[92]",
          "count_data[93]", "count_data[94]", "count_data[95]", "count_data[106]", "count_data[107]",
          "count_data[108]", "count_data[109]", "count_data[110]", "count_data[111]", "count_data[115]",
          "count_data[116]", "count_data[117]", "count_data[118]", "count_data[119]", "count_data[120]",
          "count_data[121]", "count_data[122]", "count_data[123]", "count_data[127]",
          "test_scan_out[27]", "test_scan_out[28]", "test_scan_out[29]", "test_scan_out[30]", "test_scan_out[31]"]
reason = "fixed burst fields, aligned address bits, count record bits no format sets with six engines, unused scan outputs"

# 27 chains use scan inputs 0 to 26; the other five pins are spare.
[[allow]]
what   = "unread_input"
names  = ["test_scan_in[27]", "test_scan_in[28]", "test_scan_in[29]", "test_scan_in[30]", "test_scan_in[31]"]
reason = "spare scan inputs: 27 chains are built"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "case=workload"
