# UPPER CLOCK TREE
# The builder's tree gave every sink eleven stages from the pin, eight of
# them above the leaf buffers and clock gates, at 20 to 34 ps each, and
# started from the die centre (runs/cts-9.rst). Its leaf buffers and the
# clock gates stay. Everything above them is replaced by two levels of
# strong buffers, each driving a cluster of nearby inputs, and by branch
# buffers that reach those from the root driver in short stages.

proc tree_location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_master {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# The builder's dummy loads drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Leaf drivers are the buffers that drive register or macro clock pins and
# the clock gates, found from the root net. Buffers that drive only other
# tree cells, or nothing, are the upper tree and go.
proc split_tree {root} {
  set leaf_inputs {}
  set upper {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend leaf_inputs $iterm
        continue
      }
      if {[register_master $master]} {
        error "[$inst getName] is clocked from the upper tree net [$net getName]"
      }
      if {[dummy_load $inst]} {
        lappend upper $inst
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {![string match BUF* [$master getName]]} {
        error "[$inst getName] ([$master getName]) on the clock net [$net getName]"
      }
      set sinks 0
      set cells 0
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          if {[register_master [$load_inst getMaster]]} {
            incr sinks
          } elseif {[dummy_load $load_inst]} {
            lappend upper $load_inst
          } else {
            incr cells
          }
        }
      }
      if {$sinks && $cells} {
        error "[$output getName] drives both clock pins and tree cells"
      }
      if {$sinks} {
        lappend leaf_inputs $iterm
      } else {
        lappend upper $inst
        if {$cells} { lappend pending $output }
      }
    }
  }
  return [list $leaf_inputs [lsort -unique $upper]]
}

# Macros with their halo, where no buffer can stand
proc macro_boxes {} {
  set halo [ord::microns_to_dbu 2.16]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# A point inside a macro moves to the nearest edge of its box
proc free_location {x y} {
  if {![info exists ::tree_macro_boxes]} { set ::tree_macro_boxes [macro_boxes] }
  foreach box $::tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1])}]
  return [list $x $y]
}

# Items are {x y payload}. A group is cut along the longer side of its box
# into parts in proportion to the groups each must make, until every group
# has at most count items and a half-perimeter within bound.
proc tree_clusters {items count bound} {
  set x_values [lmap item $items { lindex $item 0 }]
  set y_values [lmap item $items { lindex $item 1 }]
  set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set parts [expr {max(int(ceil([llength $items] / double($count))), $x_span + $y_span > $bound ? 2 : 1)}]
  if {$parts == 1} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $items]
  set cut [expr {int(round([llength $sorted] * double($parts / 2) / $parts))}]
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat [tree_clusters [lrange $sorted 0 [expr {$cut - 1}]] $count $bound] \
                 [tree_clusters [lrange $sorted $cut end] $count $bound]]
}

set ::tree_cut_buffers {}

