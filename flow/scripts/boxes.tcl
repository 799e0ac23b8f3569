# Rectangle arithmetic of the B1 stages, on boxes written {xlo ylo xhi yhi}, and the boxes of a
# routed wire

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_minus {a b} {
  if {![overlaps $a $b]} {
    return [list $a]
  }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set parts {}
  if {$ay0 < $by0} {
    lappend parts [list $ax0 $ay0 $ax1 $by0]
  }
  if {$by1 < $ay1} {
    lappend parts [list $ax0 $by1 $ax1 $ay1]
  }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$ax0 < $bx0} {
    lappend parts [list $ax0 $y0 $bx0 $y1]
  }
  if {$bx1 < $ax1} {
    lappend parts [list $bx1 $y0 $ax1 $y1]
  }
  return $parts
}

proc covered {box boxes} {
  set left [list $box]
  foreach cutter $boxes {
    set next {}
    foreach part $left {
      lappend next {*}[box_minus $part $cutter]
    }
    set left $next
    if {![llength $left]} {
      return 1
    }
  }
  return 0
}


# The via of a wire's via shape: a technology via, or else a block via
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# The boxes of a routed wire on one layer, in the order of the wire: its segments, and the
# shapes on that layer of its vias
proc wire_boxes {wire layer} {
  set boxes {}
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [shape_via $shape]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
