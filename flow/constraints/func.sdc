# ============================================================================
# func.sdc: functional mode constraints for repeater_pcs
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rxa_clk  -period 2844 [get_ports rxa_clk]
create_clock -name rxb_clk  -period 2844 [get_ports rxb_clk]
create_clock -name tx_clk   -period 2844 [get_ports tx_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 85.3 [get_clocks {rxa_clk rxb_clk tx_clk}]
set_clock_uncertainty -hold  10.0 [get_clocks {core_clk rxa_clk rxb_clk tx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: the clock muxes pass the functional clocks and the scan
# multiplexers select functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift.
set_case_analysis 0 [get_ports scan_clk]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports {txa_data* status_* scan_out*}]
set_load 15 [get_ports txb_data*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Port budgets, from the mean clock arrival at the port registers
# ============================================================================

source /opt/signoff/sdc.tcl

# Port A receive
set rxa_outside [at_mean_arrival rxa_clk]
set_input_delay  {*}$rxa_outside -max 1140 [get_ports rxa_data*]
set_input_delay  {*}$rxa_outside -min 100  [get_ports rxa_data*]

# Port B receive
set rxb_outside [at_mean_arrival rxb_clk]
set_input_delay  {*}$rxb_outside -max 1420 [get_ports rxb_data*]
set_input_delay  {*}$rxb_outside -min 100  [get_ports rxb_data*]

# Port A and port B transmit
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 1140 [get_ports txa_data*]
set_output_delay {*}$tx_outside -min 0    [get_ports txa_data*]
set_output_delay {*}$tx_outside -max 1420 [get_ports txb_data*]
set_output_delay {*}$tx_outside -min 0    [get_ports txb_data*]

# Core reset and status
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 500 [get_ports rst_n]
set_input_delay  {*}$core_outside -min 0   [get_ports rst_n]
set_output_delay {*}$core_outside -max 500 [get_ports status_*]
set_output_delay {*}$core_outside -min 0   [get_ports status_*]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rxa_rst_n, rxb_rst_n and tx_rst_n come from other clock sources and only
# assert the reset synchronizers, so they get a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rxa_rst_n rxb_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rxa_rst_n rxb_rst_n tx_rst_n}] ;# asynchronous, no hold relation

# ============================================================================
# Clock domain crossings
# ============================================================================

# The four functional clocks are asynchronous. Every path between two of
# them ends in a bit synchronizer or a FIFO word read under a synchronized
# pointer, so each direction is bounded to one core period and has no hold.

# Receive A FIFO words, write pointer and flush request into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxa_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxa_clk]  -to [get_clocks core_clk] ;# asynchronous, no hold relation
# Receive A FIFO read pointer and flush acknowledge back to rxa_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]  ;# asynchronous, no hold relation

# Receive B FIFO words, write pointer and flush request into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxb_clk]  -to [get_clocks core_clk] ;# asynchronous, no hold relation
# Receive B FIFO read pointer and flush acknowledge back to rxb_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]  ;# asynchronous, no hold relation

# Transmit FIFO words, write pointers and flush requests into tx_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]   ;# asynchronous, no hold relation
# Transmit FIFO read pointers and flush acknowledges back to the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk]   -to [get_clocks core_clk] ;# asynchronous, no hold relation

# ============================================================================
# Scan ports
# ============================================================================

# scan_in and scan_out carry no functional data and have their budgets in
# shift mode. Here they keep a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to   [get_ports scan_out*] ;# scan outputs, shift data only
