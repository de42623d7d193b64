# ============================================================================
# pre_resize.tcl: a buffer tree for scan_en
# ============================================================================

# The functional constraints hold scan_en at 0, which leaves its net of one
# load per flop without slew or capacitance checks. The case analysis is
# lifted here so that repair_design buffers the net, as shift mode needs.
unset_case_analysis [get_ports scan_en]
