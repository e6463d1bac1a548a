# Scan flops, sourced by the floorplan
# Every DFFHQN but the synchronizer's first stage becomes the SDFH of the same drive and flavor; both have only
# QN, so the stored value keeps its polarity. SE goes to scan_en and SI to the flop's own D, so the function is
# the same whatever scan_en holds until the chains are stitched.
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} continue
    if {[string match *sync_stage1* [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
figure scan_flops $swapped
puts "kept off the chains: $kept"

