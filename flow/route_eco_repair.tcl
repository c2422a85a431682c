source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPAIR_DB).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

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
set spef $::env(RESULTS_DIR)/$::env(ECO_REPAIR_DB).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]

# SETUP BY THRESHOLD VOLTAGE
# The global router watches the loaded block and crashes on a swap outside
# its incremental mode, so that mode is opened and closed first.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
global_route -start_incremental
global_route -end_incremental

# This extraction read full-8's routed setup exactly as the sign-off did
# (-15.5 ps), so 2 ps over zero is enough.
repair_timing -setup -sequence vt_swap -setup_margin 2 -verbose

# Only a cell of the same width keeps its routes, so larger cells and pin
# swaps are left out of the list.
set channel [open $::env(RESULTS_DIR)/$::env(ECO_REPAIR_DB)_vt_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$after eq $before || [$after getWidth] != [$before getWidth]} continue
  puts $channel [list [$inst getName] [$after getName]]
  incr count
}
close $channel
utl::info FLW 935 "$count Vt swaps written."
