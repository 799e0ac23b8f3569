# Spare cells for metal-only changes, placed after global placement

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 3_1_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
set row_height 0.27
set site_width 0.054
set halo $::env(MACRO_HALO)

set gate_types $::env(SPARE_GATES)
set flop_type SDFHx1
set set_types [concat $gate_types $flop_type]

# Macros and their halos
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}

# Fixed cells (taps, end caps) and spares already placed, in 5 um bins
set bin 5.0
set occupied {}
proc occupy {x0 y0 x1 y1} {
  global bin occupied
  for {set i [expr {int($x0 / $bin)}]} {$i <= int($x1 / $bin)} {incr i} {
    for {set j [expr {int($y0 / $bin)}]} {$j <= int($y1 / $bin)} {incr j} {
      dict lappend occupied $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    occupy [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
}

proc is_free {x y width height} {
  global blocked core_x core_y core_width core_height bin occupied
  if {$x < $core_x + 0.2 || $y < $core_y + 0.5
      || $x + $width > $core_x + $core_width - 0.2 || $y + $height > $core_y + $core_height - 0.5} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  for {set i [expr {int($x / $bin)}]} {$i <= int(($x + $width) / $bin)} {incr i} {
    for {set j [expr {int($y / $bin)}]} {$j <= int(($y + $height) / $bin)} {incr j} {
      if {![dict exists $occupied $i,$j]} continue
      foreach box [dict get $occupied $i,$j] {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 - 1e-4 && $x + $width > $x0 + 1e-4 && $y < $y1 - 1e-4 && $y + $height > $y0 + 1e-4} {
          return 0
        }
      }
    }
  }
  return 1
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc has_rows {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
      return 1
    }
  }
  return 0
}

proc snap {x y} {
  global core_x core_y row_height site_width
  set column [expr {round(($x - $core_x) / $site_width)}]
  set row [expr {round(($y - $core_y) / $row_height)}]
  return [list [expr {$core_x + $column * $site_width}] [expr {$core_y + $row * $row_height}]]
}

# global_connect skips dont_touch cells, so spares get their supplies here.
proc connect_supplies {inst} {
  global block
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
}

# Creates spares of the given types stacked in columns from (x, y), all inputs on one tie cell.
# They are placed legally and FIRM, so that legalization moves the logic around them and each
# stays in its tile. Gates are dont_touch so that repair leaves them alone. Flops are not,
# because the clock tree builder stops on a dont_touch register.
set spare_count 0
proc place_fixed {inst x y} {
  global row_orient
  set y_dbu [dbu $y]
  $inst setOrient [dict get $row_orient $y_dbu]
  $inst setLocation [dbu $x] $y_dbu
  $inst setPlacementStatus FIRM
}

proc add_spares {prefix types x y per_column} {
  global block db row_height spare_count
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  place_fixed $tie $x $y
  connect_supplies $tie
  set_dont_touch [get_cells [$tie getName]]

  set index 0
  set column_x [expr {$x + 0.432}]
  set column_width 0
  set top $y
  foreach type $types {
    set master [$db findMaster ${type}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master ${prefix}_${index}_[string tolower $type]]
    set row [expr {$index % $per_column}]
    if {$row == 0 && $index > 0} {
      set column_x [expr {$column_x + $column_width + 0.216}]
      set column_width 0
    }
    set column_width [expr {max($column_width, [um [$master getWidth]])}]
    set cell_y [expr {$y + $row * $row_height}]
    place_fixed $inst $column_x $cell_y
    set top [expr {max($top, $cell_y + $row_height)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    connect_supplies $inst
    if {$type ne "SDFHx1"} {
      set_dont_touch [get_cells [$inst getName]]
    }
    incr index
    incr spare_count
  }
  set_dont_touch [get_nets ${prefix}_tie_lo]
  occupy $x $y [expr {$column_x + $column_width}] $top
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc medoid {insts} {
  set points [lmap inst $insts {lmap value [$inst getLocation] {um $value}}]
  set best ""
  foreach point $points {
    lassign $point x y
    set sum 0.0
    foreach other $points {
      lassign $other other_x other_y
      set sum [expr {$sum + abs($x - $other_x) + abs($y - $other_y)}]
    }
    if {$best eq "" || $sum < [lindex $best 0]} {
      set best [list $sum $x $y]
    }
  }
  return [lrange $best 1 2]
}

proc flops_matching {patterns} {
  set found {}
  foreach inst [instances_of SDFH*] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Finds the free spot nearest to (x, y) for a block of the given size, searching outwards in
# 1 um steps up to reach, and returns an empty list if there is none.
proc nearest_free {x y width height {reach 40}} {
  for {set radius 0} {$radius < $reach} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]] {
        lassign [snap [expr {$x + $dx - $width / 2}] [expr {$y + $dy - $height / 2}]] spot_x spot_y
        if {[is_free $spot_x $spot_y $width $height]} {
          return [list $spot_x $spot_y]
        }
      }
    }
  }
  return {}
}

set placed_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr placed_before
  }
}

# B1 rounding clusters
# One cluster of gates of the kinds that the truncate-stage patch needs beside the low bits of
# each part of the lattice's update register (I and Q), since those are the bits that the
# rounding reads and each part can lie tens of um from the other.
proc flop_bit {inst} {
  if {[regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} [$inst getName]] -> bit]} {
    return $bit
  }
  return -1
}

