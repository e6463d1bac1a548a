# A bad input for check_flow.tcl: the global placement with one SRAM moved onto its neighbour and one cell's
# supply pin cut off
source [file dirname [info script]]/../flow/settings.tcl
read_db $build/4_global_place.odb
set block [ord::get_db_block]

set srams [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]]
set moved [$block findInst [lindex $srams 1]]
set target [$block findInst [lindex $srams 2]]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_cell} continue
    [$inst findITerm VDD] disconnect
    puts "cut VDD of [$inst getName]"
    break
}
write_db $build/spoiled.odb
