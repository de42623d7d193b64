# ============================================================================
# pre_global_route.tcl: reserved M7 tracks
# ============================================================================


# The floorplan obstructs every third M7 track for the chip's crossing
# routes. The count is checked here so that a lost obstruction stops the run
# before any wire can take a reserved track.
set block    [ord::get_db_block]
set m7       [[ord::get_db_tech] findLayer M7]
set tracks   [llength [[$block findTrackGrid $m7] getGridX]]
set reserved [expr {($tracks + 2) / 3}]
set found    0

foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr found
    }
}

puts "M7 tracks: $tracks, reserved: $reserved, obstructed: $found"
if {$found != $reserved} {
    error "pre_global_route.tcl: $found M7 obstructions for $reserved reserved tracks"
}
