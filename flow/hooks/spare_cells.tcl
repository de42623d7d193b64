# ============================================================================
# spare_cells.tcl: tied spare cell groups for metal-only ECOs
# ============================================================================

source [file join [file dirname [info script]] spare_marks.tcl]

# The flow sources hooks inside one of its procedures, whose variables the
# scan scripts share, so the insertion runs in a procedure of its own.
proc place_spare_cells {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # ============================================================================
    # Group contents
    # ============================================================================

    # Member, function and cell. The kit has no two-input multiplexer, so AO22x1
    # takes its place: select on A2, its complement from the group's inverter
    # on B2.
    set members {
        inv    inv    INVx1_ASAP7_75t_R
        buf    buf    BUFx2_ASAP7_75t_R
        nand2  nand2  NAND2x1_ASAP7_75t_R
        nor2   nor2   NOR2x1_ASAP7_75t_R
        aoi22  aoi22  AOI22x1_ASAP7_75t_R
        oai22  oai22  OAI22x1_ASAP7_75t_R
        xor2   xor2   XOR2x1_ASAP7_75t_R
        mux2   mux2   AO22x1_ASAP7_75t_R
        dff0   dff    DFFASRHQNx1_ASAP7_75t_R
        dff1   dff    DFFASRHQNx1_ASAP7_75t_R
    }
    set tie_low   TIELOx1_ASAP7_75t_R
    set tie_high  TIEHIx1_ASAP7_75t_R
    set high_pins {SETN RESETN}

    foreach cell [list {*}[lmap {name function cell} $members {set cell}] $tie_low $tie_high] {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $cell]} {
                error "spare cell $cell is barred by DONT_USE_CELLS ($pattern)"
            }
        }
    }

    # ============================================================================
    # Regions
    # ============================================================================

    set regions {
        solver  u_solver.
        rx_a    u_rx_path_a.
        rx_b    u_rx_path_b.
        tx_a    u_tx_path_a.
        tx_b    u_tx_path_b.
        config  u_config.
    }

    # Spare flops take their region's clock: the regional gate's output, or for
    # the configuration unit the free core clock after the test multiplexer. An
    # ECO that uses one then needs no clock edit, and no register is unclocked.
    set region_gates {solver solver rx_a rxa rx_b rxb tx_a txa tx_b txb}
    set region_clocks {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_gate_([a-z]+)\.} $name -> gate]} {
            foreach {region gate_region} $region_gates {
                if {$gate eq $gate_region} {
                    dict set region_clocks $region [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }

    # The free core clock is the output of the cell that the core_clk pin
    # drives. u_core_mux also holds the inverter of its select, whose output
    # clocked the configuration group's flops in run release-1.1.
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    dict set region_clocks config [$output getNet]
                }
            }
        }
    }
    foreach {region prefix} $regions {
        if {![dict exists $region_clocks $region]} {
            error "spare_cells.tcl: no clock found for region $region"
        }
    }

    # Synthesis keeps hierarchical names on the flops alone, so a region is the
    # set of bins (40 rows square) in which its flops outnumber those of every
    # other region, and it owns every logic cell in them.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bin        [expr {40 * $row_height}]
    set logic_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        set name [$inst getName]
        if {[string match spare_* $name]} {
            continue
        }
        incr logic_count
        lassign [$inst getLocation] x y
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        lappend bin_cells($key) [list $x $y]
        foreach {region prefix} $regions {
            if {[string match $prefix* $name]} {
                incr named($key,$region)
                break
            }
        }
    }

    foreach {region prefix} $regions {
        set region_cells($region) {}
    }
    foreach key [array names bin_cells] {
        set owner ""
        set most  0
        foreach {region prefix} $regions {
            if {[info exists named($key,$region)] && $named($key,$region) > $most} {
                set owner $region
                set most  $named($key,$region)
            }
        }
        if {$owner ne ""} {
            lappend region_cells($owner) {*}$bin_cells($key)
        }
    }

    # ============================================================================
    # Groups per region
    # ============================================================================

    # 1% of the logic cells in whole groups, shared by cell count. Every region
    # keeps at least three groups, which the small configuration unit needs.
    set group_size [expr {[llength $members] / 3}]
    set total      [expr {max(1, round(0.01 * $logic_count / $group_size))}]
    set minimum    3

    set owned 0
    foreach {region prefix} $regions {
        incr owned [llength $region_cells($region)]
    }
    set given_total 0
    foreach {region prefix} $regions {
        set quota($region) [expr {double($total) * [llength $region_cells($region)] / $owned}]
        set given($region) [expr {max($minimum, int($quota($region)))}]
        incr given_total $given($region)
    }
    while {$given_total < $total} {
        set pick ""
        foreach {region prefix} $regions {
            set remainder [expr {$quota($region) - $given($region)}]
            if {$pick eq "" || $remainder > $largest} {
                set pick    $region
                set largest $remainder
            }
        }
        incr given($pick)
        incr given_total
    }

    # ============================================================================
    # Group points
    # ============================================================================

    # The region's cells are cut in two across the longer side, in the ratio
    # of the groups on either side, until each part holds one group. Each group
    # goes to the cell nearest its part's centroid, so the groups follow the
    # cell density and never land on a macro.
    proc group_points {points count} {
        if {$count == 1} {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set centre_x [expr {double($sum_x) / [llength $points]}]
            set centre_y [expr {double($sum_y) / [llength $points]}]
            set best ""
            foreach point $points {
                set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
                if {$best eq "" || $distance < $nearest} {
                    set best    $point
                    set nearest $distance
                }
            }
            return [list $best]
        }

        set by_x   [lsort -integer -index 0 $points]
        set by_y   [lsort -integer -index 1 $points]
        set width  [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
        set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
        set sorted [expr {$width >= $height ? $by_x : $by_y}]
        set lower  [expr {$count / 2}]
        set cut    [expr {round(double([llength $sorted]) * $lower / $count)}]
        concat [group_points [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
               [group_points [lrange $sorted $cut end] [expr {$count - $lower}]]
    }

    # ============================================================================
    # Insertion
    # ============================================================================

    # Members are packed in rows of up to 2.7 um from the row below the group
    # point, so that detailed placement moves them little.
    set core        [$block getCoreArea]
    set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
    set cluster     [expr {50 * $site_width}]
    set db          [ord::get_db]
    set spares      {}
    set marked      {}
    set tie_nets    {}

    foreach {region prefix} $regions {
        set index 0
        set digits [expr {max(2, [string length [expr {$given($region) - 1}]])}]
        foreach point [group_points $region_cells($region) $given($region)] {
            set group  [format "spare_%s_%0*d" $region $digits $index]
            set low    [odb::dbNet_create $block ${group}_low]
            set high   [odb::dbNet_create $block ${group}_high]
            lappend tie_nets ${group}_low ${group}_high

            lassign $point point_x point_y
            set left [expr {$point_x - $cluster / 2}]
            set left [expr {max([$core xMin], min([$core xMax] - $cluster, $left))}]
            set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
            set row  [expr {($point_y - [$core yMin]) / $row_height - 1}]
            set row  [expr {max(0, min(([$core yMax] - [$core yMin]) / $row_height - 3, $row))}]
            set x    $left

            set entries [list tielo tie $tie_low tiehi tie $tie_high {*}$members]
            foreach {name function cell} $entries {
                set master [$db findMaster $cell]
                set inst   [odb::dbInst_create $block $master ${group}_$name]
                if {$x + [$master getWidth] > $left + $cluster} {
                    set x $left
                    incr row
                }
                $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]

                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$iterm isOutputSignal]} {
                        if {$function eq "tie"} {
                            $iterm connect [expr {$cell eq $tie_low ? $low : $high}]
                        }
                    } elseif {$function eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect [dict get $region_clocks $region]
                    } elseif {[[$iterm getMTerm] getName] in $high_pins} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }

                if {$function ne "dff"} {
                    lappend marked [$inst getName]
                }
                if {$function ne "tie"} {
                    lappend spares [list $inst $function $region $index]
                }
            }
            incr index
        }
    }

    # global_connect skips a dont_touch instance (ODB-0383), so the supplies are
    # connected before the marking. The rule (spare_marks.tcl) leaves the flops
    # unmarked, and must mark just the gates, tie cells and tie nets made here.
    global_connect
    set count [mark_spare_cells $block]
    if {$count != [llength $marked] + [llength $tie_nets]} {
        error "spare_cells.tcl: the dont_touch rule marked $count, not the\
            [expr {[llength $marked] + [llength $tie_nets]}] spare gates, tie cells and tie nets made here"
    }

    # ============================================================================
    # Table
    # ============================================================================

    # Locations are cell centres before legalization. scripts/spare_table.py
    # writes the same table from a later database. odb refuses to reconnect a
    # dont_touch cell or net, so an ECO clears the mark on the spare and its tie
    # net first.
    set table [open $::env(RESULTS_DIR)/spare_cells.tsv w]
    puts $table "instance\tcell\tfunction\tregion\tgroup\tx_um\ty_um\tinputs"
    foreach spare $spares {
        lassign $spare inst function region index
        set box    [$inst getBBox]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
            }
        }
        puts $table [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
            $function $region $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [join $inputs ,]]
    }
    close $table

    # ============================================================================
    # Summary
    # ============================================================================

    puts [format "%-8s %12s %7s %7s" region region_cells groups spares]
    foreach {region prefix} $regions {
        puts [format "%-8s %12d %7d %7d" $region [llength $region_cells($region)] $given($region) \
            [expr {$given($region) * $group_size}]]
    }
    set spare_count [llength $spares]
    puts [format "Spare cells: %d in %d groups of %d, %.2f%% of %d logic cells, with %d tie cells" \
        $spare_count $given_total $group_size [expr {100.0 * $spare_count / $logic_count}] $logic_count \
        [expr {2 * $given_total}]]
}

place_spare_cells
