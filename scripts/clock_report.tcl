set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/clock_report_$mode.rpt"}]
set clocks [dict get {func {core_clk hclk noc_clk} shift {scan_clk}} $mode]
set insertion_limit 350.0
set skew_limit 80.0

set failures 0
proc verdict {pass name text} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} { incr ::failures }
}

foreach input [list $database constraints/$mode.sdc signoff/bellowsfish.toml] {
  if {![file exists $input]} {
    puts "FAIL inputs: $input is missing"
    exit 1
  }
}

# OFFSET REGISTERS
# The registers clocked apart for pin timing are the sign-off configuration's
set channel [open signoff/bellowsfish.toml]
set offset_patterns {}
set blocks 0
set named 0
set in_offset 0
set value ""
foreach line [split [read $channel] \n] {
  if {$value ne ""} {
    append value $line
  } elseif {[regexp {^\s*\[} $line]} {
    set in_offset [regexp {^\s*\[\[timing\.offset\]\]} $line]
    incr blocks $in_offset
    continue
  } elseif {$in_offset && [regexp {^\s*name\s*=\s*(.*)$} $line -> value]} {
    incr named
  }
  # A list of names may run over several lines
  if {$value ne "" && ![regexp {^\s*\[} $value] || [regexp {\]\s*(#.*)?$} $value]} {
    foreach {quoted name} [regexp -all -inline {"([^"]*)"} $value] { lappend offset_patterns $name }
    set value ""
  }
}
close $channel
if {!$blocks || $named != $blocks} {
  puts "FAIL inputs: $blocks \[\[timing.offset\]\] entries in signoff/bellowsfish.toml, $named with a name parsed"
  exit 1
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no edge through an ICG whose SE is held at 1, so scan_en is
# left free in shift mode. The tree's arrivals do not depend on it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
puts "Checking $database in $mode mode at [join $corners {, }]"

# PARASITICS
# A SPEF beside the database is read for each corner, else the placement is
# estimated with the clock wires on M4 to M7, as the tree was built.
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

  # A clock net missing from the SPEF would be timed without its wire. The
  # timer reports the annotation of the first corner's SPEF only, which the
  # flow's single SPEF shares with the others. The dummy loads of the tree
  # drive no pin and have no net to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
    puts "FAIL parasitics: no annotation count from the timer"
    exit 1
  }
  set missing {}
  foreach name [lrange $annotation 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin] || ![sta::is_clock $pin]} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing [string trim $name]
    }
  }
  if {[llength [lsort -unique [dict values $spef_files]]] > 1} {
    puts "  annotation checked for [lindex $corners 0] only: the corners have SPEF files of their own"
  }
  verdict [expr {![llength $missing]}] clock_parasitics \
    "$unannotated driver(s) without parasitics, [llength $missing] of them on loaded clock nets[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M4 M5 M6 M7}
  estimate_parasitics -placement
  puts "  parasitics estimated from placement: no SPEF beside the database"
  set parasitics "estimated from placement"
}
# The path iterator below reads stored arrivals, so timing is updated first
sta::worst_slack_cmd max

# SINKS
# Register clock pins and the macros' clock pins, all rising-edge. Clock
# gates are no sinks. A write clock pin with only setup and hold checks is
# no register clock pin to the timer, so the macros' pins are added by name.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "BLOCK"} { lappend macro_masters [$master getName] }
  }
}
set macro_pins {}
foreach master $macro_masters {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $cells]} continue
  foreach pin [get_pins -of_objects $cells] {
    if {[regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} { lappend macro_pins $pin }
  }
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]

# Late arrival of the rising clock edge at a sink, in ps, for each corner
proc rising_arrivals {pin clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} continue
    if {$path_clock ne $clock} continue
    dict set found $corner [expr {[$path arrival] * 1e12}]
  }
  $paths finish
  return $found
}

