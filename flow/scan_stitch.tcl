set block [ord::get_db_block]

# The root clock mux that drives a clock pin, past buffers, inverters and
# clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_(core|hclk|noc)_clock_mux\.} $name -> domain]} { return $domain }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY DOMAIN
set domains [dict create core {} hclk {} noc {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "no root clock mux found for [$inst getName]"
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "[$inst getName] is clocked on the falling edge, which the chains don't allow for"
  }
  dict lappend domains $domain $inst
}

# CHAIN ORDER
# Flops are taken in horizontal bands of 10 um, left to right and right to
# left in turn, and each domain's sequence is cut into its chains.
set band [ord::microns_to_dbu 10]
set chains {}
foreach {domain count} {core 8 hclk 1 noc 1} {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
}

# PORT BUFFERS
# The flow buffers the ports before the chains exist, when the scan ports
# have no load and only a tie, so a scan port without a buffer gets one
# here at its pin.
proc port_buffer {name port input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
}

# STITCHING
# SI of the first flop takes scan_in[k], each next SI the QN before it, and
# scan_out[k] (or its port buffer) takes the last QN in place of its tie.
# A chain must not end on a synchroniser's first stage, whose only load has
# to be the second stage.
set index 0
foreach chain $chains {
  set last [llength $chain]
  while {$last > 0 && [string match *first_stage* [[lindex $chain $last-1] getName]]} {
    incr last -1
  }
  set chain [concat [lrange $chain $last end] [lrange $chain 0 $last-1]]

  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set net [[[$iterm getInst] findITerm Y] getNet] }
  }
  if {$net eq [$input getNet]} {
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    port_buffer scan_in_buffer_$index $input [$input getNet] $net
  }
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$index\]"]
  set driver [[$output getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set tie_net [$output getNet]
    set buffered [odb::dbNet_create $block scan_out_buffered_$index]
    $output connect $buffered
    port_buffer scan_out_buffer_$index $output $net $buffered
  }
  set tie [$tie_net getFirstOutput]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "scan_out\[$index\] was not tied low, so it may be stitched already"
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 903 "Scan chain $index: [llength $chain] flops."
  incr index
}
