# Placed-design check against the floorplan and scan targets, on a DEF named by CHECK_DEF. Any failure ends
# the run with status 1.
source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set failures {}
proc fail {item message} {
    lappend ::failures $item
    puts "FAIL $item: $message"
}
proc pass {item message} { puts "pass $item: $message" }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization
# Cells, taps and SRAMs over the core: the outline starts at 60% at most, and placement repair may add a few
# points.
# Fill of the routed block does not count.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set percent [expr {100 * $used / $core_area}]
if {$percent < $utilization - 3 || $percent > $utilization + 6} {
    fail utilization [format "%.1f%% lies outside %d%% - 3 to + 6" $percent $utilization]
} else {
    pass utilization [format "%.1f%%" $percent]
}

# Macros: two clusters of two facing stacks, each stack a lower SRAM mirrored north to south under an upper one
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {^u_line_buffer\.u_sram_([0-7])\.u_ram$} [string map {\\ {}} [$inst getName]] -> k]} {
        fail macros/name "[$inst getName] does not follow u_line_buffer.u_sram_<k>.u_ram"
        continue
    }
    dict set srams $k $inst
}
if {[dict size $srams] != 8} { fail macros/count "[dict size $srams] SRAMs, expected 8" }
set planned {0 R180 1 MY 2 MX 3 R0 4 R180 5 MY 6 MX 7 R0}
set wrong 0
dict for {k inst} $srams {
    if {[$inst getOrient] ne [dict get $planned $k]} {
        fail macros/orientation "SRAM $k is [$inst getOrient], planned [dict get $planned $k]"
        incr wrong
    }
}
if {!$wrong && [dict size $srams] == 8} { pass macros/orientation "west stacks R180 under MY, east stacks MX under R0" }
if {[dict size $srams] == 8} {
    for {set cluster 0} {$cluster < 2} {incr cluster} {
        set west [[dict get $srams [expr {4 * $cluster}]] getBBox]
        set east [[dict get $srams [expr {4 * $cluster + 2}]] getBBox]
        foreach {lower upper} [list [expr {4 * $cluster}] [expr {4 * $cluster + 1}] [expr {4 * $cluster + 2}] [expr {4 * $cluster + 3}]] {
            set lower_box [[dict get $srams $lower] getBBox]
            set upper_box [[dict get $srams $upper] getBBox]
            if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box yMax] > [$upper_box yMin]} {
                fail macros/stack "SRAMs $lower and $upper do not form a stack"
            }
        }
        set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
        if {abs($channel - $channel_width - 2 * $sram_halo) > 1.0} {
            fail macros/channel [format "cluster %d has a channel of %.2f um, planned %.1f with its halos" $cluster \
                $channel [expr {$channel_width + 2 * $sram_halo}]]
        } else {
            pass macros/channel [format "cluster %d: %.2f um" $cluster $channel]
        }
    }
}
set srams [lmap k [lsort -integer [dict keys $srams]] { dict get $srams $k }]

# Halos: no cell within the keep-out of an SRAM
set halo_dbu [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_dbu && [$keep xMin] - $halo_dbu < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_dbu && [$keep yMin] - $halo_dbu < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} { fail halo "[$inst getName] lies within $sram_halo um of [$sram getName]" }
        }
    }
}
if {!$intruders} { pass halo "no cell within $sram_halo um of an SRAM" }

# Pin sides
proc edge_of {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        raw_* - prior_* { set want west }
        filt_* { set want east }
        default { set want south }
    }
    if {![llength [$bterm getBPins]]} {
        fail pins/$name "not placed"
        incr misplaced
        continue
    }
    set edge [edge_of $bterm]
    if {$edge ne $want} {
        fail pins/$name "on the $edge edge, planned $want"
        incr misplaced
    }
}
if {!$misplaced} { pass pins "raw and prior west, filt east, clock, reset and scan south" }

# Lanes at the read data
# Each SRAM lane's operand register lies in its cluster's channel, in the half of the stacks where its SRAM's read
# data pins are, within lane_reach of them.
foreach inst [$block getInsts] {
    if {![regexp {^u_lane_([0-7])\.operand_q} [$inst getName] -> k]} continue
    set sram [[lindex $srams $k] getBBox]
    set cluster [expr {$k / 4}]
    set west [[lindex $srams [expr {4 * $cluster}]] getBBox]
    set east [[lindex $srams [expr {4 * $cluster + 2}]] getBBox]
    set lx [um [$west xMax]]
    set ux [um [$east xMin]]
    if {$k % 2} {
        set ly [um [$sram yMin]]
        set uy [expr {$ly + 37.0 + $lane_reach}]
        set ly [expr {$ly - $sram_halo - 3.0}]
    } else {
        set uy [um [$sram yMax]]
        set ly [expr {$uy - 37.0 - $lane_reach}]
        set uy [expr {$uy + $sram_halo + 3.0}]
    }
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} {
        fail lanes/[$inst getName] [format "at (%.1f, %.1f), outside its half of the channel" $x $y]
    } else {
        dict incr in_channel $k
    }
}
if {[info exists in_channel] && [dict size $in_channel] == 8} { pass lanes "operand registers of all eight SRAM lanes beside their read data" }
if {![info exists in_channel]} { fail lanes "no operand register of u_lane_0 to u_lane_7 found" }

