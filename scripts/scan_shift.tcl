# Chain tables and cell models for the scan shift simulation
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh scan_shift.tcl CHAINS.tsv CHAINS.txt CELL_MODEL_DIR OUT_DIR"
    exit 1
}
lassign $argv flop_table summary_table model_dir out_dir

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc data_lines {path} {
    if {![file exists $path]} { fail "chain file $path is missing" }
    set channel [open $path]
    set lines {}
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        lappend lines [list $number $line]
    }
    close $channel
    if {![llength $lines]} { fail "chain file $path holds no chain" }
    return $lines
}

proc is_count {value} { expr {[string is integer -strict $value] && $value >= 0} }

# Chain summary: chain, flops, output inversion, first, last
set lengths [dict create]
set inversions [dict create]
foreach entry [data_lines $summary_table] {
    lassign $entry number line
    set fields [split $line \t]
    lassign $fields chain length inversion
    if {[llength $fields] != 5 || ![is_count $chain] || ![is_count $length] || $length == 0 || $inversion ni {0 1}} {
        fail "$summary_table line $number does not parse: $line"
    }
    if {[dict exists $lengths $chain]} { fail "$summary_table lists chain $chain twice" }
    dict set lengths $chain $length
    dict set inversions $chain $inversion
}
set chain_count [dict size $lengths]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain]} { fail "$summary_table skips chain $chain" }
}

# Flop order: chain, position, instance, polarity
set flops [dict create]
foreach entry [data_lines $flop_table] {
    lassign $entry number line
    set fields [split $line \t]
    lassign $fields chain position instance polarity
    if {[llength $fields] != 4 || ![is_count $chain] || ![is_count $position] || $instance eq "" ||
        $polarity ni {0 1}} {
        fail "$flop_table line $number does not parse: $line"
    }
    if {![dict exists $lengths $chain]} { fail "$flop_table line $number names chain $chain, which $summary_table lacks" }
    set expected [expr {[dict exists $flops $chain] ? [llength [dict get $flops $chain]] : 0}]
    if {$position != $expected} { fail "$flop_table line $number: chain $chain position $position, expected $expected" }
    dict lappend flops $chain [list [string map {\\ {}} $instance] $polarity]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $flops $chain]} { fail "$flop_table has no flop of chain $chain" }
}

# Chain include
# The simulation runs the longest chain plus 64 cycles. A flop's state is the complement of its QN.
set longest 0
dict for {chain members} $flops { set longest [expr {max($longest, [llength $members])}] }
dict for {chain length} $lengths { set longest [expr {max($longest, $length)}] }
file mkdir $out_dir
set out [open $out_dir/chains.svh w]
puts $out "// Generated from $summary_table and $flop_table"
puts $out "localparam int CHAIN_COUNT = $chain_count;"
puts $out "localparam int LONGEST = $longest;"
puts $out "localparam int CYCLES = [expr {$longest + 64}];"
puts $out "int chain_length \[CHAIN_COUNT\];"
puts $out "bit chain_inversion \[CHAIN_COUNT\];"
puts $out "int listed_flops \[CHAIN_COUNT\];"
puts $out "logic \[LONGEST-1:0\] flop_polarity \[CHAIN_COUNT\];"
puts $out "logic \[LONGEST-1:0\] flop_mask \[CHAIN_COUNT\];"
puts $out "logic \[LONGEST-1:0\] flop_state \[CHAIN_COUNT\];"
puts $out "task automatic load_chains;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict get $flops $chain]
    set bits [join [lmap member [lreverse $members] { lindex $member 1 }] ""]
    puts $out "    chain_length\[$chain\] = [dict get $lengths $chain];"
    puts $out "    chain_inversion\[$chain\] = [dict get $inversions $chain];"
    puts $out "    listed_flops\[$chain\] = [llength $members];"
    puts $out "    flop_polarity\[$chain\] = [llength $members]'b$bits;"
    puts $out "    flop_mask\[$chain\] = {[llength $members]{1'b1}};"
}
puts $out "endtask"
puts $out "task automatic sample_flops;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach member [dict get $flops $chain] {
        puts $out "    flop_state\[$chain\]\[$position\] = ~dut.\\[lindex $member 0] .QN;"
        incr position
    }
}
puts $out "endtask"
close $out

# Cell models
# The kit's models are written for RVT; the netlist uses LVT and SLVT, which share their function.
# Zero-delay flops would race the clock tree's delta cycles, so every flop and latch output gets 20 ps.
# The sequential cells' timing-check gates and specify blocks are dropped, because they only slow the
# simulation, and their delayed inputs become plain copies of the pins.
set models [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]
if {[llength $models] != 5} { fail "expected five cell model files in $model_dir, found [llength $models]" }
set out [open $out_dir/cells.v w]
foreach model [lsort $models] {
    set channel [open $model]
    set text [read $channel]
    close $channel
    regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.02 (\1, \2);} text
    regsub -all {\n\t// Timing\n.*?endspecify\n} $text "\n" text
    set copied ""
    while {[regexp -indices {wire (delayed_[A-Za-z0-9]+(?:, delayed_[A-Za-z0-9]+)*);} $text match names]} {
        append copied [string range $text 0 [lindex $match 1]]
        foreach name [split [string range $text {*}$names] ,] {
            set name [string trim $name]
            append copied "\n\tassign $name = [string range $name 8 end];"
        }
        set text [string range $text [expr {[lindex $match 1] + 1}] end]
    }
    set text $copied$text
    foreach flavor {L SL} {
        puts $out [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
    }
}
close $out
puts "chain tables: $chain_count chains, longest $longest flops; cell models: [llength $models] files"
