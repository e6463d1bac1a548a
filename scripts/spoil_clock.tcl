# A bad input for check_clock.tcl: the tree stage with one SRAM clock pin moved back onto the clock port's net,
# as it stands before the tree
source [file dirname [info script]]/../flow/settings.tcl
read_db $build/6_cts.odb
set block [ord::get_db_block]

set sram [$block findInst u_line_buffer.u_sram_1_1.u_ram]
set pin [$sram findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
puts "moved the clock pin of [$sram getName] onto [[[$block findBTerm clk] getNet] getName]"
write_db $build/spoiled_clock.odb
