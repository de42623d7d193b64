# ============================================================================
# check_place.tcl: constraints, macros and supplies of a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

set mode     $::env(MODE)
set failures {}
set block    [ord::get_db_block]

# ============================================================================
# Constraints as read
# ============================================================================

# A constraint that matches nothing only warns in OpenSTA, so the read log is
# captured and every warning counts.
utl::teeStringBegin
read_sdc [file join [file dirname [info script]] constraints $mode.sdc]
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR|Warning:|Error:} $line]} {
        lappend failures "$mode.sdc: $line"
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. signoff times them,
# so the check releases the gates' test enable with scan_en at 0. The scan
# flops' SI checks stay timed either way.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Ports without a delay are left to signoff, which accepts a set_max_delay
# bound in their place.
utl::teeStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
        lappend failures "check_setup ($mode): $message"
    }
}

# A clock gate whose enable is tied to a constant passes no clock edge in
# OpenSTA, which leaves every register behind it untimed through the flow.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} {
        lappend failures "check_place ($mode): clock gate [$inst getName] has no enable"
        continue
    }
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend failures "check_place ($mode): clock gate [$inst getName] has its enable tied"
        }
    }
}

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port reaches. Those have a path with a slack and are kept.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
foreach line [split $endpoint_log "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    set target [get_pins -quiet $name]
    if {$target eq ""} {
        set target [get_ports -quiet $name]
    }
    if {![llength [find_timing_paths -to $target -path_delay max -group_path_count 1]]} {
        lappend failures "check_setup ($mode): unconstrained endpoint $name"
    }
}

# ============================================================================
# Macros
# ============================================================================

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================

# check_power_grid stops the session on a grid that is not connected.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open $::env(CHECK_DIR)/place_$mode.txt w]
foreach failure $failures {
    puts $report $failure
}
close $report

if {[llength $failures]} {
    puts "check_place ($mode): [llength $failures] failures, listed in $::env(CHECK_DIR)/place_$mode.txt"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    exit 1
}
puts "check_place ($mode): clean"
