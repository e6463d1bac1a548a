# ECO 1 on the released routed database: the patch's cells join the layout, every 1.0 cell stays where it is,
# and only the nets whose pins changed are routed again
source [file dirname [info script]]/../flow/setup.tcl
set start_build $build
set build $root/build/eco1/flow
file mkdir $build/final
read_db $start_build/9_final.odb
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
read_spef $start_build/final/inanga_hdn.spef

# The released layout, as a reference for what the ECO touches
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_location [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental
set start_cells [get_cells *]

# Cells that drive nothing
# Repair can leave a buffer whose loads were all taken over by another. Such cells, and any cell that only they
# fed, are removed, and each name is logged.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] { if {[$other isInputSignal]} { set loaded 1 } }
            if {[llength [$net getBTerms]]} { set loaded 1 }
        }
        if {!$outputs || $loaded} continue
        puts "ECO removed [$inst getName] ([$master getName]): drives nothing"
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
figure eco1_cells_swept [llength $removed]

# Helpers for the patch
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the layout" }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "ECO: net [$net getName] has no driver"
}

# A net and every copy of it that buffers make, with the count of loads on all of them
proc buffered_copies {net} {
    set copies {}
    set loads 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[lsearch -exact $copies $current] >= 0} continue
        lappend copies $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } else {
                incr loads
            }
        }
    }
    list $copies $loads
}

# The copies that feed no buffer, where a net has any: a tap there loads no trunk that other copies hang on
proc leaf_copies {net} {
    lassign [buffered_copies $net] copies
    set leaves {}
    foreach copy $copies {
        set trunk 0
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set trunk 1 }
        }
        if {!$trunk} { lappend leaves $copy }
    }
    if {[llength $leaves]} { return $leaves }
    return $copies
}

