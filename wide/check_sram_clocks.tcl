# Each SRAM clock pin fed through its own clock gate and repeater chain, and the slew at each pin
# Environment: CHECK_DB (database), CHECK_SPEF (optional), CHECK_OUT (table, tab-separated)
source [pwd]/flow/setup.tcl
read_db $::env(CHECK_DB)
load_constraints 1
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc plain {name} { string map {\\ {}} $name }

set failures 0
set rows {}
# The SRAM view's default maximum transition; sign-off's clocks check holds the pins to 60 ps at typical
set slew_limit 227.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {u_sram_([0-7])\.} [$inst getName] -> lane

    # Walk up from the pin through the repeaters to the first cell that isn't one
    set net [[$inst findITerm clk] getNet]
    set repeaters 0
    set driver [driver_of $net]
    set pin_driver [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
    while {$driver ne "NULL" && [[$driver getMaster] getName] eq $sram_clock_buffer} {
        incr repeaters
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    set problems {}
    if {$driver eq "NULL"} {
        lappend problems "no driver"
        set gate_name none
    } else {
        set gate_name [plain [$driver getName]]
        if {$gate_name ne "u_line_buffer.g_sram_clock\[$lane\].u_sram_gate.u_icg"} {
            lappend problems "fed by $gate_name, not by its own clock gate"
        } else {
            # The gate's enable comes from the SRAM's own chip enable register, and the gate hangs on the tree
            set enable_driver [driver_of [[$driver findITerm ENA] getNet]]
            while {$enable_driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[$enable_driver getMaster] getName]]} {
                set enable_driver [driver_of [[$enable_driver findITerm A] getNet]]
            }
            if {$enable_driver eq "NULL" || [string first "u_line_buffer.enable_q\[$lane\]" [plain [$enable_driver getName]]] != 0} {
                lappend problems "gate enabled by [expr {$enable_driver eq "NULL" ? "nothing" : [plain [$enable_driver getName]]}]"
            }
            set clock_net [[$driver findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
                lappend problems "gate not on the clock tree"
            }
            if {![$driver isDoNotTouch]} { lappend problems "gate left to repair" }
        }
    }
    if {$repeaters == 0} { lappend problems "no repeater drives the pin" }
    set pin [get_pins [$inst getName]/clk]
    set slew [expr {[get_property $pin slew_max]}]
    if {$slew > $slew_limit} { lappend problems [format "slew %.1f ps over %.1f" $slew $slew_limit] }
    if {[llength $problems]} { incr failures }
    lappend rows [list [plain [$inst getName]] $gate_name $repeaters $pin_driver [format %.1f $slew] \
        [format %.1f [get_property $pin arrival_max_rise]] [expr {[llength $problems] ? [join $problems "; "] : "ok"}]]
}

set out [open $::env(CHECK_OUT) w]
puts $out "sram\tgate\trepeaters\tpin_driver\tslew_ps\tarrival_ps\tresult"
foreach row $rows { puts $out [join $row \t] }
close $out
foreach row $rows { puts [join $row "  "] }
if {[llength $rows] != 8} {
    puts "SRAM CLOCKS FAIL: [llength $rows] SRAMs found, 8 expected"
    exit 1
}
if {$failures} {
    puts "SRAM CLOCKS FAIL: $failures of 8 SRAM clock pins"
    exit 1
}
puts "SRAM CLOCKS PASS: 8 SRAM clock pins, each behind its own gate and a repeater chain"
