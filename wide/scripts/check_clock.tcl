# Clock arrival at the port registers, the SRAM clock pins, the row registers and the lane registers of the
# wide-memory derivative, on a database behind the clock tree (CHECK_DB, default the tree stage), with its
# parasitics (CHECK_SPEF) or else estimates from the placement. Any failure ends the run with status 1.
source [file dirname [info script]]/../flow/setup.tcl
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) } else { set database $build/6_cts.odb }
read_db $database
load_constraints 1
set block [ord::get_db_block]
if {[llength [$block getRows]] == 0} { error "$database has no rows" }
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# Period of the level's functional clock, from its SDC
set clocks [all_clocks]
if {[llength $clocks] != 1} { error "expected one clock in $::sdc_file, found [llength $clocks]" }
set period [get_property [lindex $clocks 0] period]
if {$period <= 0} { error "clock [get_full_name [lindex $clocks 0]] has no period" }
puts [format "period: %.3f ps from %s" $period $::sdc_file]
# Registers on port paths must lie within 5% of the period or 30 ps of the mean, whichever is tighter
set port_limit [expr {min(0.05 * $period, 30.0)}]
set sram_limit 30.0
set failures {}
proc fail {item message} {
    lappend ::failures $item
    puts "FAIL $item: $message"
}

proc arrival {pin} { get_property $pin arrival_max_rise }
proc clock_pin {pin} {
    set inst [get_full_name [get_cells -of_objects $pin]]
    get_pins $inst/CLK
}
proc summary {pins} {
    set values [lmap pin $pins { arrival $pin }]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc plain {name} { string map {\\ {}} $name }

# Every register
# Spare flops (named spare_) have their clock pins tied low, so they have no arrival and are left out.
set register_pins {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} { incr spare_flops } else { lappend register_pins $pin }
}
if {![llength $register_pins]} { error "no register clock pins in $database" }
lassign [summary $register_pins] mean earliest latest
if {$latest <= 0} { fail tree "no clock arrival at any register: the tree is missing or the clock is ideal" }
puts [format "registers: %d, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $register_pins] $earliest $latest $mean [expr {$latest - $earliest}]]
puts "registers left out: $spare_flops spare flip-flops"
# The SRAMs lead by design, so the flip-flops' spread is given on its own as well
set flop_pins {}
foreach pin $register_pins {
    if {![string match *.u_ram/* [get_full_name $pin]]} { lappend flop_pins $pin }
}
lassign [summary $flop_pins] flop_mean flop_earliest flop_latest
puts [format "registers other than the SRAMs: %d, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $flop_pins] $flop_earliest $flop_latest $flop_mean [expr {$flop_latest - $flop_earliest}]]

# Port registers
# Input registers end the paths from the input ports; output registers start the paths to the output ports.
proc port_registers {direction ports} {
    set found {}
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -corner slow]
        foreach path $paths {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            dict set found [get_full_name [clock_pin $pin]] 1
        }
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 20000 -endpoint_path_count 20000 \
            -corner slow]
        foreach path $paths {
            set pin [get_property $path startpoint]
            if {[get_property $pin is_port]} continue
            dict set found [get_full_name [clock_pin $pin]] 1
        }
    }
    return [dict keys $found]
}
foreach {group direction patterns} {
    raw_input in {raw_tvalid raw_tdata[*]}
    prior_input in {prior_tvalid prior_tdata[*]}
    filt_output out {filt_tvalid filt_tdata[*]}
    scan_input in {scan_in[*]}
    scan_output out {scan_out[*]}
} {
    set pins [get_pins [port_registers $direction [get_ports $patterns]]]
    if {![llength $pins]} {
        fail ports/$group "no register found on the paths of $patterns"
        continue
    }
    lassign [summary $pins] group_mean group_earliest group_latest
    set worst [expr {max($group_latest - $mean, $mean - $group_earliest)}]
    set line [format "%s registers: %d, arrival %.1f to %.1f ps, at most %.1f ps from the mean (limit %.1f)" \
        $group [llength $pins] $group_earliest $group_latest $worst $port_limit]
    if {$worst > $port_limit} { fail ports/$group $line } else { puts "pass $line" }
}

# SRAM clock pins
# Each SRAM is meant to be clocked sram_clock_lead ahead of the earliest register that drives its inputs and of
# its row register's mean (sram_clock_target), so the pin is held to that target and not to the row register.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {[regexp {^u_line_buffer\.u_sram_([0-7])\.u_ram$} [plain [$inst getName]] -> k]} { dict set srams $k $inst }
}
if {[dict size $srams] != 8} { fail sram/count "[dict size $srams] SRAMs named u_line_buffer.u_sram_<k>.u_ram, 8 expected" }

foreach k [lsort -integer [dict keys $srams]] {
    set sram [dict get $srams $k]
    set row_flops [sram_row_flops $sram]
    set row_groups [lsort -unique [lmap flop $row_flops { regsub {\.row_q.*$} [plain [$flop getName]] {} }]]
    if {$row_groups ne [list "u_line_buffer.g_row\[$k\]"]} {
        fail sram/$k "read data of SRAM $k reaches [llength $row_flops] flops of {$row_groups}, not its own row register"
        continue
    }
    if {[catch { sram_clock_target $sram } target]} {
        fail sram/$k "no clock target: $target"
        continue
    }
    set row_pins [lmap flop $row_flops { get_pins [$flop getName]/CLK }]
    lassign [summary $row_pins] row_mean row_earliest row_latest
    set sram_arrival [arrival [get_pins [$sram getName]/clk]]
    set offset [expr {$sram_arrival - $target}]
    set line [format "SRAM %d clock %.1f ps, target %.1f ps (%.1f ps ahead), off by %+.1f ps (limit %.1f); row register g_row\[%d\] %d flops %.1f to %.1f ps, %.1f ps after the SRAM" \
        $k $sram_arrival $target $sram_clock_lead $offset $sram_limit $k [llength $row_pins] $row_earliest $row_latest \
        [expr {$row_mean - $sram_arrival}]]
    if {abs($offset) > $sram_limit} { fail sram/$k $line } else { puts "pass $line" }

    # Row register against its lane's operand registers, the second half of the read path
    set lane_pins [get_pins -hierarchical u_lane_$k.operand_q*/CLK]
    if {![llength $lane_pins]} {
        fail row/$k "no operand register of u_lane_$k found"
        continue
    }
    lassign [summary $lane_pins] lane_mean lane_earliest lane_latest
    set difference [expr {$row_mean - $lane_mean}]
    set line [format "row register g_row\[%d\] mean %.1f ps, u_lane_%d operand registers %.1f to %.1f ps (mean %.1f), difference %+.1f ps (limit %.1f)" \
        $k $row_mean $k $lane_earliest $lane_latest $lane_mean $difference $sram_limit]
    if {abs($difference) > $sram_limit} { fail row/$k $line } else { puts "pass $line" }
}

if {[llength $failures]} {
    puts "check_clock: [llength $failures] failed"
    exit 1
}
puts "check_clock: passed"
exit 0
