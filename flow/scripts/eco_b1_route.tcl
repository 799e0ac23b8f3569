# B1 on the routed lane: the spare edits, then a route of the changed nets alone

set ::b1_edits_only 1
source $::env(PROJECT_ROOT)/flow/scripts/eco_b1.tcl
source $::env(PROJECT_ROOT)/flow/scripts/boxes.tcl

set threads $::env(NUM_CORES)
set scripts $::env(PROJECT_ROOT)/flow/scripts
set logs $::env(LOG_DIR)
set scratch $::env(WORK_HOME)/scratch
file mkdir $scratch $logs

proc say {text} {
  puts "eco_b1_route: $text"
}

proc run {log args} {
  say "running [file tail [lindex $args 0]], log $log"
  exec {*}$args |& tee $log >@ stdout
}

# Patched lane
set changed [lsort [dict keys $touched]]
set handle [open $results/b1_changed_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
write_def $results/b1_patched.def

# A0 as the same writer prints it, for the comparison of held nets
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(B1_BASE_ODB)
set base_block [[$base_db getChip] getBlock]
odb::write_def $base_block $results/a0.def

# A0 landings
# Every M1 shape of A0's wiring on a changed net is listed with the pin it lies on, so that the
# scratch route can land inside A0's M1 and keep the old landings.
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

set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set handle [open $results/b1_a0_landings.txt w]
set landings 0
foreach name $changed {
  set net [$base_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [m1_boxes $iterm]
  }
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      set kind wire
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        set kind [$via getName]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M1"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M1"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        set owner {}
        dict for {pin rects} $pins {
          foreach rect $rects {
            lassign $box ax0 ay0 ax1 ay1
            lassign $rect bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
              set owner $pin
            }
          }
        }
        if {$owner eq ""} {
          error "eco_b1_route: A0's M1 $kind at $box on $name lies on none of its pins"
        }
        puts $handle [list $name $kind $box $owner]
        incr landings
      }
    }
  }
}
close $handle
say "A0 has $landings M1 shapes on the changed nets"

# A0 wire segments of the changed nets above M1, by net and layer, for the extensions of the
# rounds below
set a0_segments {}
foreach name $changed {
  set net [$base_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] eq "M1"} continue
      dict lappend a0_segments [list $name [[$shape getTechLayer] getName]] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
odb::dbDatabase_destroy $base_db

# Scratch route
# Three sessions: the held nets, global route and pin access with the landing plan, then the
# plan's access points (made in Python), then the detailed route with the landing checks.
set ::env(B1_PATCHED_DEF) $results/b1_patched.def
set ::env(B1_CHANGED_NETS) $results/b1_changed_nets.txt
set ::env(B1_A0_LANDINGS) $results/b1_a0_landings.txt
set ::env(B1_SCRATCH_DIR) $scratch
set started [clock seconds]
set ::env(B1_SCRATCH_STEP) access
run $logs/eco_b1_scratch_access.log openroad -threads $threads -no_init -no_splash -exit \
  $scripts/eco_b1_scratch.tcl
run $logs/eco_b1_access.log openroad -python -threads $threads -no_init -no_splash -exit \
  $scripts/eco_b1_access.py
