# Scan chain ends, sourced by the clock tree stage
# The first and last flop of each chain sit on a port path (scan_in and scan_out), so their clocks must lie near
# the tree's mean arrival. Where an end is off, the nearest flop in the chain whose arrival is close to the mean
# takes its place, or else the one closest to it. Only SI nets are swapped, so each chain keeps its length and
# its output polarity.
set end_window 12.0

set register_pins [all_registers -edge_triggered -clock_pins]
set sum 0.0
foreach pin $register_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
set mean [expr {$sum / [llength $register_pins]}]

proc clock_offset {inst} {
    expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $::mean}
}
proc closest {members indices} {
    set best {}
    foreach k $indices {
        set offset [expr {abs([clock_offset [lindex $members $k]])}]
        if {$offset <= $::end_window} { return $k }
        if {![llength $best] || $offset < [lindex $best 0]} { set best [list $offset $k] }
    }
    lindex $best 1
}
proc si_net {inst} { [$inst findITerm SI] getNet }
proc set_si {inst net} {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
}

set chains [dict create]
set channel [open $build/4_scan_chains.tsv]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] chain position name
    dict lappend chains $chain [$block findInst $name]
}
close $channel

dict for {chain members} $chains {
    set count [llength $members]

    # Head: flop k moves to the front
    if {abs([clock_offset [lindex $members 0]]) > $end_window} {
        set indices {}
        for {set i 1} {$i < $count - 2} {incr i} { lappend indices $i }
        set k [closest $members $indices]
        if {abs([clock_offset [lindex $members $k]]) < abs([clock_offset [lindex $members 0]])} {
            set first [lindex $members 0]
            set moved [lindex $members $k]
            set after [lindex $members [expr {$k + 1}]]
            set input_net [si_net $first]
            set moved_input [si_net $moved]
            set moved_output [si_net $after]
            set_si $moved $input_net
            set_si $first $moved_output
            set_si $after $moved_input
            set members [concat [list $moved] [lreplace $members $k $k]]
        }
    }

    # Tail: flop m moves to the end, ahead of the scan_out driver
    set last [lindex $members end]
    if {abs([clock_offset $last]) > $end_window} {
        set driver [$block findInst scan_out_driver_$chain]
        set indices {}
        for {set i [expr {$count - 2}]} {$i > 1} {incr i -1} { lappend indices $i }
        set m [closest $members $indices]
        if {abs([clock_offset [lindex $members $m]]) < abs([clock_offset $last])} {
            set moved [lindex $members $m]
            set after [lindex $members [expr {$m + 1}]]
            set output_net [[$driver findITerm A] getNet]
            set moved_input [si_net $moved]
            set moved_output [si_net $after]
            set_si $after $moved_input
            set iterm [$driver findITerm A]
            $iterm disconnect
            $iterm connect $moved_output
            set_si $moved $output_net
            set members [concat [lreplace $members $m $m] [list $moved]]
        }
    }
    dict set chains $chain $members
    puts [format "scan chain %d ends: %s %+.1f ps, %s %+.1f ps from the mean arrival" $chain \
        [[lindex $members 0] getName] [clock_offset [lindex $members 0]] \
        [[lindex $members end] getName] [clock_offset [lindex $members end]]]
}

# Chain order for the shift simulation
set channel [open $build/6_scan_chains.tsv w]
puts $channel "# chain\tposition\tinstance\tpolarity"
dict for {chain members} $chains {
    set position 0
    foreach inst $members {
        puts $channel "$chain\t$position\t[$inst getName]\t[expr {$position % 2}]"
        incr position
    }
}
close $channel
