# ============================================================================
# stages.mk : floorplan, placement and abstract stages of both levels
# ============================================================================

OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3
OPENROAD_RUN  = $(OPENROAD) -exit -no_init -threads 4
FLOW_DIR      = $(CURDIR)/flow

COMMON_TCL = flow/common/setup.tcl flow/common/floorplan_util.tcl

# Each stage writes its database and a log beside it, and shows the end of
# the log when the tool fails.
define run_stage
	@mkdir -p $(dir $@)
	@echo "stage $(notdir $@)"
	@$(1) OUTPUT_DB=$@ $(OPENROAD_RUN) $(2) > $(basename $@).log 2>&1 \
	  || (grep -v STA-1212 $(basename $@).log | tail -30; exit 1)
endef

.PHONY: floorplan-engine place-engine report-engine abstract-engine ci-flow-engine \
        floorplan-top place-top report-top check-floorplan \
        scan-engine scan-sim-engine scan-top scan-sim-top

# ============================================================================
# Engine
# ============================================================================

ENGINE_DIR     = build/engine
ENGINE_NETLIST = build/synth-engine/cdec_engine.v
ENGINE_SDC     = constraints/cdec_engine.sdc

# Outline for about 54% utilization at placement and 56% at sign-off, as
# derived in the specification, section Floorplan.
ENGINE_WIDTH     = 172.8
ENGINE_HEIGHT    = 120.96
ENGINE_DENSITY   = 0.62
ENGINE_MAX_LAYER = M6

ENGINE_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(ENGINE_NETLIST) SDC_FILE=$(ENGINE_SDC) \
             ENGINE_WIDTH=$(ENGINE_WIDTH) ENGINE_HEIGHT=$(ENGINE_HEIGHT) \
             PLACE_DENSITY=$(ENGINE_DENSITY) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(ENGINE_MAX_LAYER) \
             LOOP_PATTERN='u_bool_decoder.range_after_*'

$(ENGINE_DIR)/1_floorplan.odb: $(ENGINE_NETLIST) $(ENGINE_SDC) flow/engine/floorplan.tcl $(COMMON_TCL)
	$(call run_stage,$(ENGINE_ENV),flow/engine/floorplan.tcl)

$(ENGINE_DIR)/2_pdn.odb: $(ENGINE_DIR)/1_floorplan.odb flow/engine/pdn.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$<,flow/engine/pdn.tcl)

$(ENGINE_DIR)/3_tap.odb: $(ENGINE_DIR)/2_pdn.odb flow/common/tap.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$<,flow/common/tap.tcl)

$(ENGINE_DIR)/4_scan.odb: $(ENGINE_DIR)/3_tap.odb flow/common/scan_swap.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$<,flow/common/scan_swap.tcl)

$(ENGINE_DIR)/5_global_place.odb: $(ENGINE_DIR)/4_scan.odb flow/common/global_place.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$<,flow/common/global_place.tcl)

$(ENGINE_DIR)/6_detail_place.odb: $(ENGINE_DIR)/5_global_place.odb flow/common/detail_place.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$<,flow/common/detail_place.tcl)

$(ENGINE_DIR)/reports/place_summary.txt: $(ENGINE_DIR)/6_detail_place.odb flow/common/report_place.tcl
	$(call run_stage,$(ENGINE_ENV) SIGNOFF_MODE=func INPUT_DB=$< REPORT_DIR=$(ENGINE_DIR)/reports,flow/common/report_place.tcl)

# The bist and shift modes, timed on the same placement.
$(ENGINE_DIR)/reports-%/place_summary.txt: $(ENGINE_DIR)/6_detail_place.odb flow/common/report_place.tcl
	$(call run_stage,$(ENGINE_ENV) SIGNOFF_MODE=$* INPUT_DB=$< REPORT_DIR=$(ENGINE_DIR)/reports-$*,flow/common/report_place.tcl)

# Constraint, macro and supply checks at global placement, for CI.
$(ENGINE_DIR)/ci_checks.log: $(ENGINE_DIR)/5_global_place.odb flow/common/ci_checks.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$<,flow/common/ci_checks.tcl)

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------
# The views are written from the latest engine database, one corner a
# session, from constraints without a driving cell.
ENGINE_ABSTRACT_DB = $(ENGINE_DIR)/6_detail_place.odb

