set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of a tree: outputs of the builder's buffers that reach register
# clock pins, found from the root net without passing a clock gate
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      } elseif {[regexp {^BUF} [$master getName]]} {
        # The builder's dummy loads drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# Every net of a tree below a root, through the builder's buffers
proc clock_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return [lrange $nets 1 end]
}

proc tree_mean_arrival {clock} {
  sta::find_timing_cmd 1
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set sum [expr {$sum + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins with an arrival on $clock"
  }
  return [expr {$sum / $count * 1e12}]
}

# ROOT DRIVERS
# Each root mux, now at its pin, drives a strong buffer beside it instead of
# the wire to the tree's first buffers. insert_buffer appends a number to
# the names it is given, so the trunk is found from the root net.
proc add_buffer {name input_net output_name x y {master BUFx12f_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  return $output
}

# Clock buffers every 50 um along a path of axis-parallel steps
proc chain_points {points} {
  set step [ord::microns_to_dbu 50]
  lassign [lindex $points 0] x y
  set samples {}
  set left $step
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    while {abs($next_x - $x) + abs($next_y - $y) > $left} {
      set dx [expr {$next_x > $x ? $left : ($next_x < $x ? -$left : 0)}]
      set dy [expr {$next_y > $y ? $left : ($next_y < $y ? -$left : 0)}]
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
      lappend samples [list $x $y]
      set left $step
    }
    set left [expr {$left - abs($next_x - $x) - abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  lappend samples [list $x $y]
  return $samples
}

proc buffer_chain {name input points} {
  set net $input
  set index 0
  foreach point [chain_points $points] {
    set net [add_buffer ${name}_$index $net ${name}_net_$index {*}$point]
    incr index
  }
  return $net
}

# The root driver is a BUFx24, whose input has the same 2.3 fF as BUFx12f,
# so the mux is no slower for it.
foreach domain {core hclk noc} {
  lassign $::clock_root_location($domain) x y
  set root [$block findNet ${domain}_root]
  set loads [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set trunk [add_buffer ${domain}_root_driver $root ${domain}_trunk $x $y BUFx24_ASAP7_75t_SL]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk
  }
}
global_connect

# CLOCK GATES ON THE REGISTER TREE
# Each clock gate takes back its registers and the clock from the input of
# the leaf buffer that served most of them, so that it sees the clock when
# that buffer did.
set emptied {}
foreach held $::held_gates {
  lassign $held gate_name root_name registers
  set gate [$block findInst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  if {![llength $registers]} {
    [$gate findITerm CLK] connect [$block findNet $root_name]
    continue
  }
  set votes {}
  foreach register $registers {
    lassign $register inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set leaf [$iterm getNet]
    dict incr votes [$leaf getName]
    $iterm disconnect
    $iterm connect $gated
    lappend emptied [$leaf getName]
  }
  set best ""
  dict for {name count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} { set best $name }
  }
  set driver [[$block findNet $best] getFirstOutput]
  set source [$driver getInst]
  if {[string match BUF* [[$source getMaster] getName]]} {
    set tap [[$source findITerm A] getNet]
  } else {
    set tap [$block findNet $best]
  }
  [$gate findITerm CLK] connect $tap
}

# Leaf buffers left without registers stay as loads, like the builder's
# dummy loads, so that the net above keeps the load it was balanced for.
# The run that destroyed them with odb crashed in repair_design (signal 11).
set idle 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm Y] eq "NULL"} { incr registers }
  }
  if {!$registers} { incr idle }
}
utl::info FLW 927 "[llength $::held_gates] clock gates on the register tree, $idle leaf buffers left without registers."

# MACRO CLOCK PINS
source [file dirname [info script]]/clock_tree.tcl
macro_leaf_buffers $::held_clock_pins BUFx12f_ASAP7_75t_SL

