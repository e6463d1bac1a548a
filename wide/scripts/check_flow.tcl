# Checks on the global placement: constraints that match nothing, unconstrained endpoints, macro placement and
# supply connections. Any failure ends the run with status 1.
source [file dirname [info script]]/../flow/setup.tcl
if {[info exists ::env(CHECK_DB)]} { read_db $::env(CHECK_DB) } else { read_db $build/4_global_place.odb }
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }

set failures {}
proc fail {item message} {
    lappend ::failures $item
    puts "FAIL $item: $message"
}

# Constraints that match nothing
# Every object query of the SDC is watched while it is read; one that finds nothing is a constraint on nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
foreach query $unmatched { fail sdc/unmatched "$query matches nothing" }
source $platform/setRC.tcl

# Unconstrained endpoints and other gaps in the constraints
# The report goes beside the database that is checked. Spare flops (named spare_) have their clock pins tied
# low on purpose, so they are counted and taken out of the unclocked list; any other gap fails.
set report [file dirname [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_global_place.odb"}]]/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock \
    -loops -generated_clocks > $report
set sections {}
set spare_clocks 0
foreach line [split [string trim [read [set channel [open $report]]]] \n] {
    if {[regexp {^\S} $line]} {
        lappend sections [list $line {}]
    } elseif {[regexp {^\s+spare_\S+/CLK$} $line] && [string match {*unclocked*} [lindex $sections end 0]]} {
        incr spare_clocks
    } elseif {[llength $sections]} {
        lset sections end 1 [concat [lindex $sections end 1] [list $line]]
    }
}
close $channel
set gaps {}
foreach section $sections {
    lassign $section header lines
    if {[string match {*unclocked*} $header] && ![llength $lines]} continue
    lappend gaps $header {*}$lines
}
if {[llength $gaps]} { fail sdc/check_setup "see $report:\n[join $gaps \n]" }
puts "spare flip-flops with their clock pins tied low: $spare_clocks"
report_checks -unconstrained -path_delay max -format end -group_path_count 3

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro/$name "placement status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro/$name "lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail macro/$name "origin ($x, $y) is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail macro/$name "orientation [$inst getOrient] is not upright" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail macro/$name "overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} { fail macro/count "[llength $macros] macros, expected 8" }

# Supplies
foreach net {VDD VSS} {
    # Cells are not yet on their rows after global placement, so the grid is checked as at the floorplan
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail supply/$net $message }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr floating
            if {$floating <= 10} { fail supply/[$inst getName] "pin [[$iterm getMTerm] getName] is not on a supply net of its kind" }
        }
    }
}
if {$floating > 10} { puts "... and [expr {$floating - 10}] more supply pins" }

if {[llength $failures]} {
    puts "check_flow: [llength $failures] failed"
    exit 1
}
puts "check_flow: passed"
exit 0
