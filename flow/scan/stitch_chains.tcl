# ============================================================================
# stitch_chains.tcl: sixteen scan chains by clock domain and location
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 16
set band   [expr {round(10.8 * $dbu)}]

# ============================================================================
# Scan flops by clock domain
# ============================================================================

# The domain is the functional clock at the flop's clock pin, under the
# functional constraints that the flow has loaded.
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] sees [llength $clocks] clocks"
    }
    dict lappend domains [get_name [lindex $clocks 0]] $inst
}

# A synchronizer's first stage is the first_stage flop of a bit_sync, or any
# flop that takes its D from a flop of another domain, directly or through
# buffers and inverters (the flops have only QN). The name comes first,
# since a reset synchronizer's output reaches bit_sync through a gate with
# test_mode and from a flop that is not scanned.
proc first_stage {inst domain_of} {
    if {[string match *.first_stage* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[dict exists $domain_of $driver]} {
            return [expr {[dict get $domain_of $driver] ne [dict get $domain_of $inst]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

set domain_of {}
dict for {domain insts} $domains {
    foreach inst $insts {
        dict set domain_of $inst $domain
    }
}

# ============================================================================
# Chains per domain
# ============================================================================

# Every domain gets one chain, so that no chain crosses clocks and no lockup
# latch is needed. The rest go one at a time to the domain whose chains are
# longest.
if {[dict size $domains] > $chains} {
    error "[dict size $domains] clock domains need more than $chains chains"
}
set share {}
dict for {domain insts} $domains {
    dict set share $domain 1
}
for {set given [dict size $share]} {$given < $chains} {incr given} {
    set widest ""
    dict for {domain insts} $domains {
        set length [expr {double([llength $insts]) / [dict get $share $domain]}]
        if {$widest eq "" || $length > $longest} {
            set widest  $domain
            set longest $length
        }
    }
    dict incr share $widest
}

# ============================================================================
# Order by location
# ============================================================================

# A domain's flops are cut into strips of equal count from west to east, one
# strip a chain. Each strip runs south to north in bands of 10.8 um, turning
# at the end of each band.
set ordered {}
dict for {domain insts} $domains {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set count   [dict get $share $domain]
    set size    [expr {int(ceil(double([llength $located]) / $count))}]

    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $located [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set rows {}
        foreach member $members {
            dict lappend rows [expr {[lindex $member 2] / $band}] $member
        }
        set chain {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {$turn} {
                set line [lreverse $line]
            }
            set turn [expr {!$turn}]
            foreach member $line {
                lappend chain [lindex $member 0]
            }
        }

        # The last flop drives scan_out, so it must not be a synchronizer's
        # first stage: the port would then be a second load on that stage.
        set last [expr {[llength $chain] - 1}]
        for {set swap [expr {$last - 1}]} {$swap >= 0 && [first_stage [lindex $chain $last] $domain_of]} {incr swap -1} {
            set moved [lindex $chain $last]
            lset chain $last [lindex $chain $swap]
            lset chain $swap $moved
        }

        set start [lindex [[lindex $chain 0] getLocation] 0]
        lappend ordered [list $start $domain $chain]
    }
}

# ============================================================================
# Stitching
# ============================================================================

# Chains take scan_in and scan_out bits from west to east, as the pins are.
set index 0
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tdomain\tposition\tinstance"
foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry start domain chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]

    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
            $output connect $previous
        }
        puts $table "$index\t$domain\t$position\t[$inst getName]"
        incr position
    }

    # scan_out is tied low in the RTL until this point. The tie cell goes
    # once no other port shares its net.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        set only_ties [expr {![llength [$tied getBTerms]]}]
        foreach iterm [$tied getITerms] {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set only_ties 0
            }
        }
        if {$only_ties} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous

    puts "Scan chain $index: $domain, $position flops"
    incr index
}
close $table
