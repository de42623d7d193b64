# ============================================================================
# Makefile: key solver bench
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/solver/key_solver
PYTHON ?= python3
SEED   ?= 1
CASES  ?= 300

RTL := $(ROOT)/rtl/gf_pkg.sv \
       $(ROOT)/rtl/solver_pkg.sv \
       $(ROOT)/rtl/solver_discrepancy.sv \
       $(ROOT)/rtl/solver_update.sv \
       $(ROOT)/rtl/solver_inverse.sv \
       $(ROOT)/rtl/key_solver.sv

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal --top-module key_solver_tb

.PHONY: all test vectors synth clean

all: test

vectors:
	cd $(ROOT) && PYTHONPATH=$(ROOT) $(PYTHON) tests/unit/key_solver/make_vectors.py \
	    --out $(BUILD) --seed $(SEED) --cases $(CASES)

$(BUILD)/obj/Vkey_solver_tb: $(RTL) key_solver_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(RTL) key_solver_tb.sv

test: vectors $(BUILD)/obj/Vkey_solver_tb
	$(BUILD)/obj/Vkey_solver_tb +vectors=$(BUILD) +cases=$(CASES) +verilator+seed+$(SEED) \
	    | tee $(BUILD)/bench.log
	grep -q '^PASS' $(BUILD)/bench.log
	cd $(ROOT) && PYTHONPATH=$(ROOT) $(PYTHON) tests/unit/key_solver/check_results.py $(BUILD)

synth:
	mkdir -p $(ROOT)/build/solver
	yosys -q -c synth_key_solver.tcl
	cat $(ROOT)/build/solver/key_solver_depth.txt

clean:
	rm -rf $(BUILD)
