# Floorplan: outline, two clusters of SRAM stacks, lane and unit regions, taps, pins, scan flops
source [file dirname [info script]]/setup.tcl
read_db $build/1_synth.odb
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Outline
set steps $frozen_die_steps
set die_width [expr {6.48 * $steps}]
set die_height [expr {4.32 * $steps}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
figure die_width_um [format %.2f $die_width]
figure die_height_um [format %.2f $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Scan flops
# The swap makes new instances, so it comes before the regions take their members.
source [file dirname [info script]]/scan_swap.tcl

# SRAM stacks
# Cluster c holds SRAMs 4c to 4c + 3 in two stacks that face each other across the cluster's channel: SRAMs 4c
# and 4c + 1 in the west stack, mirrored (MY) so that their pins face east, and 4c + 2 and 4c + 3 in the east
# stack, facing west. The lower SRAM of each stack is also mirrored north to south, so that both SRAMs' read data
# pins meet at the stack's middle height and their address, enable and clock pins lie at its ends. The upper
# SRAMs stand as near the core's north edge as the 2.16 um grid of rows and M4 tracks allows, and the lower ones on
# its south edge, 0.024 um above that grid: mirrored north to south, a macro on the grid has every pin centre
# half an M4 pitch off the tracks, and the router finds no access to any of them.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {^u_line_buffer\.u_sram_([0-7])\.u_ram$} [string map {\\ {}} [$inst getName]] -> k]} {
        error "SRAM [$inst getName] does not follow u_line_buffer.u_sram_<k>.u_ram"
    }
    dict set srams $k $inst
}
if {[dict size $srams] != 8} { error "found [dict size $srams] SRAMs, expected 8" }

set sram_master_obj [[dict get $srams 0] getMaster]
set sram_width [expr {[$sram_master_obj getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_obj getHeight] / double($dbu)}]
set lower_y [expr {ceil($core_ly / 2.16 - 1e-9) * 2.16 + 0.024}]
set upper_y [snap [expr {$core_uy - $sram_height}] 2.16]
if {$upper_y - $lower_y - $sram_height < 2 * $sram_halo} {
    error [format "the core is %.2f um high, too low for two stacked SRAMs with their halos" [expr {$core_uy - $core_ly}]]
}
set stack_middle [expr {($lower_y + $sram_height + $upper_y) / 2}]

# Each channel is set on the M9 straps, whose centres lie on a 5 um grid from the first one, VSS and VDD in
# turn. Its rows start within 0.43 um east of a strap centre and end just west of the centre channel_width um on,
# so that straps of both nets cross every channel row and every site lies within 5 um of a via stack of each
# net. The west stack of a cluster therefore takes the first place on the 0.432 um grid, at least the width of
# the region before it from that region's start, whose pin edge falls so.
set strap_first [expr {$core_lx + $m9_offset}]
proc strap_phase {x} {
    set phase [expr {fmod($x - $::strap_first, 5.0)}]
    expr {$phase < 0 ? $phase + 5.0 : $phase}
}
set sram_boxes {}
set channels {}
set x [snap [expr {$core_lx + $west_width + $sram_halo + 0.431}] 0.432]
for {set cluster 0} {$cluster < 2} {incr cluster} {
    while {[strap_phase [expr {$x + $sram_width + $sram_halo}]] > 0.43} { set x [expr {$x + 0.432}] }
    set row_lx [expr {$x + $sram_width + $sram_halo}]
    set row_ux [expr {$row_lx - [strap_phase $row_lx] + $channel_width}]
    set east_x [snap [expr {$row_ux + $sram_halo}] 0.432]
    foreach {k stack_x orient} [list \
        [expr {4 * $cluster}] $x R180 [expr {4 * $cluster + 1}] $x MY \
        [expr {4 * $cluster + 2}] $east_x MX [expr {4 * $cluster + 3}] $east_x R0] {
        set y [expr {$k % 2 ? $upper_y : $lower_y}]
        set inst [dict get $srams $k]
        place_macro -macro_name [$inst getName] -location [list $stack_x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        dict set sram_boxes $k [list $stack_x $y [expr {$stack_x + $sram_width}] [expr {$y + $sram_height}] $orient]
    }
    lappend channels [list $row_lx [expr {$east_x - $sram_halo}]]
    puts [format "channel %d: rows from x %.3f to %.3f, straps at %.3f and %.3f" $cluster $row_lx \
        [expr {$east_x - $sram_halo}] [expr {$row_lx - [strap_phase $row_lx]}] $row_ux]
    set x [snap [expr {$east_x + $sram_width + 2 * $sram_halo + $middle_width + 0.431}] 0.432]
}
set middle_lx [expr {[lindex [dict get $sram_boxes 3] 2] + $sram_halo}]
set middle_ux [expr {[lindex [dict get $sram_boxes 4] 0] - $sram_halo}]
set east_lx [expr {[lindex [dict get $sram_boxes 7] 2] + $sram_halo}]
set west_ux [expr {[lindex [dict get $sram_boxes 0] 0] - $sram_halo}]
puts [format "rows: west %.2f um, middle %.2f um, east %.2f um wide" [expr {$west_ux - $core_lx}] \
    [expr {$middle_ux - $middle_lx}] [expr {$core_ux - $east_lx}]]
if {$core_ux - $east_lx < 10.0} { error "the region east of the clusters is narrower than 10 um" }

# Row bands under the M8 straps
set removed 0
foreach strap [m8_straps] {
    set centre [lindex $strap 1]
    set band_ly [um [expr {$centre - $m8_band / 2}]]
    set band_uy [um [expr {$centre + $m8_band / 2}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $band_uy && [$box yMax] > $band_ly} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
}
puts "M8 bands: [llength [m8_straps]] straps, $removed rows removed"

# Taps, with rows kept clear of the SRAM halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Regions
# The regions shape the global placement only; the placement stage drops them. Synthesis is flat, so only
# registers and instantiated cells carry their unit's name. A region that held only those would pull a unit's
# registers away from its logic, which in release 3.0 left the weight unit's dividers stretched over the bank. So
# every unnamed cell joins the unit of the nearest registers that it feeds, and a region takes a unit with all of
# its logic.
set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
        dict set unit_of [$inst getName] $unit
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set unit [dict get $unit_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                if {[dict exists $unit_of [$driver getName]] || [[$driver getMaster] isBlock]} continue
                dict set unit_of [$driver getName] $unit
                lappend next $driver
            }
        }
    }
    set frontier $next
}
proc unit_members {units} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::unit_of $name] && [dict get $::unit_of $name] in $units} { lappend found $inst }
    }
    return $found
}
proc named {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    return $found
}
proc region {name box instances} {
    set region [odb::dbRegion_create $::block $name]
    lassign $box lx ly ux uy
    odb::dbBox_create $region [um $lx] [um $ly] [um $ux] [um $uy]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances { $group addInst $inst }
    return [llength $instances]
}

