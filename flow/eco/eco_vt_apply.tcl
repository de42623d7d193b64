# ============================================================================
# eco_vt_apply.tcl: apply threshold voltage swaps and prove the wires kept
# ============================================================================

# A fresh session with no timing and no global router. swapMaster here
# calls back into nothing that can remove a wire, which repair_timing's
# swaps did in run eco-vt-01 (73 nets lost).
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
source [file join [file dirname [info script]] eco_common.tcl]

# ============================================================================
# Signatures
# ============================================================================

# Outline, site and every pin's shapes of a master
proc master_footprint {master} {
    set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    return $shape
}

# Each signal net's wire, as its id and its count of path elements. The
# SPEF comparison after extraction then checks the geometry net by net.
proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [signal_nets $block] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
        } else {
            dict set signatures [$net getName] [list [$wire getId] [$wire count]]
        }
    }
    return $signatures
}

set wires_before [wire_signatures $block]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Swaps
# ============================================================================

set channel [open $::env(SWAP_FILE) r]
set swaps [split [string trim [read $channel]] "\n"]
close $channel

set applied 0
foreach line $swaps {
    if {$line eq ""} {
        continue
    }
    lassign [split $line "\t"] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "swap list names $name, which is not in the block"
    }
    set old [$inst getMaster]
    set new [$db findMaster $to]
    if {[$old getName] ne $from || $new eq "NULL"} {
        error "$name is [$old getName], the list says $from to $to"
    }
    if {[master_footprint $old] ne [master_footprint $new]} {
        error "$from and $to differ in outline or pin shapes"
    }
    if {![$inst swapMaster $new]} {
        error "swapMaster refused $name to $to"
    }
    incr applied
}
puts "Swaps applied: $applied"

# ============================================================================
# Proof
# ============================================================================

set wires_after [wire_signatures $block]
set changed 0
dict for {name signature} $wires_before {
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature} {
        puts "Wire changed: $name"
        incr changed
    }
}
if {[dict size $wires_after] != [dict size $wires_before]} {
    incr changed
    puts "Signal nets: [dict size $wires_before] before, [dict size $wires_after] after"
}
set moved 0
foreach inst [$block getInsts] {
    if {[dict get $places_before [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set unrouted [unrouted_nets $block]
puts "Signal nets:                 [dict size $wires_after]"
puts "Wires changed by the swaps:  $changed"
puts "Instances moved:             $moved"
puts "Nets without a wire:         [llength $unrouted]"
if {$changed || $moved || [llength $unrouted]} {
    error "the swaps changed wires or places"
}

write_db $::env(RESULTS_DIR)/eco_vt.odb

# ============================================================================
# Extraction
# ============================================================================

# The same rules as the final report, so each net's total capacitance can be
# compared with the base SPEF one for one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_vt.spef
