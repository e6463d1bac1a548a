# Libraries, corners and parasitics shared by every stage
source [file dirname [info script]]/settings.tcl

define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }

# Figures go to the log as named lines and to one file for the run records
proc figure {name value} {
    puts "FIGURE $name $value"
    set out [open $::build/figures.txt a]
    puts $out "[file rootname [file tail [info script]]] $name $value"
    close $out
}

# Constraints and wire estimates, once a design is loaded
# Behind the clock tree, give 1: clocks are propagated and the port budgets count from the mean clock arrival.
proc load_constraints {{clock_tree_built 0}} {
    set ::clock_tree_built $clock_tree_built
    # The flow leaves scan_en free, so that shift paths and the clock gates' test pins are repaired too
    set ::scan_free 1
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    # M8 and M9 carry only the grid; the platform leaves them without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock wires are estimated on M5, where the tree will run
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
    set_max_transition $::port_max_slew [all_outputs]
}

# Extracted parasitics for the timer
# Right after routing or fill in the same session, the timer does not take up extract_parasitics' result in full
# (hold read 30 ps worse than sign-off), so the result goes through a SPEF file.
proc load_extracted {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
}
