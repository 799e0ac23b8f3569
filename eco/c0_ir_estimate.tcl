# Static drop of one supply net of a C0 lane database, solved as sign-off's ir check solves it
# C0_IR_DATABASE names the database, C0_IR_NET the net and C0_IR_SCRIPT the solver script of a
# sign-off run, whose sheet resistances and instance powers are taken over. The sources are the
# database's own supply pins on M6, so a new outline can be judged before it is routed. On a
# database that is not placed yet only the SRAMs draw current, which is where the drop sits.

set net_name $::env(C0_IR_NET)
set volts 0.7

# Resistances and powers of the sign-off run
namespace eval ::so {}
set handle [open $::env(C0_IR_SCRIPT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(watts|ohms) } $line]} {
    eval $line
  }
}
close $handle

read_db $::env(C0_IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set loaded 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    incr loaded
  }
}
puts "c0_ir_estimate: $loaded placed instances with a power"

# Supply pins as sources
# The solver feeds a net over its pins, so the pins become wires and their M6 boxes the sources.
set sources {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin [$tech findLayer M6] {*}$source
}
$pin setPlacementStatus FIRM
puts "c0_ir_estimate: [llength $sources] M6 sources, the highest at y [format %.3f [expr {[tcl::mathfunc::max {*}[lmap source $sources {lindex $source 3}]] / double([$block getDbUnitsPerMicron])}]] um"

analyze_power_grid -net $net_name -voltage_file $::env(C0_IR_OUT)
