# One corner of a routed database with its extraction, read in the order that sign-off reads them. Sourced from
# the level's tree, so that settings.tcl and the SDC are the level's.
# Environment: CAUSES_DB, CAUSES_SPEF, CAUSES_THREADS, CAUSES_CORNER (SS, TT or FF; default SS), CAUSES_SDC
# (default the level's functional SDC), CAUSES_LIBERTY (optional folder of library copies under their kit paths)
source [pwd]/flow/settings.tcl
set_thread_count $::env(CAUSES_THREADS)
foreach name {CAUSES_DB CAUSES_SPEF} {
    if {![file exists $::env($name)]} { error "$name: no file $::env($name)" }
}
set corner SS
if {[info exists ::env(CAUSES_CORNER)]} { set corner $::env(CAUSES_CORNER) }
if {$corner ni {SS TT FF}} { error "CAUSES_CORNER is $corner, not SS, TT or FF" }

# Sign-off keeps copies of the sequential libraries whose clock gates pass the clock whatever their enables.
# The kit's own gates stop the rising edge when scan_en is held high, so mode shift needs the copies.
foreach lib [corner_libs $corner] {
    if {[info exists ::env(CAUSES_LIBERTY)] && [file exists $::env(CAUSES_LIBERTY)$lib]} { set lib $::env(CAUSES_LIBERTY)$lib }
    read_liberty $lib
}
read_db $::env(CAUSES_DB)
set clock_tree_built 1
if {[info exists ::env(CAUSES_SDC)] && $::env(CAUSES_SDC) ne ""} { set sdc_file $::env(CAUSES_SDC) }

# The SDC takes the port budgets from the mean clock arrival, so the extraction goes in first. It is read again
# behind the SDC, because the timer keeps the net models that it made for that arrival and the ports' loads
# would not reach them.
read_spef $::env(CAUSES_SPEF)
read_sdc $sdc_file
read_spef $::env(CAUSES_SPEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
