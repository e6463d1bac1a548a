# Every point of every row in a channel between two facing SRAM stacks must lie within the reach of a via stack
# of each net, that is of an M9 strap that crosses the row by at least 0.3 um. Stops with an error on the first
# point out of reach.
proc check_channel_rows {block} {
    set rail_reach 5.0
    set strap_x {VDD {} VSS {}}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                dict lappend strap_x $net_name [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
            }
        }
        if {![llength [dict get $strap_x $net_name]]} { error "channel rows: no M9 strap of $net_name" }
    }

    # Stacks: SRAMs that share their west edge. A channel lies between a stack whose pins face east (MY, R180)
    # and the next stack east of it, whose pins face west (R0, MX).
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set channels {}
    set edges [lsort -integer [dict keys $columns]]
    for {set k 0} {$k < [llength $edges] - 1} {incr k} {
        set left [dict get $columns [lindex $edges $k]]
        set right [dict get $columns [lindex $edges [expr {$k + 1}]]]
        set facing 1
        foreach inst $left { if {[$inst getOrient] ni {MY R180}} { set facing 0 } }
        foreach inst $right { if {[$inst getOrient] ni {R0 MX}} { set facing 0 } }
        if {!$facing} continue
        lappend channels [list [expr {[[[lindex $left 0] getBBox] xMax] / 1000.0}] \
            [expr {[[[lindex $right 0] getBBox] xMin] / 1000.0}]]
    }
    if {![llength $channels]} { error "channel rows: no pair of facing SRAM stacks" }

    set checked 0
    foreach row [$block getRows] {
        if {[string match M8_STUB_* [$row getName]]} continue
        set box [$row getBBox]
        set lx [expr {[$box xMin] / 1000.0}]
        set ux [expr {[$box xMax] / 1000.0}]
        set ly [expr {[$box yMin] / 1000.0}]
        set inside 0
        foreach channel $channels {
            lassign $channel channel_lx channel_ux
            if {$lx >= $channel_lx - 1e-6 && $ux <= $channel_ux + 1e-6} { set inside 1 }
        }
        if {!$inside} continue
        incr checked
        foreach net_name {VDD VSS} {
            set stacks {}
            foreach strap [dict get $strap_x $net_name] {
                set overlap_lx [expr {max([lindex $strap 0], $lx)}]
                set overlap_ux [expr {min([lindex $strap 1], $ux)}]
                if {$overlap_ux - $overlap_lx >= 0.3} { lappend stacks [expr {($overlap_lx + $overlap_ux) / 2}] }
            }
            for {set x $lx} {$x <= $ux + 1e-6} {set x [expr {$x + 0.1}]} {
                set nearest [tcl::mathfunc::min {*}[lmap stack [concat $stacks 1e9] { expr {abs($x - $stack)} }]]
                if {$nearest > $rail_reach + 0.1} {
                    error [format "channel row %s at x %.3f to %.3f, y %.2f: x %.2f lies %.2f um from a %s stack" \
                        [$row getName] $lx $ux $ly $x $nearest $net_name]
                }
            }
        }
    }
    if {!$checked} { error "channel rows: no row lies in a channel" }
    puts "channel rows: $checked rows in [llength $channels] channels, each point within $rail_reach um of a stack of both nets"
}
