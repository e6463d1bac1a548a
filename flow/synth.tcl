# Synthesized netlist: load, count and time it at the slow corner
source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $build/synth/inanga_hdn.v
link_design inanga_hdn
load_constraints

# Size
set cells 0
set slvt 0
set area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $um2}]
        continue
    }
    incr cells
    set area [expr {$area + $um2}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
figure synth_cells $cells
figure synth_cell_area_um2 [format %.1f $area]
figure synth_sram_area_um2 [format %.1f $sram_area]
figure synth_slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]

# Timing without wires
report_worst_slack -max -digits 1
report_tns -digits 1
check_setup -verbose

write_db $build/1_synth.odb
