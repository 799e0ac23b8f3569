#!/usr/bin/env tclsh
# Held and changed wiring of B1 against A0, from the NETS and SPECIALNETS sections of their DEFs

proc usage {} {
  puts stderr "usage: tclsh eco_b1_nets.tcl --a-def A0.def --b-def B1.def --changed NETS.txt\
    \[--routed SCRATCH.def\] --report FILE\n\
    \       tclsh eco_b1_nets.tcl --b-def B1.def --changed NETS.txt --make-bad-input PATH"
  exit 2
}

set options {}
foreach {flag value} $argv {
  if {$flag ni {--a-def --b-def --changed --routed --report --make-bad-input} || $value eq ""} {
    usage
  }
  dict set options [string range $flag 2 end] $value
}
if {![dict exists $options b-def] || ![dict exists $options changed]} {
  usage
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# Entries of one section by net name, each as its lines joined
proc section {lines title path} {
  set start [lsearch -regexp $lines "^$title \[0-9\]+ ;"]
  set end [lsearch -exact $lines "END $title"]
  if {$start < 0 || $end < $start} {
    error "eco_b1_nets: $path has no $title section"
  }
  set entries {}
  set name ""
  set text {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      if {$name ne ""} {
        dict set entries $name [join $text "\n"]
      }
      set name $next
      set text {}
    }
    lappend text [string trim $line]
  }
  if {$name ne ""} {
    dict set entries $name [join $text "\n"]
  }
  set declared [lindex [lindex $lines $start] 1]
  if {[dict size $entries] != $declared} {
    error "eco_b1_nets: $path declares $declared $title and holds [dict size $entries]"
  }
  return $entries
}

# Wire statements per layer and vias per via name, from the routing of one entry
proc count_shapes {text counts} {
  upvar $counts count
  foreach statement [regexp -all -inline {(?:ROUTED|NEW) [^\n]*} $text] {
    set words [regsub -all {\([^)]*\)} $statement " "]
    dict incr count "paths [lindex $words 1]"
    foreach word [lrange $words 2 end] {
      if {[regexp {^[A-Za-z]} $word] && $word ni {RECT MASK VIRTUAL TAPER TAPERRULE STYLE}} {
        dict incr count "vias $word"
      }
    }
  }
}

set changed {}
foreach name [read_lines [dict get $options changed]] {
  if {[string trim $name] ne ""} {
    dict set changed [string trim $name] 1
  }
}
set b_lines [read_lines [dict get $options b-def]]
set b_nets [section $b_lines NETS [dict get $options b-def]]

# A copy of the B1 DEF with one held wire moved by 1 nm, which the check must fail
if {[dict exists $options make-bad-input]} {
  set target [dict get $options make-bad-input]
  if {[file normalize $target] eq [file normalize [dict get $options b-def]]} {
    error "eco_b1_nets: the bad input would overwrite its source"
  }
  set moved ""
  set start [lsearch -exact $b_lines "NETS [dict size $b_nets] ;"]
  for {set index $start} {$index < [llength $b_lines]} {incr index} {
    set line [lindex $b_lines $index]
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current $name
    }
    if {[info exists current] && ![dict exists $changed $current]
        && [regexp {^(\s*\+ ROUTED \S+ \( )(-?[0-9]+)( .*)$} $line -> head x tail]} {
      lset b_lines $index "$head[expr {$x + 1}]$tail"
      set moved $current
      break
    }
  }
  if {$moved eq ""} {
    error "eco_b1_nets: no held net with a wire to move"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $b_lines "\n"]
  close $handle
  puts "eco_b1_nets: wrote $target, with the first wire of $moved moved by 1 nm"
  exit 0
}

if {![dict exists $options a-def] || ![dict exists $options report]} {
  usage
}
set a_lines [read_lines [dict get $options a-def]]
set a_nets [section $a_lines NETS [dict get $options a-def]]
set problems {}

# Held nets
set held 0
set a_counts {}
set b_counts {}
dict for {name text} $a_nets {
  if {[dict exists $changed $name]} continue
  incr held
  if {![dict exists $b_nets $name]} {
    lappend problems "held net $name is missing from B1"
    continue
  }
  if {[dict get $b_nets $name] ne $text} {
    lappend problems "held net $name differs from A0"
  }
  count_shapes $text a_counts
  count_shapes [dict get $b_nets $name] b_counts
}
dict for {name text} $b_nets {
  if {![dict exists $changed $name] && ![dict exists $a_nets $name]} {
    lappend problems "net $name is new in B1 but not in the changed list"
  }
}
dict for {name flag} $changed {
  if {![dict exists $b_nets $name]} {
    lappend problems "changed net $name is missing from B1"
  }
}

# Supply nets
set a_special [section $a_lines SPECIALNETS [dict get $options a-def]]
set b_special [section $b_lines SPECIALNETS [dict get $options b-def]]
if {$a_special ne $b_special} {
  lappend problems "the special nets differ from A0"
}

# Changed nets, as the scratch route left them
set spliced 0
if {[dict exists $options routed]} {
  set routed [section [read_lines [dict get $options routed]] NETS [dict get $options routed]]
  dict for {name flag} $changed {
    if {![dict exists $routed $name]} {
      lappend problems "changed net $name is missing from the scratch route"
    } elseif {[dict exists $b_nets $name] && [dict get $routed $name] ne [dict get $b_nets $name]} {
      lappend problems "changed net $name differs from the scratch route"
    } else {
      incr spliced
    }
  }
}

set out [open [dict get $options report] w]
puts $out "A0 [dict get $options a-def]\nB1 [dict get $options b-def]\n"
puts $out [format "%-14s %-22s %10s %10s" kind layer/via A0 B1]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $a_counts] [dict keys $b_counts]]]] {
  set a_count [expr {[dict exists $a_counts $key] ? [dict get $a_counts $key] : 0}]
  set b_count [expr {[dict exists $b_counts $key] ? [dict get $b_counts $key] : 0}]
  if {$a_count != $b_count} {
    lappend problems "held $key: A0 $a_count, B1 $b_count"
  }
  puts $out [format "%-14s %-22s %10d %10d" [lindex $key 0] [lindex $key 1] $a_count $b_count]
}
set summary "$held held nets, [llength $problems] problems; [dict size $changed] changed nets,\
  $spliced equal to the scratch route; special nets [expr {$a_special eq $b_special ? "equal" : "differ"}]"
puts $out "\n$summary"
foreach problem [lrange $problems 0 99] {
  puts $out "  $problem"
}
close $out
puts "eco_b1_nets: $summary"
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "eco_b1_nets: $problem"
  }
  exit 1
}
