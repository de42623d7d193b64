# ============================================================================
# pre_final_report.tcl: distinct names for nets and instances
# ============================================================================

# insert_buffer appends one counter to both names it is given, so a clock
# pad and a net of the trunk balancing can share a name. A Verilog reader
# then stops on the netlist, and SPEF readers mistake the net for the cell.
# Such nets take a suffix before the views are written.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
puts "Nets renamed apart from instances of the same name: $renamed"
