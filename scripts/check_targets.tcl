# Targets that sign-off does not measure, on the final DEF (CHECK_DEF) and its SPEF (CHECK_SPEF)
# SLVT_LIMIT_PCT and SLACK_FLOOR_PS can only tighten the limits, never relax them. Any failure ends the run
# with status 1.
source [file dirname [info script]]/../flow/settings.tcl
set threads 4
if {[info exists ::env(CHECK_THREADS)]} { set threads [expr {min($threads, $::env(CHECK_THREADS))}] }
set_thread_count $threads

set failures {}
proc fail {item message} {
    lappend ::failures $item
    puts "FAIL $item: $message"
}
proc pass {item message} { puts "pass $item: $message" }
proc figure {name value} { puts "FIGURE $name $value" }

set def_file $build/final/inanga_hdn.def
set spef_file $build/final/inanga_hdn.spef
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }
if {[info exists ::env(CHECK_SPEF)]} { set spef_file $::env(CHECK_SPEF) }
foreach input [list $def_file $spef_file] {
    if {![file exists $input] || [file size $input] == 0} {
        puts "FAIL inputs: $input is missing or empty"
        puts "CHECK TARGETS FAIL"
        exit 1
    }
}

# Limits
set slvt_limit 32.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} { set slvt_limit [expr {min($slvt_limit, $::env(SLVT_LIMIT_PCT))}] }
set slack_floor 0.0
if {[info exists ::env(SLACK_FLOOR_PS)]} { set slack_floor [expr {max($slack_floor, $::env(SLACK_FLOOR_PS))}] }

# Layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_def $def_file
set block [ord::get_db_block]
puts "layout: $def_file"

# Cells, taps and SRAMs
# Fill and decap cells are left out of every count. The SLVT share is taken over the logic cells alone.
set cells 0
set slvt 0
set taps 0
set srams 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        incr srams
    } elseif {$name eq $tap_cell} {
        incr taps
    } else {
        incr cells
        if {[string match *_SL* $name]} { incr slvt }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
figure cells $cells
figure slvt_cells $slvt
figure tap_cells $taps
figure srams $srams

# SLVT share
if {!$cells} {
    fail slvt "no logic cells in $def_file"
} else {
    set slvt_pct [expr {100.0 * $slvt / $cells}]
    figure slvt_pct [format %.2f $slvt_pct]
    if {$slvt_pct > $slvt_limit} {
        fail slvt [format "%.2f%% of cells are SLVT, limit %.1f%%" $slvt_pct $slvt_limit]
    } else {
        pass slvt [format "%.2f%% of cells are SLVT, limit %.1f%%" $slvt_pct $slvt_limit]
    }
}

# Utilization
# The requirements give the starting utilization, not a final limit, so this figure is reported only. It is
# not valid without the nine SRAMs and the tap cells, which are part of it.
if {$srams != 9 || !$taps || $core_area <= 0} {
    fail utilization "$srams SRAMs, $taps tap cells and a core of $core_area um2: the figure would be wrong"
} else {
    set utilization [expr {100 * $used / $core_area}]
    figure core_area_um2 [format %.1f $core_area]
    figure utilization_pct [format %.2f $utilization]
    pass utilization [format "%.2f%% of the core (cells, taps and SRAMs)" $utilization]
}

# SRAM read data to the lane operand registers
# Slow corner, functional constraints as behind the clock tree, with the final parasitics.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $spef_file
puts "parasitics: $spef_file"

set operand_pins [get_pins u_lane_*.operand_q*/D]
if {![llength $operand_pins]} { fail sram_to_operand "no lane operand register in $def_file" }
set worst {}
set sram_names [lsort [lmap cell [get_cells u_line_buffer.u_sram_*.u_ram] { get_full_name $cell }]]
foreach sram $sram_names {
    set read_pins [get_pins $sram/rd_out*]
    set paths [find_timing_paths -from $read_pins -to $operand_pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fail sram_to_operand "no timed path from $sram/rd_out to a lane operand register"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "sram_to_operand: %s to %s, slack %.1f ps" $sram $endpoint $slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $sram $endpoint] }
}
if {[llength $worst] && [llength $sram_names] == 9} {
    lassign $worst slack sram endpoint
    figure sram_to_operand_slack_ps [format %.1f $slack]
    if {$slack < $slack_floor} {
        fail sram_to_operand [format "worst slack %.1f ps (%s to %s), floor %.1f ps" $slack $sram $endpoint $slack_floor]
    } else {
        pass sram_to_operand [format "worst slack %.1f ps (%s to %s), floor %.1f ps" $slack $sram $endpoint $slack_floor]
    }
    report_checks -from [get_pins $sram/rd_out*] -to $operand_pins -path_delay max -fields {slew capacitance fanout} \
        -digits 1
} else {
    fail sram_to_operand "the nine SRAMs were not all found"
}

if {[llength $failures]} {
    puts "CHECK TARGETS FAIL: [join $failures {, }]"
    exit 1
}
puts "CHECK TARGETS PASS"
