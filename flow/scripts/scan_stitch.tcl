# Scan chains stitched by location after global placement

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 3_2_spares.odb
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# Scan flops, spares aside (they stay off the chains in this revision)
set flops {}
foreach inst [instances_of SDFH*] {
  if {![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Flops reached from a flop's QN directly or through one buffer or inverter
proc successors {inst} {
  set found {}
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set name [[$load getMaster] getName]
    if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $load
    } elseif {[regexp {^(BUF|INV|HB)} $name] && [$iterm isInputSignal]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            if {[string match SDFH* [[[$next getInst] getMaster] getName]]
                && [[$next getMTerm] getName] eq "D"} {
              lappend found [$next getInst]
            }
          }
        }
      }
    }
  }
  return $found
}

# Units to stitch: single flops, and synchronizer stages kept together in order, so that no
# chain ends on a first stage and a first stage feeds nothing but its own next stage.
set synchronizer {}
if {[info exists ::env(SYNC_FLOPS)]} {
  foreach inst $flops {
    foreach pattern $::env(SYNC_FLOPS) {
      if {[string match $pattern [$inst getName]]} {
        dict set synchronizer [$inst getName] $inst
      }
    }
  }
}
set next_stage {}
set has_previous {}
dict for {name inst} $synchronizer {
  foreach load [successors $inst] {
    if {[dict exists $synchronizer [$load getName]]} {
      dict set next_stage $name $load
      dict set has_previous [$load getName] 1
    }
  }
}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} {
    if {[dict exists $has_previous $name]} continue
    set unit [list $inst]
    while {[dict exists $next_stage [[lindex $unit end] getName]]} {
      lappend unit [dict get $next_stage [[lindex $unit end] getName]]
    }
    lappend units $unit
  } else {
    lappend units [list $inst]
  }
}
puts "scan: [llength $flops] flops in [llength $units] units, [dict size $synchronizer] synchronizer stages"

proc unit_location {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list [um $x] [um $y]]
}

# The chains take upright slices from west to east with equal flop counts. Inside a
# slice the chain runs north through the west half and back south through the east half, in
# 5 um bands, so that both its ends are near the scan pins on the south edge.
set sorted [lsort -real -index 1 [lmap unit $units {list $unit {*}[unit_location $unit]}]]
set per_chain [expr {double([llength $flops]) / $chain_count}]
set chains {}
set chain {}
set length 0
foreach entry $sorted {
  lassign $entry unit x y
  if {$length + [llength $unit] > $per_chain * ([llength $chains] + 1) + 0.5
      && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
  lappend chain $entry
  incr length [llength $unit]
}
lappend chains $chain

proc snake {entries band northwards} {
  set ordered {}
  foreach entry $entries {
    lassign $entry unit x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $unit $row $key]
  }
  set ordered [lsort -real -index 2 $ordered]
  if {$northwards} {
    return [lsort -integer -index 1 $ordered]
  }
  return [lsort -integer -decreasing -index 1 $ordered]
}

# A link between flops under different clock gates needs hold buffers for the skew between
# the branches (the record 'Lane hold buffers at the clock tree' counts 2,064 of 2,146 shift
# buffers on such links). The snake order is therefore taken group by group: each clock group
# (the net on its flops' clock pins) keeps its own flops in snake order, and the groups follow
# each other in the order of their mean place on the snake.
proc clock_group {unit} {
  set net [[[lindex $unit 0] findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc clock_groups {ordered} {
  set members {}
  set rank 0
  foreach entry $ordered {
    dict lappend members [clock_group [lindex $entry 0]] [list $rank $entry]
    incr rank
  }
  set groups {}
  dict for {group list} $members {
    set sum 0.0
    foreach member $list {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend groups [list $group [expr {$sum / [llength $list]}]]
  }
  set result {}
  foreach group [lsort -real -index 1 $groups] {
    foreach member [dict get $members [lindex $group 0]] {
      lappend result [lindex $member 1]
    }
  }
  global group_links
  incr group_links [expr {[llength $groups] - 1}]
  return $result
}

set band 5.0
set group_links 0
set index $first_port
set report [open $reports/scan_chains.txt w]
foreach chain $chains {
  set middle [lindex $chain [expr {[llength $chain] / 2}] 1]
  set west {}
  set east {}
  foreach entry $chain {
    if {[lindex $entry 1] < $middle} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  set ordered [clock_groups [concat [snake $west $band 1] [snake $east $band 0]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set count 0
  foreach entry $ordered {
    foreach inst [lindex $entry 0] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      incr count
    }
  }

  # scan_out leaves its tie from synthesis for the last flop's QN.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {![llength [$old getBTerms]]} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {!$loads} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $scan_out connect $net

  set first [[lindex $ordered 0 0 0] getName]
  set last [[lindex $ordered end 0 end] getName]
  puts $report "chain $index: $count flops, from $first to $last"
  puts "scan: chain $index has $count flops"
  incr index
}
puts "scan: $group_links links between clock groups"
puts $report "$group_links links between clock groups"
close $report

save_stage 3_3_chains
