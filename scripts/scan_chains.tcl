set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $netlist
link_design bellowsfish
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inverters on the way
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $iterm $inversions]
    } elseif {[is_repeater $inst]} {
      set step [string match INV* $master]
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
    }
  }
  return $loads
}

# The domain of the root clock mux that drives a clock pin, past buffers,
# inverters and clock gates
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^u_(core|hclk|noc)_clock_mux\.} [string map {\\ {}} [$inst getName]] -> domain]} { return $domain }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# CHAINS
# Each chain is walked from scan_in[k] along SI and QN. The length and the
# number of inversions are written out even for a broken chain, so that the
# simulation shows the break as well.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_domains {core core core core core core core core hclk noc}
set visited [dict create]
set problems {}
set output [open $chain_file w]
for {set chain 0} {$chain < 10} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan_in\[$chain\]"
    puts $output "$chain -1 0 missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set status broken
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      lappend problems "chain $chain stops after $length flops: net [$net getName] reaches no SI and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads { expr {[string match *dbBTerm [lindex $load 0]] ? [[lindex $load 0] getName] : "[[[lindex $load 0] getInst] getName]/SI"} }]
      lappend problems "chain $chain forks after $length flops: net [$net getName] reaches [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $loads 0] load path_inversions
    incr inversions $path_inversions
    if {[string match *dbBTerm $load]} {
      if {[$load getName] eq "scan_out\[$chain\]"} {
        set status complete
      } else {
        lappend problems "chain $chain ends at [$load getName] after $length flops"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $visited [$flop getName]]} {
      lappend problems "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set visited [$flop getName] $chain
    set domain [clock_domain [$flop findITerm CLK]]
    if {$domain ne [lindex $chain_domains $chain]} {
      lappend problems "chain $chain: [$flop getName] is clocked from the [expr {$domain eq {} ? {unknown} : $domain}] root, not [lindex $chain_domains $chain]"
    }
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain: QN of [$flop getName] is unconnected"
      break
    }
  }
  puts $output "$chain $length $inversions $status"
  puts "chain $chain: $length flops, $inversions inversions, $status"
}
close $output

set unchained [expr {$scan_flops - [dict size $visited]}]
if {$unchained} {
  lappend problems "$unchained of $scan_flops scan flops are on no chain"
}
foreach problem $problems { puts "FAIL chain structure: $problem" }
if {[llength $problems]} {
  exit 1
}
puts "PASS chain structure: $scan_flops scan flops on 10 chains"
