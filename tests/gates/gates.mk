# ============================================================================
# gates.mk: builds and runs of the leaf clock gate checks
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE  := $(ROOT)/tests/gates
BUILD ?= $(ROOT)/build/gates

TOP_TESTS    ?= workload uncorrectable lock replay replay_window resets clock_stop config \
                ppm_fast ppm_slow tx_flush gate_edges
BYPASS_TESTS ?= replay replay_window resets clock_stop gate_edges workload
UNIT_BENCHES := syndrome_gate buffer_gate correction_gate buffer_reset
SIM_TIMEOUT  ?= 600

# Design and bench files as design.json lists them
DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
BENCH  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['bench']['files']))")
BYPASS := $(subst rtl/sram_256x64.sv,tests/gates/sram_256x64_bypass.sv,$(DESIGN))

# Make runs up to three of these at a time, so each build takes one thread.
# The runs are short, so the top-level builds compile their C++ unoptimized.
VERILATOR := verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-COMBDLY -Wno-SPECIFYIGN
FAST_BUILD := -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

MODEL   := tests/gates/fakeram_256x64.sv tests/xcheck/kit_cells.sv
CHECKS  := tests/gates/gate_checks.sv
BINDS   := tests/gates/unit_binds.sv tests/gates/top_binds.sv
SOURCES := $(addprefix $(ROOT)/,$(DESIGN) $(BENCH) $(MODEL) $(CHECKS) $(BINDS)) $(HERE)/sram_256x64_bypass.sv \
           $(wildcard $(HERE)/*_tb.sv) $(ROOT)/tb/far_end.sv $(ROOT)/tests/top_bench/bring_up.svh

SYNDROME_RTL   := rtl/gf_pkg.sv rtl/clock_gate.sv rtl/syndrome_unit.sv
BUFFER_RTL     := rtl/clock_gate.sv rtl/sram_256x64.sv rtl/codeword_buffer.sv
CORRECTION_RTL := rtl/gf_pkg.sv $(BUFFER_RTL) rtl/correction_root_scan.sv rtl/correction_chien.sv \
                  rtl/correction_packer.sv rtl/correction_unit.sv

.PHONY: all top bypass reset replay units
.DELETE_ON_ERROR:

all: top bypass reset replay units

# ============================================================================
# Builds
# ============================================================================

# Locked top-level testbench on the kit's read behaviour, with the checks bound
$(BUILD)/top/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) $(FAST_BUILD) --top-module repeater_pcs_tb --Mdir $(@D) -o top \
	  $(MODEL) $(CHECKS) $(DESIGN) $(BENCH) $(BINDS) > $(BUILD)/top/compile.log 2>&1

# The same with every memory clock tied to its region's clock
$(BUILD)/bypass/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) $(FAST_BUILD) --top-module repeater_pcs_tb --Mdir $(@D) -o top \
	  $(MODEL) $(CHECKS) $(BYPASS) $(BENCH) $(BINDS) > $(BUILD)/bypass/compile.log 2>&1

# Receive and transmit resets alone under traffic
$(BUILD)/reset/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) $(FAST_BUILD) --top-module gates_reset_tb --Mdir $(@D) -o top \
	  $(MODEL) $(CHECKS) $(DESIGN) tb/bench_line_pkg.sv tb/bench_board_pkg.sv tb/far_end.sv \
	  tests/gates/gates_reset_tb.sv $(BINDS) > $(BUILD)/reset/compile.log 2>&1

# Replays from every retransmit memory
$(BUILD)/replay_banks/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) $(FAST_BUILD) --top-module replay_banks_tb --Mdir $(@D) -o top \
	  $(MODEL) $(CHECKS) $(DESIGN) tb/bench_line_pkg.sv tb/bench_board_pkg.sv tb/far_end.sv tb/line_monitor.sv \
	  tests/gates/replay_banks_tb.sv $(BINDS) > $(BUILD)/replay_banks/compile.log 2>&1

$(BUILD)/syndrome_gate/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module syndrome_gate_tb --Mdir $(@D) -o top \
	  $(SYNDROME_RTL) tests/xcheck/kit_cells.sv tests/gates/syndrome_gate_tb.sv > $(BUILD)/syndrome_gate/compile.log 2>&1

$(BUILD)/buffer_gate/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module buffer_gate_tb --Mdir $(@D) -o top \
	  $(BUFFER_RTL) $(MODEL) tests/gates/buffer_gate_tb.sv > $(BUILD)/buffer_gate/compile.log 2>&1

$(BUILD)/correction_gate/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module correction_gate_tb --Mdir $(@D) -o top \
	  $(CORRECTION_RTL) $(MODEL) tests/gates/correction_gate_tb.sv > $(BUILD)/correction_gate/compile.log 2>&1

$(BUILD)/buffer_reset/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module buffer_reset_tb --Mdir $(@D) -o top \
	  $(CHECKS) $(BUFFER_RTL) rtl/retransmit_buffer.sv $(MODEL) tests/gates/buffer_reset_tb.sv \
	  tests/gates/unit_binds.sv > $(BUILD)/buffer_reset/compile.log 2>&1

# ============================================================================
# Runs
# ============================================================================

# A run's log is its result, which run.sh reads. The bench finds its line
# vectors relative to the root.
TOP_LOGS    := $(foreach test,$(TOP_TESTS),$(BUILD)/top/$(test).log)
BYPASS_LOGS := $(foreach test,$(BYPASS_TESTS),$(BUILD)/bypass/$(test).log)
UNIT_LOGS   := $(foreach bench,$(UNIT_BENCHES),$(BUILD)/$(bench)/run.log)

top: $(TOP_LOGS)
bypass: $(BYPASS_LOGS)
reset: $(BUILD)/reset/run.log
replay: $(BUILD)/replay_banks/run.log
units: $(UNIT_LOGS)

$(BUILD)/top/%.log: $(BUILD)/top/obj/top
	-cd $(ROOT) && timeout $(SIM_TIMEOUT) $< +test=$* +period_ns=1 > $@ 2>&1

$(BUILD)/bypass/%.log: $(BUILD)/bypass/obj/top
	-cd $(ROOT) && timeout $(SIM_TIMEOUT) $< +test=$* +period_ns=1 > $@ 2>&1

$(BUILD)/%/run.log: $(BUILD)/%/obj/top
	-cd $(ROOT) && timeout $(SIM_TIMEOUT) $< > $@ 2>&1

# ============================================================================
# Bad inputs
# ============================================================================

# Each of these must fail its check. The mutated units and cell models are
# written to the build folder only.
FLOW_HOME ?= /opt/orfs/flow
FAULT     := $(BUILD)/faults
FAULTS    := syndrome_enable buffer_enable correction_enable kit_model idle_take icg_latch

.PHONY: faults
faults: $(foreach fault,$(FAULTS),$(FAULT)/$(fault)/run.log)

# Gate enables forced wrong
$(FAULT)/syndrome_unit.sv: $(ROOT)/rtl/syndrome_unit.sv
	@mkdir -p $(@D)
	sed 's/\.enable      (pair_valid)/.enable      (pair_valid \& ~pair_last)/' $< > $@

$(FAULT)/codeword_buffer.sv: $(ROOT)/rtl/codeword_buffer.sv
	@mkdir -p $(@D)
	sed 's/\.enable      (pair_valid)/.enable      (pair_valid \& ~pair_first)/' $< > $@

$(FAULT)/correction_unit.sv: $(ROOT)/rtl/correction_unit.sv
	@mkdir -p $(@D)
	sed 's/\.enable      (res_ready)/.enable      (res_valid \& ~res_ready)/' $< > $@

# Read data taken two edges after the read instead of one
$(FAULT)/late_buffer.sv: $(ROOT)/rtl/codeword_buffer.sv
	@mkdir -p $(@D)
	sed -e 's/^  logic        issued_valid;/  logic        issued_valid;\n  logic        issued_late;/' \
	    -e 's/issued_valid    <= read_issue;/issued_late     <= read_issue;\n      issued_valid    <= issued_late;/' $< > $@

# Clock gate cell without its latch
$(FAULT)/icg_no_latch.sv:
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  assign GCLK = CLK & (ENA | SE);' 'endmodule' > $@

$(FAULT)/syndrome_enable/obj/top: $(FAULT)/syndrome_unit.sv $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module syndrome_gate_tb --Mdir $(@D) -o top rtl/gf_pkg.sv rtl/clock_gate.sv \
	  $< tests/xcheck/kit_cells.sv tests/gates/syndrome_gate_tb.sv > $(FAULT)/syndrome_enable/compile.log 2>&1

$(FAULT)/buffer_enable/obj/top: $(FAULT)/codeword_buffer.sv $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module buffer_gate_tb --Mdir $(@D) -o top rtl/clock_gate.sv rtl/sram_256x64.sv \
	  $< $(MODEL) tests/gates/buffer_gate_tb.sv > $(FAULT)/buffer_enable/compile.log 2>&1

$(FAULT)/correction_enable/obj/top: $(FAULT)/correction_unit.sv $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module correction_gate_tb --Mdir $(@D) -o top \
	  $(filter-out rtl/correction_unit.sv,$(CORRECTION_RTL)) $< $(MODEL) tests/gates/correction_gate_tb.sv \
	  > $(FAULT)/correction_enable/compile.log 2>&1

# The kit's own model, which ORs each write into the stored word
$(FAULT)/kit_model/obj/top: $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) $(FAST_BUILD) --top-module gates_reset_tb --Mdir $(@D) -o top \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v tests/xcheck/kit_cells.sv $(CHECKS) $(DESIGN) \
	  tb/bench_line_pkg.sv tb/bench_board_pkg.sv tb/far_end.sv tests/gates/gates_reset_tb.sv $(BINDS) \
	  > $(FAULT)/kit_model/compile.log 2>&1

# The late take on the bypassed wrapper, so an idle edge comes between
$(FAULT)/idle_take/obj/top: $(FAULT)/late_buffer.sv $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module buffer_reset_tb --Mdir $(@D) -o top $(CHECKS) rtl/clock_gate.sv \
	  tests/gates/sram_256x64_bypass.sv $< rtl/retransmit_buffer.sv $(MODEL) tests/gates/buffer_reset_tb.sv \
	  tests/gates/unit_binds.sv > $(FAULT)/idle_take/compile.log 2>&1

$(FAULT)/icg_latch/obj/top: $(FAULT)/icg_no_latch.sv $(SOURCES)
	@mkdir -p $(@D)
	cd $(ROOT) && $(VERILATOR) --top-module buffer_reset_tb --Mdir $(@D) -o top $(CHECKS) $(BUFFER_RTL) \
	  rtl/retransmit_buffer.sv tests/gates/fakeram_256x64.sv $< tests/gates/buffer_reset_tb.sv \
	  tests/gates/unit_binds.sv > $(FAULT)/icg_latch/compile.log 2>&1

$(FAULT)/%/run.log: $(FAULT)/%/obj/top
	-cd $(ROOT) && timeout $(SIM_TIMEOUT) $< > $@ 2>&1