# South pins below the channels and the region between the clusters, not under a stack
set under 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] > [$die yMin]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach sram $srams {
        if {$x >= [[$sram getBBox] xMin] && $x <= [[$sram getBBox] xMax]} {
            fail pins/[$bterm getName] [format "at x %.2f, under %s" [um $x] [$sram getName]]
            incr under
            break
        }
    }
}
if {!$under} { pass pins/south "no south pin under an SRAM stack" }

# Routing and supply layers
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
if {$low < 1 || $high > 7} { fail layers/signal "signal layers $signal_layers leave M1 to M7" } else { pass layers/signal $signal_layers }
regexp {^M(\d+)-M(\d+)$} $clock_layers -> low high
if {$low < 1 || $high > 7} { fail layers/clock "clock layers $clock_layers leave M1 to M7" } else { pass layers/clock $clock_layers }
# Supply layers: rails on M1 and M2, horizontal straps on M8, vertical straps on M9, and every M9 strap joined by
# vias to the M8 straps of its net
set wrong_layers {}
foreach net {VDD VSS} {
    set m8 {}
    set m9 {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
                    lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            # Via stacks leave small fill patches on the layers they cross; only straps and rails count
            if {[$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M1 M2 M8 M9}} { dict incr wrong_layers $layer }
            if {[$box getWireShapeType] ne "STRIPE"} continue
            if {$layer eq "M8" && [$box getDX] > [$box getDY]} { lappend m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            if {$layer eq "M9" && [$box getDY] > [$box getDX]} { lappend m9 [list [$box xMin] [$box xMax]] }
        }
    }
    if {![llength $m8] || ![llength $m9]} {
        fail grid/$net "[llength $m8] M8 and [llength $m9] M9 straps; the grid needs both"
        continue
    }
    # Only vias that land on an M8 strap count; the stacks down to the rails and SRAM pins also hold V8 cuts
    set on_straps {}
    foreach via $vias {
        lassign $via x y
        foreach box $m8 {
            lassign $box lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { lappend on_straps $x; break }
        }
    }
    set lone 0
    foreach strap $m9 {
        lassign $strap lx ux
        set joined 0
        foreach x $on_straps {
            if {$x > $lx && $x < $ux} { incr joined }
        }
        if {!$joined} { incr lone }
    }
    if {$lone} {
        fail grid/$net "$lone of [llength $m9] M9 straps have no via to an M8 strap of their net"
    } else {
        pass grid/$net "[llength $m8] M8 and [llength $m9] M9 straps, [llength $on_straps] vias between them, every M9 strap joined"
    }
}
if {[dict size $wrong_layers]} {
    fail layers/supply "supply wires on [dict keys $wrong_layers]; only rails on M1 and M2 and straps on M8 and M9"
} else {
    pass layers/supply "rails on M1 and M2, straps on M8 and M9"
}

# Signal wires and pins stay on M1 to M7. The DEF's regular nets are read as text, since they carry the routing.
set stream [open $::env(CHECK_DEF)]
set in_nets 0
set high_wires 0
while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
    if {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER) (M8|M9|Pad) } $line]} { incr high_wires }
}
close $stream
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
        }
    }
}
if {$high_wires || $high_pins} {
    fail layers/signal_wires "$high_wires signal wire segments and $high_pins signal pins above M7"
} else {
    pass layers/signal_wires "no signal wire or pin above M7"
}

# Scan
# Every flop but the synchronizer's first stage is a scan flop with its SE pin wired, and sits on one of the eight
# chains from scan_in[i] to scan_out[i]. Spare flops (named spare_) are counted apart and belong on no chain.
set plain {}
set scan 0
set spares 0
set open_se 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        if {![string match *sync_stage1* [$inst getName]]} { lappend plain [$inst getName] }
    } elseif {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
        incr spares
    } elseif {[string match SDF* $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] eq "NULL"} { incr open_se }
    }
}
if {[llength $plain]} { fail scan/flops "[llength $plain] plain flops, such as [lindex $plain 0]" } else { pass scan/flops "$scan scan flops" }
if {$open_se} { fail scan/enable "$open_se scan flops with SE open" }

# Chains: from each scan_in through the SI pins, across buffers and inverters, to its scan_out
proc next_on_chain {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $found
}
set on_chains 0
set lengths {}
set spares_on_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan} {
        set next [next_on_chain $net]
        if {[llength $next] != 1} { set end "a fork or a break after $length flops"; break }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} { set end $next; break }
        if {[string match *sync_stage1* [$next getName]]} { set end "[$next getName]"; break }
        if {[string match spare_* [$next getName]]} {
            set end "the spare flop [$next getName]"
            lappend spares_on_chains [$next getName]
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail scan/chain_$chain "from scan_in\[$chain\] the chain ends on $end"
    }
    incr on_chains $length
    lappend lengths $length
}
if {$on_chains != $scan} {
    fail scan/chains "[join $lengths { + }] = $on_chains flops on the chains, $scan scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail scan/chains "chain lengths [join $lengths { }] differ by more than one"
} else {
    pass scan/chains "eight chains of [join $lengths { }] flops, scan_in\[i\] to scan_out\[i\]"
}
if {[llength $spares_on_chains]} {
    fail scan/spares "spare flops on the chains: $spares_on_chains"
} else {
    pass scan/spares "$spares spare flip-flops, on no chain"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: passed"
exit 0
