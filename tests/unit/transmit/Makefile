# ============================================================================
# Makefile: transmit_unit and retransmit_buffer unit testbenches
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/transmit
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB := SEQ_RVT_SS:asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             SIMPLE_RVT_SS:asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
             AO_RVT_SS:asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
             OA_RVT_SS:asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
             INVBUF_RVT_SS:asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal

ENCODER_RTL := $(addprefix $(ROOT)/rtl/,gf_pkg.sv transmit_encoder.sv)
PATH_RTL    := $(addprefix $(ROOT)/rtl/,gf_pkg.sv bit_sync.sv async_fifo.sv clock_gate.sv sram_256x64.sv \
               register_slice.sv block_crossing.sv transmit_block_queue.sv transmit_block_select.sv \
               transmit_replay_control.sv transmit_encoder.sv transmit_scrambler.sv transmit_gearbox.sv \
               transmit_unit.sv retransmit_buffer.sv transmit_path.sv) $(ROOT)/tb/fakeram_256x64.sv \
               $(ROOT)/tests/xcheck/kit_cells.sv

TESTS       := latency traffic rules underrun margin replay reset hold start_alone
HOLD_PHASES := 40 100 160 190 250

# Phases at which block 0 of a received codeword meets an open packet
UNDERRUN_PHASES := 35 105 240 310
UNDERRUN_DELAYS := 459 460 462 476 489

# Catch-up with the correction unit's pause between block 49 and the next
# block 0, packets starting at received block 46 to 49 (-1: one of them at
# random)
PAUSE_DELAYS    := 459 476 489
PAUSE_CYCLES    := 9 11
PAUSE_STARTS    := 46 47 48 49 -1
PAUSE_CODEWORDS := 200

# The same tests with the region on its real gate, and the gate's own
GATE_RTL    := $(PATH_RTL) $(ROOT)/rtl/region_gate.sv
GATE_TESTS  := gate_traffic gate_flush $(TESTS)

.PHONY: run encoder path pace phases gate underrun_cases synth clean

run: encoder path pace phases gate underrun_cases

encoder: $(BUILD)/tb_transmit_encoder/Vtb_transmit_encoder $(BUILD)/encoder_vectors.hex
	$< +vectors=$(BUILD)/encoder_vectors.hex
	$< +vectors=$(BUILD)/encoder_vectors.hex +gaps=40

path: $(BUILD)/tb_transmit_path/Vtb_transmit_path
	for test in $(TESTS); do $< +test=$$test || exit 1; done

# Transmit clock 200 ppm either side of nominal
pace: $(BUILD)/tb_transmit_path/Vtb_transmit_path
	$< +test=traffic +ppm=200
	$< +test=traffic +ppm=-200
	$< +test=latency +ppm=-200
	$< +test=hold +ppm=200 +phase=120
	$< +test=hold +ppm=-200 +phase=120

# Received codeword gaps at several phases against the transmitted ones
phases: $(BUILD)/tb_transmit_path/Vtb_transmit_path
	for phase in $(HOLD_PHASES); do $< +test=hold +phase=$$phase || exit 1; done

# Offers and replay requests in cycles whose edge the gate holds back, block 0
# shown at its due time with FORWARD_DELAY at 459 and at the lower bound of
# 458, and blocks entering the crossing output on edges that pacing leaves
# shut with the transmit clock 100 ppm either side
gate: $(BUILD)/tb_transmit_gate/Vtb_transmit_path
	for test in $(GATE_TESTS); do $< +test=$$test || exit 1; done
	$< +test=replay +closed_offers
	$< +test=traffic +ppm=200
	$< +test=gate_due +forward_delay=459
	$< +test=gate_due +forward_delay=458
	$< +test=gate_coming +ppm=100
	$< +test=gate_coming +ppm=-100

# Open packets fed in time: catch-up after replays, and block 0 taken as
# late as FORWARD_DELAY = 459 allows, across the range of the register
underrun_cases: $(BUILD)/tb_transmit_path/Vtb_transmit_path
	for delay in $(UNDERRUN_DELAYS); do \
	  $< +test=catchup +forward_delay=$$delay || exit 1; \
	  for phase in $(UNDERRUN_PHASES); do $< +test=boundary +forward_delay=$$delay +phase=$$phase || exit 1; done; \
	done
	for delay in $(PAUSE_DELAYS); do for pause in $(PAUSE_CYCLES); do for start in $(PAUSE_STARTS); do \
	  $< +test=pause +forward_delay=$$delay +pause=$$pause +start_at=$$start +codewords=$(PAUSE_CODEWORDS) || exit 1; \
	done; done; done

$(BUILD)/encoder_vectors.hex: make_vectors.py $(ROOT)/model/rs_code.py
	$(PYTHON) make_vectors.py $@

$(BUILD)/tb_transmit_encoder/Vtb_transmit_encoder: tb_transmit_encoder.sv $(ENCODER_RTL)
	$(VERILATOR) --top-module tb_transmit_encoder --Mdir $(@D) $(ENCODER_RTL) $<

$(BUILD)/tb_transmit_path/Vtb_transmit_path: tb_transmit_path.sv $(PATH_RTL)
	$(VERILATOR) --timescale 1ns/1fs --top-module tb_transmit_path --Mdir $(@D) $(PATH_RTL) $<

$(BUILD)/tb_transmit_gate/Vtb_transmit_path: tb_transmit_path.sv $(GATE_RTL)
	$(VERILATOR) --timescale 1ns/1fs -DGATE_IN_LOOP --top-module tb_transmit_path --Mdir $(@D) $(GATE_RTL) $<

synth: $(PATH_RTL)
	@mkdir -p $(BUILD)/synth
	@for entry in $(SYNTH_LIB); do \
	  name=$${entry%%:*}; file=$(LIB_DIR)/$${entry#*:}; \
	  test -s $(BUILD)/synth/$$name.lib || zcat -f $$file > $(BUILD)/synth/$$name.lib; \
	done
	BUILD=$(BUILD)/synth LIB_DIR=$(BUILD)/synth FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(BUILD)/synth/yosys.log -c synth_transmit.tcl
	@grep -H -E "Longest topological path" $(BUILD)/synth/*_depth.txt
	@grep -H -E "cells$$|Chip area" $(BUILD)/synth/*_cells.txt

clean:
	rm -rf $(BUILD)/tb_transmit_encoder $(BUILD)/tb_transmit_path $(BUILD)/tb_transmit_gate $(BUILD)/synth $(BUILD)/encoder_vectors.hex