# EARLY TAP FOR THE CREDIT REGISTER
# rsp_credit has 301 ps from the clock pin to the output budget, so its
# register takes the root net at the clock mux instead of a leaf.
foreach held $::held_clock_pins {
  lassign $held kind inst_name pin net_name
  if {$kind ne "credit"} continue
  [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
  utl::info FLW 912 "$inst_name/$pin on the root net $net_name."
}

# UPPER TREES OF CORE_CLK AND NOC_CLK
# Levels are given as group size, bound in um and buffer. Branch buffers
# stand at most one step of wire apart and drive at most four loads.
set ::tree_step 60
set ::tree_branch_loads 4
set ::tree_branch_master BUFx16f_ASAP7_75t_SL
build_upper_tree core [$block findNet core_trunk] {
  12 40 BUFx16f_ASAP7_75t_SL
  8 80 BUFx24_ASAP7_75t_SL
}
build_upper_tree noc [$block findNet noc_trunk] {
  12 40 BUFx16f_ASAP7_75t_SL
}
global_connect

source [file dirname [info script]]/repair.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Level-2 subtrees whose latest sink is more than 25 ps ahead of the latest
# subtree get delay buffers at their input. On full-9's placement this took
# the earliest subtree from 285.5 to 303.2 ps and left the latest at
# 337.3 ps (runs/cts-9.rst).
balance_level core core_clk 2 25 BUFx8_ASAP7_75t_SL 4

# WEST PORT REGISTERS ON EARLIER LEVELS
# The west outputs leave 488 ps from the pin's clock edge to their budget.
# A register at the mean arrival, far from its pin, misses that, and one on
# the root loses the whole difference on its own input. Each is hung on the
# nearest net of the register tree whose driver sees the clock 100 ps before
# the mean.
set core_mean [tree_mean_arrival core_clk]
set target [expr {$core_mean - 100}]
set candidates {}
foreach net [clock_nets [$block findNet core_trunk]] {
  set driver [$net getFirstOutput]
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins "[[$driver getInst] getName]/Y"] vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set arrival [expr {[$path arrival] * 1e12}]
  if {abs($arrival - $target) > 25} continue
  lappend candidates [concat [location [$driver getInst]] [list $net $arrival]]
}
if {[llength $candidates] == 0} {
  error "no net of the core_clk tree within 25 ps of [format %.1f $target] ps"
}
foreach held $::held_clock_pins {
  lassign $held kind inst_name pin net_name
  if {$kind ne "west"} continue
  set inst [$block findInst $inst_name]
  lassign [location $inst] x y
  set best {}
  foreach candidate $candidates {
    set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$candidate]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 3]
  utl::info FLW 915 "$inst_name/CLK on [[lindex $best 3] getName] ([format %.1f [lindex $best 4]] ps), [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um away."
}

