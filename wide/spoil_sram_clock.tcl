# Bad input for the SRAM clock checks: SRAM SPOIL_SRAM's clock pin hung on the ungated tree net at its gate's clock
# input (SPOIL_ONTO tree), or on the clock port's net as it stood before the tree (SPOIL_ONTO port)
# Environment: SPOIL_DB (database), SPOIL_OUT (database written), SPOIL_SRAM, SPOIL_ONTO
source [pwd]/flow/setup.tcl
read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set sram [$block findInst u_line_buffer.u_sram_$::env(SPOIL_SRAM).u_ram]
if {$sram eq "NULL"} { error "no SRAM u_line_buffer.u_sram_$::env(SPOIL_SRAM).u_ram" }
set pin [$sram findITerm clk]

if {$::env(SPOIL_ONTO) eq "port"} {
    set target [[$block findBTerm clk] getNet]
} else {
    # Up through the repeaters to the gate
    set net [$pin getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { error "no clock gate above [$sram getName]" }
        if {[$driver findITerm CLK] ne "NULL"} { set target [[$driver findITerm CLK] getNet]; break }
        set net [[$driver findITerm A] getNet]
    }
}

# The flow keeps the SRAM clock nets from repair, and a don't-touch net refuses the change
[$pin getNet] setDoNotTouch false
$target setDoNotTouch false
$pin disconnect
$pin connect $target
puts "SRAM $::env(SPOIL_SRAM) clock pin moved to [$target getName]"
write_db $::env(SPOIL_OUT)
