# Clock arrival at every sink of the tree at the slow corner, with the cells and wire on its way from the clock
# port, for the skew census. Run from the level's tree, so that settings.tcl and the SDC are the level's.
# Environment: CAUSES_DB (routed database), CAUSES_SPEF, CAUSES_THREADS, CAUSES_OUT (sinks, tab-separated),
# CAUSES_GATES (clock gates, tab-separated)

# The slow corner alone, as sign-off times it, so that early and late arrivals are both of that corner
source [pwd]/flow/settings.tcl
set_thread_count $::env(CAUSES_THREADS)
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $::env(CAUSES_DB)
set clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(CAUSES_SPEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {$x / $::units}] [expr {$y / $::units}]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Way from the port: each stage's driver, and the Manhattan distance from it to the next input
proc way {sink} {
    set stages {}
    set wire 0.0
    set load $sink
    for {set level 0} {$level < 40} {incr level} {
        set net [$load getNet]
        if {$net eq "NULL"} { error "clock pin [[$load getInst] getName]/[[$load getMTerm] getName] is on no net" }
        set source [driver $net]
        if {$source eq "NULL"} {
            if {![llength [$net getBTerms]]} { error "clock net [$net getName] has no driver" }
            break
        }
        lassign [location $source] source_x source_y
        lassign [location $load] load_x load_y
        set wire [expr {$wire + abs($source_x - $load_x) + abs($source_y - $load_y)}]
        set inst [$source getInst]
        set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] [$net getName]]]
        set load [clock_input $inst]
        if {$load eq "NULL"} { error "clock cell [$inst getName] has no clock input" }
    }
    list $stages $wire
}

# Latency midway between the early and the late arrival, as sign-off's clock check takes it
proc arrival {pin} { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2} }

# Registers at the ports: those that end the paths from the inputs and start the paths to the outputs
set at_ports [dict create]
set inputs [get_ports {raw_* prior_* scan_in*}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1 }
}
set outputs [get_ports {filt_* scan_out*}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 20000 -endpoint_path_count 20000] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} { dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1 }
}
if {![dict size $at_ports]} { error "no register found at the ports" }

set out [open $::env(CAUSES_OUT) w]
puts $out "sink\tarrival_ps\tslew_ps\tdepth\tgate\tleaf\tleaf_master\tbranch_2\tbranch_3\tchain\tport\twire_um\tx_um\ty_um"
# Registers and SRAM clock pins, each once; the spare flops' clocks are tied low
set pins [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -hierarchical u_line_buffer.u_sram_*.u_ram/clk]] {
    set name [get_full_name $pin]
    if {![string match spare_* $name]} { dict set pins $name $pin }
}
set sinks 0
dict for {name pin} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [way $iterm] stages wire
    set gate -
    set chain 0
    foreach stage $stages {
        lassign $stage cell master
        if {[string match ICG* $master]} { set gate $cell }
        if {[string match sram_clock_* $cell]} { incr chain }
    }
    lassign [lindex $stages end] leaf leaf_master
    set branch_2 [lindex [lindex $stages 1] 0]
    set branch_3 [lindex [lindex $stages 2] 0]
    lassign [location $iterm] x y
    set port [dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]
    puts $out [format "%s\t%.2f\t%.2f\t%d\t%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.2f\t%.2f" $name [arrival $pin] \
        [get_property $pin slew_max_rise] [llength $stages] $gate $leaf $leaf_master $branch_2 $branch_3 $chain \
        $port $wire $x $y]
    incr sinks
}
close $out
if {!$sinks} { error "no clock sinks" }

# Clock gates: arrival at the gate, and its registers
set out [open $::env(CAUSES_GATES) w]
puts $out "gate\tarrival_ps\tdepth\tregisters\tx_um\ty_um"
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    lassign [way $clock] stages wire
    set registers 0
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } else {
                incr registers
            }
        }
    }
    lassign [location $clock] x y
    puts $out [format "%s\t%.2f\t%d\t%d\t%.2f\t%.2f" [$inst getName] [arrival [get_pins [$inst getName]/CLK]] \
        [llength $stages] $registers $x $y]
}
close $out
puts "clock sinks: $sinks written to $::env(CAUSES_OUT)"
