# B1 metal-only change of the routed lane, built from spares already placed

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $::env(B1_BASE_ODB)
set block [ord::get_db_block]
set log [open $reports/eco_b1.txt w]

proc note {text} {
  global log
  puts $log $text
  puts "eco_b1: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# Net of the true value of a register: the output of the inverter on its QN. Synthesis put
# one on every register that has a load, and kept it on the update bits that have none.
proc true_net {flop_name} {
  set flop [find_inst $flop_name]
  foreach iterm [[pin_net $flop QN] getITerms] {
    set load [$iterm getInst]
    if {[string match INV* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
      set net [[$load findITerm Y] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "$flop_name has no inverter on its QN"
}

# Every net whose pins change is rerouted, the tie nets that lose a spare included.
set touched {}

# Spares and their tie nets are dont_touch, which odb enforces on every edit. The mark is
# lifted for the edit and put back afterwards.
proc hook {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    lappend held $old
  }
  set marked [lmap object $held {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $marked {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  dict set touched [$net getName] $net
}

# Spares
# A spare is free while every input sits on a spare tie net and its output is open.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set used {}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A0 landings of a spare's inputs
# A0 lands the inputs of a spare on its tie net with VIA12 cuts, and B1 keeps every such cut, on
# the net that the pin carries now, so that the V1 and M1 masks keep A0's shapes under each pin.
# Where two inputs' cuts sit on one M2 track closer than the pad length (28 nm) plus the
# end-to-end spacing (31 nm), their M2 pads cannot belong to different nets: A0 lands the four
# inputs of a spare OR4 so, 54 nm apart (a route that kept those cuts left 29 M2 violations). A
# spare whose inputs get more than one net must have its inputs' cuts at least 100 nm apart on
# any one track.
proc input_cuts {inst} {
  set cuts {}
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1"} {
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    $walker begin [[$iterm getNet] getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[$shape getTechVia] getName] ne "VIA12"} continue
        lassign [$shape getViaXY] x y
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend cuts [list [[$iterm getMTerm] getName] $x $y]
            break
          }
        }
      }
    }
  }
  return $cuts
}

proc cuts_apart {inst} {
  set cuts [input_cuts $inst]
  foreach first $cuts {
    foreach second $cuts {
      lassign $first pin_a xa ya
      lassign $second pin_b xb yb
      if {$pin_a ne $pin_b && $ya == $yb && abs($xa - $xb) < 100} {
        return 0
      }
    }
  }
  return 1
}

set passed {}
proc take_spare {type x y {nets 1}} {
  global spares used passed
  set best ""
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_L" || [dict exists $used [$inst getName]]} continue
    if {![is_free $inst]} continue
    if {$nets > 1 && ![cuts_apart $inst]} {
      if {![dict exists $passed [$inst getName]]} {
        dict set passed [$inst getName] 1
        note "$type [$inst getName] passed over: A0 lands two of its inputs on one M2 track under 100 nm apart"
      }
      continue
    }
    lassign [place_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no free $type spare left"
  }
  set inst [lindex $best 1]
  dict set used [$inst getName] $type
  return $inst
}

# Takes the free spare of a type nearest to the mean of the given places, or of the drivers of
# its inputs, ties its inputs to the given nets, and returns its new output net.
proc gate {change type inputs output {places {}}} {
  global block gates
  if {![llength $places]} {
    foreach {pin net} $inputs {
      lappend places [place_of [driver_of $net]]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set nets [llength [lsort -unique [lmap {pin net} $inputs {set net}]]]
  set inst [take_spare $type [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}] $nets]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set net [odb::dbNet_create $block $output]
  hook $inst Y $net
  dict lappend gates $change [$inst getName]
  note [format "%-9s %-8s %-28s (%.2f, %.2f) -> %s" $change $type [$inst getName] {*}[place_of $inst] $output]
  return $net
}

set gates {}

# The route of the changed nets alone (eco_b1_route.tcl) sources this file for the edits and
# routes in a scratch session of its own, so it needs no incremental global route here.
set edits_only [info exists ::b1_edits_only]
if {!$edits_only} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Truncate rounding
# Bit 0 of each truncate register takes update[12] through its reset AND. That input moves to
# the OR of update[12:0], built of two-input gates in four levels: six NOR2 on the pairs of
# update[11:0], three NAND2 that give the OR of each four bits, a NOR2 on the first two of those
# and a NOR2 on the third and update[12], and a NAND2 that joins them. No spare OR4 is used: A0
# lands the four inputs of each along one M2 track, where four nets cannot keep A0's cuts.
foreach part {i q} {
  set truncate [find_inst "u_lattice/truncate_${part}\\\[0\\\]\$_SDFF_PN0_"]
  set reset_and [driver_of [pin_net $truncate D]]
  set update {}
  for {set bit 0} {$bit <= 12} {incr bit} {
    lappend update [true_net "u_lattice/u_cmul/update_${part}\\\[$bit\\\]\$_SDFF_PN0_"]
  }
  set top_pin ""
  foreach iterm [$reset_and getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [lindex $update 12]} {
      set top_pin [[$iterm getMTerm] getName]
    }
  }
  if {$top_pin eq ""} {
    error "the gate in front of truncate_${part}\[0\] does not read update_${part}\[12\]"
  }
  set name b1_round_$part
  set pairs {}
  for {set pair 0} {$pair < 6} {incr pair} {
    lappend pairs [gate round NOR2x1 [list A [lindex $update [expr {2 * $pair}]] \
      B [lindex $update [expr {2 * $pair + 1}]]] ${name}_none_pair$pair]
  }
  set fours {}
  for {set four 0} {$four < 3} {incr four} {
    lappend fours [gate round NAND2x1 [list A [lindex $pairs [expr {2 * $four}]] \
      B [lindex $pairs [expr {2 * $four + 1}]]] ${name}_any_four$four]
  }
  set none_low [gate round NOR2x1 [list A [lindex $fours 0] B [lindex $fours 1]] ${name}_none_low]
  set none_high [gate round NOR2x1 [list A [lindex $fours 2] B [lindex $update 12]] ${name}_none_high]
  set places [list [place_of [driver_of $none_low]] [place_of $reset_and] [place_of $reset_and]]
  set sticky [gate round NAND2x1 [list A $none_low B $none_high] ${name}_lsb $places]
  hook $reset_and $top_pin $sticky
  note "round     [$reset_and getName]/$top_pin now reads ${name}_lsb"
}

# Output clip flag
# The flag flop holds the inverse of the flag, so that its QN is the flag itself:
#   QN' = rst & (event | (flag & !status_word)),  status[3] = flag | event
# with event = out_valid & clip. The status word is decoded again from the ring input register
# rather than taken from an internal net of synthesis.
set tie [find_inst u_ring_node/u_clip_flag_tie]
set status_net [pin_net $tie L]
set status_load ""
foreach iterm [$status_net getITerms] {
  if {[$iterm isInputSignal]} {
    set status_load [$iterm getInst]
  }
}
if {$status_load eq ""} {
  error "status bit 3 has no load"
}
lassign [place_of $status_load] x y
set flag_flop [take_spare SDFHx1 $x $y]
dict lappend gates flag [$flag_flop getName]
lassign [place_of $flag_flop] flop_x flop_y
note [format "%-9s %-8s %-28s (%.2f, %.2f)" flag SDFHx1 [$flag_flop getName] $flop_x $flop_y]

set flag [odb::dbNet_create $block b1_clip_flag]
hook $flag_flop QN $flag
set reset_low [pin_net [find_inst {u_ring_node/local_rst_n$_DFF_P_}] QN]
set valid [true_net {ring_in_valid_q$_SDFF_PN0_}]
set command_1 [true_net {ring_in_data_q\[27\]$_SDFF_PN0_}]
set command_0 [true_net {ring_in_data_q\[26\]$_SDFF_PN0_}]
set out_valid [true_net {u_lane_out/out_valid$_SDFF_PN0_}]
set clip [true_net {u_lane_out/clip$_SDFFE_PN0P_}]

# The event gate sits at the output stage, so that one net crosses to the ring node.
set event [gate flag AND2x2 [list A $out_valid B $clip] b1_clip_event]
set here [list [list $flop_x $flop_y]]
set command_other [gate flag NAND2x1 [list A $valid B $command_1] b1_not_status_or_write $here]
set not_status [gate flag OR2x2 [list A $command_0 B $command_other] b1_not_status $here]
set clear [gate flag AOI21x1 [list A1 $flag A2 $not_status B $event] b1_clip_clear $here]
set next [gate flag OR2x2 [list A $reset_low B $clear] b1_clip_next $here]
hook $flag_flop D $next

# Status bit 3 moves off the tie cell, which stays in place on its own net with no load.
set report_net [gate flag OR2x2 [list A $flag B $event] b1_clip_status [list [list $x $y]]]
foreach iterm [$status_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    hook $inst $pin $report_net
    note "flag      [$inst getName]/$pin now reads b1_clip_status"
  }
}
dict set touched [$status_net getName] $status_net

