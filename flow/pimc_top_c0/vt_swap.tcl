# Vt swaps after the route, on the post-route stage's extracted wires. Sourced at the end of
# eco_repair.tcl, once 5_3_eco is written.

set target 5
lassign [standing "routed:"] setup hold electrical
if {$setup >= $target} {
  exit
}
set flavour {}
foreach inst [$block getInsts] {
  dict set flavour [$inst getName] [[$inst getMaster] getName]
}
set vt_pattern {_ASAP7_75t_(L|R|SL)$}

# The resizer's Vt repair
# It also sizes cells up, which would need placement and routing again, so those changes are
# undone and only swaps between flavours of one cell are kept.
if {[catch {repair_timing -setup -setup_margin $target -sequence "vt_swap" -skip_pin_swap} message]} {
  puts "c0_eco: the Vt repair stopped: $message"
}
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $flavour $name]} {
    error "c0_eco: the Vt repair added $name"
  }
  set original [dict get $flavour $name]
  set master [[$inst getMaster] getName]
  if {$original ne $master && [regsub $vt_pattern $original {}] ne [regsub $vt_pattern $master {}]} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    incr undone
  }
}
puts "c0_eco: $undone size changes of the Vt repair undone"
extract 5_3_eco_vt
lassign [standing "Vt repair, extracted again:"] swapped_setup swapped_hold swapped_electrical

# Own rounds
# Each round moves the logic cells of every path under the target to SLVT, except cells whose
# hold slack is under 10 ps, and reads the wires again.
for {set round 1} {$round <= 4 && $swapped_setup < $target} {incr round} {
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend path_pins {*}[[$path path] pins]
  }
  set chosen {}
  foreach pin $path_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $master] || [string match *_SL $master]} continue
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack eq "" || $hold_slack < 10} continue
    dict set chosen [$inst getName] $inst
  }

  # Path pins are read before any other query, since a slack query or a swap invalidates them.
  set moved 0
  dict for {name inst} $chosen {
    set faster [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] {_SL}]]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr moved
  }
  puts "c0_eco: round $round moved $moved cells to SLVT"
  if {$moved == 0} break
  extract 5_3_eco_vt
  lassign [standing "round $round, extracted again:"] swapped_setup swapped_hold swapped_electrical
}

# Keep or drop
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $flavour [$inst getName]] ne $master} {
    dict set swaps [$inst getName] $master
  }
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_3_eco_vt.rpt
if {($swapped_hold < 0 && $swapped_hold < $hold) || $swapped_electrical > $electrical
    || $swapped_setup <= $setup} {
  puts "c0_eco: [dict size $swaps] Vt swaps not kept"
  exit
}

# The swaps go into a fresh copy of the written database.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $results/5_3_eco.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name master} $swaps {
  set inst [$fresh_block findInst $name]
  set cell [$fresh findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "c0_eco: $name or $master is missing from the written database"
  }
  if {[[$inst getMaster] getWidth] != [$cell getWidth]} {
    error "c0_eco: $name would change width as $master"
  }
  $inst swapMaster $cell
}
odb::write_db $fresh $results/5_3_eco.odb
puts "c0_eco: [dict size $swaps] Vt swaps written to 5_3_eco"
