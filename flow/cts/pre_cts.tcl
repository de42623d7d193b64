# ============================================================================
# pre_cts.tcl: trunk, memory clock pins and tree settings
# ============================================================================

source [file join [file dirname [info script]] trunk.tcl]

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder puts memories on a macro tree of their own, which clocks
# them well ahead of their registers. Their clock pins leave the gated nets
# here and get drivers of their own once the register tree is built.
set ::memory_clocks {}
dict for {region gate} $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [input_iterms $gated_net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::memory_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gated_net getName]]
            $iterm disconnect
        }
    }
}
puts "Memory clock pins held back from the tree builder: [llength $::memory_clocks]"

# ============================================================================
# Tree settings
# ============================================================================

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Only the gated nets, the ungated nets and the other clocks' roots get trees.
# Left off the list, a net would be rebuilt from core_root through the trunk.
set tree_nets {}
dict for {region gate} $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    if {[$block findNet core_free_$region] ne "NULL"} {
        lappend tree_nets core_free_$region
    }
}
foreach port {rxa_clk rxb_clk tx_clk} {
    lappend tree_nets [[[output_iterm [dict get $roots $port]] getNet] getName]
}

set ::env(CTS_ARGS) [list \
    -clk_nets                     $tree_nets \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets]
puts "Tree nets: $tree_nets"