# Rounds of the route
# The scratch route sees no corner spacing between its wires and the held nets' special boxes:
# on the signed-off lane it reported no violation where the spliced lane's checker then found
# five corner-spacing findings on changed nets, and the deck two of them (M2.S.6 and M3.S.6,
# corners 19.7 nm apart against 20). With A0's landings kept it also missed end-of-line rules
# against held wires. So each corner-spacing finding on a changed net, and each other violation
# between a changed net and another net, becomes a keep-out for the next scratch route: an
# obstruction on its layer over the finding's box grown by 10 nm on each side, which the router
# keeps its spacing from. The route, splice and check repeat until no such finding is left or
# B1_ROUTE_ROUNDS rounds have run; corner findings left after the last round go to the deck as
# before, and any other violation on a changed net fails the stage.
set rounds [expr {[info exists ::env(B1_ROUTE_ROUNDS)] ? $::env(B1_ROUTE_ROUNDS) : 4}]
set growth 10
set keepouts $scratch/keepouts.txt
file delete $keepouts
set ::env(B1_KEEPOUTS) $keepouts
# A keep-out cannot serve where the changed net's corner is the M2 pad of an A0 landing, which
# the route keeps in place: the obstruction then touches the pad. Where A0's own wiring of the
# changed net on that layer touches the finding's box (grown by one unit), A0 ran that net's metal
# past the corner, and those A0 segments are added back to the net after the next route instead
# (eco_b1_scratch.tcl, A0 extensions); a finding that recurs with its extension in place becomes
# a keep-out.
set extensions $scratch/extensions.txt
file delete $extensions
set ::env(B1_EXTENSIONS) $extensions
set extended {}
# Router DRC of the changed nets
# The router's checker runs over the pins of the changed nets, padded by 1 um, in the spliced
# lane. Overlapping regions are merged first. A violation that
# names a changed net, or names none, fails the check, with two kinds set apart:
# - corner spacing (two convex corners under 20 nm apart). The checker finds that kind between
#   held nets in A0 itself, which passes the sign-off deck, so it is stricter there than the
#   deck. Corner-spacing findings on changed nets are listed in the report and left to the
#   sign-off DRC run on the B1 GDS, which must pass.
# - a finding that names one net and lies on or inside that net's own metal on its layer. The
#   checker measures end-of-line keep-out and spacing between the pads of two vias of one net
#   that a short wire joins, where the layer holds one merged shape and no space. A0 shows the
#   same findings on held nets, for example between the two VIA23 pads of spare_set196_tie_lo
#   at x 55.88 um (the third closure lane, router check over the same region), and passes the
#   sign-off deck. On B1 the net update_q[11] had such a finding between its VIA23 and VIA34
#   pads, 20 nm apart on one M3 wire. Each finding so set apart is listed, and the rule is tried
#   on the finding's box moved 0.2 um off the net's metal, where it must not hold, so that a
#   real space is never taken for one.
proc net_metal {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [wire_boxes $wire $layer]
}

