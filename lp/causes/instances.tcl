# Every instance of one database with its master, placement and status, for the cell census by stage
# Environment: CAUSES_DB (database), CAUSES_OUT (table, tab-separated)
read_db $::env(CAUSES_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(CAUSES_DB) holds no block" }
set units [expr {double([$block getDbUnitsPerMicron])}]

set out [open $::env(CAUSES_OUT) w]
puts $out "instance\tmaster\tx_um\ty_um\tstatus\tdont_touch"
set count 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%d" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $units}] [expr {$y / $units}] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    incr count
}
close $out
if {!$count} { error "$::env(CAUSES_DB) has no instances" }
puts "instances: $count written to $::env(CAUSES_OUT)"
