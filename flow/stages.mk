# ============================================================================
# stages.mk: clock tree and routing settings for repeater_pcs
# ============================================================================

# ============================================================================
# Every stage after placement
# ============================================================================

# The stock metrics repeat timing reports that the hooks below write per
# corner, at about half a minute a stage.
export SKIP_REPORT_METRICS    = 1

# Design repair at placement and after global route aims 20% inside the slew
# and capacitance limits. Route-03's reset fanout met the limit at global
# route and read 362 ps against 320 once routed.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Timing repair swaps no commutative inputs. signoff's rtl check failed on a
# netlist whose only change from one that passed was two NAND input swaps in
# the key solver's multiplier, made by the repair after global route.
export SKIP_PIN_SWAP          = 1

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts/post_cts.tcl

# The flow drops SDC_FILE after floorplanning. POST_CTS_TCL reads the SDC
# again under this name, once the port budgets can follow the tree.
export FUNC_SDC_FILE          = $(SDC_FILE)

# Setup and hold are repaired in POST_CTS_TCL, after that second read.
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built in LVT and then moved to SLVT, muxes and gates included.
# An RVT buffer level costs about 40 ps at the slow corner and an LVT level
# about 30. On route-04's first tree SLVT took the latest core_clk arrival
# from 376.8 to 318.9 ps at placement parasitics.

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 50

# Trunk drivers, from which each gate's driver is picked to hold the gate
# outputs within CLOCK_GATE_SPREAD (ps) of each other, 8 ps inside the limit.
# The mux drives all five, so the larger sizes slow every gate.
export CLOCK_TRUNK_CELLS      = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_SPREAD      = 12

# Buffers on the scan clock's branches to the port multiplexers
export SCAN_CLOCK_CELL        = BUFx8_ASAP7_75t_L

# Leaf gates, which become SLVT with the other clock cells. A memory gate
# drives one memory pin, as the BUFx8 driver before it did, and a register
# gate drives the root of a tree of up to 2,728 registers, as a regional
# gate does. The register gates of a region share one driver beside the
# regional gate.
export CLOCK_MEMORY_GATE      = ICGx4_ASAP7_75t_L
export CLOCK_REGISTER_GATE    = ICGx4_ASAP7_75t_L
export CLOCK_REGISTER_DRIVER  = BUFx8_ASAP7_75t_SL

# Leaf sizes taken by the latest leaves within CLOCK_LEAF_WINDOW (ps) of
# their domain's latest arrival
export CLOCK_LEAF_CELLS       = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_LEAF_WINDOW      = 8

# Clock nets whose sinks see more than this slew (ps, slow corner) are split,
# for the 60 ps limit at the typical corner
export CLOCK_SINK_SLEW        = 50

# Balance pads after the gates, ahead of the ungated trees and at leaf
# buffers. Leaves are trimmed to within the window of the latest sink,
# counting CLOCK_PAD_DELAY (ps, slow corner) for each pad, which leaves room
# under the 80 ps skew limit for routing. The other pads are measured as
# they go in.
export CLOCK_PAD_CELL         = BUFx2_ASAP7_75t_SL
export CLOCK_PAD_DELAY        = 16
export CLOCK_SKEW_WINDOW      = 60

# Setup is repaired to 10 ps past zero after the tree and at global route.
# Route-03 met setup by 0.4 ps at global route and missed it by 3.1 ps at
# sign-off.
export SETUP_SLACK_MARGIN     = 10

# Hold is repaired to 15 ps past zero, since sign-off, with its own
# extraction, reads hold a few ps worse than the flow.
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route/post_global_route.tcl

# ============================================================================
# Detailed route and fill
# ============================================================================

export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route/pre_detail_route.tcl

# ============================================================================
# Final report
# ============================================================================

export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/route/final_timing.tcl
