# ECO 2 on the routed 1.1 database: islands of spare cells in free sites, every spare input tied low inside its
# island, and only the new tie nets routed
source [file dirname [info script]]/../flow/setup.tcl
set start_build $root/build/eco1/flow
set build $root/build/eco2/flow
file mkdir $build/final
read_db $start_build/9_final.odb
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
read_spef $start_build/final/inanga_hdn.spef

# Spare plan
set cell_plan {}
set islands {}
set plan [open $root/eco2/spares.tsv]
while {[gets $plan line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        prefix { set prefix [lindex $fields 1] }
        tie { lassign $fields - tie_master tie_loads }
        distance_um - clock {}
        cell { lappend cell_plan [lrange $fields 1 3] }
        island { lappend islands [lrange $fields 1 7] }
        default { error "ECO 2: unknown plan line: $line" }
    }
}
close $plan
if {![info exists prefix] || ![info exists tie_master] || ![llength $cell_plan] || ![llength $islands]} {
    error "ECO 2: the plan lacks the prefix, the tie cell, the cells or the islands"
}

# The 1.1 layout, as a reference for what the ECO touches
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_location [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Islands
# Each island's cells start at its centre and the tie cells go among them; legalization then spreads them over
# the nearest free sites. An island whose centre lies in a unit region joins that region's group, as the
# region's own cells do, so that legalization keeps it inside.
proc region_group {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [$::block findGroup [$region getName]]
            }
        }
    }
    return NULL
}
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set spares {}
set tie_cells {}
set tie_nets {}
foreach island $islands {
    lassign $island name x_um y_um
    set x [expr {round($x_um * $units)}]
    set y [expr {round($y_um * $units)}]
    set group [region_group $x $y]
    set inputs {}
    set members {}
    foreach entry $cell_plan {
        lassign $entry type master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "ECO 2: no master $master_name" }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}${name}_${type}_$k]
            if {$inst eq "NULL"} { error "ECO 2: could not create ${prefix}${name}_${type}_$k" }
            place_at $inst $x $y
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }

    # Tie cells: each holds up to the plan's number of inputs, taken in order
    set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}${name}_tie_$k]
        set net [odb::dbNet_create $block ${prefix}${name}_low_$k]
        if {$tie eq "NULL" || $net eq "NULL"} { error "ECO 2: could not create tie $k of $name" }
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$k * $tie_loads}] [expr {($k + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        place_at $tie $x $y
        lappend members $tie
        lappend tie_cells $tie
        lappend tie_nets $net
    }
    foreach inst $members {
        if {$group ne "NULL"} { $group addInst $inst }
        $inst setDoNotTouch 1
    }
    lappend spares {*}$members
    puts "ECO 2 island $name: [llength $members] cells, [llength $inputs] inputs on $ties tie cells[expr {$group eq "NULL" ? "" : ", in region [$group getName]"}]"
}
foreach net $tie_nets { $net setDoNotTouch 1 }
global_connect

# Legalization with every 1.1 cell locked, so that only the spares move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_master [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $build/eco2_placement.rpt

# Routing of the tie nets; no 1.1 net changed its pins, so none loses its wires
set drc_report $build/eco2_drc.rpt
global_route -end_incremental
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
check_antennas
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# Counts against the 1.1 layout
set added 0
set resized 0
set moved 0
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILL* $master] || [string match DECAP* $master]} continue
    dict set present $name 1
    if {![dict exists $start_master $name]} {
        incr added
        continue
    }
    if {[dict get $start_master $name] ne $master} { incr resized }
    if {[dict get $start_location $name] ne [$inst getLocation]} {
        incr moved
        puts "ECO 2 moved $name"
    }
}
dict for {name master} $start_master {
    if {![string match FILL* $master] && ![string match DECAP* $master] && ![dict exists $present $name]} { incr removed }
}
figure eco2_spare_cells [expr {[llength $spares] - [llength $tie_cells]}]
figure eco2_tie_cells [llength $tie_cells]
figure eco2_cells_added $added
figure eco2_cells_removed $removed
figure eco2_cells_resized $resized
figure eco2_cells_moved $moved
figure eco2_drc_count $violations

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

set stage eco2
source $root/flow/figures.tcl
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
