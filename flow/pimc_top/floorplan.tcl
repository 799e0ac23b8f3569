# pimc_top floorplan: outline, lane row, TX SRAM row and pins

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_netlist 1_synth.v
set block [ord::get_db_block]

# Outline
# The width is what the north row needs: the TX SRAM row, a channel, four lanes, the channels
# between them and up to 0.432 um for each lane's track alignment. The height follows from
# TOP_ASPECT. DIE_WIDTH and DIE_HEIGHT, once set, fix the outline instead.
set margin $::env(CORE_MARGIN)
set channel $::env(LANE_CHANNEL)
set pin_channel [expr {2 * $::env(MACRO_HALO)}]
if {[info exists ::env(DIE_WIDTH)] && [info exists ::env(DIE_HEIGHT)]} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
} else {
  set lane_width [um [[[ord::get_db] findMaster pimc_lane] getWidth]]
  set sram_row [expr {4 * [um [[[ord::get_db] findMaster fakeram7_256x32] getWidth]] + 2 * $pin_channel}]
  set row [expr {$sram_row + $channel + 4 * ($lane_width + 0.432) + 3 * $channel + 0.5}]
  set die_width [expr {ceil(($row + 2 * $margin) / 0.054) * 0.054}]
  set die_height [expr {round($die_width / $::env(TOP_ASPECT) / 0.27) * 0.27}]
  set die_width [format %.3f $die_width]
  set die_height [format %.3f $die_height]
  puts "floorplan: die $die_width x $die_height um"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

proc place_flush {inst x top orientation} {
  set height [um [[$inst getMaster] getHeight]]
  set y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Lane row
# u_lane3 is flush with the east core edge and the others follow westwards with equal channels,
# all against the north edge so that their data pins face the strip below. Each lane's x is a
# multiple of 0.432 um, the least common multiple of the site width and the M5 track pitch, so
# that the lane's M5 pins stay on the top's tracks.
set x $core_right
foreach index {3 2 1 0} {
  set lane [$block findInst u_lane$index]
  set width [um [[$lane getMaster] getWidth]]
  set x [expr {floor(($x - $width) / 0.432) * 0.432}]
  place_flush $lane $x $core_top R0
  set x [expr {$x - $channel}]
}
set lane_row_west [expr {$x + $channel}]

# TX SRAM row
# Four TX SRAMs in the north-west corner, in pairs that face each other across a shared pin
# channel (MY then R0), backs together in the middle. The channel is twice MACRO_HALO wide, so
# it keeps no rows and stays free for the pin wiring.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of fakeram7_256x32]]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set x $core_left
foreach {first second} $srams {
  place_flush $first $x $core_top MY
  set x [expr {$x + $sram_width + $pin_channel}]
  place_flush $second $x $core_top R0
  set x [expr {$x + $sram_width}]
}
if {$x + $channel > $lane_row_west + 1e-6} {
  error "TX SRAM row ends at [format %.2f $x] um, within $channel um of u_lane0 at [format %.2f $lane_row_west] um"
}
puts "floorplan: TX SRAM row to [format %.2f $x] um, u_lane0 from [format %.2f $lane_row_west] um"

# Pins
proc ports {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
# Side pins stay below the macros at each end: beside u_lane3 or a TX SRAM, whose blockages
# reach M6, a pin would have only the 1 um margin to leave by, and the first global route of
# the top overflowed there.
set halo $::env(MACRO_HALO)
set middle [expr {$die_width / 2}]
set west_top $die_height
foreach sram $srams {
  set west_top [expr {min($west_top, [um [[$sram getBBox] yMin]] - $halo - 2)}]
}
set east_top [expr {[um [[[$block findInst u_lane3] getBBox] yMin]] - $halo - 2}]
set east_split [expr {($margin + 2 + $east_top) / 2}]
set_io_pin_constraint -region left:[expr {$margin + 2}]-$west_top -group -order \
  -pin_names [ports tx_in_valid tx_in_side* tx_in_data*]
set_io_pin_constraint -region right:[expr {$margin + 2}]-[expr {$east_split - 0.5}] -group -order \
  -pin_names [ports rx_in_valid rx_in_data*]
set_io_pin_constraint -region right:[expr {$east_split + 0.5}]-$east_top -group -order \
  -pin_names [ports rx_out_valid rx_out_side* rx_out_data*]
set_io_pin_constraint -region bottom:[expr {$middle - 30}]-[expr {$middle - 2}] -group -order \
  -pin_names [ports rst_n scan_en scan_in*]
set_io_pin_constraint -region bottom:[expr {$middle + 2}]-[expr {$middle + 30}] -group -order \
  -pin_names [ports scan_out*]
# clk takes a minimum-width M5 pin on a track, as the lane's does, midway between the two M5
# strap pairs of power.tcl's core grid west of the middle. A 0.048 um wide M5 shape is an even
# multiple of the minimum width, which the kit's rules forbid.
set strap_pitch 5.4
set strap_pair [expr {$margin + 0.3 + floor(($middle - $margin - 0.3) / $strap_pitch - 1) * $strap_pitch}]
set clock_x [expr {$strap_pair + (2 * 0.12 + 0.072 + $strap_pitch) / 2}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_1_floorplan
