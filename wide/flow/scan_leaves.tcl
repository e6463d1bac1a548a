# Scan chain order by clock leaf, sourced by the clock tree stage after the chain ends are set
# A chain link between flops of two leaves carries the whole OCV derate of both branches, and at FF every such
# link with a short SI wire needed hold buffers (wf5: 4,140 of 6,540 hold buffers, none on a link within one
# leaf). So each chain takes its flops leaf by leaf, in the order in which the chain first reaches each leaf,
# with its first and last flop kept where the ends step put them.
set block [ord::get_db_block]

proc leaf_net {inst} { [[$inst findITerm CLK] getNet] getName }
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set chains [dict create]
set channel [open $build/6_scan_chains.tsv]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] chain position name
    dict lappend chains $chain [$block findInst $name]
}
close $channel

set links_before 0
set links_after 0
set stale {}
dict for {chain members} $chains {
    set first [lindex $members 0]
    set last [lindex $members end]
    set groups [dict create [leaf_net $first] {}]
    foreach inst [lrange $members 1 end-1] { dict lappend groups [leaf_net $inst] $inst }
    set last_leaf [leaf_net $last]
    if {$last_leaf eq [leaf_net $first]} { set last_leaf {} }
    set order [list $first]
    dict for {leaf insts} $groups {
        if {$leaf ne $last_leaf} { lappend order {*}$insts }
    }
    if {[dict exists $groups $last_leaf]} { lappend order {*}[dict get $groups $last_leaf] }
    lappend order $last
    if {[lindex $order 0] ne $first} { error "scan chain $chain: its first flop moved" }

    # Repair buffers ahead of an SI pin go with the old links
    for {set k 1} {$k < [llength $members]} {incr k} {
        if {[leaf_net [lindex $members $k]] ne [leaf_net [lindex $members [expr {$k - 1}]]]} { incr links_before }
        set driver [net_driver [[[lindex $members $k] findITerm SI] getNet]]
        if {$driver ne "NULL" && ![string match SDFH* [[$driver getMaster] getName]]} { lappend stale $driver }
    }
    for {set k 1} {$k < [llength $order]} {incr k} {
        set inst [lindex $order $k]
        set previous [lindex $order [expr {$k - 1}]]
        if {[leaf_net $inst] ne [leaf_net $previous]} { incr links_after }
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect [[$previous findITerm QN] getNet]
    }
    dict set chains $chain $order
}

# Buffers left without loads
while {[llength $stale]} {
    set next {}
    foreach inst $stale {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set driver [net_driver $input]
        if {$driver ne "NULL" && ![string match SDFH* [[$driver getMaster] getName]]} { lappend next $driver }
    }
    set stale $next
}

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
puts "scan chains by leaf: $links_before links between leaves before, $links_after after"
figure scan_leaf_links $links_after
