# Clock tree: the register tree first, then each SRAM's clock pin hung on it beside its lane
source [file dirname [info script]]/setup.tcl
read_db $build/5_place.odb
load_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins off the clock
# Left on the clock net, the tree builder puts the nine SRAMs on a macro tree of their own and clocks them far
# ahead of their lanes. They are taken off here and joined again below the register tree.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {u_sram_([0-2])_([0-2])\.} [$inst getName] -> slot phase
    [$inst findITerm clk] disconnect
    dict set srams [expr {3 * $slot + $phase}] $inst
}

# Register tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options
load_constraints 1
estimate_parasitics -placement

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

# SRAM clocks
# SRAM k launches the read data that u_lane_k's operand registers take, so its clock pin should see the same
# arrival as those registers. The lane registers sit behind the lane's clock gate, whose enable the SRAM must
# not share, so the SRAM is fed from an ungated net of the tree: the one ahead of that gate or one further up.
# The SRAM's clock pin is at the north end of its pin edge, up to 200 um from the lane, and a clock wire that
# long with the pin's 25 fF at its end takes some 200 ps at SS. So the SRAM is fed by a chain of repeaters spread
# evenly from the point where the tap net comes nearest. Every tap and chain length is timed, and the one
# nearest the lane's mean arrival is kept.
proc sram_chain {name source_net sram count tap_location pin_location} {
    set previous $source_net
    set cells {}
    lassign $tap_location tap_x tap_y
    lassign $pin_location pin_x pin_y
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $::block [$::db findMaster $::sram_clock_buffer] ${name}_$i]
        set share [expr {($i + 1.0) / ($count + 1)}]
        # A lone repeater stands nearer the pin, so the SRAM's 25 fF hangs on a short wire
        if {$count == 1} { set share 0.7 }
        $buffer setLocation [expr {round($tap_x + $share * ($pin_x - $tap_x))}] [expr {round($tap_y + $share * ($pin_y - $tap_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $::block ${name}_net_$i]
        $previous setSigType CLOCK
        [$buffer findITerm Y] connect $previous
        lappend cells $buffer
    }
    [$sram findITerm clk] connect $previous
    return $cells
}
proc drop_chain {cells sram} {
    [$sram findITerm clk] disconnect
    foreach buffer $cells {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
proc nearest_load {net location} {
    lassign $location x y
    set best {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [list $load_x $load_y]] }
    }
    lindex $best 1
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc hang_sram {lane sram} {
    global block sram_halo
    foreach inst [$block getInsts] {
        if {[string match sram_clock_${lane}_* [$inst getName]]} { lappend old $inst }
    }
    if {[info exists old]} {
        foreach inst $old { unset_dont_touch [$inst getName] }
        drop_chain $old $sram
    }

    set gate [$block findInst u_lane_$lane.u_lane_gate.u_icg]
    set target [mean_arrival [get_pins -hierarchical u_lane_$lane.operand_q*/CLK]]
    set pin_box [[$sram findITerm clk] getBBox]
    set offset [expr {round(($sram_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    if {[$sram getOrient] eq "MY"} {
        set pin_location [list [expr {[$pin_box xMax] + $offset}] [$pin_box yMin]]
    } else {
        set pin_location [list [expr {[$pin_box xMin] - $offset}] [$pin_box yMin]]
    }

    # Taps: the gate's own clock net and up to five tree levels above it, each joined where its wire comes
    # nearest to the SRAM's clock pin
    set taps {}
    set net [[$gate findITerm CLK] getNet]
    for {set level 0} {$level < 6} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
        lappend taps [list $net [nearest_load $net $pin_location]]
        set net [[$driver findITerm A] getNet]
    }

    set best {}
    foreach tap $taps {
        lassign $tap source_net tap_location
        for {set count 1} {$count <= 5} {incr count} {
            set cells [sram_chain sram_clock_$lane $source_net $sram $count $tap_location $pin_location]
            global_connect
            estimate_parasitics -placement
            set error [expr {[get_property [get_pins [$sram getName]/clk] arrival_max_rise] - $target}]
            drop_chain $cells $sram
            if {![llength $best] || abs($error) < abs([lindex $best 0])} { set best [list $error $source_net $count $tap_location] }
        }
    }
    lassign $best error source_net count tap_location
    set cells [sram_chain sram_clock_$lane $source_net $sram $count $tap_location $pin_location]
    foreach buffer $cells { set_dont_touch [$buffer getName] }
    puts [format "SRAM clock %s: %d buffers from %s, %+.1f ps from the mean arrival of %.1f ps at u_lane_%d operand registers" \
        [$sram getName] $count [$source_net getName] $error $target $lane]
}
dict for {lane sram} $srams { hang_sram $lane $sram }
global_connect
detailed_placement

# Timing behind the tree
# The SDC is read again with propagated clocks, so the port budgets count from the tree's mean arrival.
load_constraints 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# Setup repair resizes the tree a little, so the SRAM chains are timed and chosen again
dict for {lane sram} $srams { hang_sram $lane $sram }
global_connect
detailed_placement
estimate_parasitics -placement

# Scan chain ends at the mean arrival
source [file dirname [info script]]/scan_ends.tcl

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Figures
estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/figures.tcl
report_clock_skew
report_clock_latency

write_db $build/6_cts.odb
write_def $build/6_cts.def
