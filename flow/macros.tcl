set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Every macro pin is on its west edge (M4), so R0 faces west and MY faces east.
# The keep-out around each macro is the row cut of the tap cell step.
set keep_out $::env(MACRO_ROWS_HALO_X)
set channel 10.8
set ingress_band 21.6

# The one macro whose instance path (bus escapes removed) matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
}

proc macro_height {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
}

# Lower-left corner in core coordinates, snapped up and kept inside the core.
# x goes to the tap step from the core edge. y goes to 2.16 um steps from the
# die origin, which is both a row boundary (the core starts 1.08 um up) and an
# M4 track step: the SRAM pins lie 0.060 + 0.288k um up the macro, and the M4
# tracks 0.012 + 0.048n um up the die, so a macro on this grid has every pin
# centred on a track. Snapped from the core origin instead, every pin sat half
# a pitch off its track and detailed routing could not reach it (run full-1).
proc put {inst orient x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set x_max [expr {[ord::dbu_to_microns [expr {[$core dx] - [$master getWidth]}]]}]
  set y_max [expr {[ord::dbu_to_microns [expr {[$core yMax] - [$master getHeight]}]]}]
  set x [expr {$core_x + min(ceil($x / 0.432 - 0.001), floor($x_max / 0.432)) * 0.432}]
  set y [expr {min(ceil(($core_y + $y) / 2.16 - 0.001), floor($y_max / 2.16)) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns [expr {[[$inst getBBox] xMax] - [$core xMin]}]]
}

set staging_width [macro_width fakeram_256x128]
set staging_height [macro_height fakeram_256x128]
set table_width [macro_width fakeram7_64x256]
set table_height [macro_height fakeram7_64x256]
set fifo_width [macro_width fakeregfile_128x64]

# STAGING ROW
# Each bank is a mirrored pair whose pins face a shared channel: writes come
# down from the ingress band, reads leave south to the gather. The bitmap sits
# between banks 1 and 2 with its pins west, next to the ingress band.
set pair_width [expr {2 * $staging_width + $channel}]
set row_width [expr {4 * $pair_width + $channel + $table_width + 3 * 2 * $keep_out}]
set x [expr {($core_width - $row_width) / 2}]
set staging_y [expr {floor(($core_height - $ingress_band - $staging_height) / 2.16) * 2.16}]
set channels {}
foreach bank {0 1 2 3} {
  set x [put [find_macro fakeram_256x128 "*u_staging*g_bank\\\[$bank\\\]*g_half\\\[0\\\]*"] MY $x $staging_y]
  lappend channels [list $x $staging_y [expr {$x + $channel}] [expr {$staging_y + $staging_height}]]
  set x [put [find_macro fakeram_256x128 "*u_staging*g_bank\\\[$bank\\\]*g_half\\\[1\\\]*"] R0 [expr {$x + $channel}] $staging_y]
  set x [expr {$x + 2 * $keep_out}]
  if {$bank == 1} {
    set bitmap_y [expr {floor(($staging_y + $staging_height - $table_height) / 2.16) * 2.16}]
    set x [put [find_macro fakeram7_64x256 "*u_ingress*u_bitmap*"] R0 [expr {$x - 2 * $keep_out + $channel}] $bitmap_y]
    set x [expr {$x + 2 * $keep_out}]
  }
}

# RESIDUE AND CONTEXT
# Under the staging row, facing each other across the gather and tweak logic.
set table_y [expr {floor(($staging_y - 2 * $keep_out - $table_height) / 2.16) * 2.16}]
put [find_macro fakeram7_64x256 "*u_gather*u_residue*"] MY [expr {$core_width * 0.26 - $table_width / 2}] $table_y
put [find_macro fakeram7_64x256 "*u_context_memory*"] R0 [expr {$core_width * 0.52 - $table_width / 2}] $table_y

# KEY SCHEDULES
# The round units gather around the dispatcher in the south-east. Unit 0 is
# east of its macro, unit 1 west of its own, and unit 2 sits between that
# macro's back and its own at the east edge.
put [find_macro fakeram_256x128 "*g_round_unit\\\[0\\\]*u_key_memory*"] MY [expr {$core_width * 0.345}] 0
put [find_macro fakeram_256x128 "*g_round_unit\\\[1\\\]*u_key_memory*"] R0 [expr {$core_width * 0.66}] 0
put [find_macro fakeram_256x128 "*g_round_unit\\\[2\\\]*u_key_memory*"] R0 [expr {$core_width - $staging_width}] 0

# EGRESS FIFO
# Mirrored pairs in column order at the south edge, in the middle of the
# axi_ pins, with the AXI master around them.
set fifo_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { incr fifo_count }
}
set x [expr {$core_width * 0.16 - ($fifo_count * $fifo_width + ($fifo_count / 2) * ($channel + 2 * $keep_out)) / 2}]
for {set column 0} {$column < $fifo_count} {incr column} {
  set inst [find_macro fakeregfile_128x64 "*u_egress*g_column\\\[$column\\\]*"]
  if {$column % 2 == 0} {
    set x [put $inst MY $x 0]
    if {$column + 1 < $fifo_count} {
      lappend channels [list $x 0 [expr {$x + $channel}] [macro_height fakeregfile_128x64]]
    }
    set x [expr {$x + $channel}]
  } else {
    set x [expr {[put $inst R0 $x 0] + 2 * $keep_out}]
  }
}

# PIN CHANNELS
# The global placer would fill the channels between mirrored macros with
# logic and choke their pins, so they get soft blockages, which leave them
# to buffers and legalisation.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$core_x + $x1}]] [ord::microns_to_dbu [expr {$core_y + $y1}]] \
    [ord::microns_to_dbu [expr {$core_x + $x2}]] [ord::microns_to_dbu [expr {$core_y + $y2}]]]
  $blockage setSoft
}

# LEGALITY
# Inside the core, R0 or MY, and apart by at least twice the keep-out.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  if {![$inst isFixed]} {
    error "macros.tcl: [$inst getName] has no place"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros.tcl: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macros.tcl: [$inst getName] is [$inst getOrient]"
  }
}
set gap [expr {[ord::microns_to_dbu [expr {2 * $keep_out}]] - 1}]
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] - $gap < [$b xMax] && [$b xMin] - $gap < [$a xMax] && [$a yMin] - $gap < [$b yMax] && [$b yMin] - $gap < [$a yMax]} {
      error "macros.tcl: [$first getName] and [$second getName] overlap or break the keep-out"
    }
  }
}
utl::info FLW 902 "Placed [llength $macros] macros."