if {[info exists ::env(SPARE_UPDATE_FLOPS)]} {
  set cluster_types {}
  foreach {type count} {NAND2x1 4 NOR2x1 4 OR4x1 3 OR2x2 4 INVx1 3} {
    lappend cluster_types {*}[lrepeat $count $type]
  }
  foreach pattern $::env(SPARE_UPDATE_FLOPS) {
    set low {}
    foreach inst [flops_matching [list $pattern]] {
      set bit [flop_bit $inst]
      if {$bit >= 0 && $bit < $::env(SPARE_UPDATE_BITS)} {
        lappend low $inst
      }
    }
    if {![llength $low]} {
      error "no low update register bits ($pattern, below bit $::env(SPARE_UPDATE_BITS)) found"
    }
    # The cluster goes beside the medoid flop rather than at a centroid that may lie far from
    # every bit.
    lassign [medoid $low] x y
    set spot [nearest_free $x $y 3.0 1.7]
    if {![llength $spot]} {
      error "no room for the update cluster near $pattern"
    }
    lassign $spot x y
    set part [string map {* {} / _} $pattern]
    add_spares spare_update_$part $cluster_types $x $y 6
    puts "spares: update cluster $part of [llength $cluster_types] beside [llength $low] low bits, at ([format %.1f $x], [format %.1f $y])"
  }
}

# Output-stage flops
# Spare flops beside the first output-stage flops whose clock leaf is ungated.
if {[info exists ::env(SPARE_OUTPUT_FLOPS)]} {
  set clock_net [[$block findBTerm clk] getNet]
  set output_flops {}
  foreach pattern $::env(SPARE_OUTPUT_FLOPS) {
    foreach inst [flops_matching $pattern] {
      if {[[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend output_flops $inst
      }
    }
    if {[llength $output_flops]} break
  }
  if {![llength $output_flops]} {
    error "no flop of $::env(SPARE_OUTPUT_FLOPS) on the ungated clock"
  }
  lassign [centroid $output_flops] x y
  set spot [nearest_free $x $y 1.8 1.2]
  if {![llength $spot]} {
    error "no room for the output-stage spare flops"
  }
  lassign $spot x y
  add_spares spare_output [lrepeat 4 $flop_type] $x $y 4
  puts "spares: 4 output-stage flops at ([format %.1f $x], [format %.1f $y])"
}

# Uniform lattice
# Enough sets of one flop and one of each gate type to bring spares to SPARE_SHARE percent
# of every placed instance, on a lattice that leaves no 30 um tile of rows without a set.
set share [expr {$::env(SPARE_SHARE) / 100.0}]
set needed [expr {int(ceil($share * ($placed_before + 2) / (1 - $share)))}]
set per_set [llength $set_types]
set set_count [expr {int(ceil(double($needed - $spare_count) / $per_set))}]
set set_width 2.4
set set_height [expr {6 * $row_height}]

set pitch [expr {sqrt($core_width * $core_height / $set_count)}]
while 1 {
  set points {}
  for {set y [expr {$core_y + $pitch / 2}]} {$y < $core_y + $core_height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_x + $pitch / 2}]} {$x < $core_x + $core_width} {set x [expr {$x + $pitch}]} {
      if {[llength [nearest_free $x $y $set_width $set_height 3]]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $set_count} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}

set tile $::env(SPARE_TILE)
set covered {}
proc add_set {x y width height per_column} {
  global index set_types covered tile core_x core_y
  add_spares spare_set$index $set_types $x $y $per_column
  dict set covered [expr {int(($x + $width / 2 - $core_x) / $tile)}],[expr {int(($y + $height / 2 - $core_y) / $tile)}] 1
  incr index
}

set index 0
foreach point $points {
  lassign $point x y
  set spot [nearest_free $x $y $set_width $set_height 3]
  if {[llength $spot]} {
    add_set {*}$spot $set_width $set_height 6
  }
}

set tile_columns [expr {int(ceil($core_width / $tile))}]
set tile_rows [expr {int(ceil($core_height / $tile))}]
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    if {[dict exists $covered $column,$row]} continue
    set x0 [expr {$core_x + $column * $tile}]
    set y0 [expr {$core_y + $row * $tile}]
    set x1 [expr {min($x0 + $tile, $core_x + $core_width)}]
    set y1 [expr {min($y0 + $tile, $core_y + $core_height)}]
    if {![has_rows $x0 $y0 $x1 $y1]} continue
    # A narrow tile gets its set in one column.
    set found 0
    foreach {width height per_column} [list $set_width $set_height 6 1.8 [expr {11 * $row_height}] 11] {
      for {set y $y0} {$y + $height < $y1 && !$found} {set y [expr {$y + $row_height}]} {
        for {set x $x0} {$x + $width < $x1} {set x [expr {$x + 0.108}]} {
          lassign [snap $x $y] spot_x spot_y
          if {$spot_x >= $x0 && $spot_y >= $y0 && [is_free $spot_x $spot_y $width $height]} {
            add_set $spot_x $spot_y $width $height $per_column
            set found 1
            break
          }
        }
      }
      if {$found} break
    }
    if {!$found} {
      puts "spares: tile $column,$row has no room for a set"
    }
  }
}

set placed_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr placed_after
  }
}
puts [format "spares: %d sets on a %.1f um lattice, %d spares of %d placed instances (%.2f%%)" \
  $index $pitch $spare_count $placed_after [expr {100.0 * $spare_count / $placed_after}]]

save_stage 3_2_spares
