# Hold buffers of the wide-memory derivative by the class of the endpoint that they feed, with the clock arrivals
# and data delay of the hold paths behind them at the fast corner
# Environment: HOLD_DB (database), HOLD_SPEF (optional), HOLD_CLASSES (class names the table must have, in
# order), HOLD_OUT (table, tab-separated), HOLD_PATHS (example paths, tab-separated), HOLD_LIST (optional: each
# buffer with its class)
source [pwd]/flow/setup.tcl
foreach input {HOLD_DB HOLD_SPEF} {
    if {[info exists ::env($input)] && $::env($input) ne "" && ![file exists $::env($input)]} {
        error "$input $::env($input) is missing"
    }
}
read_db $::env(HOLD_DB)
load_constraints 1
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
proc plain {name} { string map {\\ {}} $name }

# Classes
set classes {scan_input sram_input data_input other}
set titles {
    scan_input "SI pin of a scan flop"
    sram_input "address, write data, mask and enables of an SRAM"
    data_input "D pin of a flop"
    other "scan enable, clock gate enable, ports and the rest"
}
set wanted [split [string trim $::env(HOLD_CLASSES)]]
if {$wanted ne $classes} { error "class list '$wanted' is not the script's '$classes'" }

# Hold buffers
# The hold repair names every buffer that it inserts hold<N>, at placement, in the tree stage, at global routing
# and in the ECO, and so does the setup repair where it buffers a path against the hold that its own changes
# broke. The logs' counts of inserted hold buffers add up to the number of these names in each stage's database.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} { error "no hold buffer (hold<N>) in $::env(HOLD_DB)" }

# Endpoint class of a load pin, or {} where the signal goes on through a cell
proc pin_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$master_name eq $::sram_master} {
        if {$pin eq "clk"} { return other }
        return sram_input
    }
    if {[$master isSequential] || [regexp {^(SDFH|DFF)} $master_name]} {
        switch -- $pin {
            SI { return scan_input }
            D { return data_input }
            default { return other }
        }
    }
    if {[string match ICG* $master_name]} { return other }
    return {}
}

# Endpoints that a hold buffer feeds, through further hold buffers and logic, by class
proc fed_endpoints {buffer} {
    set found [dict create]
    set nets [list [[$buffer findITerm Y] getNet]]
    set seen [dict create]
    for {set level 0} {$level < 10 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] { dict lappend found other [get_ports [$bterm getName]] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set class [pin_class $iterm]
                if {$class ne {}} {
                    dict lappend found $class [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Class of each buffer
# A buffer whose loads reach endpoints of more than one class is counted with the endpoint of the worst hold
# path through it.
set counts [dict create]
set endpoints [dict create]
set mixed 0
set listed {}
foreach class $classes { dict set counts $class 0 }
foreach buffer $buffers {
    set found [fed_endpoints $buffer]
    set reached [dict keys $found]
    if {[llength $reached] == 1} {
        set class [lindex $reached 0]
    } else {
        incr mixed
        set class other
        set paths [find_timing_paths -through [get_pins [$buffer getName]/Y] -path_delay min -corner fast \
            -group_path_count 1]
        if {[llength $paths]} {
            set end [get_full_name [get_property [lindex $paths 0] endpoint]]
            dict for {candidate objects} $found {
                if {$end in [lmap object $objects { get_full_name $object }]} { set class $candidate }
            }
        }
        if {![dict exists $found $class]} { dict set found $class {} }
    }
    dict incr counts $class
    lappend listed [list [$buffer getName] [[$buffer getMaster] getName] $class]
    foreach pin [dict get $found $class] { dict set endpoints $class [get_full_name $pin] $pin }
}

# Hold path of an endpoint at the fast corner, from the timer's full report: slack, launch and capture clock
# arrival, the SRAM's or flop's own hold time, data delay from the launch clock pin and the delay of the hold
# buffers on the path
proc hold_path {pin} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded -digits 2
    set text [sta::redirect_string_end]
    set section 0
    set clock_pins {}
    set buffered 0.0
    set library 0.0
    set credit 0.0
    set slack {}
    set start {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {data arrival time} $line]} { set section 1 }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \(} $line -> delay time name]} {
            if {[regexp {/(CLK|clk)$} $name]} { lappend clock_pins $time }
            if {$section == 0 && [regexp {^hold[0-9]+/Y$} $name]} { set buffered [expr {$buffered + $delay}] }
            if {$section == 0} { set arrival $time }
        }
        regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> library
        regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> credit
        regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    }
    if {[llength $clock_pins] != 2 || $slack eq {}} { return {} }
    lassign $clock_pins launch capture
    list $slack $launch [expr {$capture + $credit}] $library [expr {$arrival - $launch}] $buffered $start
}

# Clock net of the register or SRAM behind a pin, or of the port's clock
proc clock_net {name} {
    set inst [$::block findInst [string map {[ \[ ] \]} [regsub {/[^/]+$} $name {}]]]
    if {$inst eq "NULL"} { return port }
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    return none
}

# Table and paths
set out [open $::env(HOLD_OUT) w]
puts $out "class\tbuffers\tendpoints\tlaunch_ps\tcapture_ps\tskew_ps\thold_time_ps\tdata_ps\tbuffer_ps\tslack_ps\tslack_unbuffered_ps\tone_leaf\ttitle"
set examples [open $::env(HOLD_PATHS) w]
puts $examples "class\tslack_ps\tlaunch_ps\tcapture_ps\thold_time_ps\tdata_ps\tbuffer_ps\tstartpoint\tendpoint"
set total 0
foreach class $classes {
    set pins [expr {[dict exists $endpoints $class] ? [dict values [dict get $endpoints $class]] : {}}]
    set timed {}
    set shared 0
    foreach pin $pins {
        set path [hold_path $pin]
        if {![llength $path]} continue
        set end [get_full_name $pin]
        lappend timed [concat $path [list $end]]
        if {[clock_net [lindex $path 6]/CLK] eq [clock_net $end]} { incr shared }
    }
    # Means over the endpoints behind the class's buffers
    set sums {0.0 0.0 0.0 0.0 0.0 0.0}
    foreach path $timed {
        lassign $path slack launch capture library data buffered
        set sums [lmap sum $sums value [list $launch $capture $library $data $buffered $slack] { expr {$sum + $value} }]
    }
    set count [expr {max(1, [llength $timed])}]
    lassign [lmap sum $sums { expr {$sum / $count} }] launch capture library data buffered slack
    puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s" $class [dict get $counts $class] \
        [llength $pins] $launch $capture [expr {$capture - $launch}] $library $data $buffered $slack \
        [expr {$slack - $buffered}] $shared [dict get $titles $class]]

    # The three endpoints behind the most hold buffer delay
    foreach path [lrange [lsort -real -decreasing -index 5 $timed] 0 2] {
        lassign $path slack launch capture library data buffered start end
        puts $examples [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $class $slack $launch $capture \
            $library $data $buffered [plain $start] [plain $end]]
    }
    incr total [dict get $counts $class]
}
close $out
close $examples
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    set channel [open $::env(HOLD_LIST) w]
    puts $channel "buffer\tcell\tclass"
    foreach entry $listed { puts $channel [join $entry \t] }
    close $channel
}
if {$total != [llength $buffers]} { error "classes count $total buffers of [llength $buffers]" }
puts [format "HOLD CLASSES %d hold buffers of %d cells: %s; %d reach several classes" [llength $buffers] \
    [llength [$block getInsts]] [join [lmap class $classes { format "%s %d" $class [dict get $counts $class] }] ", "] $mixed]