# The west and south inputs have a minimum delay of 0, and each picosecond
# of hold buffering at FF cost 3.3 at SS (BUFx2, run full-1). Hung on a tree
# net 170 ps before the mean, the west clock gates still saw the clock at
# 283 ps through 80 to 140 um of wire, so each side's port registers get a
# branch of their own from their root driver instead.
proc port_branch {kind domain name source} {
  set block [ord::get_db_block]
  set sinks {}
  set sink_x 0
  set sink_y 0
  foreach held $::held_clock_pins {
    lassign $held held_kind inst_name pin net_name
    if {$held_kind ne $kind} continue
    set inst [$block findInst $inst_name]
    lassign [location $inst] x y
    lappend sinks $inst
    incr sink_x $x
    incr sink_y $y
  }
  if {[llength $sinks] == 0} {
    error "no $kind registers or clock gates were held off the tree"
  }
  set sink_x [expr {$sink_x / [llength $sinks]}]
  set sink_y [expr {$sink_y / [llength $sinks]}]
  lassign [location [$block findInst ${domain}_root_driver]] root_x root_y
  set source [$block findNet $source]
  if {[$source getName] ne "${domain}_trunk"} {
    # A buffer beside the mux takes the branch, so that the mux drives no
    # wire of it
    set source [add_buffer ${name}_root $source ${name}_root_net $root_x $root_y]
  }
  set branch [buffer_chain $name $source [list [list $root_x $root_y] [list $sink_x $root_y] [list $sink_x $sink_y]]]
  set clusters [port_clusters $sinks [ord::microns_to_dbu 30] 12]
  set index 0
  foreach cluster $clusters {
    set net $branch
    if {[llength $clusters] > 1} {
      lassign [centroid $cluster] x y
      set net [add_buffer ${name}_leaf_$index $branch ${name}_leaf_net_$index $x $y]
      incr index
    }
    foreach inst $cluster {
      [$inst findITerm CLK] connect $net
    }
  }
  global_connect
  return [list [llength $sinks] [$branch getName] [llength $clusters]]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# One buffer drove each port branch's 37 to 43 clock pins over 131 x 38 um
# (south) and 17 x 89 um (west), and those pins read up to 273 ps of slew at
# TT (full-6). The sinks are cut along the longer side of their box into
# groups no longer than the bound and no larger than the count, and each
# group gets a buffer of its own at its centroid.
proc port_clusters {insts bound count} {
  set x_values {}
  set y_values {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend x_values $x
    lappend y_values $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set keyed [lmap inst $insts { list [lindex [location $inst] $axis] $inst }]
  set clusters {}
  set cluster {}
  set start 0
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item key inst
    if {[llength $cluster] && ($key - $start > $bound || [llength $cluster] >= $count)} {
      lappend clusters $cluster
      set cluster {}
    }
    if {![llength $cluster]} { set start $key }
    lappend cluster $inst
  }
  if {[llength $cluster]} { lappend clusters $cluster }
  return $clusters
}

lassign [port_branch west_input core core_west core_trunk] count branch groups
utl::info FLW 923 "$count west input clock gates or registers on $branch, in $groups groups."
# The south branch starts at the root mux. From the root driver, which also
# drives the upper tree of noc_clk, its registers saw the clock about 23 ps
# later, behind the noc_clk mean (review row E3).
lassign [port_branch south noc noc_south noc_root] count branch groups
utl::info FLW 925 "$count south port clock gates or registers on $branch, in $groups groups."
estimate_parasitics -placement

report_clock_latency -clocks {core_clk hclk noc_clk} > $report_dir/4_cts_latency_tree.rpt
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# HCLK BALANCED TO CORE_CLK
# The 1:4 paths are timed both ways, so hclk is delayed until its mean
# arrival is within 10 ps of core_clk's. The buffers go on the functional
# input of the hclk root mux, where scan_clk does not pass them in shift
# mode. No more go in than keep the latest hclk register inside the 350 ps
# insertion limit.
set core_mean [tree_mean_arrival core_clk]
set hclk_mean [tree_mean_arrival hclk]
utl::info FLW 913 "Mean clock arrival at SS before balancing: core_clk [format %.1f $core_mean] ps, hclk [format %.1f $hclk_mean] ps."

proc latest_arrival {clock} {
  sta::find_timing_cmd 1
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { set latest [expr {max($latest, [$path arrival] * 1e12)}] }
  }
  return $latest
}

set hclk_input [[$block findInst u_hclk_clock_mux.u_clock_mux] findITerm A1]
lassign [location $hclk_input] input_x input_y
proc delay_hclk_input {index x y} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins u_hclk_clock_mux.u_clock_mux/A1] \
    -buffer_name hclk_balance_$index -net_name hclk_balance_net_$index \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Buffers go in one at a time, each with a new reading, until the means
# are within half a step. Added at once from the first step, they left
# hclk 14.7 ps behind where one more would have left it 7 ps ahead (cts-9).
set insertion_limit 350.0
set added 0
set step 0.0
while {$core_mean - $hclk_mean > max(10.0, $step / 2)} {
  if {$added && [latest_arrival hclk] + $step > $insertion_limit} {
    utl::warn FLW 946 "hclk takes no more than $added balancing buffers, so that its latest register stays inside [format %.0f $insertion_limit] ps."
    break
  }
  delay_hclk_input $added $input_x $input_y
  incr added
  estimate_parasitics -placement
  set mean [tree_mean_arrival hclk]
  set step [expr {$mean - $hclk_mean}]
  if {$step < 1.0} {
    error "a balancing buffer on hclk moved its mean arrival by [format %.1f $step] ps"
  }
  set hclk_mean $mean
}
utl::info FLW 914 "hclk input delayed by $added buffers ahead of its root mux, mean arrival [format %.1f $hclk_mean] ps, latest [format %.1f [latest_arrival hclk]] ps."

# SCAN CLOCK
# scan_clk enters beside core_clk and drives the core_clk root mux with no
# buffer between. A buffer at the pin starts a branch to each of the other
# two muxes. Each branch is then delayed just ahead of its mux, apart from
# the functional clocks, until the domains' arrivals in shift mode agree.
foreach domain {core hclk noc} {
  set ::mux_pin($domain) [[$block findInst u_${domain}_clock_mux.u_clock_mux] findITerm B1]
  lassign [location $::mux_pin($domain)] ::mux_x($domain) ::mux_y($domain)
}
set scan_net [[$block findBTerm scan_clk] getNet]
if {[$::mux_pin(core) getNet] ne $scan_net} {
  error "the core_clk root mux does not take scan_clk from its pin"
}

