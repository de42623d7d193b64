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
# each taken on that edge, which the top bench's dense traffic never needs.
# The mutant check mutates only the flattened top, which this bench does not
# instantiate, so it reaches no mutant
[[extra_bench]]
top       = "tb_transmit_path"
files     = ["tests/unit/transmit/tb_transmit_path.sv"]
defines   = ["GATE_IN_LOOP"]
timescale = "1ns/1fs"
plusargs  = ["+test=gate_coming +ppm=100"]

# Catch-up after replays with the correction unit's pause before each block
# 0, every start decision checked against the start rule. The mutant check
# mutates only the flattened top, which this bench does not instantiate, so
# it runs here without reaching a mutant
[[extra_bench]]
top       = "tb_transmit_path"
files     = ["tests/unit/transmit/tb_transmit_path.sv"]
timescale = "1ns/1fs"
plusargs  = ["+test=pause +forward_delay=459 +pause=9 +codewords=200"]

# Replays asked of transmit A while port B's packets start at received blocks
# 47 and 48: the catch-up needs the start rule's two-block wait, which the top
# bench never reaches
[[extra_bench]]
top   = "catchup_top_tb"
files = ["tb/bench_line_pkg.sv", "tb/bench_board_pkg.sv", "tb/line_monitor.sv",
         "tests/catchup_top/catchup_top_tb.sv"]

# ============================================================================
# Implementation results
# ============================================================================

# The flow variant whose layout is judged: the ECO stage's, which make signoff
# builds on the routed base. -D variant=base judges the base. Synthesis has
# no variant.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/repeater_pcs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/repeater_pcs/$variant/6_final.odb"
gds   = "build/flow/results/asap7/repeater_pcs/$variant/6_final.gds"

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
