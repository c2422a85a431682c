set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no edge through an ICG whose SE is held at 1, so scan_en is
# left free in shift mode. The tree's arrivals do not depend on it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef -corner slow build/results/asap7/bellowsfish/base/6_final.spef
read_spef -corner fast build/results/asap7/bellowsfish/base/6_final.spef
# Scan flops take SI, while the clock gates stay free so that the clock
# passes them
set scan_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_enables [$inst getName]/SE }
}
set_case_analysis 1 [get_pins $scan_enables]
foreach master {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
  replace_cell [get_cells scan_root] $master
  puts "RESULT $master hold [format %.1f [expr {[sta::worst_slack_cmd min]*1e12}]] setup [format %.1f [expr {[sta::worst_slack_cmd max]*1e12}]]"
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end
  report_checks -path_delay min -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end
}
