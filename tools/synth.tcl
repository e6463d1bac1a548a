# Flat synthesis of inanga_hdn at the slow corner
# Usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS SRAM_MACRO
lassign $argv file_list sdc_file out_dir threads sram_macro

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

# Libraries
# LVT comes first, so it sets the units. The SRAM's view goes last because it is in ns and pF.
foreach vt {LVT SLVT} {
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/$sram_macro.lib

# Cell choice
# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which SDFH replaces one to one. The
# scan flops and clock gates stay free; the tiny x1p and xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ*_* DFFASRHQNx1_*}
# SLVT counts as half again as large as its LVT twin (the default is 4%), so LVT stays the default flavor and
# SLVT is taken only where a path needs it.
set_layout_estimate -figures {leak_price 0.5}

# Register rules
# Registers keep their names and polarity and are never merged, so equivalence and the RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set sources {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
read_slang -top inanga_hdn {*}$sources
link_design inanga_hdn
read_sdc -read_dir /opt/signoff $sdc_file

# Build
file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages
write_netlist -flat $out_dir/inanga_hdn.v

# Reports
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_results > $out_dir/results.rpt
