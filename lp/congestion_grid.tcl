# Global routing usage and capacity of every gcell and routing layer of a database (CONGESTION_DB), with the die
# and the macros, written as a table to CONGESTION_GRID for lp/congestion_map.py
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(CONGESTION_DB) holds no global routing grid"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
proc microns {values} {
    lmap value $values { format %.4f [expr {$value / $::units}] }
}

set out [open $::env(CONGESTION_GRID) w]
puts $out [join [list database [file normalize $::env(CONGESTION_DB)]] \t]
set die [$block getDieArea]
puts $out [join [concat die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] \t]

# Routing layers, bottom up
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}
puts $out [join [concat layers [lmap layer $layers { $layer getName }]] \t]
puts $out [join [concat grid_x [microns [$grid getGridX]]] \t]
puts $out [join [concat grid_y [microns [$grid getGridY]]] \t]

# Macros
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [concat macro [$inst getName] [$master getName] \
        [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] [$inst getOrient]] \t]
}

# Capacity and usage of each layer, gcell by gcell
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set fields [list gcell $x $y]
        foreach layer $layers {
            lappend fields [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
        }
        puts $out [join $fields \t]
    }
}
close $out
puts "congestion grid: $columns x $rows gcells, [llength $layers] layers, written to $::env(CONGESTION_GRID)"
