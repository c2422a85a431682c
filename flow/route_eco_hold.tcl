# With both corners loaded, the fast corner took the slow corner's input
# slews on some arcs and read one hold path 5.8 ps later than the sign-off
# (full-8). This session therefore loads the fast corner alone.
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPAIR_DB).odb 5_1_grt.sdc
read_spef $::env(RESULTS_DIR)/$::env(ECO_REPAIR_DB).spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Slacks from find_timing_paths and get_property are in the SDC's unit (ps).
set margin $::env(ECO_HOLD_FINAL_MARGIN)
utl::info FLW 943 "Hold at FF alone on the routed parasitics: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
if {$::env(ECO_HOLD_CHECK_ONLY)} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/5_3_eco_hold_fast.rpt
} else {
  # CELLS THAT SETUP ALLOWS TO SLOW DOWN
  # The main session lists the cells whose outputs have too little setup
  # slack at SS for a slower threshold voltage.
  set critical [dict create]
  set channel [open $::env(RESULTS_DIR)/$::env(ECO_REPAIR_DB)_setup_critical.txt]
  while {[gets $channel name] >= 0} {
    dict set critical $name 1
  }
  close $channel

  # MISSES
  # Path ends are freed by the next timing update, so every miss is listed
  # with its cells, from the endpoint back, before anything changes.
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cells [linsert $cells 0 [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    }
    lappend misses [get_property $path_end endpoint] $cells
  }

  # SLOWER THRESHOLD VOLTAGES
  # SLVT goes to LVT and LVT to RVT, the nearest cell to the endpoint first
  # and the launching register last.
  # The cells keep their width, so their wires stay as routed.
  set channel [open $::env(RESULTS_DIR)/$::env(ECO_REPAIR_DB)_hold_swaps.txt w]
  set swapped 0
  set left 0
  foreach {endpoint cells} $misses {
    foreach inst $cells {
      if {[get_property $endpoint slack_min] >= $margin} break
      if {[dict exists $critical [$inst getName]]} continue
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base flavour]} continue
      set slower [[ord::get_db] findMaster $base[dict get {SL L L R} $flavour]]
      if {$slower eq "NULL" || [$slower getWidth] != [[$inst getMaster] getWidth]} continue
      $inst swapMaster $slower
      puts $channel [list [$inst getName] [$slower getName]]
      incr swapped
    }
    if {[get_property $endpoint slack_min] < $margin} { incr left }
  }
  close $channel
  utl::info FLW 944 "[expr {[llength $misses] / 2}] hold endpoints under $margin ps at FF, $swapped cells to a slower Vt, $left endpoints left under it. Hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
}
