# ============================================================================
# Makefile
# Unit test of the Montgomery multiplier lane
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/lane
RTL     := $(ROOT)/rtl/poseidon_pkg.sv $(ROOT)/rtl/clock_gate.sv \
           $(ROOT)/rtl/multiplier_32x32.sv $(ROOT)/rtl/montgomery_lane.sv
BENCH   := icg_model.sv montgomery_lane_tb.sv
VECTORS ?= $(BUILD)/montmul.hex
COUNT   ?= 2000
SEED    ?= 1
THREADS ?= 3

.PHONY: test lint clean

test: $(BUILD)/obj/Vmontgomery_lane_tb $(VECTORS)
	$(BUILD)/obj/Vmontgomery_lane_tb +vectors=$(VECTORS)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module montgomery_lane $(RTL) $(ROOT)/tests/unit/lane/icg_model.sv

$(BUILD)/montmul.hex: make_vectors.py
	mkdir -p $(BUILD)
	python3 make_vectors.py --count $(COUNT) --seed $(SEED) $@

$(BUILD)/obj/Vmontgomery_lane_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module montgomery_lane_tb \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/montmul.hex
