# C0 top: the post-route repair stage of A0 (flow/scripts/eco_repair.tcl), whose setup repair
# aims at a margin instead of 0.
#
# On the C0 top the tree stage's hold repair, which reads the flow SDC's 30 ps input margin on
# placement estimates, put chains of up to seven hold buffers on the RX input paths. On the routed
# top, with sign-off's budgets, those paths met hold at the fast corner by about 85 ps. A0's stage
# repaired their setup to +0.4 ps on the wires it had, and after its detailed route they missed by
# up to 4.9 ps at SS (sign-off: -5.1 ps, 7 endpoints). With the repair aimed at +15 ps, the
# route then took 13 ps of it (sign-off +2.0 ps), and flat timing across the levels read those
# inputs 19 ps worse than the top's own run (-17.0 ps; A0's top: 15 ps worse). A later layout
# met +9.1 ps after routing and so was not repaired at all; flat timing read it at +2.4 ps. So
# here the stage repairs whenever setup is under +40 ps (the route's loss, the flat reading's
# and 8 ps besides), and its setup repair aims at +40 ps. It sizes up the path's cells and swaps
# their Vt.
#
# Taking the surplus hold buffers off was tried first and is not used: removed inside the stage's
# incremental global route, the router stopped on the changed nets (GRT-0703, no segment at the
# pin), and a full global route ahead of it dropped the extracted parasitics, after which the
# repair saw -1064 ps and took 4,107 buffers off (that run was stopped).
#
# In release 2.1 the routed top came to the stage at -11.4 ps, the repair touched 1,051 nets,
# and the incremental global route then stopped on GRT-0232 (congestion too high), although
# the full global route of the stage before uses 5.3% of the tracks with no overflow.
#
# The release 2.1 layout also showed why the route lost 69 ps of the +40 ps: a net whose pins
# the repair changes loses its extracted parasitics, and with no estimate in their place the
# repair timed it with pin loads alone. Its rebuffering left a BUFx5 driving 91 pins that met the
# slew limit without wires and broke it by 23 ps once routed. So changed nets are now estimated
# from their placement, rebuffering is left out of the setup repair, and the estimate is
# printed before the route. A second slew repair after the setup and hold repairs was tried on
# the C0 lane and is not used: with the incremental global route open, it builds buffer trees
# from the routes of the resized cells' nets, which that route has marked dirty, and it stopped
# there (RSZ-0074, found route to 1 pins, expected 2). Rebuffering in the setup repair stopped
# the same way.
#
# The incremental route leaves any local overflow to the detailed route, which must then route
# without a marker, and writes where it was.
#
# What the detailed route still takes is won back without routing again (vt_swap.tcl): after
# the stage's own extracted reading, cells of paths under +5 ps get faster Vt flavours, which
# keep every pin shape. The swaps are judged on a new extraction and kept only if setup gains,
# hold gets no worse below 0 and no electrical limit breaks. They are made on a fresh copy of
# the written database, because the extraction reorders wires and a database written after it
# breaks sign-off's routing check. The first such run on the C0 top also kept the repair's
# size changes, whose wider cells overlapped their neighbours in the final stage (DPL-0033).
#
# A0's script is read as text, its three setup bounds, its move list and its incremental route
# are replaced or extended, and the result is run. Each
# replaced line must stand exactly once, so a change to A0's script stops this stage instead of
# running it unchanged.

set ::c0_setup_margin 40

set path $::env(PROJECT_ROOT)/flow/scripts/eco_repair.tcl
set handle [open $path]
set text [read $handle]
close $handle
foreach {old new} {
  {if {$setup >= 0 && $hold >= 0 && $electrical == 0}}
  {if {$setup >= $::c0_setup_margin && $hold >= 0 && $electrical == 0}}
  {if {$setup < 0}}
  {if {$setup < $::c0_setup_margin}}
  {repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer,vt_swap"}
  {repair_timing -setup -setup_margin $::c0_setup_margin -sequence "sizeup,swap,vt_swap"}
  {global_route -start_incremental}
  {global_route -start_incremental
est::set_parasitics_src placement}
  {# A resized cell may have grown into its neighbour, so it may move as well.}
  {standing "repaired (changed nets estimated):"
# A resized cell may have grown into its neighbour, so it may move as well.}
  {global_route -end_incremental}
  {global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_eco_congestion.rpt}
} {
  set count 0
  for {set at [string first $old $text]} {$at >= 0} {set at [string first $old $text [expr {$at + 1}]]} {
    incr count
  }
  if {$count != 1} {
    error "c0_eco: '$old' stands $count times in $path, not once"
  }
  set text [string map [list $old $new] $text]
}
puts "c0_eco: A0's post-route stage, repairing setup under $::c0_setup_margin ps and aiming at it"
uplevel #0 $text

source $::env(PROJECT_ROOT)/flow/pimc_top_c0/vt_swap.tcl
