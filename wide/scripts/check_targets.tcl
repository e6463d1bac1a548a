# Targets that sign-off does not measure, on the wide-memory derivative's final DEF (CHECK_DEF) and its SPEF
# (CHECK_SPEF). SLVT_LIMIT_PCT and SLACK_FLOOR_PS can only tighten the limits, never relax them. Any failure ends
# the run with status 1.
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
proc plain {name} { string map {\\ {}} $name }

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
set sram_count 8

# Layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
# The outline's starting utilization is fixed, not a final limit, so this figure is reported only. It is not
# valid without the eight SRAMs and the tap cells, which are part of it.
if {$srams != $sram_count || !$taps || $core_area <= 0} {
    fail utilization "$srams SRAMs, $taps tap cells and a core of $core_area um2: the figure would be wrong"
} else {
    set utilization [expr {100 * $used / $core_area}]
    figure core_area_um2 [format %.1f $core_area]
    figure utilization_pct [format %.2f $utilization]
    pass utilization [format "%.2f%% of the core (cells, taps and SRAMs)" $utilization]
}

# Layers
# Signal routing is read from the DEF's regular nets as text, since they carry it: each wire's layer and the top
# layer of each via. Supply straps come from the supply nets' special wires; rails follow the rows on M1 and M2.
set stream [open $def_file]
set in_nets 0
set wire_layers {}
set via_names {}
while {[gets $stream line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line -> layer]} { dict incr wire_layers $layer }
    if {[regexp {\) ([A-Za-z]\w*)(?: ;)?\s*$} $line -> via]} { dict incr via_names $via }
}
close $stream
set signal_levels {}
dict for {layer count} $wire_layers {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        fail layers/signal "wire on $layer, which the technology lacks"
        continue
    }
    dict set signal_levels [$tech_layer getRoutingLevel] $layer
}
dict for {name count} $via_names {
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    if {$via eq "NULL"} continue
    dict set signal_levels [[$via getTopLayer] getRoutingLevel] [[$via getTopLayer] getName]
}
set supply_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
if {![dict size $signal_levels]} {
    fail layers/signal "no routed signal wire in $def_file"
} else {
    set levels [lsort -integer [dict keys $signal_levels]]
    set used_layers [lmap level $levels { dict get $signal_levels $level }]
    figure signal_layers [join $used_layers ,]
    if {[lindex $levels end] > 7} {
        fail layers/signal "signal wires on [join $used_layers {, }], above M7"
    } else {
        pass layers/signal "signal wires on [join $used_layers {, }]"
    }
}
figure supply_strap_layers [join $supply_layers ,]
if {$supply_layers ne {M8 M9}} {
    fail layers/supply "supply straps on [join $supply_layers {, }], planned M8 and M9"
} else {
    pass layers/supply "supply straps on M8 and M9"
}

# SRAM read path in two halves
# Slow corner, functional constraints as behind the clock tree, with the final parasitics: SRAM read data to its
# row register, which has no logic between them, and the row register through the lane's select to the operand
# registers.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $spef_file
puts "parasitics: $spef_file"

set row_data {}
set row_clocks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_line_buffer\.g_row\[([0-7])\]\.row_q} [plain [$inst getName]] -> k]} {
        dict lappend row_data $k [get_pins [$inst getName]/D]
        dict lappend row_clocks $k [get_pins [$inst getName]/CLK]
    }
}
set operand_pins [get_pins u_lane_*.operand_q*/D]
if {![llength $operand_pins]} { fail row_to_operand "no lane operand register in $def_file" }
set sram_names [lsort [lmap cell [get_cells u_line_buffer.u_sram_*.u_ram] { get_full_name $cell }]]
if {[llength $sram_names] != $sram_count} { fail read_path "[llength $sram_names] SRAMs found, $sram_count expected" }

set worst {}
foreach sram $sram_names {
    regexp {u_sram_([0-7])\.} $sram -> k
    if {![dict exists $row_data $k]} {
        fail sram_to_row "no row register u_line_buffer.g_row\[$k\] for $sram"
        continue
    }
    set half_ends [list \
        sram_to_row [get_pins $sram/rd_out*] [dict get $row_data $k] \
        row_to_operand [dict get $row_clocks $k] $operand_pins]
    foreach {half from to} $half_ends {
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            fail $half "no timed path of SRAM $k's $half half"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "%s: SRAM %d, %s to %s, slack %.1f ps" $half $k $start $end $slack]
        if {![dict exists $worst $half] || $slack < [lindex [dict get $worst $half] 0]} {
            dict set worst $half [list $slack $start $end $from $to]
        }
    }
}
foreach half {sram_to_row row_to_operand} {
    if {![dict exists $worst $half]} {
        fail $half "no path measured"
        continue
    }
    lassign [dict get $worst $half] slack start end from to
    figure ${half}_slack_ps [format %.1f $slack]
    set line [format "worst slack %.1f ps (%s to %s), floor %.1f ps" $slack $start $end $slack_floor]
    if {$slack < $slack_floor} { fail $half $line } else { pass $half $line }
    report_checks -from $from -to $to -path_delay max -fields {slew capacitance fanout} -digits 1
}

if {[llength $failures]} {
    puts "CHECK TARGETS FAIL: [join $failures {, }]"
    exit 1
}
puts "CHECK TARGETS PASS"
