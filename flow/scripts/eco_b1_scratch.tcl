# Scratch sessions of the B1 route: the changed nets alone, with every other net held as special wiring

set platform $::env(FLOW_HOME)/platforms/asap7
set scratch $::env(B1_SCRATCH_DIR)
set step $::env(B1_SCRATCH_STEP)
if {$step ni {access route}} {
  error "eco_b1_scratch: B1_SCRATCH_STEP is $step, not access or route"
}

source $::env(PROJECT_ROOT)/flow/scripts/boxes.tcl

proc m1_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1"} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc read_changed {block} {
  set changed {}
  set handle [open $::env(B1_CHANGED_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_b1_scratch: changed net $name is not in the scratch design"
    }
    dict set changed $name 1
  }
  close $handle
  return $changed
}

# M1 shapes of A0's wiring on the changed nets, each with the pin it lands on
proc read_landings {} {
  set landings {}
  set handle [open $::env(B1_A0_LANDINGS)]
  while {[gets $handle line] >= 0} {
    lappend landings $line
  }
  close $handle
  return $landings
}

proc via12_pad {} {
  foreach box [[[ord::get_db_tech] findVia VIA12] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M1"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "eco_b1_scratch: VIA12 has no M1 box"
}

proc pad_at {x y} {
  lassign [via12_pad] x0 y0 x1 y1
  list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

if {$step eq "access"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  # The sign-off tool's closing notes (ECOs) report a router crash on held nets made special in a
  # database read from .odb, so the scratch design starts from the patched DEF.
  read_def $::env(B1_PATCHED_DEF)
  set block [ord::get_db_block]
  set changed [read_changed $block]

  # Held nets
  # Each shape of a held net's wire becomes a special box of the same net, so that the router
  # keeps it as a fixed shape and neither rips it up nor routes the net.
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  set held 0
  set boxes 0
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    incr held
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax] NONE
          }
          incr boxes
        }
      }
      odb::dbWire_destroy $wire
      incr wired
    }
    $net setSpecial
  }
  puts "eco_b1_scratch: held $held nets, $wired of them wired, as $boxes special boxes;\
    [dict size $changed] nets to route"

  # Global route
  # The global router takes clock nets from timing, so the libraries and the SDC are loaded to
  # keep the touched clock leaf on the clock layers. The guides are kept in the database.
  source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
  read_corner_libraries slow
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set started [clock seconds]
  global_route -congestion_report_file $scratch/congestion.rpt -verbose
  puts "eco_b1_scratch: global route took [expr {[clock seconds] - $started}] s"
  set started [clock seconds]
  pin_access -verbose 1
  puts "eco_b1_scratch: pin access took [expr {[clock seconds] - $started}] s"

  # Landing plan
  # Every cell with a pin on a changed net gets a pin access class of its own, so that its
  # access points can differ from those of the held cells of its kind. A pin that A0 landed on
  # lands there again and nowhere else, so that its VIA12 stays: the frozen check of sign-off
  # counts a VIA12 under M1 and takes a moved or removed one for a change of M1. The edits
  # (eco_b1.tcl) take no spare whose inputs get different nets where A0 lands two of them too
  # close on one M2 track. A pin that A0 never landed on may land at the router's own point if
  # the VIA12 pad lies inside the pin, or on an M2 track along an 18 nm wide bar of the pin if the
  # pad fits there. Pins of held nets keep the router's points. The access points themselves are
  # made by eco_b1_access.py, since dbAccessPoint_create takes its class as a uint32_t, which the
  # Tcl binding cannot pass.
  set pad [via12_pad]
  set pad_width [expr {[lindex $pad 2] - [lindex $pad 0]}]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]
  set landings {}
  foreach landing [read_landings] {
    lassign $landing net kind box owner
    dict lappend landings $owner $box
  }
  set next_class {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set class [$inst getPinAccessIdx]
    if {![dict exists $next_class $master] || [dict get $next_class $master] <= $class} {
      dict set next_class $master [expr {$class + 1}]
    }
  }
  set cells {}
  dict for {name flag} $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set plan [open $scratch/access_plan.txt w]
  set report [open $scratch/landing_points.txt w]
  set counts {a0 0 router 0 bar 0}
  dict for {name inst} $cells {
    lassign [$inst getLocation] left bottom
    set master [[$inst getMaster] getName]
    set class [dict get $next_class $master]
    dict incr next_class $master
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pins [m1_boxes $iterm]
      set points {}
      if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
        if {[llength [$mterm getMPins]] != 1} {
          error "eco_b1_scratch: $name/[$mterm getName] has [llength [$mterm getMPins]] ports"
        }
        set old {}
        if {[dict exists $landings [list $name [$mterm getName]]]} {
          set old [dict get $landings [list $name [$mterm getName]]]
        }
        set allowed [concat $pins $old]
        set free [expr {![llength $old]}]
        foreach box $old {
          lassign $box x0 y0 x1 y1
          lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] a0
        }
        if {$free} {
          foreach ap [$iterm getPrefAccessPoints] {
            lassign [$ap getPoint] x y
            set x [expr {$left + $x}]
            set y [expr {$bottom + $y}]
            if {[covered [pad_at $x $y] $allowed]} {
              lappend points [list $x $y] router
            }
          }
          foreach box $pins {
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 != $pad_width} continue
            set x [expr {($x0 + $x1) / 2}]
            foreach y $tracks {
              if {$y >= $y0 && $y <= $y1 && [covered [pad_at $x $y] $allowed]} {
                lappend points [list $x $y] bar
              }
            }
          }
        }
        set unique {}
        foreach {point kind} $points {
          if {![dict exists $unique $point]} {
            dict set unique $point $kind
            dict incr counts $kind
          }
        }
        if {![dict size $unique]} {
          error "eco_b1_scratch: $name/[$mterm getName] has no landing inside A0's M1"
        }
        puts $report "$name [$mterm getName] [$net getName]: $unique"
        set points [dict keys $unique]
      } else {
        foreach ap [$iterm getPrefAccessPoints] {
          lassign [$ap getPoint] x y
          lappend points [list [expr {$left + $x}] [expr {$bottom + $y}]]
        }
        # Every signal pin of a class needs at least one point, or the router's table of
        # classes would be short for this cell.
        if {![llength $points] && [llength $pins]} {
          lassign [lindex $pins 0] x0 y0 x1 y1
          lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
      # Points are kept relative to the lower left corner of the placed cell, in its orientation,
      # as the router keeps them for its classes.
      foreach point $points {
        lassign $point x y
        puts $plan [join [list $name [$mterm getName] $class [expr {$x - $left}] [expr {$y - $bottom}]] "\t"]
      }
    }
    puts $plan [join [list $name - $class] "\t"]
  }
  close $plan
  close $report
  puts "eco_b1_scratch: [dict size $cells] cells on changed nets, landing points: [dict get $counts a0] of\
    A0, [dict get $counts router] of the router inside the pin, [dict get $counts bar] on pin bars"

  write_db $scratch/access.odb
  exit
}

