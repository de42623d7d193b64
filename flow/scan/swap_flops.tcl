# ============================================================================
# swap_flops.tcl: replace DFFHQN flops with their SDFH scan twins
# ============================================================================

# scan_replace crashes on ASAP7, so each flop is rebuilt by odb under its own
# name and on its own nets. SDFH has only QN, like DFFHQN, so the function is
# unchanged and the chains invert at every stage. SI stays open until the
# chains are stitched after global placement.
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set kept     {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
        if {[string match DFF* $master]} {
            dict incr kept $master
        }
        continue
    }

    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

puts "Scan swap: $swapped flops now SDFH"
dict for {master count} $kept {
    puts "Scan swap: $count $master kept without scan"
}
