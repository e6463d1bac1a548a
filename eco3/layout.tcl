# ECO 3 on the routed 1.2 database: spares of 1.2 take the gates of the fix as the spare map says, and only the
# nets whose pins changed are routed again. No cell is added, moved or resized, and fill stays.
source [file dirname [info script]]/../flow/setup.tcl
set start_build $root/build/eco2/flow
set build $root/build/eco3/flow
file mkdir $build/final
read_db $start_build/9_final.odb
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_spef $start_build/final/inanga_hdn.spef

# Spare map
set gates {}
set loads {}
set map [open $root/eco3/spare_map.tsv]
while {[gets $map line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        gate { lappend gates [lrange $fields 1 6] }
        load { lappend loads [lrange $fields 1 2] }
        default { error "ECO 3: unknown map line: $line" }
    }
}
close $map
if {![llength $gates] || ![llength $loads]} { error "ECO 3: the map has no gates or no loads" }

# The 1.2 layout, as a reference for what the ECO touches
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_location [$inst getName] [$inst getLocation]
}

proc find_iterm {pin} {
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "ECO 3: no cell for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "ECO 3: no pin $pin" }
    return $iterm
}
proc source_net {source} {
    if {[string first / $source] >= 0} {
        set net [[find_iterm $source] getNet]
        if {$net eq "NULL"} { error "ECO 3: $source drives no net" }
        return $net
    }
    set net [$::block findNet $source]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $source] }
    return $net
}

global_route -start_incremental

# Rewiring: each used spare's inputs leave their tie nets for the fix's nets, and its output drives a new net
set touched [dict create]
set emptied {}
foreach gate $gates {
    lassign $gate name spare type island output inputs
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "ECO 3: no spare $spare for $name" }
    $inst setDoNotTouch 0
    set out_net [source_net $output]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { error "ECO 3: the output of $spare is not open" }
            $iterm connect $out_net
        }
    }
    dict set touched [$out_net getName] $out_net
    foreach pair $inputs {
        lassign [split $pair =] pin source
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO 3: $spare has no pin $pin" }
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
            error "ECO 3: $spare/$pin is not on a tie net"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        dict set touched [$tie getName] $tie
        set net [source_net $source]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    puts "ECO 3 gate $name: $spare ([[$inst getMaster] getName]) drives $output"
}
foreach load $loads {
    lassign $load pin output
    set iterm [find_iterm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    dict set touched [$old getName] $old
    set net [$block findNet $output]
    if {$net eq "NULL"} { error "ECO 3: no gate drives $output" }
    $iterm connect $net
    puts "ECO 3 load $pin: [$old getName] -> $output"
}

# A tie net keeps its tie cell and don't-touch while it still holds spare inputs
dict for {name net} $touched {
    if {[string match spare_*_low_* $name]} {
        set inputs 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr inputs } }
        $net setDoNotTouch 1
        puts "ECO 3 tie net $name: $inputs spare inputs left"
    }
}

# Every net whose pins changed loses its wires and is routed again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
figure eco3_nets_touched [dict size $touched]
global_route -end_incremental
set drc_report $build/eco3_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
check_antennas
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# Counts against the 1.2 layout, fill included
set added 0
set resized 0
set moved 0
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_master $name]} {
        incr added
        continue
    }
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} { incr resized }
    if {[dict get $start_location $name] ne [$inst getLocation]} { incr moved }
}
dict for {name master} $start_master {
    if {![dict exists $present $name]} { incr removed }
}
figure eco3_cells_added $added
figure eco3_cells_removed $removed
figure eco3_cells_resized $resized
figure eco3_cells_moved $moved
figure eco3_drc_count $violations

# The final database and the views that come from it, as the 1.0 finish stage writes them
global_connect
check_placement
write_db $build/9_final.odb
write_def $build/final/inanga_hdn.def
set physical_only [concat [list $tap_cell] $fill_cells]
write_verilog -remove_cells $physical_only $build/final/inanga_hdn.v
source $root/flow/scan_trace.tcl
load_extracted $build/final/inanga_hdn.spef
write_abstract_lef -bloat_occupied_layers $build/final/inanga_hdn.lef

# The fix's nets: Manhattan distance from the driving spare to its farthest load (centre to centre), routed
# length, the driving gate's delay and the wire's own delay at SS to that load, and the setup slack
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set fix_nets [open $build/fix_nets.tsv w]
puts $fix_nets "net\tdriver\tloads\tdistance_um\tlength_um\tgate_delay_ss_ps\twire_delay_ss_ps\tslack_setup_ss_ps"
foreach gate $gates {
    lassign $gate name spare type island output
    set net [$block findNet $output]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
    lassign [centre [$block findInst $spare]] x y
    set driver [get_pins -of_objects [get_nets $output] -filter "direction==output"]
    set latest_input 0
    foreach pin [get_pins -of_objects [get_cells $spare] -filter "direction==input"] {
        set arrival [get_property $pin arrival_max]
        if {$arrival > $latest_input} { set latest_input $arrival }
    }
    set distance 0
    set wire_delay 0
    set pins 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr pins
        lassign [centre [$iterm getInst]] load_x load_y
        set far [expr {(abs($load_x - $x) + abs($load_y - $y)) / $units}]
        if {$far > $distance} { set distance $far }
        set pin [get_pins [$iterm getName]]
        set delay [expr {[get_property $pin arrival_max] - [get_property $driver arrival_max]}]
        if {$delay > $wire_delay} { set wire_delay $delay }
    }
    set gate_delay [expr {[get_property $driver arrival_max] - $latest_input}]
    puts $fix_nets [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $output $spare $pins $distance $length \
        $gate_delay $wire_delay [get_property $driver slack_max]]
}
close $fix_nets
puts [exec cat $build/fix_nets.tsv]

# The new paths end at the load pins. Hold is repaired only with spare buffers or inverter pairs, so a miss
# here stops the stage for that repair to be planned.
set worst_setup {}
set worst_hold {}
foreach load $loads {
    set pin [get_pins [lindex $load 0]]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]
    puts [format "ECO 3 path to %s: setup %.1f ps at SS, hold %.1f ps at FF" [lindex $load 0] $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
figure eco3_new_path_setup_ps [format %.1f $worst_setup]
figure eco3_new_path_hold_ps [format %.1f $worst_hold]

set stage eco3
source $root/flow/figures.tcl
if {$worst_hold < 0 || $worst_setup < 0} { error "ECO 3: a new path misses timing" }
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