# Nets of a clock below a gate or the clock port that drive register or gate clock pins (not the SRAMs, whose
# repeater chains are tuned to their lanes)
proc clock_leaves {net} {
    set leaves {}
    lassign [buffered_copies $net] copies
    foreach copy $copies {
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master getType] eq "CORE"} {
                lappend leaves $copy
                break
            }
        }
    }
    if {![llength $leaves]} { error "ECO: no clock leaf below [$net getName]" }
    return $leaves
}
proc nearest {nets point} {
    lassign $point x y
    set best {}
    foreach net $nets {
        lassign [driver_point $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The patch: new flip-flops become scan flip-flops of the same drive and flavor, as the floorplan stage does
set patch_cells {}
set patch_flops {}
set patch_connections {}
set patch_nets [dict create]
proc patch_flop {name master} {
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive flavor
    patch_cell $name SDFHx${drive}_ASAP7_75t_$flavor
    lappend ::patch_flops [find_inst $name]
}
proc patch_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: could not create $name" }
    lappend ::patch_cells $inst
}
proc patch_net {name} {
    dict set ::patch_nets $name [odb::dbNet_create $::block $name]
}
proc patch_connect {name pin reference} {
    lappend ::patch_connections [list [find_inst $name] $pin $reference]
}
source $build/../patch.tcl
puts "ECO patch: [llength $patch_cells] cells, [llength $patch_flops] of them flip-flops, [dict size $patch_nets] nets"

# Where each patch cell goes
# Anchors are the cells of the taps with few loads (a high-fanout net such as the reset, scan enable or clock has
# copies near every cell) and, for a new register, the register of the same field beside which it belongs.
# Every other patch cell goes to the mean of its neighbours, found by repeated averaging.
# Names are matched without the layout's escapes.
set sibling_patterns {
    {u_config.g_pending\[19\].*}        {u_config.g_pending\[18\].g_depth.field_q*}
    {u_config.g_frame\[0\].word19_q*}   {u_config.g_frame\[0\].word18_q*}
    {u_config.g_frame\[1\].word19_q*}   {u_config.g_frame\[1\].word18_q*}
    {u_config.window_minimum_q*}        {u_config.window_depth_q*}
    {u_config.peak_minimum_q*}          {u_config.peak_depth_q*}
    {u_peak_stage.minimum_q*}           {u_peak_stage.bin_width_q*}
    {u_peak_stage.below_q*}             {u_peak_stage.upper_quotient_q*}
    {u_peak_stage.no_return_q*}         {u_peak_stage.position_q*}
}
proc sibling_point {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern sibling} $::sibling_patterns {
        if {![string match $pattern $name]} continue
        set xs {}
        set ys {}
        foreach other [$::block getInsts] {
            if {![string match $sibling [string map {\\ {}} [$other getName]]]} continue
            lassign [centre $other] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} { error "ECO: no register matches $sibling" }
        return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return {}
}
proc reference_net {reference} {
    lassign $reference kind first second
    switch $kind {
        new { return [dict get $::patch_nets $first] }
        port - clock_port { return [[$::block findBTerm $first] getNet] }
        source - clock { return [[[find_inst $first] findITerm $second] getNet] }
    }
}

set anchors [dict create]
set neighbours [dict create]
foreach connection $patch_connections {
    lassign $connection inst pin reference
    set kind [lindex $reference 0]
    if {$kind eq "new"} {
        dict lappend neighbours [lindex $reference 1] $inst
    } elseif {$kind eq "source" || $kind eq "port"} {
        set net [reference_net $reference]
        lassign [buffered_copies $net] copies loads
        if {$loads <= 24} { dict lappend anchors $inst [driver_point $net] }
    }
}
set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
set fixed_point [dict create]
foreach inst $patch_cells {
    set point [sibling_point $inst]
    if {[llength $point]} {
        dict set fixed_point $inst $point
    } else {
        set point $core_centre
    }
    dict set position $inst $point
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $patch_cells {
        if {[dict exists $fixed_point $inst]} continue
        set points {}
        if {[dict exists $anchors $inst]} { lappend points {*}[dict get $anchors $inst] }
        foreach connection $patch_connections {
            lassign $connection owner pin reference
            if {$owner ne $inst || [lindex $reference 0] ne "new"} continue
            foreach other [dict get $neighbours [lindex $reference 1]] {
                if {$other ne $inst} { lappend points [dict get $position $other] }
            }
        }
        if {![llength $points]} continue
        set sx 0
        set sy 0
        foreach point $points { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
        dict set position $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}
foreach inst $patch_cells {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Unit regions
# A new register joins the region of its unit, as the floorplan put the 1.0 ones; a copied gate joins the region
# in which its place lies, so that legalization keeps it there.
proc join_region {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach {prefix region} {u_config. west_units u_weight_unit. west_units u_peak_stage. east_units u_egress. east_units} {
        if {[string first $prefix $name] == 0} {
            [$::block findGroup $region] addInst $inst
            return
        }
    }
    lassign [centre $inst] x y
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                [$::block findGroup [$region getName]] addInst $inst
                return
            }
        }
    }
}

# Connections: a tap on an existing net takes the copy of that net nearest to the patch cell, and a clock pin
# the nearest leaf of its clock
foreach connection $patch_connections {
    lassign $connection inst pin reference
    set net [reference_net $reference]
    switch [lindex $reference 0] {
        source - port {
            set net [nearest [leaf_copies $net] [centre $inst]]
        }
        clock - clock_port { set net [nearest [clock_leaves $net] [centre $inst]] }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# Output fields: the no-return code
# depth_q and position_out_q keep their 1.0 input logic, which holds the depth multiplier. Their new next value
# is that logic with one gate in front of each D pin: depth AND not no_return, position OR no_return. Copying
# their cones from the new netlist instead would replace the whole multiplier for a change of one gate per bit.
set no_return [find_inst {u_peak_stage.no_return_q$_DFF_P_}]
set no_return_low [[$no_return findITerm QN] getNet]
lassign [centre [find_inst {u_peak_stage.position_out_q[0]$_DFF_P_}]] x y
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] eco1_no_return_inverter]
set no_return_high [odb::dbNet_create $block eco1_no_return]
[$inverter findITerm A] connect $no_return_low
[$inverter findITerm Y] connect $no_return_high
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
lappend patch_cells $inverter
proc gate_field {field width master pin_net} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set flop [find_inst "u_peak_stage.${field}\[$bit\]\$_DFF_P_"]
        set d [$flop findITerm D]
        set old [$d getNet]
        set gate [odb::dbInst_create $::block [$::db findMaster $master] eco1_${field}_gate_$bit]
        set new [odb::dbNet_create $::block eco1_${field}_next_$bit]
        $d disconnect
        [$gate findITerm A] connect $old
        [$gate findITerm B] connect $pin_net
        [$gate findITerm Y] connect $new
        $d connect $new
        lassign [centre $flop] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend ::patch_cells $gate
    }
}
gate_field depth_q 16 AND2x2_ASAP7_75t_L $no_return_low
gate_field position_out_q 11 OR2x2_ASAP7_75t_L $no_return_high

foreach inst $patch_cells { join_region $inst }

# Scan
# A new flip-flop joins its chain right behind a flip-flop on its own clock leaf, so that the shift between them
# sees no skew. It takes over that flop's chain output, and the hold cells that 1.0 put on that link stay in
# front of the next flop. The flops behind the new clock gate have no 1.0 neighbour on their leaf, so the first
# follows the nearest 1.0 flop and the others follow it.
proc scan_flops_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
proc nearest_inst {candidates point} {
    lassign $point x y
    set best {}
    foreach other $candidates {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# The link from a net to the next scan input or scan_out: the iterms on the way, first one first
proc chain_link_from {start} {
    set queue [list [list $start {}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net path
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list $path $bterm port] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list $path $iterm flop] }
            if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [concat $path [list $iterm]]] }
            }
        }
    }
    error "ECO: no scan chain link from [$start getName]"
}
proc chain_link {flop} { chain_link_from [[$flop findITerm QN] getNet] }

