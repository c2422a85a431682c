set database [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set output $::env(HANDOFF_DIR)/bellowsfish.lef
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS
# The abstract writer gives the size, the signal pins and the supply pins.
# Its obstructions cover every layer, M8 and M9 over the supply pins
# included, so they are replaced below.
set raw_file $::env(OBJECTS_DIR)/handoff_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_file
set channel [open $raw_file]
set raw [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $raw]
if {$obs_start < 0} {
  error "no OBS section in the abstract of $database"
}
set head [string range $raw 0 $obs_start]

# Each supply pin box of the database must be in the abstract
foreach net {VDD VSS} use {POWER GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "the database has no $net port"
  }
  if {![regexp "\n  PIN $net\n.*?\n  END $net\n" $head pin_text]} {
    error "the abstract has no pin $net"
  }
  if {![string match "*USE $use ;*" $pin_text]} {
    error "pin $net of the abstract is not USE $use"
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        error "$net has a pin box on $layer, not on [join $supply_layers { or }]"
      }
      incr boxes
    }
  }
  set rects [regexp -all {\n\s+RECT } $pin_text]
  if {$boxes == 0 || $rects != $boxes} {
    error "$net has $boxes pin boxes in the database and $rects rectangles in the abstract"
  }
  puts "supply pin $net: $boxes boxes on [join $supply_layers { and }]"
}

# M8 and M9 carry nothing but the supply pins
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      set covered 0
      set bterm [$block findBTerm [$net getName]]
      if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
          foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] eq $layer &&
                [$pin_box xMin] <= [$box xMin] && [$pin_box yMin] <= [$box yMin] &&
                [$pin_box xMax] >= [$box xMax] && [$pin_box yMax] >= [$box yMax]} {
              set covered 1
            }
          }
        }
      }
      if {!$covered} {
        error "[$net getName] has a $layer shape at [$box xMin] [$box yMin] outside its supply pins"
      }
    }
  }
}

# OBSTRUCTIONS
# M1 to M7 are obstructed over the whole block, not only the core, because
# the wires from the edge pins to the core run through the margin between
# them on M2 to M5. Each signal pin is left open, together with the strip
# of its own depth along its edge, and the strip is closed between pins.
proc micron {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc rect {x1 y1 x2 y2} {
  return "     RECT  [micron $x1] [micron $y1] [micron $x2] [micron $y2] ;\n"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        error "pin [$bterm getName] is on $layer"
      }
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "pin [$bterm getName] does not touch the die edge"
      }
      lappend pin_boxes($layer,$edge) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set obstructions ""
foreach layer $signal_layers {
  append obstructions "    LAYER $layer ;\n"
  set x1 [$die xMin]
  set y1 [$die yMin]
  set x2 [$die xMax]
  set y2 [$die yMax]
  set strips {}
  foreach edge {west east south north} {
    if {![info exists pin_boxes($layer,$edge)]} continue
    set boxes $pin_boxes($layer,$edge)
    set depth 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      set depth [expr {max($depth, $edge in {west east} ? $bx2 - $bx1 : $by2 - $by1)}]
    }
    switch $edge {
      west  { set x1 [expr {[$die xMin] + $depth}] }
      east  { set x2 [expr {[$die xMax] - $depth}] }
      south { set y1 [expr {[$die yMin] + $depth}] }
      north { set y2 [expr {[$die yMax] - $depth}] }
    }
    lappend strips $edge $depth $boxes
  }
  append obstructions [rect $x1 $y1 $x2 $y2]

  # The strip along each edge, closed between the pins
  foreach {edge depth boxes} $strips {
    if {$edge in {west east}} {
      set sorted [lsort -integer -index 1 $boxes]
      set inner [expr {$edge eq "west" ? [$die xMin] : [$die xMax] - $depth}]
      set from [$die yMin]
      foreach box $sorted {
        lassign $box bx1 by1 bx2 by2
        if {$by1 > $from} {
          append obstructions [rect $inner $from [expr {$inner + $depth}] $by1]
        }
        set from [expr {max($from, $by2)}]
      }
      if {$from < [$die yMax]} {
        append obstructions [rect $inner $from [expr {$inner + $depth}] [$die yMax]]
      }
    } else {
      set sorted [lsort -integer -index 0 $boxes]
      set inner [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $depth}]
      set from [$die xMin]
      foreach box $sorted {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 > $from} {
          append obstructions [rect $from $inner $bx1 [expr {$inner + $depth}]]
        }
        set from [expr {max($from, $bx2)}]
      }
      if {$from < [$die xMax]} {
        append obstructions [rect $from $inner [$die xMax] [expr {$inner + $depth}]]
      }
    }
  }
}

# WRITE
set channel [open $output w]
puts $channel "# Generated by make handoff (scripts/handoff_lef.tcl) from the final database"
puts -nonewline $channel $head
puts $channel "  OBS"
puts -nonewline $channel $obstructions
puts $channel "  END"
puts $channel "END bellowsfish"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
puts "wrote $output"
