# Power grid: M1 and M2 rails, M9 straps, via stacks to the rails and the SRAMs' M4 stripes
source [file dirname [info script]]/setup.tcl
read_db $build/2_floorplan.odb
load_constraints

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails join the vertical M9 straps directly by via stacks, since M8 runs parallel to them. M9 holds a VDD
# and a VSS strap every 10 um, so every SRAM and every channel has its own pair. The block's pins are the M9
# straps. M8 stays empty: with M8 straps, 1.6 um wide or 0.24 um wide over rails of their own net, pdngen
# leaves the rails under them unjoined and stops (PDN-0178, PDN-0179).
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
# Cuts 0.114 um apart in every layer of the stacks: pdngen's default leaves V6 cuts 34 nm apart, where the rules
# want 45, and V8 cuts too close for the M8 to M9 rule. At most four columns of cuts, because a stack as wide
# as the 1.6 um strap leaves M7 pads wider than the 640 nm that M7.W.2 allows.
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns

# SRAM grid
# Each SRAM's horizontal M4 supply stripes are joined to the M9 straps that cross it.
define_pdn_grid -macro -name sram_grid -cells $sram_master -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns

pdngen

# Checks
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
