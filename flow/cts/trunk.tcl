# ============================================================================
# trunk.tcl: core_clk trunk from the root mux to the regional gates
# ============================================================================

source [file join [file dirname [info script]] clock_edit.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_cell BUFx16f_ASAP7_75t_L
set free_cell  BUFx4_ASAP7_75t_L

# ============================================================================
# Clock roots at their pins
# ============================================================================

# The receive and transmit clock muxes go just inside the core beside their
# pins, so that the unbuffered port nets stay short. The core mux goes to the
# trunk's hub further down.
set margin [expr {2 * $dbu}]
set roots  {}

foreach port {core_clk rxa_clk rxb_clk tx_clk} {
    set bterm [$block findBTerm $port]
    set mux   [[lindex [input_iterms [$bterm getNet]] 0] getInst]
    dict set roots $port $mux
    if {$port eq "core_clk"} {
        continue
    }
    lassign [cell_centre $bterm] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    move_cell $mux $x $y
}

# ============================================================================
# Scan clock to the port multiplexers
# ============================================================================

# scan_clk runs from its pin buffer on the south edge to all four
# multiplexers. Unbuffered, its branches to the receive multiplexers at the
# west and east edges gave 335 and 399 ps of slew against the 320 ps limit
# (run release-1.1), so each multiplexer beside a port pin takes scan_clk
# through a buffer halfway along its branch.
foreach port {rxa_clk rxb_clk tx_clk} {
    set mux [dict get $roots $port]
    if {![buffer_halfway [$mux getName]/B1 $::env(SCAN_CLOCK_CELL) scan_clk_$port scan_clk_$port]} {
        error "trunk.tcl: scan_clk has no driver at [$mux getName]/B1"
    }
}

# ============================================================================
# Gates at their regions' centres
# ============================================================================

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
if {[dict size $gates] != 5} {
    error "trunk.tcl: found [dict size $gates] regional clock gates, expected 5"
}

dict for {region gate} $gates {
    set sum_x 0
    set sum_y 0
    set flops 0
    foreach iterm [input_iterms [[$gate findITerm GCLK] getNet]] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }

        # A leaf gate counts with the registers behind it
        set weight 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight [llength [input_iterms [[$inst findITerm GCLK] getNet]]]
        }
        lassign [cell_centre $inst] x y
        incr sum_x [expr {$weight * $x}]
        incr sum_y [expr {$weight * $y}]
        incr flops $weight
    }
    set x [expr {$sum_x / $flops}]
    set y [expr {$sum_y / $flops}]
    move_cell $gate $x $y
    puts [format "Gate %-6s at (%6.1f, %6.1f) um, the centre of %d flops" \
        $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $flops]

    # The enable register, with the inverter after its QN or the tie cell
    # that replaced it, goes in the same row just west of the gate.
    set edge [expr {$x - [[$gate getMaster] getWidth] / 2}]
    set net  [[$gate findITerm ENA] getNet]
    while {1} {
        set driver [output_iterm $net]
        if {$driver eq ""} {
            break
        }
        set driver [$driver getInst]
        set width  [[$driver getMaster] getWidth]
        move_cell $driver [expr {$edge - $width / 2}] $y
        set edge [expr {$edge - $width}]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# ============================================================================
# Trunk
# ============================================================================

# The root muxes and the gates are LVT like the buffers after them. Each gate
# drives the root buffer of a tree of several thousand sinks, where ICGx1
# spent about 90 ps, so it takes the x4 cell.
foreach inst [dict values $roots] {
    replace_cell [$inst getName] [string map {_75t_R _75t_L} [[$inst getMaster] getName]]
}
foreach inst [dict values $gates] {
    replace_cell [$inst getName] ICGx4_ASAP7_75t_L
}

# core_clk climbs from its pin to the root mux, placed at the hub: the point
# on the pin's meridian at the mean height of the gates. Each gate has its own
# driver beside the mux. One hub buffer across all five gates left their
# clock pins with 100 to 150 ps slews, over the 60 ps sign-off limit at the
# typical corner, and a second level near the gates costs about 40 ps.
set core_mux [dict get $roots core_clk]
lassign [cell_centre [$block findBTerm core_clk]] hub_x
set hub_y 0
dict for {region gate} $gates {
    incr hub_y [lindex [cell_centre $gate] 1]
}
set hub_y [expr {$hub_y / [dict size $gates]}]
move_cell $core_mux $hub_x $hub_y

set root_net     [[output_iterm $core_mux] getNet]
set trunk_nets   {}
set row          [[[lindex [$block getRows] 0] getSite] getHeight]
set offset       1
dict for {region gate} $gates {
    set net [add_clock_buffer $block $trunk_cell clk_trunk_$region core_trunk_$region \
                 $root_net [list [$gate findITerm CLK]] $hub_x [expr {$hub_y + $offset * $row}]]
    dict set trunk_nets $region $net
    set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
}
puts [format "Trunk hub at (%6.1f, %6.1f) um" [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]

# ============================================================================
# Ungated sinks
# ============================================================================

# Every ungated sink joins the free net of the nearest gate. The net's root
# buffer sits beside the gate on the gate's own trunk net, so the ungated
# trees start where the gated ones do, one cell delay apart, and stay local.
# A single ungated tree across the die spreads its sinks too far.
set free_loads {}
foreach iterm [input_iterms $root_net] {
    if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
        continue
    }
    lassign [cell_centre [$iterm getInst]] x y
    set nearest ""
    dict for {region gate} $gates {
        lassign [cell_centre $gate] gate_x gate_y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $region
            set best    $distance
        }
    }
    dict lappend free_loads $nearest $iterm
}

dict for {region gate} $gates {
    if {![dict exists $free_loads $region]} {
        continue
    }
    lassign [cell_centre $gate] x y
    add_clock_buffer $block $free_cell clk_free_$region core_free_$region \
        [dict get $trunk_nets $region] [dict get $free_loads $region] \
        [expr {$x + [[$gate getMaster] getWidth]}] $y
    puts [format "Free net of %-6s %4d ungated sinks" $region [llength [dict get $free_loads $region]]]
}

detailed_placement
global_connect