# Detailed route
# The access points are read from the database, so that the router's own pin access is skipped.
read_db $scratch/access_points.odb
set block [ord::get_db_block]
set changed [read_changed $block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Keep-outs from earlier rounds (eco_b1_route.tcl): obstructions in the scratch design alone
set keepouts 0
if {[info exists ::env(B1_KEEPOUTS)] && [file exists $::env(B1_KEEPOUTS)]} {
  set handle [open $::env(B1_KEEPOUTS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 5} {
      error "eco_b1_scratch: keep-out line not read: $line"
    }
    lassign $line name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "eco_b1_scratch: keep-out on unknown layer $name"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr keepouts
  }
  close $handle
}
puts "eco_b1_scratch: $keepouts keep-outs"
set started [clock seconds]
detailed_route -no_pin_access -output_drc $scratch/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
puts "eco_b1_scratch: detailed route took [expr {[clock seconds] - $started}] s"

# Violations
# Each violation in the router's report is listed with its sources. One that names a changed
# net, or names none, fails the stage. Others would lie between held shapes alone.
set violations {}
if {[file exists $scratch/drc.rpt]} {
  set handle [open $scratch/drc.rpt]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      lappend violations [list [string trim [string range $line 15 end]] {} {}]
    } elseif {[llength $violations] && [string match "srcs:*" $line]} {
      set sources [lmap word [lrange [regexp -all -inline {\S+} $line] 1 end] {regsub {^net:} $word ""}]
      lset violations end 1 $sources
    } elseif {[llength $violations] && [string match "bbox*" $line]} {
      lset violations end 2 $line
    }
  }
  close $handle
}
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
if {$markers != [llength $violations]} {
  error "eco_b1_scratch: the DRC report lists [llength $violations] violations, the markers $markers"
}
set on_changed 0
set out [open $scratch/drc_changed.txt w]
foreach violation $violations {
  lassign $violation kind sources place
  set hit [expr {![llength $sources]}]
  foreach name $sources {
    if {[dict exists $changed $name]} {
      set hit 1
    }
  }
  incr on_changed $hit
  puts $out "[expr {$hit ? "changed" : "held"}] $kind: [join $sources] $place"
}
close $out
puts "eco_b1_scratch: violations: $on_changed on changed nets,\
  [expr {[llength $violations] - $on_changed}] elsewhere"

