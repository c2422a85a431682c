set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]

read_db $database

# SCAN CHAINS
# The flow stitches the chains by location before the tree and orders them
# by clock leaf after it. They are stitched here as well, so that the early
# run traces the scan ports and judges their false paths.
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]

# LEGALISATION
# Global placement leaves cells in the macros' keep-outs and off the rows.
# They are legalised as the flow's detailed placement does, but without the
# resizer's repair before it.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set output $::env(LEGAL_ODB)
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
