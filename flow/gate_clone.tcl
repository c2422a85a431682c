set block [ord::get_db_block]

# CLOCK GATE CLONES
# An RTL clock gate serves up to 768 registers spread over tens of microns.
# Each gate is cloned for every group of its registers that fits a 20 um
# box, placed at the group's centroid and sized to drive the group itself.
# The clone is the leaf driver, since the tree builder never sees it
# (flow/cts_prepare.tcl). Groups cut by register count alone spanned up to
# 100 um, and the builder's leaves below them missed the clock pin slew
# limit.
set ::group_box [ord::microns_to_dbu 20]

# Largest load of each size for 55 ps of output slew at SS with 40 ps at
# CLK, read from the SLVT Liberty tables. The 5 ps left to the 60 ps limit
# is for routed wire. The DC cells drive more but have 5.9 fF on CLK
# against 2.2, and every gate loads the last level of the register tree
# (flow/cts_finish.tcl), so groups are cut to fit ICGx5 instead.
set ::gate_sizes {
  ICGx1_ASAP7_75t_SL  5.1
  ICGx2_ASAP7_75t_SL 10.4
  ICGx3_ASAP7_75t_SL 15.0
  ICGx4_ASAP7_75t_SL 19.8
  ICGx5_ASAP7_75t_SL 24.0
}
set ::group_load [lindex $::gate_sizes end]
set ::wire_capacitance 0.18 ;# fF/um, M5 and M6

# A group's wire is taken as a spine along its longer side with a branch to
# each register, a quarter of the shorter side on average.
proc group_load {sinks} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set wire [expr {max($width, $height) + [llength $sinks] * min($width, $height) / 4.0}]
  set pins 0.0
  foreach sink $sinks { set pins [expr {$pins + [lindex $sink 3]}] }
  return [expr {$pins + $wire * $::wire_capacitance}]
}

# Halve a group at the median of its longer side until it fits the box and
# the largest gate
proc split_group {sinks} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width <= $::group_box && $height <= $::group_box
      && [group_load $sinks] <= $::group_load)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc gate_master {load} {
  foreach {name limit} $::gate_sizes {
    if {$load <= $limit} { return [[ord::get_db] findMaster $name] }
  }
  return [[ord::get_db] findMaster [lindex $::gate_sizes end-1]]
}

set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set clones 0
set largest {0 ""}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_capacitance($pin)]} {
      set port [get_lib_pins -quiet */$pin]
      if {![llength $port]} {
        error "no Liberty pin $pin"
      }
      set pin_capacitance($pin) [get_property [lindex $port 0] capacitance]
    }
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $iterm $pin_capacitance($pin)]
  }
  if {![llength $sinks]} continue

  set index 0
  foreach group [split_group $sinks] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set load [group_load $group]
    if {$load > [lindex $largest 0]} { set largest [list $load "[$gate getName] group $index, [llength $group] registers"] }
    if {$index == 0} {
      $gate swapMaster [gate_master $load]
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [gate_master $load] $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "[$gated getName]_clone_$index"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr index
    incr clones
  }
}
global_connect
utl::info FLW 916 "Clock gates: [llength $gates] from the RTL, $clones clones added."
utl::info FLW 918 "Largest clock gate load: [format %.1f [lindex $largest 0]] fF estimated ([lindex $largest 1])."
