# ============================================================================
# spare_marks.tcl: the spare cells' dont_touch rule
# ============================================================================

# Shared by the spare-cell hook, which creates the spares, and the ECO merge,
# whose DEF carries no dont_touch. Every spare gate and tie cell and every
# group's two tie nets are marked. The spare flops stay unmarked, because the
# clock tree builder stops on a dont_touch flop (ODB-0370). Returns the
# number of instances and nets marked.
proc mark_spare_cells {block} {
    set marked 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr marked
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
            $net setDoNotTouch 1
            incr marked
        }
    }
    return $marked
}
