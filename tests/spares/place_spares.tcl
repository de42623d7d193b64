# ============================================================================
# place_spares.tcl: spare insertion and legalization on a placed copy
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(ODB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Insertion, as at the end of global placement
# ============================================================================

set start [clock milliseconds]
source [file join [file dirname [info script]] .. .. flow hooks spare_cells.tcl]
set inserted [clock milliseconds]
global_connect
puts [format "Spare insertion: %.1f s, global_connect after it: %.1f s" \
    [expr {($inserted - $start) / 1000.0}] [expr {([clock milliseconds] - $inserted) / 1000.0}]]
write_db $::env(RESULTS_DIR)/spares_gp.odb

# ============================================================================
# Legalization, as in the flow's detailed placement
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set before([$inst getName]) [$inst getLocation]
    }
}

# Manhattan distance of every spare from where the insertion put it
proc spare_displacement {stage} {
    set block [ord::get_db_block]
    set largest 0
    set moved   0
    foreach name [array names ::before] {
        set inst [$block findInst $name]
        lassign $::before($name) x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance > 0} {
            incr moved
        }
        if {$distance > $largest} {
            set largest  $distance
            set farthest $name
        }
        if {[$inst getPlacementStatus] ne "PLACED"} {
            puts "Spare $name is [$inst getPlacementStatus]"
        }
    }
    puts [format "Spare displacement after %s: %d of %d moved, largest %.3f um (%s)" $stage \
        $moved [array size ::before] [expr {double($largest) / [$block getDbUnitsPerMicron]}] $farthest]
}

set start [clock milliseconds]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
spare_displacement detailed_placement
improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT)
optimize_mirroring
spare_displacement improve_placement
puts [format "Detailed placement: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set violations [check_placement -verbose]
puts "Placement violations: $violations"

write_db $::env(RESULTS_DIR)/spares_dp.odb
