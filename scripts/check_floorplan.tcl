# The flow's own settings come from the environment that ORFS exports
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $database"

# OUTLINE
set problems {}
foreach {label box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {abs($ratio - 1.2) > 0.005} {
    lappend problems [format "%s is %.3f x %.3f um, aspect %.4f, not 1.2" $label [microns [$box dx]] [microns [$box dy]] $ratio]
  }
}
verdict outline $problems

# UTILISATION
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $::env(UTILISATION_BAND) lowest highest
puts [format "  utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation $cell_area $macro_area $core_area]
set problems {}
if {$utilisation < $lowest || $utilisation > $highest} {
  lappend problems [format "%.1f%% lies outside %s%% to %s%%" $utilisation $lowest $highest]
}
verdict utilisation $problems

# MACROS
# R0 or MY only, fixed, inside the core, with nothing else in the keep-out
set keep_out [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] lies outside the core"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMin] < [$zone xMax] + $keep_out && [$box xMax] > [$zone xMin] - $keep_out &&
        [$box yMin] < [$zone yMax] + $keep_out && [$box yMax] > [$zone yMin] - $keep_out} {
      lappend problems "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
verdict macros $problems

# MACRO PINS
# Every signal pin of a macro on its layer's preferred tracks, or detailed
# routing cannot enter it (run full-1 failed so, with every pin half an M4
# pitch off)
set problems {}
set pins 0
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    lappend problems "[$macro getName] is $orient, so its pins are not checked"
    continue
  }
  set place [$macro getBBox]
  set off 0
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          lappend problems "[$layer getName] has no track grid"
          continue
        }
        incr pins
        # R0 and MY leave y as drawn; MY mirrors x about the macro's middle
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {[$place yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
          set tracks [$grid getGridY]
        } elseif {$orient eq "R0"} {
          set centre [expr {[$place xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
          set tracks [$grid getGridX]
        } else {
          set centre [expr {[$place xMax] - ([$geometry xMin] + [$geometry xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        if {$centre ni $tracks} { incr off }
      }
    }
  }
  if {$off} {
    lappend problems "[$macro getName] has $off pin shape(s) off the tracks of their layer"
  }
}
puts "  $pins macro signal pin shapes"
if {$pins == 0} {
  lappend problems "no macro signal pins found"
}
verdict macro_pins $problems

# PINS
# Each port on its side of the die, on M4 (west and east) or M5 (north and south)
set sides {
  rsp_* north core_clk north scan_clk north
  desc_* west cpl_* west *_rst_n west test_mode west scan_* west
  axi_* south noc_clk south
  ahb_* east key_* east hclk east
}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} { set side $wanted; break }
  }
  if {$side eq ""} {
    lappend problems "$name has no side in the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend problems "$name has [llength $bpins] pins"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    switch $side {
      north { set edge [expr {[$box yMax] == [$die yMax]}]; set wanted_layer M5 }
      south { set edge [expr {[$box yMin] == [$die yMin]}]; set wanted_layer M5 }
      west  { set edge [expr {[$box xMin] == [$die xMin]}]; set wanted_layer M4 }
      east  { set edge [expr {[$box xMax] == [$die xMax]}]; set wanted_layer M4 }
    }
    if {!$edge} {
      lappend problems [format "%s is at (%.3f, %.3f), not on the %s edge" $name [microns [$box xMin]] [microns [$box yMin]] $side]
    }
    if {$layer ne $wanted_layer} {
      lappend problems "$name is on $layer, not $wanted_layer"
    }
  }
}
verdict pins $problems

# SCAN
# Repair buffers nets, so drivers and loads are followed through buffers
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The driving instance pin or port of a net, past any buffers
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    if {![is_buffer [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The instance pins and ports that a net reaches, past any buffers
proc loads_of {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend loads {*}[loads_of [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every flop is a scan flop with SE on scan_en, but the reset synchronisers
set exclude $::env(SCAN_EXCLUDE_INSTANCES)
set scan_enable [$block findBTerm scan_en]
set scan_flops {}
set synchronisers 0
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {[source_of [[$inst findITerm SE] getNet]] ne $scan_enable} {
      lappend problems "$name has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {[string match $exclude $name]} {
      incr synchronisers
    } else {
      lappend problems "$name is a $master, not a scan flop"
    }
  }
}
if {$synchronisers != 6} {
  lappend problems "$synchronisers reset synchroniser flops, not 6 (two for each of three resets)"
}
puts "  [llength $scan_flops] scan flops, $synchronisers reset synchroniser flops"
verdict scan_flops $problems

# Unstitched, SI loops back from the flop's own QN. Stitched, each chain runs
# from scan_in[k] to scan_out[k] through SI and QN, and takes every flop once.
set own_loops 0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SI] getNet]] eq [$inst findITerm QN]} { incr own_loops }
}
set problems {}
if {$own_loops == [llength $scan_flops]} {
  puts "  chains are not stitched yet: every SI loops back from its own QN"
} else {
  set visited [dict create]
  for {set chain 0} {$chain < 10} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next ""
      foreach load [loads_of $net] {
        if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SI"} { set next [$load getInst] }
      }
      if {$next eq ""} break
      if {[dict exists $visited [$next getName]]} {
        lappend problems "chain $chain meets [$next getName] a second time"
        break
      }
      dict set visited [$next getName] $chain
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set outputs [lmap load [loads_of $net] { expr {[string match *dbBTerm $load] ? [$load getName] : [continue]} }]
    if {"scan_out\[$chain\]" ni $outputs} {
      lappend problems "chain $chain ends after $length flops away from scan_out\[$chain\]"
    }
    puts "  chain $chain: $length flops"
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
}
verdict scan_chains $problems

# ROUTING LAYERS
# Signals stay on M1 to M7, and only the supply straps go higher
set top_layer $::env(MAX_ROUTING_LAYER)
set problems {}
if {$top_layer ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is $top_layer, not M7"
}
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend problems "net [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}
puts "  $routed signal nets routed"
verdict routing_layers $problems

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
