# ============================================================================
# Makefile : unit testbenches of the count unit and the BIST collar
# ============================================================================

ROOT     := ../..
BUILD    := $(ROOT)/build/unit
PLUSARGS :=

COUNTS_FILES := $(BUILD)/icg_model.sv \
                $(ROOT)/rtl/common/cdec_clock_gate.sv \
                $(ROOT)/rtl/macros/fakeregfile_128x64.sv \
                $(ROOT)/rtl/engine/engine_bist_collar.sv \
                $(ROOT)/rtl/engine/engine_regfile_128x64.sv \
                $(ROOT)/rtl/engine/engine_counts.sv

COLLAR_FILES := $(ROOT)/rtl/macros/fakeregfile_64x64.sv \
                $(ROOT)/rtl/macros/fakeram_256x64.sv \
                $(ROOT)/rtl/engine/engine_bist_collar.sv \
                $(ROOT)/rtl/engine/engine_regfile_64x64.sv \
                $(ROOT)/rtl/engine/engine_sram_256x64.sv

# A run passes only when it ends with BENCH PASS and no assertion fired.
define judge
	grep -q "^BENCH PASS" $(1)
	! grep -q -E "^BENCH FAIL|^ERROR" $(1)
endef

.PHONY: all counts collar

all: counts collar

# Sign-off brings its own model of the clock-gate cell, so this one is
# written into the build folder for the local runs only.
$(BUILD)/icg_model.sv:
	mkdir -p $(BUILD)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

counts: $(BUILD)/icg_model.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/counts.vvp -s engine_counts_tb engine_counts_tb.sv $(COUNTS_FILES)
	vvp -n $(BUILD)/counts.vvp $(PLUSARGS) > $(BUILD)/counts.log
	tail -n 8 $(BUILD)/counts.log
	$(call judge,$(BUILD)/counts.log)

collar:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/collar.vvp -s engine_bist_collar_tb engine_bist_collar_tb.sv $(COLLAR_FILES)
	vvp -n $(BUILD)/collar.vvp $(PLUSARGS) > $(BUILD)/collar.log
	tail -n 4 $(BUILD)/collar.log
	$(call judge,$(BUILD)/collar.log)
