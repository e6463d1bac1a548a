# Worst setup and hold slack at every timed endpoint of a routed database at one corner, and the arrival, slew
# and slacks of chosen pins. Run from the level's tree.
# Environment: as timer.tcl, and CAUSES_SLACKS (every endpoint, tab-separated), CAUSES_PINS (pin patterns) with
# CAUSES_PIN_TABLE, CAUSES_FLOW (1: the flow's own corners and constraints instead of sign-off's)

# The flow times both corners at once and leaves scan_en free
set corner_option {}
if {[info exists ::env(CAUSES_FLOW)] && $::env(CAUSES_FLOW)} {
    source [pwd]/flow/setup.tcl
    set_thread_count $::env(CAUSES_THREADS)
    set corner $::env(CAUSES_CORNER)
    if {$corner ni {SS FF}} { error "the flow has no corner $corner" }
    read_db $::env(CAUSES_DB)
    load_constraints 1
    read_spef $::env(CAUSES_SPEF)
    set corner_option [list -corner [expr {$corner eq "SS" ? "slow" : "fast"}]]
} else {
    source [file dirname [info script]]/timer.tcl
}

# Every endpoint, worst path each
set out [open $::env(CAUSES_SLACKS) w]
puts $out "check\tendpoint\tslack_ps\tstartpoint"
set count 0
foreach {side check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$corner_option] {
        puts $out [format "%s\t%s\t%.3f\t%s" $check [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        incr count
    }
}
close $out
if {!$count} { error "no timed endpoint in $::env(CAUSES_DB)" }

# Chosen pins: arrival midway between early and late, as the clock census takes it, and the worse slew edge
if {[info exists ::env(CAUSES_PINS)] && $::env(CAUSES_PINS) ne ""} {
    if {[llength $corner_option]} { error "chosen pins are timed at one corner only" }
    set out [open $::env(CAUSES_PIN_TABLE) w]
    puts $out "pin\tarrival_ps\tslew_ps\tsetup_ps\thold_ps"
    foreach pattern $::env(CAUSES_PINS) {
        set pins [get_pins -hierarchical $pattern]
        if {![llength $pins]} { error "no pin matches $pattern" }
        foreach pin $pins {
            set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            puts $out [format "%s\t%.2f\t%.2f\t%s\t%s" [get_full_name $pin] $arrival $slew \
                [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    close $out
}
puts "endpoints: $count written to $::env(CAUSES_SLACKS)"
