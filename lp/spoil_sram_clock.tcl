# Bad input for the SRAM clock check: SRAM (1, 1) hung straight on its gate's ungated tree net
# Environment: SPOIL_DB (database), SPOIL_OUT (database written)
source [pwd]/flow/setup.tcl
read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set sram [$block findInst u_line_buffer.u_sram_1_1.u_ram]
set pin [$sram findITerm clk]
set net [$pin getNet]
while {1} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {[$driver findITerm CLK] ne "NULL"} { set tree_net [[$driver findITerm CLK] getNet]; break }
    set net [[$driver findITerm A] getNet]
}
$pin disconnect
$pin connect $tree_net
puts "SRAM (1, 1) clock pin moved to [$tree_net getName]"
write_db $::env(SPOIL_OUT)
