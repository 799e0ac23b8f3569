# Port buffers on every signal port that lacks one, sourced after load_stage in the clock-tree stage

set port_block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {[info exists ::env(PORT_BUFFER)]} {
  set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
}
if {$port_master eq "NULL"} {
  error "port buffers: no master for the port buffer"
}

# Clock ports
# The tree builder drives the clock from its own root buffer.
set port_clocks {}
foreach clock [get_clocks -quiet *] {
  foreach source [get_property $clock sources] {
    lappend port_clocks [get_full_name $source]
  }
}

# A port is buffered when its net meets nothing but buffers or inverters: their inputs for an
# input port, and exactly one output for an output port. The sign-off counts inverters the same.
proc port_cell {iterm} {
  set cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc port_buffered {bterm net} {
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      if {![port_cell $iterm] || ![$iterm isInputSignal]} {
        return 0
      }
    }
    return 1
  }
  return [expr {[llength $iterms] == 1 && [port_cell [lindex $iterms 0]] && [[lindex $iterms 0] isOutputSignal]}]
}

# Ports to buffer
# Inout and supply ports are left alone, and so is a port whose net meets no cell at all,
# which is reported.
set port_todo {}
foreach bterm [$port_block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] eq "INOUT" || $name in $port_clocks} {
    continue
  }
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    puts "port buffers: $name meets no cell, left without a buffer"
    continue
  }
  if {![port_buffered $bterm $net]} {
    lappend port_todo $bterm
  }
}

# Insertion
# An input keeps its net, which moves its loads to a new net behind the buffer. An output keeps
# its internal net on the driver and other loads, and gets a new net from the buffer. The
# buffer starts at the pin, clamped into the core.
set port_core [$port_block getCoreArea]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set port_new {}
foreach bterm $port_todo {
  set name [$bterm getName]
  set net [$bterm getNet]
  set base [string map {[ _ ] "" / _} $name]
  set buffer [odb::dbInst_create $port_block $port_master port_buffer_$base]
  set inner [odb::dbNet_create $port_block port_net_$base]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  # The port-side net is held, because setup repair would otherwise take the buffer out again
  # (its unbuffer move) and hold repair would put its buffers between port and buffer. The
  # buffer itself stays free, so repair can still size it.
  [$bterm getNet] setDoNotTouch 1

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$port_core xMin]), [$port_core xMax] - $port_width)}]
  set y [expr {min(max($y, [$port_core yMin]), [$port_core yMax] - $port_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_new $buffer
  puts "port buffers: [$bterm getIoType] $name"
}

# Legalization of the new buffers alone
# Every other placed cell is held as FIRM for the run and given its own status back after it.
set port_held {}
set port_fresh [dict create]
foreach buffer $port_new {
  dict set port_fresh $buffer 1
}
foreach inst [$port_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $port_fresh $inst]} {
    $inst setPlacementStatus FIRM
    lappend port_held $inst
  }
}
if {[llength $port_new]} {
  detailed_placement
}
foreach inst $port_held {
  $inst setPlacementStatus PLACED
}

puts "port buffers: [llength $port_new] of [llength [$port_block getBTerms]] ports buffered with [$port_master getName]"
