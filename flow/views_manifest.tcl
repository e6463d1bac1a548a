# Manifest of the hand-off views, written once they are read back and the netlist is proved.
# Arguments: the views folder, the folder of the read-back logs, the commit, the extraction rules and, for a
# later release, the make targets of its views and of its proof, what the netlist was proved against and the
# target of its spare check.
lassign $argv views_dir check_dir commit rcx_rules views_target proof_target reference_design spares_target
if {$views_target eq ""} { set views_target views }
if {$spares_target eq ""} { set spares_target check-spares }
if {$proof_target eq ""} { set proof_target equivalence-final }
if {$reference_design eq ""} { set reference_design "the RTL" }

proc read_text {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    return $text
}

# Table in reStructuredText, with columns as wide as their widest entry
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach entry $row {
            set width [string length $entry]
            if {[llength $widths] <= $column} { lappend widths $width }
            if {$width > [lindex $widths $column]} { lset widths $column $width }
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap entry $row width $widths { format %-*s $width $entry }] "  "]]
        if {[llength $lines] == 2} { lappend lines $rule }
    }
    lappend lines $rule
    return [join $lines \n]
}

# Corner of a timing view, from its nominal conditions
proc corner_of {lib_file name} {
    set text [read_text $lib_file]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
        error "$lib_file: no nominal conditions"
    }
    return "$name, [format %g $voltage] V, [format %g $temperature] C"
}

# Layers of the abstract's signal and supply pins
set signal_layers {}
set supply_layers {}
set pin ""
set use SIGNAL
foreach line [split [read_text $views_dir/inanga_hdn.lef] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set use SIGNAL }
    regexp {^\s*USE\s+(\w+)} $line -> use
    if {$pin ne "" && [regexp {^\s*LAYER\s+(\w+)} $line -> layer]} {
        if {$use eq "SIGNAL"} { lappend signal_layers $layer } else { lappend supply_layers $layer }
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
}
set signal_layers [join [lsort -unique $signal_layers] " and "]
set supply_layers [join [lsort -unique $supply_layers] " and "]

# The extraction rules hold one model, which the timer then uses at every corner
if {![regexp -line {^DensityRate\s+(\d+)} [read_text $rcx_rules] -> models] || $models != 1} {
    error "$rcx_rules: expected one extraction model"
}

# Reference pin of the port budgets
set sdc [read_text $views_dir/inanga_hdn_func.sdc]
if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc -> reference]} { error "no reference pin in the functional constraints" }

set slow [corner_of $views_dir/inanga_hdn_slow.lib SS]
set fast [corner_of $views_dir/inanga_hdn_fast.lib FF]
set rows [list \
    [list File Contents Mode Corner Commit] \
    [list inanga_hdn.gds "Layout of the routed block, with empty SRAM cells" all none $commit] \
    [list inanga_hdn.lef "Abstract: outline, signal pins on $signal_layers, supply pins on $supply_layers, obstructions" all none $commit] \
    [list inanga_hdn_slow.lib "Timing model" func $slow $commit] \
    [list inanga_hdn_fast.lib "Timing model" func $fast $commit] \
    [list inanga_hdn.v "Scan netlist of the final routed block, without taps, fill and decaps" "func, shift" none $commit] \
    [list inanga_hdn_scan_chains.tsv "Scan chain order: chain, position, flop, inversion" shift none $commit] \
    [list inanga_hdn.spef "Parasitics of the final routed block" all "SS and FF, one RC model" $commit] \
    [list inanga_hdn_func.sdc "Constraints, stand-alone" func "SS and FF" $commit] \
    [list inanga_hdn_shift.sdc "Constraints, stand-alone" shift "SS and FF" $commit]]
set spares [file exists $views_dir/inanga_hdn_spares.tsv]
if {$spares} {
    lappend rows [list inanga_hdn_spares.tsv "Spare and tie cells: instance, island, type, cell, origin, orientation" all none $commit]
}

# Only a level that uses spares has its spare check compare their gates and loads with the spare map
set used_spares [expr {$spares && [regexp -line {^pass gates} [read_text $check_dir/spares.log]]}]

foreach row [lrange $rows 1 end] {
    if {![file exists $views_dir/[lindex $row 0]]} { error "[lindex $row 0] is missing from $views_dir" }
}

# Result lines of the read-back checks
set results {}
foreach {log pattern} {
    block.log {^(ports:|check_views_block:)}
    gds.log {^(top |check_views_gds:)}
    netlist.log {^([0-9]+ of |[0-9]+ spare flip-flops|check_views_netlist:)}
    timing_func.log {^(spef:|worst slack|check_views_timing:)}
    timing_shift.log {^(worst slack|check_views_timing:)}
    spares.log {^(pass count|pass gates|pass loads|pass ties|pass outputs|pass scan|pass disturbed|UNMET distance:|CHECK SPARES)}
} {
    if {$log eq "spares.log" && !$spares} continue
    foreach line [split [read_text $check_dir/$log] \n] {
        if {[regexp $pattern $line]} { lappend results "   [file rootname $log]: $line" }
    }
}

set out [open $views_dir/MANIFEST.rst w]
puts $out "Inanga-HDN hand-off views
=========================

These are the views of the routed block ``inanga_hdn``, collected by ``make $views_target`` from the final
database of the flow at commit $commit.

[table $rows]

The netlist serves both modes, which differ only in ``scan_en`` and the clock period.
The SPEF comes from a single extraction. The kit's extraction rules hold one model, so the same file stands for
SS and FF, as it does in the flow's own timing views.

Each SDC was written from the timed design (``write_sdc``) after the project's constraints of its mode
were read with the propagated clock tree. The port budgets therefore refer to the clock pin of
``$reference``, the register nearest the mean clock arrival, and need the delivered netlist. The driving
cell is named without its library, so each file reads with the SS or the FF libraries alone.

Read back
---------

``make check-views`` reads the views into fresh sessions:

- The LEF and both Liberty files as one cell under a top that wires out every port. Every port of the
  netlist is in the LEF and in both Liberty files with the same direction, the supply pins are on
  $supply_layers, and ``report_checks`` finds paths at both corners with the clock of the functional SDC.
- The GDS against the LEF. The top cell has the macro's name and its outline, every LEF pin has a text
  label on its own layer and shape, and the SRAM cell is present, empty and placed once for each SRAM of
  the netlist.
- The netlist and the scan chain table. The chains are traced again on the netlist, and no tap, fill or
  decap cell is left in it.
- The netlist, the SPEF and each SDC in a fresh timer with the kit's libraries. The SDC sources nothing,
  every object it names exists, every net with a load has parasitics, and paths are found at SS and FF.[expr {$spares ? "
- The spare list, written by the spare check (``make $spares_target``) from the final DEF, after it checked
  the spares' count, ties, open outputs, scan and distance on the DEF and the netlist[expr {$used_spares ? ",\n  and the used spares' gates and loads against the spare map" : ""}]." : ""}]

``make $proof_target`` proved the netlist equal to $reference_design with ``scan_en`` held at 0 and the scan
outputs left out.

::

[join $results \n]

Not read back: the layout against the design rules and the netlist (sign-off runs DRC and LVS), the
SRAM layout (the kit has none), the Liberty timing against a flat analysis of the netlist, the LEF
obstructions, and the parasitic values themselves."
close $out
puts "manifest: $views_dir/MANIFEST.rst"
