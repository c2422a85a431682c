set report_dir $::env(REPORTS_DIR)

# ROUTED PARASITICS
# The kit's technology LEF gives the cut layers no resistance, so the
# extraction takes the via resistances of the platform's RC settings.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]

utl::info FLW 930 "Routed timing before the ECO: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_hold_before.rpt

# SETUP BY THRESHOLD VOLTAGE
# The kit's R, L and SL cells share footprint and pin shapes, so a Vt swap
# leaves every route in place, where a buffer or a larger cell would need
# another detailed route.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set masters {}
set connections {}
set routed {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  foreach iterm [$inst getITerms] {
    dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend routed $net }
}

# The global router watches the loaded block. A swap crashes it outside its
# incremental mode, and inside that mode it deletes the wires of the cell's
# nets (8,185 nets lost theirs on full-2), so its watch is ended first.
global_route -start_incremental
global_route -end_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 -verbose

# A pin swap would leave each route on the other pin, so the pins go back.
# Skipping pin swaps in the repair cost 60 ps on full-2, because its
# last-gasp phase then took another course.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $connections $pin]} {
      error "the ECO added the pin $pin, which has no route"
    }
    set net [dict get $connections $pin]
    if {$net eq [$iterm getNet]} continue
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    utl::warn FLW 934 "$pin reconnected to [expr {$net eq "NULL" ? "nothing" : [$net getName]}]."
  }
}

# A cell that changed size would no longer fit its routes, so it goes back.
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    error "the ECO added [$inst getName], which has no route"
  }
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$after eq $before} continue
  if {[$after getWidth] == [$before getWidth]} {
    incr swapped
    continue
  }
  $inst swapMaster $before
  utl::warn FLW 932 "[$inst getName] restored to [$before getName] from [$after getName]."
}
utl::info FLW 933 "$swapped cells swapped to another Vt."

set unrouted 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
  error "the ECO left $unrouted routed nets without their wires"
}

utl::info FLW 931 "Routed timing after the ECO: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_hold.rpt