$(ENGINE_DIR)/cdec_engine_%.lib: $(ENGINE_ABSTRACT_DB) flow/engine/abstract.tcl
	$(call run_stage,$(ENGINE_ENV) CDEC_ABSTRACT=1 CORNERS=$* ABSTRACT_DIR=$(ENGINE_DIR) INPUT_DB=$<,flow/engine/abstract.tcl)

$(ENGINE_DIR)/cdec_engine.lef: $(ENGINE_DIR)/cdec_engine_slow.lib

ENGINE_VIEWS = $(ENGINE_DIR)/cdec_engine.lef $(foreach corner,slow typical fast,$(ENGINE_DIR)/cdec_engine_$(corner).lib)

$(ENGINE_DIR)/cdec_engine_placed.png: $(ENGINE_DIR)/6_detail_place.odb flow/common/layout_picture.py
	$(PYTHON_EXE) flow/common/layout_picture.py $< $@

floorplan-engine: $(ENGINE_DIR)/4_scan.odb
place-engine:     $(ENGINE_DIR)/6_detail_place.odb
report-engine:    $(ENGINE_DIR)/reports/place_summary.txt $(ENGINE_DIR)/cdec_engine_placed.png \
                  $(foreach mode,bist shift,$(ENGINE_DIR)/reports-$(mode)/place_summary.txt)
abstract-engine:  $(ENGINE_VIEWS)
ci-flow-engine:   $(ENGINE_DIR)/ci_checks.log
	$(PYTHON) scripts/check_floorplan.py $(ENGINE_DIR)/5_global_place.odb

# ============================================================================
# Top
# ============================================================================

TOP_DIR     = build/top
TOP_NETLIST = build/synth-top/cdec_top.v
TOP_SDC     = constraints/cdec_top.sdc

# West column, spine and channels of the specification, section Floorplan.
TOP_WEST_COLUMN = 10.8
TOP_SPINE       = 21.6
TOP_CHANNEL     = 2.16
TOP_DENSITY     = 0.55
TOP_MAX_LAYER   = M7

# M7 straps (offset, width, spacing, pitch), shared with the pin placement.
TOP_M7_STRAPS   = 1.0 0.544 0.544 5.4

# Global route derating by layer. Over the engines M7 carries only the
# coefficient streams, and the router already removes the straps' tracks and
# halves M7 there as a via transition layer. A further 30% left two tracks a
# gcell and sent more than half of the streams along the south edge on M6, so
# M7 is not derated again.
TOP_ROUTE_ADJUSTMENT = M2-M6 0.3 M7 0.0

TOP_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
          BLOCK_LEFS=$(ENGINE_DIR)/cdec_engine.lef BLOCK_LIBS_SLOW=$(ENGINE_DIR)/cdec_engine_slow.lib \
          TOP_WEST_COLUMN=$(TOP_WEST_COLUMN) TOP_SPINE=$(TOP_SPINE) TOP_CHANNEL=$(TOP_CHANNEL) \
          PLACE_DENSITY=$(TOP_DENSITY) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
          TOP_M7_STRAPS='$(TOP_M7_STRAPS)' ROUTE_ADJUSTMENT='$(TOP_ROUTE_ADJUSTMENT)'

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(ENGINE_VIEWS) flow/top/floorplan.tcl $(COMMON_TCL)
	$(call run_stage,$(TOP_ENV),flow/top/floorplan.tcl)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl
	$(call run_stage,$(TOP_ENV) INPUT_DB=$<,flow/top/pdn.tcl)

$(TOP_DIR)/3_tap.odb: $(TOP_DIR)/2_pdn.odb flow/common/tap.tcl
	$(call run_stage,$(TOP_ENV) INPUT_DB=$<,flow/common/tap.tcl)

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_tap.odb flow/common/scan_swap.tcl
	$(call run_stage,$(TOP_ENV) INPUT_DB=$<,flow/common/scan_swap.tcl)

$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/4_scan.odb flow/top/global_place.tcl
	$(call run_stage,$(TOP_ENV) INPUT_DB=$<,flow/top/global_place.tcl)

$(TOP_DIR)/6_detail_place.odb: $(TOP_DIR)/5_global_place.odb flow/common/detail_place.tcl
	$(call run_stage,$(TOP_ENV) INPUT_DB=$<,flow/common/detail_place.tcl)