set channel [open $report_file w]
puts $channel "Database $database, $mode mode, parasitics $parasitics"
puts $channel "Arrivals are late arrivals of the rising edge with the constraints' derates, in ps."
puts $channel "Skew is the latest less the earliest over every sink, offset registers included."
puts $channel [format "%-9s %-6s %7s %6s %8s %8s %8s %7s" clock corner sinks macros earliest mean latest skew]
set means {}
set clocked_macros {}
set matched_patterns {}
foreach clock $clocks {
  set sinks {}
  set offsets {}
  set macro_count 0
  set unparsed {}
  set candidates {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} { lappend candidates $pin }
  }
  foreach pin $macro_pins {
    if {[dict size [rising_arrivals $pin $clock]]} { lappend candidates $pin }
  }
  foreach pin $candidates {
    set name [get_full_name $pin]
    set master [get_property [$pin instance] ref_name]
    if {$name in $macro_names} {
      incr macro_count
    } elseif {![regexp {^(SDFH|DFFH)} $master]} {
      lappend unparsed "$name ($master)"
      continue
    }
    set arrivals [rising_arrivals $pin $clock]
    if {[dict size $arrivals] != [llength $corners]} {
      lappend unparsed "$name (no arrival at every corner)"
      continue
    }
    if {$name in $macro_names} { dict set clocked_macros $name 1 }
    set offset 0
    foreach pattern $offset_patterns {
      if {[string match $pattern [get_full_name [$pin instance]]]} {
        set offset 1
        dict set matched_patterns $pattern 1
      }
    }
    if {$offset} {
      lappend offsets $name $arrivals
    } else {
      lappend sinks $name $arrivals
    }
  }
  if {[llength $unparsed]} {
    verdict 0 ${clock}_sinks "[llength $unparsed] clock pin(s) without a rule or an arrival, first [lindex $unparsed 0]"
  }
  if {![llength $sinks]} {
    verdict 0 ${clock}_sinks "no register reached"
    continue
  }

  foreach corner $corners {
    set earliest ""
    set latest ""
    set sum 0.0
    foreach {name arrivals} [concat $sinks $offsets] {
      set time [dict get $arrivals $corner]
      set sum [expr {$sum + $time}]
      if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $name $time] }
      if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $name $time] }
    }
    set count [expr {([llength $sinks] + [llength $offsets]) / 2}]
    set mean [expr {$sum / $count}]
    dict set means $clock $corner $mean
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    puts $channel [format "%-9s %-6s %7d %6d %8.1f %8.1f %8.1f %7.1f" $clock $corner $count $macro_count \
      [lindex $earliest 1] $mean [lindex $latest 1] $skew]
    puts $channel "          earliest [lindex $earliest 0], latest [lindex $latest 0]"
    verdict [expr {[lindex $latest 1] <= $insertion_limit}] ${clock}_insertion_$corner \
      [format "%.1f ps (mean %.1f), limit %.0f ps" [lindex $latest 1] $mean $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] ${clock}_skew_$corner \
      [format "%.1f ps over %d sinks (%.1f to %.1f ps), limit %.0f ps" $skew $count [lindex $earliest 1] [lindex $latest 1] $skew_limit]

    # The offset registers' own spread, and that of the rest of the tree
    set offset_times {}
    foreach {name arrivals} $offsets {
      lappend offset_times [dict get $arrivals $corner]
      puts $channel [format "          offset register %s: %.1f ps, %.1f ps ahead of the mean" \
        $name [dict get $arrivals $corner] [expr {$mean - [dict get $arrivals $corner]}]]
    }
    set tree_times [lmap {name arrivals} $sinks { dict get $arrivals $corner }]
    set line [format "  %s at %s: %d sinks off the offset list from %.1f to %.1f ps" $clock $corner \
      [llength $tree_times] [tcl::mathfunc::min {*}$tree_times] [tcl::mathfunc::max {*}$tree_times]]
    if {[llength $offset_times]} {
      append line [format ", %d offset register(s) from %.1f to %.1f ps" [llength $offset_times] \
        [tcl::mathfunc::min {*}$offset_times] [tcl::mathfunc::max {*}$offset_times]]
    }
    puts "INFO [string trimleft $line]"
    puts $channel $line
  }
}

# MACRO CLOCK PINS
set missing [lmap name $macro_names { expr {[dict exists $clocked_macros $name] ? [continue] : $name} }]
verdict [expr {[llength $macro_pins] && ![llength $missing]}] macro_clock_pins \
  "[expr {[llength $macro_pins] - [llength $missing]}] of [llength $macro_pins] with an arrival[expr {[llength $missing] ? ", first without [lindex $missing 0]" : ""}]"

