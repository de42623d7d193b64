# ============================================================================
# Makefile: oam_config and cycle_counter unit testbench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/config
RTL   := $(addprefix $(ROOT)/rtl/,crc6.sv config_counter.sv oam_parser.sv oam_config.sv cycle_counter.sv)

.PHONY: run clean

run: $(BUILD)/tb_oam_config/Vtb_oam_config
	$<

$(BUILD)/tb_oam_config/Vtb_oam_config: tb_oam_config.sv $(RTL)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_oam_config \
	  --Mdir $(BUILD)/tb_oam_config $(RTL) tb_oam_config.sv

clean:
	rm -rf $(BUILD)/tb_oam_config
