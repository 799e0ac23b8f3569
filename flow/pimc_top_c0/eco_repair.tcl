# C0 top: the post-route repair stage of A0 (flow/scripts/eco_repair.tcl), whose setup repair
# aims at a margin instead of 0.
#
# On the C0 top the tree stage's hold repair, which reads the flow SDC's 30 ps input margin on
# placement estimates, put chains of up to seven hold buffers on the RX input paths. On the routed
# top, with sign-off's budgets, those paths met hold at the fast corner by about 85 ps. A0's stage
# repaired their setup to +0.4 ps on the wires it had, and after its detailed route they missed by
# up to 4.9 ps at SS (sign-off: -5.1 ps, 7 endpoints). With the repair aimed at +15 ps, the
# route then took 13 ps of it (sign-off +2.0 ps), and flat timing across the levels read those
# inputs 19 ps worse than the top's own run (-17.0 ps; A0's top: 15 ps worse). So the setup
# repair here aims at +40 ps: the route's loss, the flat reading's and 8 ps besides. It sizes up
# the path's cells and swaps their Vt.
#
# Taking the surplus hold buffers off was tried first and is not used: removed inside the stage's
# incremental global route, the router stopped on the changed nets (GRT-0703, no segment at the
# pin), and a full global route ahead of it dropped the extracted parasitics, after which the
# repair saw -1064 ps and took 4,107 buffers off (that run was stopped).

set ::c0_setup_margin 40

rename ::repair_timing ::c0_stock_repair_timing
proc ::repair_timing {args} {
  set at [lsearch -exact $args -setup_margin]
  if {"-setup" in $args && $at >= 0} {
    lset args [expr {$at + 1}] $::c0_setup_margin
    puts "c0_eco: setup repair with a margin of $::c0_setup_margin ps"
  }
  uplevel 1 [list ::c0_stock_repair_timing {*}$args]
}

source $::env(PROJECT_ROOT)/flow/scripts/eco_repair.tcl