# Clock and scan
# The flop joins the clock leaf and chain of the nearest flop on an ungated leaf, right after
# it. SDFHx1 has QN only, so the chain gains one inversion, which the chain report counts.
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set neighbour ""
foreach inst [instances_of SDFH*] {
  if {[string match spare_* [$inst getName]]} continue
  lassign [place_of $inst] other_x other_y
  set distance [expr {abs($other_x - $flop_x) + abs($other_y - $flop_y)}]
  if {$neighbour ne "" && $distance >= [lindex $neighbour 0]} continue
  if {![ungated [pin_net $inst CLK]] || [scan_load [pin_net $inst QN]] eq ""} continue
  set neighbour [list $distance $inst]
}
if {$neighbour eq ""} {
  error "no chain flop on an ungated leaf"
}
set previous [lindex $neighbour 1]
set following [scan_load [pin_net $previous QN]]
hook $flag_flop CLK [pin_net $previous CLK]
hook $flag_flop SE [pin_net $previous SE]
hook $flag_flop SI [pin_net $previous QN]
hook $following SI $flag
note [format "scan      %s after %s (%.1f um away, clock %s), before %s" [$flag_flop getName] \
  [$previous getName] [lindex $neighbour 0] [[pin_net $previous CLK] getName] [$following getName]]

