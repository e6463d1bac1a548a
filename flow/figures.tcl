# Stage figures, sourced by each layout stage with $stage set

# Setup at the slow corner, hold at the fast one
set wns [worst_slack -max -corner slow]
figure ${stage}_wns_ps [format %.1f $wns]
figure ${stage}_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
figure ${stage}_hold_ps [format %.1f [worst_slack -min -corner fast]]
figure ${stage}_hold_slow_ps [format %.1f [worst_slack -min -corner slow]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group core -fields {slew capacitance fanout} -digits 1

# SRAM read data through the lane select to the operand registers
set read_pins [get_pins -hierarchical u_line_buffer.u_sram_*.u_ram/rd_out*]
set operand_pins [get_pins -hierarchical u_lane_*.operand_q*/D]
set paths [find_timing_paths -from $read_pins -to $operand_pins -path_delay max -group_path_count 1 -corner slow]
if {![llength $paths]} { error "no timed path from SRAM read data to a lane operand register" }
figure ${stage}_sram_to_operand_slack_ps [format %.1f [get_property [lindex $paths 0] slack]]
report_checks -from $read_pins -to $operand_pins -path_delay max -fields {slew capacitance fanout} -digits 1

# Size and flavors
# Utilization counts cells, taps and SRAMs over the core; the cell count and the SLVT share leave taps out.
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set fixed_area [expr {$fixed_area + $um2}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[$master getName] eq $tap_cell} {
        incr taps
        set fixed_area [expr {$fixed_area + $um2}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $um2}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
figure ${stage}_cells $cells
figure ${stage}_tap_cells $taps
figure ${stage}_cell_area_um2 [format %.1f $cell_area]
figure ${stage}_utilization_pct [format %.2f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
figure ${stage}_slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
