# Worst setup paths of a placed database with their wire and the ground they cover, and the spread of each
# unit's registers. Run from the level's tree, so that setup.tcl is the level's.
# Environment: CAUSES_DB (database before the clock tree), CAUSES_THREADS, CAUSES_PATHS (worst paths, one line
# each), CAUSES_STAGES (every stage of the worst path), CAUSES_SPREAD (units), CAUSES_COUNT (paths, default 20)
source [pwd]/flow/setup.tcl
set_thread_count $::env(CAUSES_THREADS)
read_db $::env(CAUSES_DB)
load_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set count 20
if {[info exists ::env(CAUSES_COUNT)]} { set count $::env(CAUSES_COUNT) }

proc pin_location {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$::block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]
}

# Worst path to each of the worst endpoints
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "no timed path in $::env(CAUSES_DB)" }
set out [open $::env(CAUSES_PATHS) w]
puts $out "endpoint\tslack_ps\tstages\tgate_ps\twire_ps\tdistance_um\tlongest_hop_um\tspan_x_um\tspan_y_um\tstartpoint"
set worst [lindex $paths 0]
foreach path $paths {
    set gate 0.0
    set wire 0.0
    set distance 0.0
    set longest 0.0
    set stages 0
    set previous ""
    set xs {}
    set ys {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival previous_x previous_y
            set delay [expr {$arrival - $previous_arrival}]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set gate [expr {$gate + $delay}]
                incr stages
            } else {
                set wire [expr {$wire + $delay}]
                set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
                set distance [expr {$distance + $hop}]
                set longest [expr {max($longest, $hop)}]
            }
        }
        set previous [list $pin $arrival $x $y]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts $out [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] $stages $gate $wire $distance $longest $span_x $span_y \
        [get_full_name [get_property $path startpoint]]]
}
close $out

# Stages of the worst path: cell, fanout of its net, the net's pin span, and the hop to the next input
set out [open $::env(CAUSES_STAGES) w]
puts $out "pin\tmaster\tarrival_ps\tdelay_ps\tslew_ps\tfanout\tnet_span_um\thop_um\tx_um\ty_um"
set previous ""
foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    lassign [pin_location $pin] x y
    set master -
    set fanout -
    set span -
    if {![get_property $pin is_port]} {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[[$iterm getInst] getMaster] getName]
        set net [$iterm getNet]
        if {[get_property $pin direction] eq "output" && $net ne "NULL"} {
            set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            set box [$net getTermBBox]
            set span [format %.1f [expr {([$box dx] + [$box dy]) / $units}]]
        }
    }
    set delay 0.0
    set hop 0.0
    if {$previous ne ""} {
        lassign $previous previous_arrival previous_x previous_y
        set delay [expr {$arrival - $previous_arrival}]
        set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f" [get_full_name $pin] $master $arrival $delay \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $fanout $span $hop $x $y]
    set previous [list $arrival $x $y]
}
close $out

# Spread of each unit's named instances
set out [open $::env(CAUSES_SPREAD) w]
puts $out "unit\tinstances\tx_min_um\tx_max_um\ty_min_um\ty_max_um\ty_deviation_um"
set members [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+?(?:_[0-9]+)?)\.} [$inst getName] -> unit]} continue
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend members $unit [list [expr {$x / $units}] [expr {$y / $units}]]
}
dict for {unit points} $members {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set square 0.0
    foreach y $ys { set square [expr {$square + ($y - $mean) ** 2}] }
    puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $unit [llength $points] [tcl::mathfunc::min {*}$xs] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [expr {sqrt($square / [llength $ys])}]]
}
close $out
puts "paths: [llength $paths] written to $::env(CAUSES_PATHS)"
