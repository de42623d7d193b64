# ============================================================================
# pre_resize.tcl: buffer trees for the test inputs
# ============================================================================

# The functional constraints hold test_mode and scan_en at 0, which leaves
# their nets (one load per flop, reset bypass and clock mux) without slew
# or capacitance checks. The case analysis is lifted here so that
# repair_design buffers both nets, as shift mode needs.
unset_case_analysis [get_ports {test_mode scan_en}]
