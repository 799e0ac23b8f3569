# pimc_lane floorplan: outline, SRAM column and pins

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# Outline
# The core is sized so that the placed design fills CORE_UTILIZATION_TARGET percent of it. The
# placed area is the synthesized area (LEF) times PLACED_GROWTH for the scan swap, spares, taps
# and placement repair. CORE_WIDTH and CORE_HEIGHT, once set, fix the outline instead.
set margin $::env(CORE_MARGIN)
set row_height 0.27
set site_width 0.054
set tile $::env(SPARE_TILE)
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set synthesized 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {$synthesized * $::env(PLACED_GROWTH) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
  set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]

  # A strip of rows less than 3 um high above the last whole tile could not hold its spares,
  # so the height then stops just under that tile's edge.
  set top_strip [expr {fmod($core_height, $tile)}]
  if {$top_strip > 0.1 && $top_strip < 3} {
    set core_height [expr {floor(($core_height - $top_strip) / $row_height) * $row_height}]
  }
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set east_strip [expr {fmod($core_width, $tile)}]
  if {$east_strip > 0.1 && $east_strip < 3} {
    set core_width [expr {$core_width + ceil((3 - $east_strip) / $site_width) * $site_width}]
  }
  puts [format "floorplan: %.0f um2 synthesized, core %.3f x %.3f um" $synthesized $core_width $core_height]
}
set core_width [format %.3f $core_width]
set core_height [format %.3f $core_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM column
# The four delay-line SRAMs stand in one column against the north core edge, a little west of
# the middle, in R0 so that their pins (all on the west edge) face the lattice. Each SRAM's
# lowest pin lies 0.048 um above its bottom edge, so SRAMs that abut leave the router no legal
# M4 access to it: MACRO_STACK_GAP keeps M4 tracks free between them.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of $::env(LANE_SRAM)]]
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set column_x [expr {$margin + round(($core_width / 2 - $sram_width / 2) / 0.054) * 0.054}]
# place_macro moves a macro up onto the M4 track grid (0.048 um), so the column is laid
# from the top down on that grid.
set ceiling [um [[$block getCoreArea] yMax]]
foreach sram $srams {
  set y [expr {floor(($ceiling - $sram_height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$sram getName] -location [list $column_x $y] -orientation R0
  $sram setPlacementStatus FIRM
  if {[um [[$sram getBBox] yMax]] > $ceiling + 1e-6} {
    error "[$sram getName] does not fit under [format %.3f $ceiling]"
  }
  set ceiling [expr {[um [[$sram getBBox] yMin]] - $::env(MACRO_STACK_GAP)}]
}

# Pins
# Data pins on the south edge, TX in the west half and RX and the output in the east half,
# with clk in the middle between the test pins.
set pin_layer_h M4
set pin_layer_v M5
set middle [expr {$die_width / 2}]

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

set_io_pin_constraint -region bottom:[expr {$margin + 3}]-[expr {$middle - 8}] -group -order \
  -pin_names [ports tx_valid tx_frame* tx_data*]
set_io_pin_constraint -region bottom:[expr {$middle - 7}]-[expr {$middle - 1}] -group -order \
  -pin_names [ports rst_n scan_en scan_in*]
set_io_pin_constraint -region bottom:[expr {$middle + 1}]-[expr {$middle + 5}] -group -order \
  -pin_names [ports scan_out*]
set_io_pin_constraint -region bottom:[expr {$middle + 6}]-[expr {$die_width - $margin - 3}] -group -order \
  -pin_names [ports rx_valid rx_data* out_valid out_data*]

# Ring pins at one height on both sides, so that each hop at the top is a straight wire.
set ring_low [expr {$margin + 4}]
set ring_high [expr {$margin + 24}]
set_io_pin_constraint -region left:$ring_low-$ring_high -group -order \
  -pin_names [ports ring_in_valid ring_in_data*]
set_io_pin_constraint -region right:$ring_low-$ring_high -group -order \
  -pin_names [ports ring_out_valid ring_out_data*]

# clk takes a plain M5 pin on the track midway between the core grid's two M5 strap pairs west
# of the middle. At the top, the router found no access point to a wider clk pin, nor to one
# right at the middle (DRT-0073).
set strap_pitch $::env(STRAP_PITCH)
set strap_pair [expr {$margin + $::env(STRAP_OFFSET) + floor(($middle - $margin - $::env(STRAP_OFFSET)) / $strap_pitch - 1) * $strap_pitch}]
set clock_x [expr {$strap_pair + (2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING) + $strap_pitch) / 2}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer_v -location [list $clock_x 0] -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_1_floorplan
