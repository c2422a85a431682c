set report_dir $::env(REPORTS_DIR)

# VT SWAPS
# The resizer deleted the wires of every net around the cells that it
# swapped (8,231 nets on full-2), so it runs on the routed database in a
# process of its own, and only its swaps come back to this one.
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file dirname [info script]]/route_eco_repair.tcl >@ stdout 2>@ stderr

set spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]
utl::info FLW 930 "Routed timing before the ECO: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_hold_before.rpt

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend routed $net }
}
global_route -start_incremental
global_route -end_incremental

set channel [open $::env(RESULTS_DIR)/5_2_route_vt_swaps.txt]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "the ECO cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $channel

set unrouted 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
  error "the ECO left $unrouted routed nets without their wires"
}

utl::info FLW 931 "$count cells swapped to another Vt. Routed timing after the ECO: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_hold.rpt
