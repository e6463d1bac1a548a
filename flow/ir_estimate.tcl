# Static IR drop estimate of the power grid on a placed DEF or database (IR_DB), fed at the bumps of the sign-off
# model. No Liberty is read: with the views loaded, the analysis gave drops of several volts here (353% on the
# routed block of r15), and without them it came within 10% of the sign-off check.
source [file dirname [info script]]/settings.tcl
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build/5_place.odb"}]
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$build/ir_estimate"}]
file mkdir $out_dir

if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances
# The technology LEF has none. Metal layers take the platform's per-micron values at minimum width (0.018 um on M1
# to M3, 0.024 on M4 and M5, 0.032 on M6 and M7); M8 and M9 have no value in the kit and take M7's sheet value.
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401}
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} [dict merge $sheet_ohms $cut_ohms] { [$tech findLayer $layer] setResistance $ohms }

# Sign-off configuration of the level (IR_LEVEL, default inanga_hdn), for its bumps and its SRAM power
set level [expr {[info exists ::env(IR_LEVEL)] ? $::env(IR_LEVEL) : "inanga_hdn"}]
set config $root/signoff/$level.toml
set limits $root/signoff/$level.limits.toml
if {![regexp -line "^macro_mw\\.$sram_master = (\[0-9.\]+)" [read [open $limits]] -> sram_mw]} {
    error "no SRAM power in $limits"
}
set logic_mw [expr {[info exists ::env(IR_LOGIC_MW)] ? $::env(IR_LOGIC_MW) : 10.9}]
puts "level $level: each $sram_master at $sram_mw mW, the rest at $logic_mw mW"

# Power by instance
# Each SRAM takes its level's figure from the specification's limits, as sign-off does. The rest of the run's
# power (IR_LOGIC_MW, 10.9 mW unless given) is shared out by cell area. Fill and decap cells draw none, so that
# a routed block's fill does not spread the logic's current over the empty rows.
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set watts [expr {$sram_mw * 1e-3}]
    } else {
        set watts [expr {$logic_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $logic_area}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# Feed points
# The bumps of the supply model, read from the sign-off configuration: a square of the strap's width on M9 at each
# point. They replace the nets' block pins, which are the whole straps.
proc feed_points {net} {
    set text [read [open $::config]]
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} { error "no sources.$net in the sign-off configuration" }
    set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body]
    if {![llength $points]} { error "sources.$net holds no point" }
    set found {}
    foreach {all layer x y} $points { lappend found [list $layer $x $y] }
    return $found
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {round($strap_width / 2 * $dbu)}]
    set points [feed_points $net_name]
    foreach point $points {
        lassign $point layer x y
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $bpin setPlacementStatus FIRM
    puts "$net_name: [llength $points] feed points"
}

# Solve both nets
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
    set stream [open $out_dir/$net_name.voltage.csv]
    gets $stream
    set worst {}
    set worst_drop -1
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
        if {$drop > $worst_drop} { set worst_drop $drop; set worst [list $inst $x $y] }
    }
    close $stream
    puts [format "IR %s worst %.2f mV (%.2f%%) at %s (%s, %s)" $net_name [expr {$worst_drop * 1e3}] \
        [expr {$worst_drop / 0.7 * 100}] {*}$worst]
}