# A0 extensions (eco_b1_route.tcl)
# Where the router check of an earlier round found a corner of a changed net's new metal too
# close to a held net's corner, and A0's own wiring of that net covered the gap, the A0 wire
# segment that covered it is added back to the net after the route: A0 held that metal clean
# against the held nets, which have not changed. The router check of the spliced lane judges it
# against the other changed nets. A segment that no longer touches the net's new metal on its
# layer is left out and counted.
set extended 0
set apart 0
if {[info exists ::env(B1_EXTENSIONS)] && [file exists $::env(B1_EXTENSIONS)]} {
  set encoder [odb::dbWireEncoder]
  set handle [open $::env(B1_EXTENSIONS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 6} {
      error "eco_b1_scratch: extension line not read: $line"
    }
    lassign $line name layer_name x0 y0 x1 y1
    if {![dict exists $changed $name]} {
      error "eco_b1_scratch: extension on $name, which is no changed net"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || $layer_name eq "M1"} {
      error "eco_b1_scratch: extension on layer $layer_name"
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    set box [list $x0 $y0 $x1 $y1]
    set touching 0
    if {$wire ne "NULL"} {
      foreach other [wire_boxes $wire $layer_name] {
        lassign $other a0 b0 a1 b1
        if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1 &&
            ($a0 < $x1 && $x0 < $a1 || $b0 < $y1 && $y0 < $b1)} {
          set touching 1
        }
      }
    }
    if {!$touching} {
      incr apart
      puts "eco_b1_scratch: extension of $name on $layer_name at $box does not touch its new metal, left out"
      continue
    }
    set width [$layer getWidth]
    if {$y1 - $y0 == $width && $x1 - $x0 > $width} {
      set mid [expr {($y0 + $y1) / 2}]
      set ends [list [expr {$x0 + $width / 2}] $mid [expr {$x1 - $width / 2}] $mid]
    } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width} {
      set mid [expr {($x0 + $x1) / 2}]
      set ends [list $mid [expr {$y0 + $width / 2}] $mid [expr {$y1 - $width / 2}]]
    } else {
      error "eco_b1_scratch: extension $box of $name is no wire of the default width on $layer_name"
    }
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [lindex $ends 0] [lindex $ends 1]
    $encoder addPoint [lindex $ends 2] [lindex $ends 3]
    $encoder end
    incr extended
  }
  close $handle
}
puts "eco_b1_scratch: A0 extensions: $extended added, $apart left out"

# New landings
# Every M1 shape of a changed net's new wire must lie inside its own pins and A0's landings.
set landings [read_landings]
set old_boxes [lmap landing $landings {lindex $landing 2}]
set new_m1 {}
set shapes 0
set outside 0
set out [open $scratch/landings_outside.txt w]
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins {*}[m1_boxes $iterm]
  }
  foreach box [wire_boxes $wire M1] {
    incr shapes
    dict lappend new_m1 $name $box
    set near [lmap other [concat $pins $old_boxes] {expr {[overlaps $box $other] ? $other : [continue]}}]
    if {![covered $box $near]} {
      incr outside
      puts $out "$name $box"
    }
  }
}
close $out
puts "eco_b1_scratch: new landings: $shapes M1 shapes on changed nets, $outside outside A0's M1"

# Old landings
# Every A0 landing keeps its VIA12 on the net that its pin carries now. A routed net lands there,
# as the access plan offers such a pin no other point. A pin whose net has no other pin left gets
# no wire from the router, so its A0 VIA12 goes back with an M2 pad of the layer's minimum area.
# Any landing that the new wiring misses fails the stage.
proc via12_points {wire} {
  set points {}
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq "VIA12"} {
        lappend points [$shape getViaXY]
      }
    }
  }
  return $points
}

set encoder [odb::dbWireEncoder]
set via12 [[ord::get_db_tech] findVia VIA12]
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
set units [$block getDbUnitsPerMicron]
set m2_width [$m2 getWidth]
set reach [expr {int(ceil(([$m2 getArea] * $units * $units / $m2_width - $m2_width) / 2.0))}]
set kept 0
set restored 0
set elsewhere 0
set out [open $scratch/landings_old.txt w]
foreach landing $landings {
  lassign $landing old_net kind box owner
  lassign $owner inst_name mterm_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $mterm_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $old_net]
  }
  set name [$net getName]
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[pad_at $x $y] ne $box} {
    error "eco_b1_scratch: the A0 landing $box of $old_net is no VIA12 pad"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [list $x $y] in [via12_points $wire]} {
    incr kept
    continue
  }
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m2 ROUTED
    $encoder addPoint [expr {$x - $reach}] $y
    $encoder addPoint [expr {$x + $reach}] $y
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
    $encoder end
    incr restored
    puts $out "restored $name $box, A0 $kind of $old_net on $inst_name/$mterm_name"
    continue
  }
  incr elsewhere
  puts $out "elsewhere $name $box, A0 $kind of $old_net on $inst_name/$mterm_name"
}
close $out
puts "eco_b1_scratch: old landings: [llength $landings], $kept with their VIA12 in the new wiring,\
  $restored restored on nets without other pins, $elsewhere landed elsewhere"

write_db $scratch/routed.odb
write_def $scratch/routed.def

if {$on_changed} {
  error "eco_b1_scratch: $on_changed violations on changed nets, see $scratch/drc_changed.txt"
}
if {$outside} {
  error "eco_b1_scratch: $outside new M1 shapes outside A0's M1, see $scratch/landings_outside.txt"
}
if {$elsewhere} {
  error "eco_b1_scratch: $elsewhere A0 landings left without their VIA12, see $scratch/landings_old.txt"
}
