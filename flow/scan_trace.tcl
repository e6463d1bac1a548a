# Scan chains as the final database has them, traced from each scan_in through the SI pins to scan_out, for the
# shift simulation. Sourced by the finish stage; any break in a chain stops the stage.
set chain_count 8

# Loads reached from a net through buffers and inverters, with the inversions on the way
proc reached {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master -> kind]} {
                # Repair also uses the clock inverters (CKINVDC) on data nets
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ [string match *INV $kind]}]] }
            }
        }
    }
    return $found
}

set table [open $build/final/scan_chains.tsv w]
puts $table "# chain\tposition\tinstance\tpolarity"
set summary [open $build/final/scan_chains.txt w]
puts $summary "# chain\tflops\toutput_inversion\tfirst\tlast"
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set polarity 0
    set position 0
    set inversion {}
    set first {}
    set last {}
    while 1 {
        set next [reached $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] + [llength $ports] != 1} {
            error "scan chain $chain breaks after position $position: $next"
        }
        if {[llength $ports]} {
            lassign [lindex $ports 0] kind port inverted
            if {$port ne "scan_out\[$chain\]"} { error "scan chain $chain ends on $port" }
            set inversion [expr {$polarity ^ 1 ^ $inverted}]
            break
        }
        lassign [lindex $flops 0] kind inst inverted
        set polarity [expr {$position == 0 ? $inverted : $polarity ^ 1 ^ $inverted}]
        if {[string match *sync_stage1* [$inst getName]]} { error "scan chain $chain holds [$inst getName]" }
        if {[string match spare_* [$inst getName]]} { error "scan chain $chain holds the spare flop [$inst getName]" }
        puts $table "$chain\t$position\t[$inst getName]\t$polarity"
        if {$position == 0} { set first [$inst getName] }
        set last [$inst getName]
        incr position
        set net [[$inst findITerm QN] getNet]
    }
    puts $summary "$chain\t$position\t$inversion\t$first\t$last"
    incr on_chains $position
    puts "scan chain $chain: $position flops, output inversion $inversion"
}
close $table
close $summary

# Spare flops stay off the chains, with every input tied low
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
puts "spare flip-flops: $spare_flops, on no chain"
if {$on_chains != $scan_flops} { error "$on_chains flops on the chains, $scan_flops scan flops in the design" }
figure scan_chain_flops $on_chains
