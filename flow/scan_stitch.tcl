# Scan chains, stitched by location after the first global placement
# Chain i runs from scan_in[i] through one vertical strip of the core and back to scan_out[i]. The strips hold
# equal shares of the scan flops, ordered west to east like the scan_in pins on the south edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height [expr {round(4.32 * [$block getDbUnitsPerMicron])}]

proc pin_x {port} {
    set bterm [$::block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port]
        $bterm connect $net
    }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops, by location
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *sync_stage1* [$inst getName]]} { error "[$inst getName] must stay off the chains" }
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# Chain order
# Each strip is split at its middle: the chain climbs the western half in bands of two rows, and comes down
# the eastern half, so both ends lie near the south edge. Within a band the direction alternates.
proc serpentine {members upward} {
    set bands {}
    foreach member $members {
        lassign $member x y
        dict lappend bands [expr {$y / $::band_height}] $member
    }
    set order {}
    set flip 0
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} { set keys [lreverse $keys] }
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}
set strips {}
set start 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set stop [expr {($strip + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$stop - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [serpentine [lrange $members 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $members $half end] 0]
    lappend strips [lmap member [concat $west $east] { lindex $member 2 }]
    set start $stop
}

# Chains to ports
# scan_in[i] takes the strip whose place from the west matches its pin's.
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend pins [list $chain [pin_x scan_in\[$chain\]]] }
set pins [lsort -integer -index 1 $pins]
set chains [dict create]
foreach entry $pins strip $strips { dict set chains [lindex $entry 0] $strip }

# Stitching
# SDFH has only QN, so every flop inverts: flop k of a chain holds scan_in XOR (k mod 2), and the last QN
# carries scan_in XOR (N mod 2). An odd chain ends on an inverter, so every scan_out repeats its scan_in N
# cycles later.
set chain_file [open $build/4_scan_chains.tsv w]
puts $chain_file "# chain\tposition\tinstance\tpolarity"
set inverters 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict get $chains $chain]
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach inst $members {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain\t$position\t[$inst getName]\t[expr {$position % 2}]"
        incr position
    }

    # scan_out: the old driver held it at 0, and goes if nothing else uses it
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set iterms [$old getITerms]
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
            set driver [[lindex $iterms 0] getInst]
            set input NULL
            if {[$driver findITerm A] ne "NULL"} { set input [[$driver findITerm A] getNet] }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
                odb::dbNet_destroy $input
            }
        }
    }
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $bterm connect $out_net
    set odd [expr {[llength $members] % 2}]
    if {$odd} { set cell INVx2_ASAP7_75t_L } else { set cell BUFx2_ASAP7_75t_L }
    set driver [odb::dbInst_create $block [$db findMaster $cell] scan_out_driver_$chain]
    lassign [centre [lindex $members end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    incr inverters $odd
    puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName], [expr {$odd ? "odd, inverted at the output" : "even"}]"
}
close $chain_file
global_connect
figure scan_chains $chain_count
figure scan_chain_flops $total
