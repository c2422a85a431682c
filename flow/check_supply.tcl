set block [ord::get_db_block]

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are not on a supply net, for example [lrange $floating 0 4]"
}

# GRID
# Standard cells are not placed yet, so only the grid, its pins and the
# macros are judged here.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "the $net grid is not in one piece or misses a macro"
  }
}
