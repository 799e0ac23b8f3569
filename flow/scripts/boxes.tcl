# Rectangle arithmetic of the B1 stages, on boxes written {xlo ylo xhi yhi}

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