# The column where a branch turns is the one that crosses least macro area,
# with its halo, so that few of its cells land on a macro and get moved.
proc clear_column {from_x from_y to_x to_y} {
  set block [ord::get_db_block]
  # The flow passes the placement halo to the floorplan stage only
  set halo [ord::microns_to_dbu 2.16]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set best ""
  set step [ord::microns_to_dbu 1]
  for {set x [expr {min($from_x, $to_x)}]} {$x <= max($from_x, $to_x)} {incr x $step} {
    set blocked 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach {y a b} [list $from_y $from_x $x $to_y $x $to_x] {
        if {$y > $y0 && $y < $y1} {
          incr blocked [expr {max(0, min(max($a, $b), $x1) - max(min($a, $b), $x0))}]
        }
      }
      if {$x > $x0 && $x < $x1} {
        incr blocked [expr {max(0, min(max($from_y, $to_y), $y1) - max(min($from_y, $to_y), $y0))}]
      }
    }
    # Among equal columns the one nearest the mux is kept
    if {$best eq "" || $blocked < [lindex $best 1] || ($blocked == [lindex $best 1] && abs($x - $to_x) <= abs([lindex $best 0] - $to_x))} {
      set best [list $x $blocked]
    }
  }
  return $best
}

# A 50 um stage took 26 ps at SS with BUFx12f and about 21 ps with INVx8,
# so each branch is an even number of inverters spaced evenly along its
# path, at most 50 um apart, with the last one at the mux.
proc inverter_chain {name input points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
  set length 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    incr length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set count [expr {2 * int(ceil($length / double([ord::microns_to_dbu 100])))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {$length * $index / $count}]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      lassign $start x y
      lassign $end next_x next_y
      set leg [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$left <= $leg} break
      set left [expr {$left - $leg}]
    }
    set x [expr {$x + ($next_x > $x ? $left : ($next_x < $x ? -$left : 0))}]
    set y [expr {$y + ($next_y > $y ? $left : ($next_y < $y ? -$left : 0))}]
    set inverter [odb::dbInst_create $block $master ${name}_$index]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    set net $output
  }
  return $net
}

set root_x $::mux_x(core)
set root_y $::mux_y(core)
set scan_root [add_buffer scan_root $scan_net scan_root_net $root_x $root_y]
foreach domain {hclk noc} {
  lassign [clear_column $root_x $root_y $::mux_x($domain) $::mux_y($domain)] column blocked
  set path [list [list $root_x $root_y] [list $column $root_y] [list $column $::mux_y($domain)] [list $::mux_x($domain) $::mux_y($domain)]]
  set branch [inverter_chain scan_$domain $scan_root $path]
  $::mux_pin($domain) disconnect
  $::mux_pin($domain) connect $branch
  utl::info FLW 947 "scan_clk branch to the $domain root mux turns at x = [format %.1f [ord::dbu_to_microns $column]] um, [format %.1f [ord::dbu_to_microns $blocked]] um of it over macros."
}
global_connect

# Mean and latest arrival of scan_clk at each domain's registers, with the
# constraints turned to shift mode for the reading only
foreach domain {core hclk noc} clock {core_clk hclk noc_clk} {
  set ::domain_pins($domain) [all_registers -clock $clock -clock_pins]
}
proc shift_arrivals {} {
  unset_case_analysis [get_ports {test_mode scan_clk}]
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set arrivals {}
  foreach domain {core hclk noc} {
    set sum 0.0
    set latest 0.0
    set count 0
    foreach pin $::domain_pins($domain) {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} continue
      set sum [expr {$sum + [$path arrival]}]
      set latest [expr {max($latest, [$path arrival])}]
      incr count
    }
    if {$count == 0} {
      error "no register of the $domain domain sees scan_clk"
    }
    dict set arrivals $domain [list [expr {$sum / $count * 1e12}] [expr {$latest * 1e12}]]
  }
  delete_clock [get_clocks scan_clk]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports {test_mode scan_clk}]
  estimate_parasitics -placement
  return $arrivals
}

