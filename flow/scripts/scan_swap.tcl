# Every DFFHQNxN becomes the SDFHxN of the same Vt, with its name and connections.
# SI is left open until the chains are stitched by location after global placement.

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 2_2_power.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Synthesis may leave a plain flop with Q (DFFHQx4) only if it was not barred. It has no scan
# twin, so it stops the run here.
set plain [instances_of DFFHQx*]
if {[llength $plain]} {
  error "[llength $plain] DFFHQx flops have no scan equivalent, for example [[lindex $plain 0] getName]"
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [instances_of DFFHQNx*] {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
global_connect

# The ASAP7 negative-edge flops have a scan twin too (SDFL), but the RTL has none, so any that
# appear are reported rather than swapped.
set other [instances_of DFFLQN*]
puts "scan swap: $swapped flops swapped, [llength $other] negative-edge flops left"
if {[llength $other]} {
  error "negative-edge flops found, which the chains do not handle"
}

save_stage 2_3_scan
