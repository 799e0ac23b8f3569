# Scratch session of the B1 route: the changed nets alone, with every other net held as special wiring

set platform $::env(FLOW_HOME)/platforms/asap7
set scratch $::env(B1_SCRATCH_DIR)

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

set changed {}
set handle [open $::env(B1_CHANGED_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_b1_scratch: changed net $name is not in the patched DEF"
  }
  dict set changed $name 1
}
close $handle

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
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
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

# Route
# The global router takes clock nets from timing, so the libraries and the SDC are loaded to
# keep the touched clock leaf on the clock layers.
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
set global [expr {[clock seconds] - $started}]
detailed_route -output_drc $scratch/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set total [expr {[clock seconds] - $started}]
puts "eco_b1_scratch: route took $total s, $global s of it global"

write_db $scratch/routed.odb
write_def $scratch/routed.def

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
if {$on_changed} {
  error "eco_b1_scratch: $on_changed violations on changed nets, see $scratch/drc_changed.txt"
}