# Chains as 1.0 left them, and the length that each must reach so that all stay within one flop of each other
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while 1 {
        lassign [chain_link_from $net] path end kind
        if {$kind eq "port"} break
        set flop [$end getInst]
        dict set chain_of $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    dict set chain_length $chain $length
}
set total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $patch_flops]}]
set room [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set target [expr {$total / 8 + ($chain < $total % 8 ? 1 : 0)}]
    dict set room $chain [expr {$target - [dict get $chain_length $chain]}]
    if {[dict get $room $chain] < 0} { error "ECO: chain $chain is already longer than $target" }
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set inserted {}
foreach flop $patch_flops {
    set leaf [[$flop findITerm CLK] getNet]
    set stitched {}
    foreach other [scan_flops_on $leaf] {
        if {[dict exists $chain_of $other] && [dict get $room [dict get $chain_of $other]] > 0} { lappend stitched $other }
    }
    set behind [nearest_inst $stitched [centre $flop]]
    if {$behind eq {}} {
        set others {}
        dict for {other chain} $chain_of {
            if {[dict get $room $chain] > 0} { lappend others $other }
        }
        set behind [nearest_inst $others [centre $flop]]
    }
    set chain [dict get $chain_of $behind]
    dict incr room $chain -1
    dict set chain_of $flop $chain
    set output [[$behind findITerm QN] getNet]
    lassign [chain_link $behind] path end
    # The first cell of the link moves to the new flop if the link is its own all the way; else the new flop
    # goes in just ahead of the link's end.
    set own 1
    foreach iterm $path {
        set net [[[$iterm getInst] findITerm Y] getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} { set own 0 }
    }
    if {[llength $path] && $own} {
        set first [lindex $path 0]
        $first disconnect
        $first connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect $output
    } elseif {![llength $path]} {
        $end disconnect
        $end connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect $output
    } else {
        set end_net [$end getNet]
        $end disconnect
        $end connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect $end_net
    }
    [$flop findITerm SE] connect [nearest [leaf_copies $scan_en_net] [centre $flop]]
    lappend inserted $flop
    puts "ECO scan: [$flop getName] on chain $chain behind [$behind getName]"
}
global_connect

# Timing repair of the new paths: it may add buffers and size the patch's own cells, but no 1.0 cell changes.
# Every 1.0 cell is locked while the new ones are legalized around it, and the nets whose pins changed lose their
# wires, so that only they are routed again.
proc repair_and_place {hold_margin} {
    set_dont_touch $::start_cells
    repair_design
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    unset_dont_touch $::start_cells
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_master [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose -report_file_name $::build/eco1_placement.rpt
}
proc net_state {} {
    set state [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set state [$net getName] [net_pins $net] }
    }
    return $state
}
proc route_changed {before} {
    set changed 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        dict set ::rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::drc_report -droute_end_iter $::route_iterations -verbose 1
    return $changed
}
set rerouted [dict create]
set drc_report $build/eco1_drc.rpt

report_checks -path_delay max -group_path_count 20 -format end -corner slow
report_checks -path_delay min -group_path_count 40 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_and_place $hold_margin
set destroyed [route_changed $start_pins]

# Hold of the new paths on extracted wires
# The estimates that placed the first hold cells read the short new paths slow: extraction found 1.7 ps, and
# sign-off 3.0 ps on a path that the flow read at 5.2 ps (runs/eco1.rst). So a second round gives the new
# paths 10 ps, near the 8.5 ps that 1.0 has. The 1.0 nets are held as they are, so that its endpoints keep
# their routes.
set eco_hold_margin 10
load_extracted $build/eco1_routed.spef
puts [format "ECO hold after the first route: %.1f ps" [worst_slack -min -corner fast]]
set start_nets [get_nets [dict keys $start_pins]]
set before [net_state]
global_route -start_incremental
set_dont_touch $start_nets
repair_and_place $eco_hold_margin
unset_dont_touch $start_nets
incr destroyed [route_changed $before]
check_antennas
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# Counts against the 1.0 layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILL* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    if {![dict exists $start_master $name]} {
        incr added
        continue
    }
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} { incr resized }
    if {[dict get $start_location $name] ne [$inst getLocation]} {
        incr moved
        puts "ECO moved $name"
    }
}
figure eco1_cells_added $added
figure eco1_cells_removed [llength $removed]
figure eco1_cells_resized $resized
figure eco1_cells_moved $moved
figure eco1_nets_rerouted [dict size $rerouted]
figure eco1_wires_destroyed $destroyed
figure eco1_drc_count $violations

# Fill, the final database and the views that come from it, as the 1.0 finish stage writes them
filler_placement $fill_cells
global_connect
check_placement
write_db $build/9_final.odb
write_def $build/final/inanga_hdn.def
set physical_only [concat [list $tap_cell] $fill_cells]
write_verilog -remove_cells $physical_only $build/final/inanga_hdn.v
source $root/flow/scan_trace.tcl
load_extracted $build/final/inanga_hdn.spef
write_abstract_lef -bloat_occupied_layers $build/final/inanga_hdn.lef

set stage eco1
source $root/flow/figures.tcl
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
