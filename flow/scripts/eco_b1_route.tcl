# B1 on the routed lane: the spare edits, then a route of the changed nets alone

set ::b1_edits_only 1
source $::env(PROJECT_ROOT)/flow/scripts/eco_b1.tcl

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
odb::write_def [[$base_db getChip] getBlock] $results/a0.def
odb::dbDatabase_destroy $base_db

# Scratch route
set ::env(B1_PATCHED_DEF) $results/b1_patched.def
set ::env(B1_CHANGED_NETS) $results/b1_changed_nets.txt
set ::env(B1_SCRATCH_DIR) $scratch
set started [clock seconds]
run $logs/eco_b1_scratch.log openroad -threads $threads -no_init -no_splash -exit $scripts/eco_b1_scratch.tcl
say "scratch session took [expr {[clock seconds] - $started}] s"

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
    error "eco_b1_route: $name still has a wire of its own"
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
