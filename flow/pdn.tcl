# ============================================================================
# pdn.tcl: power grid with M7 supply pins off the reserved tracks
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M7 straps are the block's supply pins. Each sits alone in the gap
# between two reserved tracks, centered between its two free tracks and at
# minimum width, since pdngen keeps more than the minimum space from the
# obstructions and the width table allows nothing between 0.032 and 0.16 um.
# VDD and VSS alternate every 15 gaps (2.88 um).
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set m7        [[ord::get_db_tech] findLayer M7]
set tracks    [[$block findTrackGrid $m7] getGridX]
set pitch     [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set core_left [[$block getCoreArea] xMin]
set center    [expr {[lindex $tracks 0] + 3 * $pitch / 2}]
while {$center - [$m7 getWidth] / 2 < $core_left} {
    incr center [expr {3 * $pitch}]
}
set m7_offset [expr {($center - $core_left) / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 2.848 -pitch 5.76 -offset $m7_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 array breaks the cut spacing rule, so the cuts are
# spread to 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ============================================================================
# Memory grid
# ============================================================================

# The memories' M4 supply pins run east to west across each macro and meet
# the core grid's M5 straps above it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
