read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(SCAN_NETLIST)
link_design bellowsfish
set block [ord::get_db_block]

# The scan flop whose SI a net reaches, past buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[regexp {^(BUF|HB)} $master]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} { return $flop }
    }
  }
  return ""
}

# FAULT
# The 1,000th flop of chain 3 gets one of three faults, chosen by SCAN_FAULT:
#   si      SI on the flop's own D, as if the two had been swapped
#   clock   CLK on the core_clk pin, ahead of the root mux
#   enable  SE on the root mux's functional-mode select, which is low in
#           shift, a fault that only the simulation can find
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set position 1} {$position <= 1000} {incr position} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    error "chain 3 ends after [expr {$position - 1}] flops"
  }
  set net [[$flop findITerm QN] getNet]
}
switch $::env(SCAN_FAULT) {
  si {
    set pin [$flop findITerm SI]
    set net [[$flop findITerm D] getNet]
  }
  clock {
    set pin [$flop findITerm CLK]
    set net [[$block findBTerm core_clk] getNet]
  }
  enable {
    set pin [$flop findITerm SE]
    set select [$block findInst "u_core_clock_mux.u_clock_mux_select"]
    set net [[$select findITerm Y] getNet]
  }
  default {
    error "unknown SCAN_FAULT $::env(SCAN_FAULT)"
  }
}
$pin disconnect
$pin connect $net
utl::info FLW 972 "[[$pin getMTerm] getName] of [$flop getName], flop 1000 of chain 3, now on net [$net getName]."

write_verilog $::env(SCAN_FAULT_NETLIST)
