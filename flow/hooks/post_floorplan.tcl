# ============================================================================
# post_floorplan.tcl: scan flop swap and the M7 track reservation
# ============================================================================

source [file join [file dirname [info script]] .. scan swap_flops.tcl]

# Every third M7 track, starting with the first from the west die edge, is
# obstructed for the chip's routes that cross the block.
set block      [ord::get_db_block]
set m7         [[ord::get_db_tech] findLayer M7]
set die        [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved   0

foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$reserved % 3 == 0} {
        odb::dbObstruction_create $block $m7 \
            [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    }
    incr reserved
}

puts "M7 reservation: [expr {($reserved + 2) / 3}] of $reserved tracks obstructed"
