# Worst setup path of each path class of the wide-memory derivative at the slow corner, with its gate and wire
# delay, and the endpoints below 0. Run from the derivative's tree, so that setup.tcl is its own.
# Environment: CLASS_DB (database), CLASS_TREE_BUILT (1 behind the clock tree), CLASS_SPEF (optional),
# CLASS_GLOBAL_ROUTE (1: route globally again and estimate on the routes), CLASS_OUT (table, tab-separated)
source [pwd]/flow/setup.tcl
read_db $::env(CLASS_DB)
load_constraints $::env(CLASS_TREE_BUILT)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} elseif {[info exists ::env(CLASS_GLOBAL_ROUTE)] && $::env(CLASS_GLOBAL_ROUTE)} {
    # The database keeps no global routes, so they are made again as the global route stage made them
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Classes
# Register classes count paths that start at a register or an SRAM; paths from and to the ports form their own
# class. The SRAM read path is measured in its two halves, read data to the row register and the row register
# through the lane's select to the operand register, and both are taken out of the classes of their endpoints.
set starts [all_registers -clock_pins]
set read_pins [get_pins -hierarchical u_line_buffer.u_sram_*.u_ram/rd_out*]
set row_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend row_flops {*}[sram_row_flops $inst] }
}
set row_data [lmap flop $row_flops { get_pins [$flop getName]/D }]
set row_clocks [lmap flop $row_flops { get_pins [$flop getName]/CLK }]
proc endpoints {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -hierarchical $pattern] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_property $pin is_register_clock] == 0} { lappend pins $pin }
        }
    }
    return $pins
}
set classes [list \
    [list lane_multiplier "lane multiplier" $starts [endpoints {u_lane_*.product_q*/D}]] \
    [list sram_to_row "SRAM read data to the row register" $read_pins $row_data] \
    [list row_to_operand "row register through the lane select to the operand register" $row_clocks [endpoints {u_lane_*.operand_q*/D}]] \
    [list lane_other "lane operand from the delay line, lane weights" $starts [endpoints {u_lane_*.operand_q*/D u_lane_*.weight_q*/D u_lane_*.center_q*/D u_lane_*/ENA}]] \
    [list weight_unit "weight unit and its dividers" $starts [endpoints {u_weight_unit.*/D u_weight_unit.*/ENA}]] \
    [list adders "group and total adders, rounding" $starts [endpoints {u_accumulate.*/D u_accumulate.*/ENA}]] \
    [list peak_stage "peak stage and depth conversion" $starts [endpoints {u_peak_stage.*/D u_peak_stage.*/ENA}]] \
    [list configuration "configuration" $starts [endpoints {u_config.*/D u_config.*/ENA}]] \
    [list line_buffer "line buffer control, row and write registers, SRAM inputs" $starts [concat [endpoints {u_line_buffer.*/D u_line_buffer.*/ENA}] [endpoints {u_line_buffer.u_sram_*.u_ram/*}]]] \
    [list stream_control "ingress, delay lines, egress, reset" $starts [endpoints {u_ingress.*/D u_ingress.*/ENA u_raw_delay.*/D u_raw_delay.*/ENA u_prior_delay.*/D u_prior_delay.*/ENA u_egress.*/D u_egress.*/ENA u_reset_sync.*/D}]] \
    [list stream_inputs "raw and prior stream ports to registers" [get_ports {raw_* prior_*}] {}] \
    [list stream_outputs "registers to the filtered stream ports" $starts [get_ports {filt_*}]] \
    [list scan_inputs "scan and reset ports to registers" [get_ports {scan_in* scan_en rst_n}] {}] \
    [list scan_outputs "registers to the scan outputs" $starts [get_ports {scan_out*}]] \
]

# Table
set out [open $::env(CLASS_OUT) w]
puts $out "class\tslack_ps\tgate_ps\twire_ps\tendpoints_below_0\tstartpoint\tendpoint"
foreach class $classes {
    lassign $class key title from to
    if {[llength $to]} {
        set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
        set failing [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    } else {
        set paths [find_timing_paths -from $from -path_delay max -corner slow -group_path_count 1]
        set failing [find_timing_paths -from $from -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    }
    if {![llength $paths]} { error "class $key has no timed path" }

    # One path comes from each path group, the clock's and those of the exceptions
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }

    # Gate delay is the arc through a cell to its output, wire delay the arc from a driver to the next input
    # or to a port
    set gate 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            set name [get_full_name $pin]
            if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
                set gate [expr {$gate + $delay}]
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set previous [list $pin $arrival]
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s" $key [get_property $path slack] $gate $wire [llength $failing] $start $end]
}
close $out
puts "PATH CLASSES written to $::env(CLASS_OUT)"
