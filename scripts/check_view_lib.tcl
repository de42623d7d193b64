# ============================================================================
# check_view_lib.tcl: a Liberty view of the block reads back whole, with the
# outline's area and a leakage figure
# ============================================================================
#
# usage: VIEW_LIB=FILE.lib VIEW_LEF=FILE.lef openroad -no_splash -exit check_view_lib.tcl
#
# flow/views/timing_view.tcl writes each view from write_timing_model and
# sets its area and cell_leakage_power. This reads the view in a session of
# its own, so that no library of the writing session stands in for it, and
# fails on a view that OpenSTA cannot read, on a cell other than the one
# block, on an area other than the LEF's SIZE, or on a leakage that is
# missing, repeated or not above zero.

proc fail {message} {
    puts "view lib: FAIL ($::env(VIEW_LIB): $message)"
    exit 1
}

foreach name {VIEW_LIB VIEW_LEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "view lib: FAIL (no file in $name)"
        exit 1
    }
}

set input [open $::env(VIEW_LEF)]
set lef   [read $input]
close $input
if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height]} {
    fail "no SIZE in $::env(VIEW_LEF)"
}
set outline [expr {$width * $height}]

set input [open $::env(VIEW_LIB)]
set text  [read $input]
close $input
if {![regexp {library \(([A-Za-z0-9_]+)\)} $text -> library]} {
    fail "no library group"
}
set leakages [regexp -all -inline -line {^\s*cell_leakage_power\s*:\s*([^;]*);} $text]
if {[llength $leakages] != 2} {
    fail "[expr {[llength $leakages] / 2}] cell_leakage_power attributes, not one"
}
set leakage [string trim [lindex $leakages 1]]
if {![string is double -strict $leakage] || $leakage <= 0.0} {
    fail "cell_leakage_power '$leakage' is not above zero"
}

if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
    fail "OpenSTA does not read it: $message"
}
set cells [get_lib_cells -quiet $library/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "repeater_pcs"} {
    fail "the library holds [llength $cells] cells, not the one cell repeater_pcs"
}
set area [get_property [lindex $cells 0] area]
if {![string is double -strict $area] || abs($area - $outline) > 0.01} {
    fail "area '$area' is not the outline's [format %.3f $outline] um2"
}
puts [format "view lib: PASS (%s: area %.3f um2, leakage %.4f mW)" \
          [file tail $::env(VIEW_LIB)] $area [expr {$leakage * 1e-9}]]
