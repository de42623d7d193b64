# ============================================================================
# shift.sdc: scan shift mode constraints for repeater_pcs
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# With test_mode high all four clock muxes select the scan_clk port, so one
# clock on the port reaches every register.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: the clock muxes select scan_clk, the reset synchronizers are
# bypassed, the regional clock gates are held open and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

set tester [at_mean_arrival scan_clk]

# Scan chains
set_input_delay  {*}$tester -max 3000 [get_ports scan_in*]
set_input_delay  {*}$tester -min 0    [get_ports scan_in*]
set_output_delay {*}$tester -max 3000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0    [get_ports scan_out*]

# Functional ports, which the tester drives and strobes on scan_clk as well
set_input_delay  {*}$tester -max 3000 [get_ports {rxa_data* rxb_data* rst_n}]
set_input_delay  {*}$tester -min 0    [get_ports {rxa_data* rxb_data* rst_n}]
set_output_delay {*}$tester -max 3000 [get_ports {txa_data* txb_data* status_*}]
set_output_delay {*}$tester -min 0    [get_ports {txa_data* txb_data* status_*}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rxa_rst_n, rxb_rst_n and tx_rst_n only assert the reset synchronizers,
# which test_mode bypasses, so they keep the functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rxa_rst_n rxb_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rxa_rst_n rxb_rst_n tx_rst_n}] ;# asynchronous, no hold relation

# ============================================================================
# Functional crossings
# ============================================================================

# scan_en holds SE at 1 on every scan flop, and SDFH gives QN = !(SE ? SI : D),
# so a synchronizer's first stage never captures its D in shift. Its D path
# comes from another functional domain and is timed against scan_clk only
# because every mux selects that clock here. scripts/check_shift_exceptions.py
# proves both premises on the final netlist for this exception and the next.
set_false_path -hold -to [get_pins -of_objects [get_cells *first_stage*] -filter "name == D"] ;# D unused in shift

# The receive FIFO words are written on rxa_clk or rxb_clk and read into
# held_word on core_clk. The same SE argument holds for those D pins.
set_false_path -hold \
    -from [get_cells {u_rx_path_a.u_receive.u_fifo.storage* u_rx_path_b.u_receive.u_fifo.storage*}] \
    -to   [get_pins -of_objects [get_cells {u_rx_path_a.u_receive.held_word* u_rx_path_b.u_receive.held_word*}] -filter "name == D"] ;# D unused in shift