proc build_upper_tree {domain root levels} {
  set block [ord::get_db_block]
  lassign [split_tree $root] leaf_inputs upper
  # Removed cells left stale pins in the resizer, which crashed a later
  # repair_design (signal 11). The upper buffers are therefore only cut
  # off here and deleted once repair is done (delete_cut_buffers).
  foreach inst $upper {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { $iterm disconnect }
    }
    lappend ::tree_cut_buffers [$inst getName]
  }
  foreach iterm $leaf_inputs {
    $iterm disconnect
  }
  utl::info FLW 950 "$domain tree: [llength $leaf_inputs] leaf buffers and clock gates, [llength $upper] upper buffers cut off."

  set loads [lmap iterm $leaf_inputs { concat [tree_location [$iterm getInst]] [list $iterm] }]
  set level 0
  foreach {count bound master} $levels {
    incr level
    set groups [tree_clusters $loads $count [ord::microns_to_dbu $bound]]
    set next {}
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      lassign [free_location [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      set name ctree_${domain}_${level}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    utl::info FLW 951 "$domain tree level $level: [llength $groups] $master for [llength $loads] inputs, at most $count within $bound um."
    set loads $next
  }
  set driver [[$root getFirstOutput] getInst]
  lassign [tree_location $driver] x y
  set ::tree_count 0
  grow_branch $domain $root $x $y $loads
  utl::info FLW 952 "$domain tree: $::tree_count branch buffers from the root driver to [llength $loads] buffers of the top level."
}

# A point at most step along an L path from one point toward another, the
# longer side first
proc step_toward {x y to_x to_y step} {
  set dx [expr {$to_x - $x}]
  set dy [expr {$to_y - $y}]
  set left $step
  if {abs($dx) >= abs($dy)} {
    set move [expr {min(abs($dx), $left)}]
    set x [expr {$x + ($dx > 0 ? $move : -$move)}]
    set left [expr {$left - $move}]
    set move [expr {min(abs($dy), $left)}]
    set y [expr {$y + ($dy > 0 ? $move : -$move)}]
  } else {
    set move [expr {min(abs($dy), $left)}]
    set y [expr {$y + ($dy > 0 ? $move : -$move)}]
    set left [expr {$left - $move}]
    set move [expr {min(abs($dx), $left)}]
    set x [expr {$x + ($dx > 0 ? $move : -$move)}]
  }
  return [list $x $y]
}

# BRANCHES FROM THE ROOT
# From the root driver the top-level buffers are reached by stages of at
# most one step of wire. A stage drives its loads directly once they are
# few and all within a step, else the loads are halved along the longer
# side of their box and each half gets a buffer a step toward its centre.
proc grow_branch {domain net x y targets} {
  set step [ord::microns_to_dbu $::tree_step]
  set far 0
  foreach item $targets {
    set far [expr {max($far, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
  }
  if {[llength $targets] <= $::tree_branch_loads && $far <= $step} {
    foreach item $targets {
      [lindex $item 2] connect $net
    }
    return
  }
  set sum_x 0
  set sum_y 0
  foreach item $targets {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set centre [expr {abs($sum_x / [llength $targets] - $x) + abs($sum_y / [llength $targets] - $y)}]
  # Loads spread around the stage are split, loads away from it are stepped to
  set parts [expr {int(ceil([llength $targets] / double($::tree_branch_loads)))}]
  if {$far <= 3 * $step / 2 && $parts > 1 && $parts <= $::tree_branch_loads} {
    # Loads all within reach are cut into as few groups as the stage can
    # drive, so that loads near the root get no deeper than far ones.
    set groups [tree_clusters $targets $::tree_branch_loads [expr {4 * $step}]]
  } elseif {[llength $targets] > $::tree_branch_loads || ([llength $targets] > 1 && $centre < $step / 2)} {
    set x_values [lmap item $targets { lindex $item 0 }]
    set y_values [lmap item $targets { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] >= [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $targets]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  } else {
    set groups [list $targets]
  }
  set block [ord::get_db_block]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    lassign [step_toward $x $y [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $step] next_x next_y
    lassign [free_location $next_x $next_y] next_x next_y
    if {[llength $groups] == 1 && abs($next_x - $x) + abs($next_y - $y) < $step / 4} {
      foreach item $group {
        [lindex $item 2] connect $net
      }
      continue
    }
    set name ctree_${domain}_branch_$::tree_count
    incr ::tree_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_branch_master] $name]
    $buffer setLocation $next_x $next_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    grow_branch $domain $output $next_x $next_y $group
  }
}

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own beside it, fed like a
# clock gate from the net that drives the nearest leaf buffer of its tree.
# Hung on a register leaf instead, a pin 20 to 33 um from the leaf's driver
# saw up to 23 ps of wire after the leaf buffer.
proc macro_leaf_buffers {held master} {
  set block [ord::get_db_block]
  set index 0
  foreach entry $held {
    lassign $entry kind inst_name pin net_name
    if {$kind ne "macro"} continue
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [tree_location $iterm] x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$block findNet $net_name]] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [tree_location $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [[$driver findITerm A] getNet]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for $inst_name/$pin"
    }
    lassign [free_location $x $y] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_clock_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    utl::info FLW 911 "$inst_name/$pin on its own buffer, fed from [$best getName]."
    incr index
  }
}

# BALANCING
# The sinks below each buffer of a level are timed at SS, and every buffer
# whose latest sink is more than the tolerance ahead of the latest of all
# gets a delay buffer at its input, one a round.
proc subtree_sinks {buffer} {
  set sinks {}
  set pending [list [[$buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[register_master [$inst getMaster]]} {
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::tree_sink_pins $key]} { lappend sinks [dict get $::tree_sink_pins $key] }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $sinks
}

proc subtree_latest {buffers} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set latest {}
  foreach entry $buffers {
    lassign $entry inst sinks
    set time 0.0
    foreach pin $sinks {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} { set time [expr {max($time, [$path arrival] * 1e12)}] }
    }
    lappend latest $time
  }
  return $latest
}

# Subtrees are delayed only into a window below the latest one, so that
# skew comes down without moving the latest sink. A delay buffer goes in
# where the gap to the window exceeds half of the step that one buffer gave
# in the round before.
proc balance_level {domain clock level window pad_master rounds} {
  set block [ord::get_db_block]
  set ::tree_sink_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::tree_sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} continue
      set pin [get_pins -quiet [get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} { dict set ::tree_sink_pins "[$inst getName]/[[$iterm getMTerm] getName]" $pin }
    }
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match ctree_${domain}_${level}_* [$inst getName]]} {
      lappend buffers [list $inst [subtree_sinks $inst]]
    }
  }
  set latest [subtree_latest $buffers]
  set target [expr {[tcl::mathfunc::max {*}$latest] - $window}]
  set step 20.0
  set pads 0
  for {set round 0} {$round < $rounds} {incr round} {
    set padded {}
    foreach entry $buffers time $latest {
      if {$target - $time <= $step / 2} continue
      set inst [lindex $entry 0]
      lassign [tree_location $inst] x y
      insert_buffer -buffer_cell $pad_master -load_pins [get_pins [$inst getName]/A] \
        -buffer_name ctree_${domain}_pad_$pads -net_name ctree_${domain}_pad_${pads}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr pads
      lappend padded [lsearch -exact $buffers $entry] $time
    }
    set before $latest
    set latest [subtree_latest $buffers]
    utl::info FLW 953 "$domain tree level $level, round $round: [expr {[llength $padded] / 2}] delay buffers, latest sinks now from [format %.1f [tcl::mathfunc::min {*}$latest]] to [format %.1f [tcl::mathfunc::max {*}$latest]] ps, window from [format %.1f $target] ps."
    if {![llength $padded]} break
    set sum 0.0
    foreach {index time} $padded {
      set sum [expr {$sum + [lindex $latest $index] - $time}]
    }
    set step [expr {max(5.0, $sum / ([llength $padded] / 2))}]
  }
}

proc delete_cut_buffers {} {
  set block [ord::get_db_block]
  foreach name $::tree_cut_buffers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { odb::dbInst_destroy $inst }
  }
  utl::info FLW 954 "[llength $::tree_cut_buffers] cells of the builder's upper tree deleted."
}
