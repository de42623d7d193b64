# ============================================================================
# repeater_pcs.toml: sign-off configuration of the block
# ============================================================================

include = ["signoff/repeater_pcs.limits.toml", "signoff/crossings.toml", "signoff/coverage.toml"]
design  = "design.json"

# About 120,000 cells and 16 memories: every tool gets four times its
# default time-out
patience = 4

# Behavioral memory model: the kit's model ORs a write into the stored word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[power]
workload = "test=workload"

# Replays from every retransmit memory of both transmitters, each checked
# against the codeword first sent, for the memory clock gates
[[extra_bench]]
top      = "replay_banks_tb"
files    = ["tb/bench_line_pkg.sv", "tb/bench_board_pkg.sv", "tb/far_end.sv", "tb/line_monitor.sv",
            "tests/gates/replay_banks_tb.sv"]
plusargs = ["+test=replay_banks"]

# Blocks entering the empty crossing output on edges that pacing leaves shut,
# each taken on that edge: the top bench's dense traffic never needs the
# block coming term, so this bench is what catches a fault in it
[[extra_bench]]
top       = "tb_transmit_path"
files     = ["tests/unit/transmit/tb_transmit_path.sv"]
defines   = ["GATE_IN_LOOP"]
timescale = "1ns/1fs"
plusargs  = ["+test=gate_coming +ppm=100"]

# ============================================================================
# Implementation results
# ============================================================================

# The layout judged is release 1.2's: release 1.1's routed database, built
# by its own commit under build/release_11, with the metal patch of the
# variant patch. Synthesis is that of the present RTL and has no variant.
[vars]
variant = "patch"

[files]
synth = "build/flow/results/asap7/repeater_pcs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/repeater_pcs/$variant/6_final.odb"
gds   = "build/flow/results/asap7/repeater_pcs/$variant/6_final.gds"

# ============================================================================
# Metal-only change on release 1.1
# ============================================================================

# Every cell and its place, the clock tree, pins and outline are release
# 1.1's, and so is every wire, via and fill on the layers listed, which hold
# the power straps (M5, M6 and their vias) and the clock trunk (M7). The
# patch's nets are routed on M2 to M4 and reach the cell pins through V1,
# whose lower enclosure lies on M1, so M1 to M4 and V1 to V3 may differ
# (run patch-04). M1 and M2 also hold the followpin rails and V1 to V3 the
# grid's stacked vias, which no signal route can avoid; make patch
# requires the grid's special nets unchanged in the DEF
# (flow/eco/def_compare.py).
[frozen]
start  = "build/release_11/build/flow/results/asap7/repeater_pcs/eco/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes the transmit gate enables through spare cells, in metal only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nine nets for each of the two gates (specification, section 18.4)
[[goal]]
figure = "nets_rerouted"
max    = 18

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ============================================================================
# Ports outside the specification's budgets
# ============================================================================

# Clock, reset and test inputs
[[timing.port]]
name    = "*_clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "*_rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "test_mode"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_en"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Functional data ports as tester inputs and outputs in shift
[[timing.port]]
name      = "rxa_data*"
input_ns  = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["shift"]

[[timing.port]]
name      = "rxb_data*"
input_ns  = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["shift"]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["shift"]

[[timing.port]]
name      = "txa_data*"
output_ns = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["shift"]

[[timing.port]]
name      = "txb_data*"
output_ns = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15
modes     = ["shift"]

[[timing.port]]
name      = "status_*"
output_ns = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["shift"]

# Scan ports in functional mode carry no data and keep a one-period bound
[[timing.port]]
name      = "scan_in*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["func"]

[[timing.port]]
name      = "scan_out*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
modes     = ["func"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched after placement"

# ============================================================================
# Views for chip integration
# ============================================================================

# make views writes them from the routed database; the committed copies
# are the ones that chip integration reads.
[[rebuilt]]
committed = "views/repeater_pcs.lef"
built     = "build/views/repeater_pcs.lef"

[[rebuilt]]
committed = "views/repeater_pcs_*.lib"
built     = "build/views/repeater_pcs_*.lib"
