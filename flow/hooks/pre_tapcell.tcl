# ============================================================================
# pre_tapcell.tcl: no rows under hard placement blockages
# ============================================================================

# tapcell cuts rows only around macros. Rows are also cut under the channel
# blockages, so that those channels get no taps or end caps either.
set block [ord::get_db_block]
set cut   0

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax] ||
            [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
            continue
        }
        set site    [$row getSite]
        set spacing [$row getSpacing]
        set sites   [$row getSiteCount]
        set name    [$row getName]
        set orient  [$row getOrient]
        lassign [$row getOrigin] x y
        set west    [expr {max(0, ([$box xMin] - $x) / $spacing)}]
        set east    [expr {min($sites, ([$box xMax] - $x + $spacing - 1) / $spacing)}]

        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $spacing
        }
        if {$east < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $spacing}] $y \
                $orient HORIZONTAL [expr {$sites - $east}] $spacing
        }
        incr cut
    }
}

puts "Rows cut under blockages: $cut"
