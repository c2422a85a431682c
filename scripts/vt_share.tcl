set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/vt_share.rpt"}]
set limit 25.0

if {![file exists $database]} {
  puts "FAIL slvt_share: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "Checking $database"
puts "  parasitics: none needed for a count of masters"

# COUNT BY THRESHOLD VOLTAGE
# Fillers, decaps and taps carry no logic, so they stay out of the count.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set areas [dict create R 0.0 L 0.0 SL 0.0 SRAM 0.0]
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    lappend unparsed "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts $flavour
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set failures 0
set channel [open $report_file w]
puts $channel "Database $database"
puts $channel [format "%-6s %8s %7s %11s %7s" Vt cells share "area um2" share]
foreach flavour {L R SL SRAM} {
  set cells [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  puts $channel [format "%-6s %8d %6.2f%% %11.1f %6.2f%%" $flavour $cells \
    [expr {$total ? 100.0 * $cells / $total : 0}] $area [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0}]]
}
puts $channel [format "%-6s %8d %7s %11.1f" total $total "" $total_area]
foreach line $unparsed { puts $channel "unparsed master: $line" }
close $channel
puts "  report in $report_file"

if {[llength $unparsed]} {
  puts "FAIL masters: [llength $unparsed] standard cell(s) with no Vt suffix, first [lindex $unparsed 0]"
  incr failures
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %.2f%% of %d standard cells (%d SLVT), limit %.0f%%" $verdict $share $total [dict get $counts SL] $limit]
if {$verdict eq "FAIL"} { incr failures }

if {$failures} {
  puts "vt_share: $failures check(s) failed"
  exit 1
}
puts "vt_share: all checks passed"
