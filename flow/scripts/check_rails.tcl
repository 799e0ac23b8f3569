# Every stretch of the M1/M2 followpin rails must be near a via stack that reaches M5 or above
# Usage: RAILS_DATABASE=<odb> openroad -exit check_rails.tcl
# A point of a rail may be at most RAILS_REACH um (default 5.4, one M5 strap pitch) from such a
# stack. RAILS_BAD_INPUT=1 leaves out the stacks on the longest VSS M2 rail, so the check must fail.

if {![info exists ::env(RAILS_DATABASE)] || ![file exists $::env(RAILS_DATABASE)]} {
  puts "check_rails: FAIL, no database (set RAILS_DATABASE)"
  exit 2
}
read_db $::env(RAILS_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set strap_level [[$tech findLayer M5] getRoutingLevel]
set bin [expr {10 * $micron}]
set reach 5.4
if {[info exists ::env(RAILS_REACH)]} {
  set reach $::env(RAILS_REACH)
}
set reach [expr {round($reach * $micron)}]

proc find {node} {
  global parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc join_nodes {a b} {
  global parent
  set a [find $a]
  set b [find $b]
  if {$a != $b} {
    set parent($a) $b
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc box_text {box} {
  global micron
  lassign $box x0 y0 x1 y1
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
    [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
}

# Stretches of a rail farther than the reach from every stack point, as {from to} along it
proc bare_stretches {low high points} {
  global reach
  set found {}
  set last ""
  foreach point [lsort -integer -unique $points] {
    if {$point < $low || $point > $high} continue
    if {$last eq ""} {
      if {$point - $low > $reach} {
        lappend found [list $low $point]
      }
    } elseif {$point - $last > 2 * $reach} {
      lappend found [list $last $point]
    }
    set last $point
  }
  if {$last eq ""} {
    lappend found [list $low $high]
  } elseif {$high - $last > $reach} {
    lappend found [list $last $high]
  }
  return $found
}

# Position along a rail and the rail's extent, for rails in either direction
proc along {rect} {
  lassign $rect x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    return [list 0 $x0 $x1 $y0 $y1]
  }
  return [list 1 $y0 $y1 $x0 $x1]
}

set failures 0
set rail_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  array unset parent
  array unset shape
  array unset levels
  array unset bins
  set rails {}
  set vias {}
  set node 0

  # Shapes of the net: wires with their routing level, vias with the two levels that they join
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set joined [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        lappend vias $node
      } else {
        set joined [list [[$box getTechLayer] getRoutingLevel]]
        if {[lindex $joined 0] <= 2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails $node
        }
      }
      set parent($node) $node
      set shape($node) $rect
      set levels($node) $joined
      incr node
    }
  }

  # Bad input: no stacks on the longest VSS M2 rail
  set skipped {}
  if {[info exists ::env(RAILS_BAD_INPUT)] && $::env(RAILS_BAD_INPUT) && [$net getSigType] eq "GROUND"} {
    set longest ""
    set length -1
    foreach rail $rails {
      lassign [along $shape($rail)] axis low high
      if {$levels($rail) == 2 && $high - $low > $length} {
        set longest $rail
        set length [expr {$high - $low}]
      }
    }
    if {$longest eq ""} {
      puts "check_rails: FAIL, no M2 rail on $name to break"
      exit 1
    }
    foreach via $vias {
      if {[lindex $levels($via) 0] == 2 && [overlap $shape($via) $shape($longest)]} {
        dict set skipped $via 1
      }
    }
    puts "check_rails: bad input, [dict size $skipped] stacks left out on $name M2 [box_text $shape($longest)]"
  }

  # Shapes binned by level and 10 um tiles
  for {set index 0} {$index < $node} {incr index} {
    if {[dict exists $skipped $index]} continue
    lassign $shape($index) x0 y0 x1 y1
    foreach level $levels($index) {
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          lappend bins($level,$i,$j) $index
        }
      }
    }
  }

  # Stacks: vias from M2 up and the wires above M2, joined where they touch. Rail wires stay
  # out, so that a rail fed at one end does not count as fed along its whole length.
  foreach via $vias {
    if {[dict exists $skipped $via] || [lindex $levels($via) 0] < 2} continue
    lassign $shape($via) x0 y0 x1 y1
    foreach level $levels($via) {
      if {$level < 3} continue
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![info exists bins($level,$i,$j)]} continue
          foreach other $bins($level,$i,$j) {
            if {$other != $via && [lindex $levels($other) 0] >= 2 && [overlap $shape($via) $shape($other)]} {
              join_nodes $via $other
            }
          }
        }
      }
    }
  }
  set fed {}
  for {set index 0} {$index < $node} {incr index} {
    if {[llength $levels($index)] == 1 && $levels($index) >= $strap_level} {
      dict set fed [find $index] 1
    }
  }

  # Stack points on each M2 rail, then on each M1 rail through the M1-M2 vias over it
  array unset points
  foreach rail $rails {
    set points($rail) {}
  }
  foreach rail $rails {
    if {$levels($rail) != 2} continue
    lassign [along $shape($rail)] axis
    lassign $shape($rail) x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![info exists bins(2,$i,$j)]} continue
        foreach via $bins(2,$i,$j) {
          if {[lindex $levels($via) 0] == 2 && [llength $levels($via)] == 2
              && [dict exists $fed [find $via]] && [overlap $shape($via) $shape($rail)]} {
            lassign $shape($via) vx0 vy0 vx1 vy1
            lappend points($rail) [expr {$axis ? ($vy0 + $vy1) / 2 : ($vx0 + $vx1) / 2}]
          }
        }
      }
    }
  }
  foreach via $vias {
    if {$levels($via) ne {1 2} || [dict exists $skipped $via]} continue
    set lower {}
    set upper {}
    foreach rail $rails {
      if {![overlap $shape($via) $shape($rail)]} continue
      if {$levels($rail) == 1} {
        lappend lower $rail
      } else {
        lappend upper $rail
      }
    }
    lassign [along $shape($via)] axis low high
    foreach rail $lower {
      foreach other $upper {
        foreach point $points($other) {
          if {$point >= $low && $point <= $high} {
            lappend points($rail) $point
          }
        }
      }
    }
  }

  set missing 0
  foreach rail $rails {
    incr rail_count
    lassign [along $shape($rail)] axis low high across
    set bare [bare_stretches $low $high $points($rail)]
    if {[llength $bare]} {
      incr missing
    }
    foreach stretch $bare {
      lassign $stretch from to
      puts [format "check_rails: %s M%d rail at %s = %.3f um, from %.3f to %.3f um (%.1f um) with no via stack to M5 or above" \
        $name $levels($rail) [expr {$axis ? "x" : "y"}] [expr {($across + [lindex [along $shape($rail)] 4]) / 2.0 / $micron}] \
        [expr {double($from) / $micron}] [expr {double($to) / $micron}] [expr {double($to - $from) / $micron}]]
    }
  }
  puts "check_rails: $name, [expr {[llength $rails] - $missing}] of [llength $rails] rails within [expr {double($reach) / $micron}] um of a stack to M5 or above"
  incr failures $missing
}

if {!$rail_count} {
  puts "check_rails: FAIL, no followpin rails on M1 or M2 in $::env(RAILS_DATABASE)"
  exit 1
}
if {$failures} {
  puts "check_rails: FAIL, $failures rails have stretches with no via stack to M5 or above"
  exit 1
}
puts "check_rails: PASS"
