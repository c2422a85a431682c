read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 3.0
set width [expr {[ord::dbu_to_microns [$die dx]] * $scale}]
set height [expr {[ord::dbu_to_microns [$die dy]] * $scale}]

proc rectangle {channel box color opacity} {
  global scale height
  set x [expr {[ord::dbu_to_microns [$box xMin]] * $scale}]
  set y [expr {$height - [ord::dbu_to_microns [$box yMax]] * $scale}]
  set w [expr {max(0.8, [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * $scale)}]
  set h [expr {max(0.8, [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]] * $scale)}]
  puts $channel "<rect x='$x' y='$y' width='$w' height='$h' fill='$color' fill-opacity='$opacity'/>"
}

# UNIT COLOURS
# Registers keep their RTL path after flat synthesis, gates do not, so gates
# are drawn grey.
set colors {
  *u_ingress* red *u_staging* orange *u_descriptor* brown *u_gather* gold
  *u_tweak_sequencer* green *u_dispatcher* lime *u_key_loader* magenta
  *g_round_unit?0?.* blue *g_round_unit?1?.* purple *g_round_unit?2?.* cyan *g_round_unit?3?.* navy
  *u_egress* pink *u_axi_master* olive *u_ahb_registers* teal *u_event_counters* teal
}

set channel [open $::env(PICTURE_SVG) w]
puts $channel "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height'>"
puts $channel "<rect width='$width' height='$height' fill='white' stroke='black'/>"

# CELLS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[string match TAP* [$master getName]]} {
    continue
  }
  set color "#c8c8c8"
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern unit_color} $colors {
    if {[string match $pattern $name]} {
      set color $unit_color
      break
    }
  }
  rectangle $channel [$inst getBBox] $color 0.9
}

# MACROS AND THEIR PIN EDGE
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  rectangle $channel $box "#606060" 0.8
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] - [ord::microns_to_dbu 1.0] : [$box xMin]}]
  set edge [odb::Rect]
  $edge init $pin_x [$box yMin] [expr {$pin_x + [ord::microns_to_dbu 1.0]}] [$box yMax]
  rectangle $channel $edge black 1.0
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      rectangle $channel $box red 1.0
    }
  }
}

puts $channel "</svg>"
close $channel
