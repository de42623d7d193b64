# ============================================================================
# eco_final.tcl: electrical, clock and setup repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. scan port_buffers.tcl]

# ============================================================================
# Starting state
# ============================================================================

# The rows were filled with decaps and fillers ahead of routing, so both
# go before the new cells are legalized, and both come back before routing.
remove_fillers
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Each instance's master, location and pin connections, to find the nets
# that must be routed again. Buffering moves loads to new nets without
# moving the load cells, so connections are compared as well.
proc instance_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# ============================================================================
# Static test inputs
# ============================================================================

# The flow held test_mode and scan_en at their functional values, so design
# repair never saw their nets. test_mode reaches the reset bypasses and the
# clock mux selects through one INVx1, with slews near 1.9 ns.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -verbose

# ============================================================================
# Clock pin slew
# ============================================================================

# Route-01 read up to 137 ps at the typical corner against 60 on 27 clock
# pins: a leaf buffer with two SRAM clock pins (25 fF each) and the trunk
# hub's long wires to three clock gates. Drivers step up in size while a
# clock pin reads over 75 ps at the slow corner (about 60 typical). Pins
# still over at BUFx24 move to clones of their driver, one among each group
# of nearby pins, fed from the driver's own input, so that their latency
# barely changes.
set clock_limit 75.0
set buffer_steps {
    BUFx2   BUFx4
    BUFx3   BUFx4
    BUFx4   BUFx8
    BUFx4f  BUFx8
    BUFx5   BUFx8
    BUFx6f  BUFx8
    BUFx8   BUFx12f
    BUFx10  BUFx12f
    BUFx12  BUFx16f
    BUFx12f BUFx16f
    BUFx16f BUFx24
}
set clones 0
# Sinks within reach of a cluster's first sink share one clone
proc sink_clusters {sinks reach} {
    set clusters {}
    foreach iterm $sinks {
        lassign [pin_location $iterm] x y
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [pin_location [lindex $clusters $i 0]] cx cy
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                lset clusters $i [concat [lindex $clusters $i] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $iterm]
        }
    }
    return $clusters
}

proc slow_clock_pins {limit} {
    set over {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        if {[get_property $pin slew_max] > $limit} {
            lappend over [sta::sta_to_db_pin $pin]
        }
    }
    return $over
}

for {set round 1} {$round <= 6} {incr round} {
    set over [slow_clock_pins $clock_limit]
    puts "Clock pins over $clock_limit ps at round $round: [llength $over]"
    if {[llength $over] == 0} {
        break
    }
    set groups {}
    foreach iterm $over {
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    dict for {name sinks} $groups {
        set net    [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master -> size flavor]} {
            error "clock net $name is driven by $master, which this step does not resize"
        }
        if {[dict exists $buffer_steps $size]} {
            set larger [dict get $buffer_steps $size]_ASAP7_75t_$flavor
            replace_cell [$driver getName] $larger
            puts "Resized [$driver getName] from $master to $larger"
            continue
        }
        foreach cluster [sink_clusters $sinks 20.0] {
            set clone  [odb::dbInst_create $block [$driver getMaster] eco_clock_$clones]
            set output [odb::dbNet_create $block eco_clock_net_$clones]
            [$clone findITerm A] connect [[$driver findITerm A] getNet]
            [$clone findITerm Y] connect $output
            set x 0
            set y 0
            foreach iterm $cluster {
                lassign [pin_location $iterm] px py
                set x [expr {$x + $px / [llength $cluster]}]
                set y [expr {$y + $py / [llength $cluster]}]
                $iterm disconnect
                $iterm connect $output
            }
            $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $clone setPlacementStatus PLACED
            puts "Clone eco_clock_$clones of [$driver getName] drives [llength $cluster] pins of $name"
            incr clones
        }
    }
}
if {[llength [slow_clock_pins $clock_limit]] > 0} {
    puts "Clock pins still over $clock_limit ps after six rounds"
}

# ============================================================================
# Setup
# ============================================================================

# Timed on the routed parasitics. The few nets that the steps above made
# carry none, which suits their short wires.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -verbose

# ============================================================================
# Legalize and route the changed nets
# ============================================================================

# Resized cells may overlap their neighbours, so they move with the new ones
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    if {[dict exists $before $name]} {
        foreach old [lrange [dict get $before $name] 3 end] {
            set net [$block findNet $old]
            if {$old ne "" && $net ne "NULL" && ![$net isSpecial]} {
                dict set touched $old $net
            }
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "Changed instances touch [dict size $touched] nets, $destroyed wires removed"

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The block was routed with its rows filled, so the fill goes back first
# and the router sees the rows as it did then.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a
# net whose wire was kept (runs eco-01 and eco-02). That net's wire and
# those of its cell's other pins are removed and the route is run again.
proc blocked_pins {log} {
    set pins {}
    if {![file readable $log]} {
        return $pins
    }
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

set log     $::env(LOG_DIR)/eco_final.log
set cleared {}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                     -droute_end_iter 64 -verbose 1} message]} {
        break
    }
    set pins [lmap pin [blocked_pins $log] {if {$pin ni $cleared} {set pin} else continue}]
    if {$attempt >= 4 || [llength $pins] == 0} {
        error "detailed route failed: $message"
    }
    foreach pin $pins {
        lappend cleared $pin
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
        }
        if {$inst eq "NULL"} {
            error "detailed route stopped on $pin, which names no instance"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "Wire removed: [$net getName] on $pin"
            }
        }
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