# Chain of the new flop, walked back from each scan_out port to its scan_in port
proc scan_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return [list [$bterm getName] $flops $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "the chain of $port is broken at [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [$driver getName]
      incr inversions
      set net [pin_net $driver SI]
    } else {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [pin_net $driver A]
    }
  }
}

set chain_found 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_out* $port]} continue
  lassign [scan_chain $port] source flops inversions
  if {[lsearch -exact $flops [$flag_flop getName]] >= 0} {
    note "scan      $source to $port: [llength $flops] flops, $inversions inversions, [expr {$inversions % 2 ? "inverting" : "true"}] (A0 had one flop and one inversion fewer)"
    set chain_found 1
  }
}
if {!$chain_found} {
  error "[$flag_flop getName] is on no chain from scan_in to scan_out"
}

foreach change {round flag} {
  note "gates     $change: [llength [dict get $gates $change]] cells"
}

# Routing
# Wires of every touched net go, so that the router reconnects them from the new pins.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "routing   [dict size $touched] nets touched, $rerouted of them had wires"
if {$edits_only} {
  close $log
  return
}
global_route -end_incremental -congestion_report_file $reports/eco_b1_congestion.rpt

# A database that has no detailed routing yet gets the global routes only.
set detailed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set detailed 1
    break
  }
}
if {$detailed} {
  detailed_route -output_drc $reports/eco_b1_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -drc_report_iter_step 10 -verbose 1
} else {
  note "routing   the base has no detailed routing, so the change is globally routed only"
}

close $log

write_db $results/b1.odb
write_def $results/b1.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/b1.v
puts "stage b1 written"