# A box of zero width or height is an edge: it lies on the metal when the metal covers one side
# of it, a unit wide.
proc on_metal {box metal} {
  lassign $box x0 y0 x1 y1
  set xs [expr {$x0 == $x1 ? [list [list [expr {$x0 - 1}] $x0] [list $x0 [expr {$x0 + 1}]]] : [list [list $x0 $x1]]}]
  set ys [expr {$y0 == $y1 ? [list [list [expr {$y0 - 1}] $y0] [list $y0 [expr {$y0 + 1}]]] : [list [list $y0 $y1]]}]
  foreach xr $xs {
    foreach yr $ys {
      if {[covered [list [lindex $xr 0] [lindex $yr 0] [lindex $xr 1] [lindex $yr 1]] $metal]} {
        return 1
      }
    }
  }
  return 0
}
set regions {}
foreach name $changed {
  set box {}
  foreach iterm [[$block findNet $name] getITerms] {
    set rect [$iterm getBBox]
    set edges [list [expr {[$rect xMin] - 1000}] [expr {[$rect yMin] - 1000}] \
      [expr {[$rect xMax] + 1000}] [expr {[$rect yMax] + 1000}]]
    if {![llength $box]} {
      set box $edges
    }
    lassign $box x0 y0 x1 y1
    lassign $edges a0 b0 a1 b1
    set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  if {[llength $box]} {
    lappend regions $box
  }
}
set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $next]} {incr index} {
      lassign [lindex $next $index] a0 b0 a1 b1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset next $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
          [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend next $box
    }
  }
  set regions $next
}
set started [clock seconds]
for {set round 1} {1} {incr round} {
  set ::env(B1_SCRATCH_STEP) route
  run $logs/eco_b1_scratch_$round.log openroad -threads $threads -no_init -no_splash -exit $scripts/eco_b1_scratch.tcl

  # Splice
  # Wires of the changed nets are appended from the scratch database. Their data names layers by
  # number, so both technologies must list the same layers in the same order.
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $scratch/routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
  if {$layers ne [lmap layer [[$routed_db getTech] getLayers] {$layer getName}]} {
    error "eco_b1_route: the scratch technology orders its layers differently"
  }
  set spliced 0
  foreach name $changed {
    set net [$block findNet $name]
    set source [$routed_block findNet $name]
    if {$source eq "NULL"} {
      error "eco_b1_route: $name is missing from the scratch route"
    }
    if {[$net getWire] ne "NULL"} {
      if {$round == 1} {
        error "eco_b1_route: $name still has a wire of its own"
      }
      odb::dbWire_destroy [$net getWire]
    }
    set routed [$source getWire]
    if {$routed eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco_b1_route: $name has no wire after the scratch route"
      }
      continue
    }
    [odb::dbWire_create $net] append $routed
    incr spliced
  }
  odb::dbDatabase_destroy $routed_db
  say "spliced the wires of $spliced of [llength $changed] changed nets"
  if {![design_is_routed]} {
    error "eco_b1_route: the spliced lane has unrouted nets"
  }

  # The router's checker keeps the design that it read at its first call in a session, so a
  # second round checked in this session would read the first round's wires (on the signed-off
  # lane it read the same five findings in rounds 2 and 3, where sign-off's routing check then
  # found two others). Each round's spliced lane is written and checked in a session of its own.
  set checking [clock seconds]
  write_db $scratch/spliced_$round.odb
  set handle [open $scratch/check_$round.tcl w]
  puts $handle [list read_db $scratch/spliced_$round.odb]
  puts $handle [list set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)]
  set index 0
  foreach box $regions {
    incr index
    file delete $scratch/check_drc_${round}_$index.rpt
    puts $handle [list drt::check_drc -box $box -output_file $scratch/check_drc_${round}_$index.rpt]
  }
  close $handle
  run $logs/eco_b1_check_$round.log openroad -threads $threads -no_init -no_splash -exit \
    $scratch/check_$round.tcl
  set corner_places {}
  set extend_places {}
  set on_changed 0
  set corners 0
  set own 0
  set elsewhere 0
  set out [open $reports/b1_changed_drc_$round.txt w]
  set index 0
  set listed 0
  set units [$block getDbUnitsPerMicron]
  foreach box $regions {
    incr index
    if {![file exists $scratch/check_drc_${round}_$index.rpt]} {
      error "eco_b1_route: the router check of round $round wrote no report for region $index"
    }
    set handle [open $scratch/check_drc_${round}_$index.rpt]
    set kind ""
    set sources {}
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        set kind [string trim [string range $line 15 end]]
        set sources {}
        incr listed
      } elseif {[string match "srcs:*" $line]} {
        set sources [lrange [regexp -all -inline {\S+} $line] 1 end]
      } elseif {[string match "bbox*" $line]} {
        if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
            -> x0 y0 x1 y1 layer]} {
          error "eco_b1_route: router DRC line not read: $line"
        }
        set place [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
        set names [lmap word $sources {regsub {^net:} $word ""}]
        set hit [expr {![llength $names]}]
        foreach name $names {
          if {$name in $changed} {
            set hit 1
          }
        }
        set corner [string match -nocase "*corner*spacing*" $kind]
        set inside 0
        if {$hit && !$corner && [llength $sources] == 1 && [string match "net:*" [lindex $sources 0]]} {
          set metal [net_metal [$block findNet [lindex $names 0]] $layer]
          set inside [on_metal $place $metal]
          lassign $place p0 q0 p1 q1
          set shifted 0
          foreach dx {-200 0 200} {
            foreach dy {-200 0 200} {
              if {$dx == 0 && $dy == 0} continue
              set moved [list [expr {$p0 + $dx}] [expr {$q0 + $dy}] [expr {$p1 + $dx}] [expr {$q1 + $dy}]]
              if {![on_metal $moved $metal]} {
                set shifted 1
              }
            }
          }
          if {$inside && !$shifted} {
            error "eco_b1_route: the own-metal rule holds for every box 0.2 um round $place of [lindex $names 0]"
          }
        }
        incr on_changed [expr {$hit && !$corner && !$inside}]
        if {$hit && !$corner && !$inside && [llength $names] > 1} {
          lappend corner_places [list $layer {*}$place]
        }
        incr corners [expr {$hit && $corner}]
        if {$hit && $corner} {
          set cover {}
          lassign $place p0 q0 p1 q1
          set near [list [expr {$p0 - 1}] [expr {$q0 - 1}] [expr {$p1 + 1}] [expr {$q1 + 1}]]
          foreach name $names {
            if {$name ni $changed || ![dict exists $a0_segments [list $name $layer]]} continue
            set over [lmap segment [dict get $a0_segments [list $name $layer]] \
              {expr {[overlaps $segment $near] ? $segment : [continue]}}]
            if {[llength $over] && ![dict exists $extended [list $name $layer $place]]} {
              set cover [list $name $over]
            }
          }
          if {[llength $cover]} {
            lappend extend_places [list [lindex $cover 0] $layer $place [lindex $cover 1]]
          } else {
            lappend corner_places [list $layer {*}$place]
          }
        }
        incr own [expr {$hit && !$corner && $inside}]
        incr elsewhere [expr {!$hit}]
        set verdict [expr {!$hit ? "held" : ($corner ? "changed, left to the deck" : ($inside ? "changed, on its own metal" : "changed"))}]
        puts $out "$verdict $kind: [join $names] at [join $place { }] on $layer (region $box)"
      }
    }
    close $handle
  }
  close $out
  say "round $round: router DRC over [llength $regions] regions took [expr {[clock seconds] - $checking}] s:\
    $on_changed violations on changed nets, $corners corner-spacing findings on changed nets left to\
    the sign-off deck, $own findings on changed nets inside their own metal, $elsewhere elsewhere"

  set corner_places [lsort -unique $corner_places]
  if {(![llength $corner_places] && ![llength $extend_places]) || $round == $rounds} {
    break
  }
  set handle [open $keepouts a]
  foreach place $corner_places {
    lassign $place layer x0 y0 x1 y1
    puts $handle [list $layer [expr {$x0 - $growth}] [expr {$y0 - $growth}] [expr {$x1 + $growth}] [expr {$y1 + $growth}]]
  }
  close $handle
  set handle [open $extensions a]
  foreach extension $extend_places {
    lassign $extension name layer place segments
    dict set extended [list $name $layer $place] 1
    foreach segment [lsort -unique $segments] {
      puts $handle [list $name $layer {*}$segment]
    }
  }
  close $handle
  say "round $round: of the corner-spacing findings on changed nets, [llength $corner_places] become keep-outs\
    and [llength $extend_places] A0 extensions for the next route"
}
say "scratch sessions and checks took [expr {[clock seconds] - $started}] s in $round rounds"
file copy -force $reports/b1_changed_drc_$round.txt $reports/b1_changed_drc.txt

