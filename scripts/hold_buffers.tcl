set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/hold_buffers.rpt"}]
set limit 10.0

set failures 0
proc verdict {pass name text} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} { incr ::failures }
}

# The repair constraints are those the hold buffers were inserted against
foreach input [list $database flow/repair.sdc flow/repair_shift.sdc] {
  if {![file exists $input]} {
    puts "FAIL inputs: $input is missing"
    exit 1
  }
}

# DESIGN AND CONSTRAINTS
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
read_sdc flow/repair.sdc
set_propagated_clock [all_clocks]
puts "Checking $database at [join $corners {, }]"

# PARASITICS
# A SPEF beside the database is read for each corner, else the placement is
# estimated with the clock wires on M5, as the tree was built.
set stem [file rootname $database]
set spef_files {}
foreach corner $corners {
  foreach candidate [list ${stem}_$corner.spef $stem.spef] {
    if {[file exists $candidate]} {
      dict set spef_files $corner $candidate
      break
    }
  }
}
if {[dict size $spef_files] == [llength $corners]} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
    puts "  parasitics at $corner from $spef"
  }
  set parasitics "SPEF"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "  parasitics estimated from placement: no SPEF beside the database"
  set parasitics "estimated from placement"
}

# HOLD BUFFERS AND CELL AREA
# repair_timing names the buffers of its hold repair holdN at the top level.
# Its RSZ-0032 line can count fewer than the cells it leaves, so they are
# counted here by name. Fillers, decaps and taps stay out of the cell area.
set block [ord::get_db_block]
set macro_masters {}
set hold_buffers [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_masters [$master getName]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] [dict create area $area causes {}]
  }
}
puts "  [dict size $hold_buffers] hold buffers"
if {$cell_area == 0 || ![dict size $hold_buffers]} {
  puts "FAIL hold_buffers: no standard cells or no cell named holdN, so no hold repair to report"
  exit 1
}

# Whether a net reaches an SI pin, past any buffers
proc reaches_scan_input {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [reaches_scan_input [[$inst findITerm Y] getNet]]} { return 1 }
  }
  return 0
}

# Causes of one hold path, by the rule of the hold-buffer report
proc path_causes {path_end} {
  global macro_masters
  set causes {}
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[string match */SI [get_full_name $end]]} { lappend causes scan }
  # A path on scan_clk is timed in shift mode only
  foreach clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
    if {$clock ni {"" NULL} && [get_name $clock] eq "scan_clk"} { lappend causes scan }
  }
  foreach pin [list $start $end] {
    if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $macro_masters} { lappend causes macro }
  }
  foreach pin [list $start $end] {
    if {[$pin is_top_level_port]} { lappend causes port }
  }
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch ni {"" NULL} && $capture ni {"" NULL} && [get_name $launch] ne [get_name $capture]} { lappend causes cross-domain }
  if {![llength $causes]} { lappend causes "same domain" }
  return [lsort -unique $causes]
}

proc add_causes {name causes} {
  global hold_buffers
  dict set hold_buffers $name causes [lsort -unique [concat [dict get $hold_buffers $name causes] $causes]]
}

# PATHS THROUGH EACH BUFFER
# The worst hold path of every endpoint is read once. A buffer on none of
# them gets a search of its own, which takes about a second.
foreach name [dict keys $hold_buffers] {
  set inst [$block findInst $name]
  if {[reaches_scan_input [[$inst findITerm Y] getNet]]} { add_causes $name scan }
}
set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
puts "  [llength $path_ends] endpoints with a hold path"
set on_path {}
foreach path_end $path_ends {
  set causes ""
  foreach pin [[$path_end path] pins] {
    if {![regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> name]} continue
    if {![dict exists $hold_buffers $name]} continue
    if {$causes eq ""} { set causes [path_causes $path_end] }
    add_causes $name $causes
    dict set on_path $name 1
  }
}
set searched 0
foreach name [dict keys $hold_buffers] {
  if {[dict exists $on_path $name]} continue
  incr searched
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 4 -endpoint_path_count 1] {
    add_causes $name [path_causes $path_end]
    dict set on_path $name 1
  }
}
puts "  $searched buffer(s) on no endpoint's worst hold path searched alone"

# SHIFT PATHS
# Repair also saw scan_clk on every tree (flow/repair_shift.sdc). A buffer
# still on no path serves a path of shift mode alone, such as a
# synchroniser input, which is timed there on one clock.
read_sdc flow/repair_shift.sdc
set_propagated_clock [all_clocks]
set shift_only 0
foreach name [dict keys $hold_buffers] {
  if {[dict exists $on_path $name]} continue
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 4 -endpoint_path_count 1] {
    add_causes $name [path_causes $path_end]
    dict set on_path $name 1
  }
  if {[dict exists $on_path $name]} { incr shift_only }
}
puts "  $shift_only buffer(s) on paths of shift mode alone"

# AREA BY CAUSE
# A buffer that serves paths of several causes is counted once, under the
# first of scan, macro, port, cross-domain and same domain.
set order {scan macro port cross-domain {same domain} unclassified}
set counts [dict create]
set areas [dict create]
foreach cause $order {
  dict set counts $cause 0
  dict set areas $cause 0.0
}
set shared 0
set unclassified {}
dict for {name buffer} $hold_buffers {
  set causes [dict get $buffer causes]
  if {![llength $causes]} {
    set cause unclassified
    lappend unclassified $name
  } else {
    foreach cause $order {
      if {$cause in $causes} break
    }
  }
  if {[llength $causes] > 1} { incr shared }
  dict incr counts $cause
  dict set areas $cause [expr {[dict get $areas $cause] + [dict get $buffer area]}]
}

set hold_area [tcl::mathop::+ {*}[dict values $areas]]
set channel [open $report_file w]
puts $channel "Database $database, constraints flow/repair.sdc, then flow/repair_shift.sdc for the rest, parasitics $parasitics"
puts $channel [format "Standard-cell area %.1f um2, limit %.0f%% of it for hold buffers" $cell_area $limit]
puts $channel [format "%-14s %7s %10s %8s" cause buffers "area um2" "of cells"]
foreach cause $order {
  puts $channel [format "%-14s %7d %10.1f %7.2f%%" $cause [dict get $counts $cause] [dict get $areas $cause] \
    [expr {100.0 * [dict get $areas $cause] / $cell_area}]]
}
puts $channel [format "%-14s %7d %10.1f %7.2f%%" total [dict size $hold_buffers] $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $channel "$shared buffer(s) serve paths of more than one cause and stand under the first."
foreach name $unclassified { puts $channel "unclassified: $name" }
close $channel
puts "  report in $report_file"

set share [expr {100.0 * $hold_area / $cell_area}]
foreach cause $order {
  puts [format "  %-14s %6d buffers %9.1f um2" $cause [dict get $counts $cause] [dict get $areas $cause]]
}
verdict [expr {$share < $limit}] hold_buffer_area \
  [format "%.2f%% of %.1f um2 of standard cells (%d buffers, %.1f um2), limit %.0f%%" $share $cell_area [dict size $hold_buffers] $hold_area $limit]
verdict [expr {![llength $unclassified]}] hold_buffer_causes \
  "[llength $unclassified] buffer(s) on no timed hold path[expr {[llength $unclassified] ? ", first [lindex $unclassified 0]" : ""}]"

if {$failures} {
  puts "hold_buffers: $failures check(s) failed"
  exit 1
}
puts "hold_buffers: all checks passed"
