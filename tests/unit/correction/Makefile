# ============================================================================
# Makefile: correction unit and codeword buffer bench
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/correction
VECTORS := $(BUILD)/vectors
PYTHON  ?= python3
SEED    ?= 1

RTL := $(ROOT)/rtl/gf_pkg.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/sram_256x64.sv \
       $(ROOT)/rtl/register_slice.sv \
       $(ROOT)/rtl/codeword_buffer.sv \
       $(ROOT)/rtl/correction_root_scan.sv \
       $(ROOT)/rtl/correction_chien.sv \
       $(ROOT)/rtl/correction_packer.sv \
       $(ROOT)/rtl/correction_unit.sv \
       $(ROOT)/tb/fakeram_256x64.sv \
       $(ROOT)/tests/scan/icg_cells.sv

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps --top-module correction_tb

.PHONY: all test vectors free ahead same synth clean

all: test

test: free ahead same

vectors:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) make_vectors.py --out $(VECTORS) --seed $(SEED)

$(BUILD)/mode%/Vcorrection_tb: $(RTL) correction_tb.sv
	verilator $(VERILATOR_FLAGS) -GGATE_MODE=$* --Mdir $(BUILD)/mode$* $(RTL) correction_tb.sv

free: vectors $(BUILD)/mode0/Vcorrection_tb
	$(BUILD)/mode0/Vcorrection_tb +vectors=$(VECTORS) +verilator+seed+$(SEED) | tee $(BUILD)/free.log
	grep -q '^PASS' $(BUILD)/free.log

ahead: vectors $(BUILD)/mode1/Vcorrection_tb
	$(BUILD)/mode1/Vcorrection_tb +vectors=$(VECTORS) +verilator+seed+$(SEED) | tee $(BUILD)/ahead.log
	grep -q '^PASS' $(BUILD)/ahead.log

same: vectors $(BUILD)/mode2/Vcorrection_tb
	$(BUILD)/mode2/Vcorrection_tb +vectors=$(VECTORS) +verilator+seed+$(SEED) | tee $(BUILD)/same.log
	grep -q '^PASS' $(BUILD)/same.log

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -c synth_correction.tcl

clean:
	rm -rf $(BUILD)