write_db $results/b1.odb
write_def $results/b1.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/b1.v

# Checks
# A failed check is held until timing has run, so that its figures are there to read.
set failed {}
proc check {name log args} {
  global failed
  if {[catch {run $log {*}$args}]} {
    lappend failed $name
    say "$name failed, see $log"
  }
}
check "held wiring" $logs/eco_b1_nets.log tclsh $scripts/eco_b1_nets.tcl --a-def $results/a0.def \
  --b-def $results/b1.def --changed $results/b1_changed_nets.txt --routed $scratch/routed.def \
  --report $reports/b1_nets.txt
check "M1 and base layers" $logs/eco_b1_layers.log $::env(PYTHON_EXE) \
  $::env(PROJECT_ROOT)/eco/b1_layers.py --a-def $results/a0.def --b-def $results/b1.def \
  --work $scratch/layers --report $reports/b1_layers.txt --threads $threads

# Router DRC verdict, from the last round
if {$on_changed || $listed != $on_changed + $corners + $own + $elsewhere} {
  lappend failed "router DRC of the changed nets"
  say "router DRC of the changed nets failed, see $reports/b1_changed_drc.txt"
}

# Timing
# One corner a session, as the timing views are written. The slow session extracts the SPEF
# with OpenRCX, as the final stage does, when it finds none, so an old one is removed first.
# The pins named are the flag flop's inputs and the scan input after it.
file delete $results/b1.spef
set ::env(B1_ODB) $results/b1.odb
set ::env(B1_SPEF) $results/b1.spef
set ::env(B1_PINS) [list [$flag_flop getName]/D [$flag_flop getName]/SI [$following getName]/SI]
foreach corner {slow fast} {
  set ::env(B1_CORNER) $corner
  run $logs/b1_timing_$corner.log openroad -threads $threads -no_init -no_splash -exit \
    $::env(PROJECT_ROOT)/eco/b1_timing.tcl
}
check "patch slack" $logs/b1_patch_slack.log python3 $::env(PROJECT_ROOT)/scripts/check_targets.py \
  b1_patch_slack --report $reports/b1_patch_slack.txt

if {[llength $failed]} {
  error "eco_b1_route: failed: [join $failed {, }]"
}
puts "stage b1 written"
