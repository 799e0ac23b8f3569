# Gate on a placed database: constraints, placement and supplies

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_libraries
read_db $results/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {STA-\d+.*(not found|matches nothing|no .* match)} $line]} {
    lappend failures "SDC: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers
# Spare flops are tied off, clock pin included. An asynchronous input (ASYNC_INPUTS) has a
# bound instead of an input delay, and its synchronizer's first stage no setup check.
set allowed {spare_*}
if {[info exists ::env(ASYNC_INPUTS)]} {
  lappend allowed {*}$::env(ASYNC_INPUTS)
  foreach pattern $::env(SYNC_FLOPS) {
    lappend allowed $pattern/D
  }
}
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set heading ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set item [string trim $line]
  if {$item eq ""} continue
  set match 0
  foreach pattern $allowed {
    if {[string match $pattern $item]} {
      set match 1
    }
  }
  if {$match} continue
  lappend failures "check_setup: $heading $item"
}

# Placement legality
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Macros fixed, inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply pins and grid connectivity
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAIL $failure"
  }
  puts "CHECK FAIL: [llength $failures] problems in $::env(CHECK_DATABASE)"
  exit 1
}
puts "CHECK PASS: $::env(CHECK_DATABASE)"
