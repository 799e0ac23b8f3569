# Compares the B1 database with A0: cells, places, sizes and pin connections

set a_db [odb::dbDatabase_create]
odb::read_db $a_db $::env(B1_BASE_ODB)
set b_db [odb::dbDatabase_create]
odb::read_db $b_db $::env(B1_ODB)
set a_block [[$a_db getChip] getBlock]
set b_block [[$b_db getChip] getBlock]
set out [open $::env(B1_COMPARE_REPORT) w]

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# Cells
set added {}
set removed {}
set resized {}
set moved {}
set rewired {}
foreach b_inst [$b_block getInsts] {
  if {[$a_block findInst [$b_inst getName]] eq "NULL"} {
    lappend added [$b_inst getName]
  }
}
foreach a_inst [$a_block getInsts] {
  set name [$a_inst getName]
  set b_inst [$b_block findInst $name]
  if {$b_inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[[$a_inst getMaster] getName] ne [[$b_inst getMaster] getName]} {
    lappend resized "$name [[$a_inst getMaster] getName] [[$b_inst getMaster] getName]"
  }
  if {[$a_inst getLocation] ne [$b_inst getLocation] || [$a_inst getOrient] ne [$b_inst getOrient]
      || [$a_inst getPlacementStatus] ne [$b_inst getPlacementStatus]} {
    lappend moved "$name [$a_inst getLocation] [$a_inst getOrient] [$a_inst getPlacementStatus] ->\
      [$b_inst getLocation] [$b_inst getOrient] [$b_inst getPlacementStatus]"
  }
  foreach a_iterm [$a_inst getITerms] {
    set pin [[$a_iterm getMTerm] getName]
    set a_net [net_name $a_iterm]
    set b_net [net_name [$b_inst findITerm $pin]]
    if {$a_net ne $b_net} {
      lappend rewired "$name/$pin $a_net -> $b_net"
    }
  }
}

# Routing
# A net counts as rerouted when its wire length or bounding box differs.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "none"
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return "[$wire getLength] empty"
  }
  return "[$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set rerouted {}
set special_changed {}
foreach b_net [$b_block getNets] {
  set a_net [$a_block findNet [$b_net getName]]
  if {$a_net eq "NULL"} {
    lappend rerouted "[$b_net getName] (new)"
    continue
  }
  if {[$b_net isSpecial]} {
    set a_boxes [llength [lmap swire [$a_net getSWires] {$swire getWires}]]
    set b_boxes [llength [lmap swire [$b_net getSWires] {$swire getWires}]]
    if {$a_boxes != $b_boxes} {
      lappend special_changed [$b_net getName]
    }
  }
  if {[wire_key $a_net] ne [wire_key $b_net]} {
    lappend rerouted [$b_net getName]
  }
}

puts $out "A0 $::env(B1_BASE_ODB): [llength [$a_block getInsts]] instances, [llength [$a_block getNets]] nets"
puts $out "B1 $::env(B1_ODB): [llength [$b_block getInsts]] instances, [llength [$b_block getNets]] nets"
foreach {title items} [list added $added removed $removed resized $resized moved $moved \
    "pins rewired" $rewired "nets rerouted" $rerouted "special nets changed" $special_changed] {
  puts $out ""
  puts $out "$title: [llength $items]"
  foreach item $items {
    puts $out "  $item"
  }
}
close $out
puts "b1_compare: added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved], pins rewired [llength $rewired], nets rerouted [llength $rerouted]"