proc report_shift {id when arrivals} {
  utl::info FLW $id "scan_clk arrival in shift $when, mean and latest: [join [lmap {domain pair} $arrivals {format "%s %.1f, %.1f ps" $domain {*}$pair}] {; }]."
}

proc delay_scan_branch {domain index} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins u_${domain}_clock_mux.u_clock_mux/B1] \
    -buffer_name scan_balance_${domain}_$index -net_name scan_balance_net_${domain}_$index \
    -location [list [ord::dbu_to_microns $::mux_x($domain)] [ord::dbu_to_microns $::mux_y($domain)]]
}

# The domain with the latest register sets the insertion delay. Each other
# domain is delayed toward its mean arrival, but never past its latest
# register, because a later one would only add to insertion and skew. A
# BUFx4 step is about 22 ps at SS, so less room than 20 ps is left alone.
set arrivals [shift_arrivals]
report_shift 920 "before balancing" $arrivals
set reference ""
dict for {domain pair} $arrivals {
  if {$reference eq "" || [lindex $pair 1] > [lindex [dict get $arrivals $reference] 1]} { set reference $domain }
}
lassign [dict get $arrivals $reference] reference_mean reference_latest
dict for {domain pair} $arrivals {
  lassign $pair mean latest
  set wanted [expr {$reference_mean - $mean}]
  set room [expr {$reference_latest - $latest}]
  if {$wanted < 10 || $room < 20} continue
  delay_scan_branch $domain 0
  set step [expr {[lindex [dict get [shift_arrivals] $domain] 0] - $mean}]
  if {$step < 1.0} {
    error "a balancing buffer on the $domain branch of scan_clk moved its mean arrival by [format %.1f $step] ps"
  }
  set count [expr {min(int($wanted / $step + 0.5), int($room / $step))}]
  for {set index 1} {$index < $count} {incr index} {
    delay_scan_branch $domain $index
  }
  utl::info FLW 921 "scan_clk branch of $domain delayed by [expr {max($count, 1)}] buffers."
}
report_shift 922 "after balancing" [shift_arrivals]

source [file dirname [info script]]/scan_reorder.tcl

# TIMING REPAIR AFTER THE TREE
# The clock gate clones left each enable net with up to 32 loads spread over
# its registers, so slew and capacitance are repaired first. Setup and hold
# follow at the slow and fast corners together, in func and on the shift
# paths between domains, and detailed placement then legalises the new
# cells.
source [file dirname [info script]]/repair_shift.sdc
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# In a trial the hold pass stopped (RSZ-0064) with 216 ps left on the
# desc_data inputs, whose setup slack was 589 ps, so a second pass goes on
# from there.
repair_timing_helper -hold
delete_cut_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AND TIMING REPORTS
# scan_clk now reaches the same registers, so the means are taken per
# clock by the sign-off helper, which repair_shift.sdc has sourced.
set channel [open $report_dir/4_cts_clocks.rpt w]
foreach clock {core_clk hclk noc_clk scan_clk} {
  puts $channel "$clock mean arrival at SS [format %.1f [mean_clock_arrival $clock slow]] ps"
}
close $channel
report_clock_latency -clocks {core_clk hclk noc_clk} > $report_dir/4_cts_latency.rpt
report_checks -corner slow -path_delay max -to [get_ports rsp_credit] -digits 1 > $report_dir/4_cts_rsp_credit.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/4_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK ROUTING RULES
# Every net of the tree that drives no register or macro clock pin gets
# double spacing on M5 to M7. Double width is not in those layers' width
# tables, and on M5 its via ends broke the rule of rectangles only, which
# the detailed router left at 350 to 450 markers (run full-6). The router keeps
# the platform's M4 to M7 for clock nets. It has one layer range for every
# clock net, leaves included, and with M5 to M7 the spread of core_clk
# arrivals at global route grew from 82 to 108 ps (runs/cts-6.rst), since
# M6 is then the only horizontal layer.
create_ndr -name clock_trunk -width {M1:M9 *1} -spacing {M5:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  $net setNonDefaultRule $trunk_rule
  incr trunk_nets
}
utl::info FLW 948 "Clock nets with double spacing on M5 to M7: $trunk_nets."
