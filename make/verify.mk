# ============================================================================
# verify.mk : gate-level BIST run and four-state simulation
# ============================================================================

# The final netlists are read, never built here, so that these targets do
# not start the flow. The scripts fail when a netlist is missing.
FINAL_TOP_NETLIST    ?= build/top/cdec_top.v
FINAL_ENGINE_NETLIST ?= build/engine/cdec_engine.v
VERIFY_DIR           ?= build/verify

.PHONY: gate-bist gate-bist-case four-state four-state-rtl four-state-engine four-state-top

# ============================================================================
# Gate-level BIST run
# ============================================================================

GATE_BIST = $(PYTHON) scripts/gate_bist_sim.py --top $(FINAL_TOP_NETLIST) --engine $(FINAL_ENGINE_NETLIST)

gate-bist:
	$(GATE_BIST) --work $(VERIFY_DIR)/gate_bist

# The top testbench's bist case, which decodes tiles around the run. The
# testbench needs Verilator.
gate-bist-case:
	$(GATE_BIST) --testbench case --work $(VERIFY_DIR)/gate_bist_case

# ============================================================================
# Four-state simulation after reset
# ============================================================================

four-state: four-state-rtl four-state-engine four-state-top

four-state-rtl:
	$(PYTHON) scripts/four_state_sim.py rtl-engine --work $(VERIFY_DIR)/four_state/rtl-engine
	$(PYTHON) scripts/four_state_sim.py rtl-top --work $(VERIFY_DIR)/four_state/rtl-top

four-state-engine:
	$(PYTHON) scripts/four_state_sim.py engine --engine $(FINAL_ENGINE_NETLIST) \
	  --work $(VERIFY_DIR)/four_state/engine

four-state-top:
	$(PYTHON) scripts/four_state_sim.py top --top $(FINAL_TOP_NETLIST) --engine $(FINAL_ENGINE_NETLIST) \
	  --work $(VERIFY_DIR)/four_state/top
