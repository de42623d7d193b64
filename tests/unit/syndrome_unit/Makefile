# ============================================================================
# Makefile: syndrome unit bench
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/solver/syndrome_unit
PYTHON ?= python3
SEED   ?= 1
WORDS  ?= 200

RTL := $(ROOT)/rtl/gf_pkg.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/syndrome_unit.sv \
       $(ROOT)/tests/xcheck/kit_cells.sv

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal --top-module syndrome_unit_tb

.PHONY: all test vectors synth clean

all: test

vectors:
	cd $(ROOT) && PYTHONPATH=$(ROOT) $(PYTHON) tests/unit/syndrome_unit/make_vectors.py \
	    --out $(BUILD) --seed $(SEED) --words $(WORDS)

$(BUILD)/obj/Vsyndrome_unit_tb: $(RTL) syndrome_unit_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(RTL) syndrome_unit_tb.sv

test: vectors $(BUILD)/obj/Vsyndrome_unit_tb
	$(BUILD)/obj/Vsyndrome_unit_tb +vectors=$(BUILD) +words=$(WORDS) +verilator+seed+$(SEED) \
	    | tee $(BUILD)/bench.log
	grep -q '^PASS' $(BUILD)/bench.log

synth:
	mkdir -p $(ROOT)/build/solver
	yosys -q -c synth_syndrome_unit.tcl
	cat $(ROOT)/build/solver/syndrome_unit_depth.txt

clean:
	rm -rf $(BUILD)
