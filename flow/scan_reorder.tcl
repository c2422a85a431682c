set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK ARRIVALS
# Latest arrival at SS of every register clock pin. The timer's names lack
# the escapes of the database's, so both are keyed without them.
proc arrival {inst} {
  return [dict get $::scan_arrival [string map {\\ {}} [$inst getName]]]
}

sta::find_timing_cmd 1
set ::scan_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  dict set ::scan_arrival [string map {\\ {}} [file dirname [get_full_name $pin]]] [expr {[$path arrival] * 1e12}]
}

# PRESENT CHAINS
# Each chain is walked from the net behind its scan_in buffer to the buffer
# of its scan_out, which keeps its place at the pin.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set head ""
  foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set head [[[$iterm getInst] findITerm Y] getNet] }
  }
  set tail [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  if {$head eq "" || ![regexp {^BUF} [[$tail getMaster] getName]]} {
    error "chain $index has no port buffer at scan_in or scan_out"
  }
  set flops {}
  set net $head
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {[[$tail findITerm A] getNet] ne $net} {
    error "chain $index does not end at the scan_out buffer after [llength $flops] flops"
  }
  lappend chains [dict create head $head tail [$tail findITerm A] flops $flops]
}

# Steps that change leaf net or meet a clock over 5 ps later, and the
# distance from QN to SI, for the log
proc chain_figures {chains} {
  set crossings 0
  set later 0
  set wire 0
  foreach chain $chains {
    set previous ""
    foreach inst [dict get $chain flops] {
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossings }
        set rise [expr {[arrival $inst] - [arrival $previous]}]
        if {$rise > 5.0} { incr later }
        lassign [location $previous] x0 y0
        lassign [location $inst] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }
  }
  return [list $crossings $later [format %.0f [ord::dbu_to_microns $wire]]]
}

# TREE ORDER
# Registers are listed by a walk of each clock tree from its root mux. At
# every net the registers and the branches below it are taken in falling
# order of clock arrival, so a step leaves its leaf only for a sibling that
# sees the clock no later.
proc tree_order {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend entries [list [arrival $inst] 1 [list $inst]]
    } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
      }
      if {$output eq "" || $output eq "NULL"} continue
      set branch [tree_order $output]
      if {[llength $branch]} {
        set sum 0.0
        foreach flop $branch { set sum [expr {$sum + [arrival $flop]}] }
        lappend entries [list [expr {$sum / [llength $branch]}] 0 $branch]
      }
    }
  }
  # Leaf buffers whose registers went to a clock gate drive nothing
  if {![llength $entries]} {
    return {}
  }
  set entries [lsort -real -decreasing -index 0 $entries]
  if {[lsearch -exact -index 1 $entries 0] < 0} {
    return [nearest_path [lmap entry $entries { lindex $entry 2 0 }]]
  }
  set order {}
  foreach entry $entries {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

# The registers of one leaf differ by a few picoseconds of leaf wire, so
# they follow the nearest neighbour from the latest one.
proc nearest_path {insts} {
  set path [list [lindex $insts 0]]
  set left [lrange $insts 1 end]
  while {[llength $left]} {
    lassign [location [lindex $path end]] x y
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [location $inst] next_x next_y
      set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $path
}

# The early taps of the credit and west ports see the clock 100 to 350 ps
# before the rest of their tree. Registers over 75 ps ahead of their
# domain's mean go last, in the same order, so that their QN meets only
# earlier clocks.
set domain_order [dict create]
foreach domain {core hclk noc} {
  set mux [$block findInst u_${domain}_clock_mux.u_clock_mux]
  if {$mux eq "NULL"} {
    error "no root clock mux for $domain"
  }
  set root ""
  foreach pin [$mux getITerms] {
    if {[$pin isOutputSignal]} { set root [$pin getNet] }
  }
  set order [tree_order $root]
  set sum 0.0
  foreach inst $order { set sum [expr {$sum + [arrival $inst]}] }
  set bound [expr {$sum / [llength $order] - 75.0}]
  set normal {}
  set early {}
  foreach inst $order {
    if {[arrival $inst] < $bound} {
      lappend early $inst
    } else {
      lappend normal $inst
    }
  }
  utl::info FLW 942 "$domain: [llength $early] registers on early taps go last."
  dict set domain_order $domain [concat $normal $early]
}

# NEW CHAINS
# Every chain keeps its ports, its domain and its length. A domain's order
# is cut into its chains in turn.
set domain_of [dict create]
dict for {domain order} $domain_order {
  foreach inst $order { dict set domain_of $inst $domain }
}
set domain_chains [dict create]
set index 0
foreach chain $chains {
  set domains [lsort -unique [lmap inst [dict get $chain flops] {
    if {![dict exists $domain_of $inst]} {
      error "[$inst getName] of chain $index is not reached from a root clock mux"
    }
    dict get $domain_of $inst
  }]]
  if {[llength $domains] != 1} {
    error "chain $index holds registers of [join $domains { and }]"
  }
  dict lappend domain_chains [lindex $domains 0] $index
  incr index
}
lassign [chain_figures $chains] crossings later wire
utl::info FLW 940 "Scan chains before ordering: $crossings steps change leaf, $later meet a clock over 5 ps later, $wire um from QN to SI."

set ordered_chains $chains
dict for {domain indices} $domain_chains {
  set order [dict get $domain_order $domain]
  set total 0
  foreach index $indices { incr total [llength [dict get [lindex $chains $index] flops]] }
  if {$total != [llength $order]} {
    error "the $domain chains hold $total registers and its tree [llength $order]"
  }
  set start 0
  foreach index $indices {
    set length [llength [dict get [lindex $chains $index] flops]]
    set flops [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchroniser's first stage, whose only load
    # has to be the second stage.
    set last [llength $flops]
    while {$last > 0 && [string match *first_stage* [[lindex $flops $last-1] getName]]} {
      incr last -1
    }
    set flops [concat [lrange $flops $last end] [lrange $flops 0 $last-1]]
    lset ordered_chains $index [dict replace [lindex $chains $index] flops $flops]
  }
}

# STITCHING
foreach chain $ordered_chains {
  set net [dict get $chain head]
  foreach inst [dict get $chain flops] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail [dict get $chain tail]
  $tail disconnect
  $tail connect $net
}
lassign [chain_figures $ordered_chains] crossings later wire
utl::info FLW 941 "Scan chains in tree order: $crossings steps change leaf, $later meet a clock over 5 ps later, $wire um from QN to SI."
