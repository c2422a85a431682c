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
read_spef -corner slow build/results/asap7/bellowsfish/base/6_final.spef
read_spef -corner fast build/results/asap7/bellowsfish/base/6_final.spef
foreach domain {core hclk noc} clock {core_clk hclk noc_clk} { set sinks($domain) [all_registers -clock $clock -clock_pins] }
catch {unset_case_analysis [get_ports test_mode]}
catch {unset_case_analysis [get_ports scan_clk]}
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
proc latest {corner} {
  sta::find_timing_cmd 1
  set result {}
  foreach domain {core hclk noc} {
    set worst 0.0
    foreach pin $::sinks($domain) {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} continue
      if {[$path arrival] > $worst} { set worst [$path arrival] }
    }
    lappend result $domain [format %.1f [expr {$worst*1e12}]]
  }
  return $result
}
puts "sinks [llength $sinks(core)] [llength $sinks(hclk)] [llength $sinks(noc)]"
foreach master {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL} {
  replace_cell [get_cells scan_root] $master
  puts "RESULT $master [latest slow]"
}