# OFFSET NAMES
set unmatched [lmap pattern $offset_patterns { expr {[dict exists $matched_patterns $pattern] ? [continue] : $pattern} }]
verdict [expr {![llength $unmatched]}] offset_registers \
  "[llength $offset_patterns] name(s) from the sign-off configuration[expr {[llength $unmatched] ? ", [join $unmatched {, }] match no register" : ""}]"

# CORE_CLK AGAINST HCLK
# The 1:4 paths are timed both ways, so the two trees' means are shown. The
# specification sets no limit on this figure.
if {[dict exists $means core_clk] && [dict exists $means hclk]} {
  foreach corner $corners {
    set line [format "core_clk mean minus hclk mean at %s: %.1f ps" $corner \
      [expr {[dict get $means core_clk $corner] - [dict get $means hclk $corner]}]]
    puts "INFO $line"
    puts $channel $line
  }
}
# CLOCK PIN SLEWS
# The sign-off reads clock pin slews at TT. Every pin of each tree, from the
# clock port through buffers, gates and muxes to the sinks, is read here at
# each loaded corner, with the largest leaf net beside them.
set visited [dict create]
set sink_pins [dict create]
set leaf_fanout {"" 0}
set leaf_span {"" 0.0 0}
foreach clock $clocks {
  set tree_pins {}
  set queue [get_property [get_clocks $clock] sources]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$driver net]
    if {$net eq "NULL"} { set net [get_nets -quiet [get_full_name $driver]] }
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set sinks 0
    foreach load $loads {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      lappend tree_pins $load
      set cell [get_cells -quiet -of_objects $load]
      if {![llength $cell]} {
        verdict 0 ${clock}_tree_pins "no cell found for $name"
        continue
      }
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set clock_outputs [lmap output $outputs { expr {[sta::is_clock $output] ? $output : [continue]} }]
      if {![llength $clock_outputs]} {
        incr sinks
        dict set sink_pins $name 1
        continue
      }
      foreach output $clock_outputs {
        if {[dict exists $visited [get_full_name $output]]} continue
        dict set visited [get_full_name $output] 1
        lappend tree_pins $output
        lappend queue $output
      }
    }
    if {$sinks > [lindex $leaf_fanout 1]} { set leaf_fanout [list [get_full_name $net] $sinks] }
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$sinks && $db_net ne "NULL"} {
      set box [$db_net getTermBBox]
      set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
      if {$span > [lindex $leaf_span 1]} { set leaf_span [list [get_full_name $net] $span $sinks] }
    }
  }
  if {[llength $tree_pins] < 2} {
    verdict 0 ${clock}_tree_pins "[llength $tree_pins] pin(s) found from the clock's source"
    continue
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst {"" 0.0}
    set over 0
    set sink_worst {"" 0.0}
    set sink_over 0
    foreach pin $tree_pins {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set text [$vertex slew_scenes_string $edge [list $scene] max 0 2]
          if {![string is double -strict $text]} {
            verdict 0 ${clock}_slew_$corner "no slew read at [get_full_name $pin] ($text)"
            continue
          }
          set slew [expr {max($slew, $text)}]
        }
      }
      if {$slew > 60.0} { incr over }
      if {$slew > [lindex $worst 1]} { set worst [list [get_full_name $pin] $slew] }
      if {![dict exists $sink_pins [get_full_name $pin]]} continue
      if {$slew > 60.0} { incr sink_over }
      if {$slew > [lindex $sink_worst 1]} { set sink_worst [list [get_full_name $pin] $slew] }
    }
    set line [format "%s slews at %s, every tree pin: %d pins, worst %.1f ps at %s, %d over 60 ps" \
      $clock $corner [llength $tree_pins] [lindex $worst 1] [lindex $worst 0] $over]
    puts "INFO $line"
    puts $channel $line
    set line [format "%s slews at %s, sink clock pins: worst %.1f ps at %s, %d over 60 ps" \
      $clock $corner [lindex $sink_worst 1] [lindex $sink_worst 0] $sink_over]
    puts "INFO $line"
    puts $channel $line
  }
}
set line [format "largest leaf by sinks: %s, %d sinks; by span: %s, %.1f um half-perimeter over %d sinks" \
  {*}$leaf_fanout {*}$leaf_span]
puts "INFO $line"
puts $channel $line

close $channel
puts "  report in $report_file"

if {$failures} {
  puts "clock_report: $failures check(s) failed"
  exit 1
}
puts "clock_report: all checks passed"
