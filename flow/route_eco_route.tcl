source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_DB).odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# NETS WITHOUT ACCESS POINTS
# Each net named by an earlier attempt's DRT-1231 stop loses its wire here.
set channel [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)_nets.txt]
set names [read -nonewline $channel]
close $channel
if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the ECO route finds no net $name"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTED_DB).odb
