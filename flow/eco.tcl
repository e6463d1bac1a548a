# Timing ECO on the routed database: repair on extracted parasitics, place the new and resized cells, and route
# what they touched
source [file dirname [info script]]/setup.tcl
read_db $build/8_detail_route.odb
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
load_extracted $build/8_eco_before.spef

# Cells as they stand before the repair
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
repair_timing -setup -setup_margin 0

# SRAM clock trim
# The SRAMs' repeater chains were chosen on placement estimates, which read their long clock wires slower than
# extraction does, so an SRAM can arrive early against its lane's operand registers. Such an SRAM gets more
# repeaters beside its clock pin, one at a time, while that brings it nearer.
set sram_trim_window 15.0
proc lane_mean {lane} {
    set pins [get_pins -hierarchical u_lane_$lane.operand_q*/CLK]
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {u_sram_([0-2])_([0-2])\.} [$inst getName] -> slot phase
    set lane [expr {3 * $slot + $phase}]
    set clock_pin [get_pins [$inst getName]/clk]
    set pin_box [[$inst findITerm clk] getBBox]
    set offset [expr {round(($sram_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    if {[$inst getOrient] eq "MY"} { set x [expr {[$pin_box xMax] + $offset}] } else { set x [expr {[$pin_box xMin] - $offset}] }
    set error [expr {[get_property $clock_pin arrival_max_rise] - [lane_mean $lane]}]
    set added 0
    while {$error < -$sram_trim_window && $added < 4} {
        set net [[$inst findITerm clk] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_trim_${lane}_$added]
        $buffer setLocation $x [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set trimmed [odb::dbNet_create $block sram_clock_trim_${lane}_net_$added]
        $trimmed setSigType CLOCK
        [$inst findITerm clk] disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $trimmed
        [$inst findITerm clk] connect $trimmed
        set_dont_touch [$buffer getName]
        set new_error [expr {[get_property $clock_pin arrival_max_rise] - [lane_mean $lane]}]
        if {abs($new_error) >= abs($error)} {
            [$inst findITerm clk] disconnect
            [$inst findITerm clk] connect $net
            unset_dont_touch [$buffer getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $trimmed
            break
        }
        set error $new_error
        incr added
    }
    puts [format "SRAM clock trim %s: %d repeaters added, %+.1f ps from its lane" [$inst getName] $added $error]
}
global_connect

repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move, so the routes of the rest stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect
global_route -end_incremental

set drc_report $build/8_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
check_antennas

# Figures on extracted parasitics
load_extracted $build/8_eco.spef
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
figure eco_drc_count $violations
set stage eco
source [file dirname [info script]]/figures.tcl
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

write_db $build/8_eco.odb