$(TOP_DIR)/reports/place_summary.txt: $(TOP_DIR)/6_detail_place.odb flow/common/report_place.tcl
	$(call run_stage,$(TOP_ENV) SIGNOFF_MODE=func INPUT_DB=$< REPORT_DIR=$(TOP_DIR)/reports,flow/common/report_place.tcl)

$(TOP_DIR)/reports-%/place_summary.txt: $(TOP_DIR)/6_detail_place.odb flow/common/report_place.tcl
	$(call run_stage,$(TOP_ENV) SIGNOFF_MODE=$* INPUT_DB=$< REPORT_DIR=$(TOP_DIR)/reports-$*,flow/common/report_place.tcl)

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_pdn.odb flow/common/power_sources.py
	$(PYTHON_EXE) flow/common/power_sources.py $< $@

$(TOP_DIR)/cdec_top_placed.png: $(TOP_DIR)/6_detail_place.odb flow/common/layout_picture.py
	$(PYTHON_EXE) flow/common/layout_picture.py $< $@

floorplan-top: $(TOP_DIR)/4_scan.odb
place-top:     $(TOP_DIR)/6_detail_place.odb
report-top:    $(TOP_DIR)/reports/place_summary.txt $(TOP_DIR)/cdec_top_placed.png $(TOP_DIR)/power_sources.toml \
               $(foreach mode,bist shift,$(TOP_DIR)/reports-$(mode)/place_summary.txt)

check-floorplan: $(ENGINE_DIR)/6_detail_place.odb $(TOP_DIR)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py $(ENGINE_DIR)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py $(TOP_DIR)/6_detail_place.odb

# ============================================================================
# Scan chains
# ============================================================================
# Stitched on the detailed placement, apart from the placed targets. The
# netlist written beside each database is the one the shift simulation reads.
# The top is simulated with Verilator, because Icarus took 8 minutes for one
# engine alone and the top holds six.
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py

$(ENGINE_DIR)/7_scan.odb: $(ENGINE_DIR)/6_detail_place.odb flow/common/scan_stitch.tcl
	$(call run_stage,$(ENGINE_ENV) INPUT_DB=$< CHAIN_FILE=$(ENGINE_DIR)/scan_chains.txt \
	  SCAN_NETLIST=$(ENGINE_DIR)/7_scan.v,flow/common/scan_stitch.tcl)

$(ENGINE_DIR)/scan_chains.txt $(ENGINE_DIR)/7_scan.v: $(ENGINE_DIR)/7_scan.odb

# The top's segments are sized from the engine's own chain lengths.
$(TOP_DIR)/7_scan.odb: $(TOP_DIR)/6_detail_place.odb $(ENGINE_DIR)/scan_chains.txt flow/common/scan_stitch.tcl
	$(call run_stage,$(TOP_ENV) INPUT_DB=$< CHAIN_FILE=$(TOP_DIR)/scan_chains.txt \
	  ENGINE_CHAINS=$(ENGINE_DIR)/scan_chains.txt SYNC_FIRST='u_reset_sync.sync_first*' \
	  SCAN_NETLIST=$(TOP_DIR)/7_scan.v,flow/common/scan_stitch.tcl)

$(TOP_DIR)/scan_chains.txt $(TOP_DIR)/7_scan.v: $(TOP_DIR)/7_scan.odb

scan-engine: $(ENGINE_DIR)/7_scan.odb

scan-sim-engine: $(ENGINE_DIR)/7_scan.v $(ENGINE_DIR)/scan_chains.txt scripts/scan_shift_sim.py
	$(SCAN_SIM) $(ENGINE_DIR)/7_scan.v $(ENGINE_DIR)/scan_chains.txt --module cdec_engine --work $(ENGINE_DIR)/scan_sim

scan-top: $(TOP_DIR)/7_scan.odb

scan-sim-top: $(TOP_DIR)/7_scan.v $(TOP_DIR)/scan_chains.txt $(ENGINE_DIR)/7_scan.v scripts/scan_shift_sim.py
	$(SCAN_SIM) $(TOP_DIR)/7_scan.v $(TOP_DIR)/scan_chains.txt --module cdec_top \
	  --block $(ENGINE_DIR)/7_scan.v --simulator verilator --work $(TOP_DIR)/scan_sim
