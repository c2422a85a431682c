# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

source [file dirname [info script]]/gate_clone.tcl

# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, so the builder sizes it with the mean of those layers in each
# direction, 16 ohm/um.
set_wire_rc -clock -layers {M4 M5 M6 M7}

# PINS KEPT OFF THE TREE BUILDER
# The builder would put the 18 macro clock pins on a tree of their own,
# balanced apart from the registers. They are taken off here and hung on
# register leaves afterwards. The credit register is taken off as well,
# because it needs a tap ahead of the tree (flow/cts_finish.tcl).
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  # The LEF marks them as signal pins, so they go by name
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    lappend ::held_clock_pins [list macro [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

set credit [get_cells -filter "ref_name=~SDF*" u_front.u_ingress.rsp_credit*]
if {[llength $credit] != 1} {
  error "expected one credit register, found [llength $credit]"
}
set credit_inst [$block findInst [get_full_name $credit]]
set credit_clock [$credit_inst findITerm CLK]
lappend ::held_clock_pins [list credit [$credit_inst getName] CLK [[$credit_clock getNet] getName]]
$credit_clock disconnect

# The register behind an output port, past buffers and inverters, or none
# for a constant output
proc driving_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {[regexp {^TIE} $master]} { return "" }
    if {![regexp {^(BUF|INV)} $master]} {
      error "$port is driven through [$inst getName] ($master), not from a register"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock pin that taps a register: that of its clock gate when it has
# one, else its own
proc register_tap {register} {
  set tap [$register findITerm CLK]
  set source [[[$tap getNet] getFirstOutput] getInst]
  if {[string match ICG* [[$source getMaster] getName]]} {
    set tap [$source findITerm CLK]
  }
  return $tap
}

# Taps of the registers that match instance name patterns, each of which
# must match a register. The patterns go to the database's own names,
# because the timer's names of bits carry escaped brackets.
proc named_register_taps {patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend registers $inst }
  }
  set taps {}
  foreach pattern $patterns {
    set found 0
    foreach inst $registers {
      if {![string match $pattern [$inst getName]]} continue
      incr found
      set tap [register_tap $inst]
      if {$tap ni $taps} { lappend taps $tap }
    }
    if {$found == 0} {
      error "no register matches $pattern"
    }
  }
  return $taps
}

# The west and south inputs have a minimum delay of 0. Registers at the
# mean arrival needed about 300 ps of hold buffers on them at FF, which cost
# more at SS than the input budget leaves (runs full-1 and cts-5). Each
# ready reaches only the port registers at its pins and a register of the
# handshake, and these join an early tap with the descriptor register and
# the B capture buffer, through their clock gates where they have one.
# desc_ready joins the west tap too: hung on a tree net whose driver was
# 101 um away, its clock pin read 63.9 ps of slew at TT (full-6).
set west_input_taps [named_register_taps {
  u_front.u_descriptor.desc_ready*
  u_front.u_descriptor.hold_data*
  u_front.u_descriptor.cpl_valid*
  u_front.u_descriptor.cpl_data*
  u_front.u_descriptor.cpl_second_valid*
  u_front.u_descriptor.cpl_taken*
}]
set south_taps [named_register_taps {
  u_axi_master.axi_awvalid*
  u_axi_master.axi_wvalid*
  u_axi_master.axi_wdata*
  u_axi_master.axi_wlast*
  u_axi_master.lane_strobe*
  u_axi_master.w_second_valid*
  u_axi_master.b_capture_*
  u_axi_master.axi_bready*
}]

# The west outputs have 488 ps from the pin's clock edge to their budget,
# which a register at the tree's mean arrival (about 450 ps) cannot meet.
# The completion queue and desc_ready are on the input tap already, and any
# other west output register takes a tree net 100 ps before the mean. The south outputs
# are only checked to come from registers.
set west_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(desc_ready|cpl_valid|cpl_data\[\d+\])$} $port]} {
    set register [driving_register $port]
    if {$register eq "" || [register_tap $register] in $west_input_taps} continue
    if {$register ni $west_registers} { lappend west_registers $register }
  } elseif {[regexp {^axi_(awvalid|awaddr|awlen|wvalid|wdata|wstrb|wlast|bready)} $port]} {
    driving_register $port
  }
}
foreach register $west_registers {
  set clock_pin [$register findITerm CLK]
  lappend ::held_clock_pins [list west [$register getName] CLK [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

foreach tap $west_input_taps {
  lappend ::held_clock_pins [list west_input [[$tap getInst] getName] CLK [[$tap getNet] getName]]
  $tap disconnect
}
utl::info FLW 917 "West input registers on the early tap: [llength $west_input_taps] clock gates or registers."

foreach tap $south_taps {
  lappend ::held_clock_pins [list south [[$tap getInst] getName] CLK [[$tap getNet] getName]]
  $tap disconnect
}
utl::info FLW 924 "South port registers on the early tap: [llength $south_taps] clock gates or registers."

utl::info FLW 910 "Clock pins held off the tree builder: [llength $::held_clock_pins]."

# CLOCK ROOTS AT THE PINS
# The placer puts each root clock mux at the centre of its loads, so the
# port's driver and the mux each drove a long wire (158 ps before the tree
# on core_clk). The mux moves to its clock pin in SLVT, and after the tree
# it drives a strong buffer beside it that takes the trunk to the tree
# (flow/cts_finish.tcl).
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 3]
set pinned {}
foreach {domain port} {core core_clk hclk hclk noc noc_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach inst [$block getInsts] {
    if {![string match "u_${domain}_clock_mux.*" [$inst getName]]} continue
    $inst setLocation $x $y
    lappend pinned $inst
    set master [[$inst getMaster] getName]
    if {[regsub {_R$} $master {_SL} fast_master]} {
      $inst swapMaster [[ord::get_db] findMaster $fast_master]
    }
  }
  set ::clock_root_location($domain) [list $x $y]

  # The credit register sits at its pin, beside the core_clk root
  if {$domain eq "core"} {
    set credit_box [[$block findBTerm rsp_credit] getBBox]
    set credit_x [expr {([$credit_box xMin] + [$credit_box xMax]) / 2}]
    $credit_inst setLocation $credit_x [expr {$y - $inset / 2}]
    lappend pinned $credit_inst

    # The inverter and buffers between the register and the pin follow it
    set net [[$block findBTerm rsp_credit] getNet]
    while {1} {
      set inst [[$net getFirstOutput] getInst]
      if {$inst eq $credit_inst} break
      $inst setLocation $credit_x [expr {$y - $inset}]
      $inst setPlacementStatus PLACED
      set net [[$inst findITerm A] getNet]
    }
  }
}
detailed_placement

# A mux that was only PLACED did not stay at its pin through the tree builder
# (runs/cts-1.rst), so the muxes and the credit register are fixed once legal.
foreach inst $pinned {
  $inst setPlacementStatus FIRM
}

# CLOCK GATES KEPT OFF THE TREE BUILDER
# The builder put the clock gates on a tree of their own, whose last nets
# drove up to 15 buffers over 80 um and were routed up to 260 um long (run
# full-4). Instead the gates are taken off, and their registers go to the
# root for the builder as if ungated, so that the register tree has leaves
# over them as well. Each gate then takes the place of a leaf buffer
# (flow/cts_finish.tcl). Gates already held for the west inputs keep their
# own tap.
set ::held_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL" || ![regexp {^(core|hclk|noc)_root$} [$root getName]]} continue
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend registers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $root
  }
  lappend ::held_gates [list [$inst getName] [$root getName] $registers]
  $clock_pin disconnect
}
utl::info FLW 926 "Clock gates held off the tree builder: [llength $::held_gates]."
