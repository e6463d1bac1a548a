# Channel rows of a DEF (CHECK_DEF) against its M9 straps; run from the derivative's tree
source [pwd]/flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
source [pwd]/flow/channel_rows.tcl
check_channel_rows [ord::get_db_block]
