# Clock arrival at every sink of the tree at one corner, with the cells and wire on its way from the clock port,
# for the skew census. Run from the level's tree, so that settings.tcl and the SDC are the level's.
# Environment: as timer.tcl (the slow corner unless CAUSES_CORNER names another), CAUSES_OUT (sinks,
# tab-separated), CAUSES_GATES (clock gates, tab-separated), CAUSES_SRAM_GATES (optional: the SRAMs' own gates)

# One corner alone, as sign-off times it, so that early and late arrivals are both of that corner
source [file dirname [info script]]/timer.tcl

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

# SRAM clock gates: the tap they hang on, how far up the tree, where they stand and the chain to the pin
if {[info exists ::env(CAUSES_SRAM_GATES)] && $::env(CAUSES_SRAM_GATES) ne ""} {
    proc pin_center {iterm} {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]
    }
    proc apart {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
    set out [open $::env(CAUSES_SRAM_GATES) w]
    puts $out [join {gate lane sram tap_net tap_driver depth above_lane_gate lane_gate_depth gate_x_um gate_y_um
        pin_x_um pin_y_um lane_gate_x_um lane_gate_y_um to_pin_um to_lane_gate_um repeaters chain_um gate_arrival_ps
        pin_arrival_ps} \t]
    set found 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {g_sram_clock\[(\d+)\]\.u_sram_gate\.u_icg$} $name -> lane]} continue
        set clock [$inst findITerm CLK]
        set tap [$clock getNet]
        if {$tap eq "NULL"} { error "SRAM clock gate $name is on no clock net" }
        set tap_driver [driver $tap]
        set tap_cell [expr {$tap_driver eq "NULL" ? "clk" : [[$tap_driver getInst] getName]}]
        lassign [way $clock] stages
        set depth [llength $stages]

        # The lane's own gate and the tree nets above it
        set lane_gate [$block findInst u_lane_$lane.u_lane_gate.u_icg]
        if {$lane_gate eq "NULL"} { error "no clock gate for u_lane_$lane" }
        lassign [way [$lane_gate findITerm CLK]] lane_stages
        set above -
        set net [[$lane_gate findITerm CLK] getNet]
        for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
            if {$net eq $tap} { set above $level; break }
            set source [driver $net]
            if {$source eq "NULL"} break
            set input [clock_input [$source getInst]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }

        # Down the chain from the gate to the SRAM's clock pin
        set repeaters 0
        set chain 0.0
        set point [pin_center [$inst findITerm GCLK]]
        set net [[$inst findITerm GCLK] getNet]
        set sram_pin NULL
        for {set level 0} {$level < 20 && $sram_pin eq "NULL"} {incr level} {
            set next NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { set sram_pin $iterm; break }
                set next $iterm
            }
            if {$sram_pin ne "NULL"} break
            if {$next eq "NULL"} { error "SRAM clock gate $name reaches no SRAM" }
            set chain [expr {$chain + [apart $point [pin_center $next]]}]
            set point [pin_center [[$next getInst] findITerm Y]]
            set net [[[$next getInst] findITerm Y] getNet]
            incr repeaters
        }
        if {$sram_pin eq "NULL"} { error "SRAM clock gate $name reaches no SRAM within 20 cells" }
        set chain [expr {$chain + [apart $point [pin_center $sram_pin]]}]
        set sram [string map {\\ {}} [[$sram_pin getInst] getName]]

        set gate_at [pin_center $clock]
        set pin_at [pin_center $sram_pin]
        set lane_at [pin_center [$lane_gate findITerm CLK]]
        set places [lmap value [concat $gate_at $pin_at $lane_at] { format %.2f $value }]
        puts $out [join [concat [list $name $lane $sram [string map {\\ {}} [$tap getName]] [string map {\\ {}} $tap_cell] \
            $depth $above [llength $lane_stages]] $places [list [format %.1f [apart $gate_at $pin_at]] \
            [format %.1f [apart $gate_at $lane_at]] $repeaters [format %.1f $chain] \
            [format %.2f [arrival [get_pins [$inst getName]/CLK]]] \
            [format %.2f [arrival [get_pins [[$sram_pin getInst] getName]/clk]]]]] \t]
        incr found
    }
    close $out
    if {!$found} { error "no SRAM clock gate in $::env(CAUSES_DB)" }
}
puts "clock sinks: $sinks written to $::env(CAUSES_OUT)"