# SRAM lanes
# The read data of a stack's two SRAMs leaves on the halves of their pin edges that meet at the stack's middle,
# so each half of a channel holds the row registers of those two SRAMs and their lanes, from the middle to
# lane_reach um past the far end of the read data pins.
set read_span [expr {37.0 + $lane_reach}]
for {set cluster 0} {$cluster < 2} {incr cluster} {
    lassign [lindex $channels $cluster] lx ux
    foreach {half ly uy} [list lower [expr {$lower_y + $sram_height - $read_span}] $stack_middle \
        upper $stack_middle [expr {$upper_y + $read_span}]] {
        set k [expr {4 * $cluster + ($half eq "upper")}]
        set facing [expr {$k + 2}]
        set cells [concat [unit_members [list u_lane_$k u_lane_$facing]] \
            [named "u_line_buffer.g_row\[$k\]."] [named "u_line_buffer.g_row\[$facing\]."]]
        set placed [region lanes_${cluster}_$half [list $lx $ly $ux $uy] $cells]
        puts "lanes_${cluster}_$half: $placed cells of SRAM lanes $k and $facing and their row registers"
    }
}

# Between the clusters: the weight unit, whose lane weights go to both clusters, the configuration, whose range
# tables and thresholds (560 bits) feed the weight unit, the accumulate array, whose middle group takes lanes of
# both clusters, the raw and prior lanes, and both delay lines, which feed those lanes and both clusters' write
# registers. West of the first cluster no VSS bump lies nearer than x = 45 um, and with the delay lines there
# the strip's VSS drop was 3.26% (run ws1).
set units {u_weight_unit u_config u_accumulate u_lane_8 u_lane_9 u_raw_delay u_prior_delay}
set placed [region middle [list $middle_lx $core_ly $middle_ux $core_uy] [unit_members $units]]
puts "middle: $placed cells of [join $units {, }]"

# West of the first cluster, beside the streams' pins: the input registers
set units {u_ingress u_reset_sync}
set placed [region west [list $core_lx $core_ly $west_ux $core_uy] [unit_members $units]]
puts "west: $placed cells of [join $units {, }]"

# Pins
# Every signal pin keeps its edge and its order along the edge; the table gives their places (wide/pins.py).
set pin_table [open $root/wide/pins.tsv]
set pins_placed 0
while {[gets $pin_table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "floorplan: pin $name of the table is not a port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr pins_placed
}
close $pin_table
if {$pins_placed != [llength [$block getBTerms]]} {
    error "floorplan: the table places $pins_placed pins of [llength [$block getBTerms]] ports"
}

# Utilization of the scan netlist, the taps and the SRAMs over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
figure floorplan_utilization_pct [format %.2f [expr {100 * $area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
