# ============================================================================
# Makefile: receive_unit, async_fifo and wrapper unit testbenches
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/receive
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SIM  := $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
             -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

FIFO_RTL    := $(addprefix $(ROOT)/rtl/,bit_sync.sv reset_sync.sv async_fifo.sv)
RECEIVE_RTL := $(FIFO_RTL) $(addprefix $(ROOT)/rtl/,clock_gate.sv clock_mux.sv region_gate.sv \
               receive_unit.sv)

.PHONY: run fifo receive wrappers synth clean

run: wrappers fifo receive

wrappers: $(BUILD)/tb_wrappers/Vtb_wrappers
	@$<

fifo: $(BUILD)/tb_async_fifo/Vtb_async_fifo
	@$<

receive: $(BUILD)/tb_receive_unit/Vtb_receive_unit
	@$< +test=lock
	@$< +test=loss
	@$< +test=stop
	@$< +test=resume
	@$< +test=reset

$(BUILD)/tb_async_fifo/Vtb_async_fifo: tb_async_fifo.sv $(FIFO_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module tb_async_fifo --Mdir $(@D) $(FIFO_RTL) $<

$(BUILD)/tb_wrappers/Vtb_wrappers: tb_wrappers.sv $(RECEIVE_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module tb_wrappers --Mdir $(@D) $(RECEIVE_RTL) $(CELL_SIM) $<

$(BUILD)/tb_receive_unit/Vtb_receive_unit: tb_receive_unit.sv $(RECEIVE_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module tb_receive_unit --Mdir $(@D) $(RECEIVE_RTL) $(CELL_SIM) $<

LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB := SEQ_RVT_SS:asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             SIMPLE_RVT_SS:asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
             AO_RVT_SS:asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
             OA_RVT_SS:asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
             INVBUF_RVT_SS:asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Yosys reads the kit's Liberty files unpacked, so copies go to the build area.
synth: $(RECEIVE_RTL)
	@mkdir -p $(BUILD)/synth
	@for entry in $(SYNTH_LIB); do \
	  name=$${entry%%:*}; file=$(LIB_DIR)/$${entry#*:}; \
	  test -s $(BUILD)/synth/$$name.lib || zcat -f $$file > $(BUILD)/synth/$$name.lib; \
	done
	cd $(ROOT) && LIB_DIR=$(BUILD)/synth REPORT=$(BUILD)/synth/receive_unit.stat \
	  yosys -q -l $(BUILD)/synth/yosys.log -c tests/unit/receive/synth_receive.tcl
	@grep -E "Longest topological path" $(BUILD)/synth/yosys.log
	@grep -E "cells$$|Chip area" $(BUILD)/synth/receive_unit.stat

clean:
	rm -rf $(BUILD)/tb_async_fifo $(BUILD)/tb_receive_unit $(BUILD)/tb_wrappers $(BUILD)/synth
