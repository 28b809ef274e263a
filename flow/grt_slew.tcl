# Slew repair of the nets of 64 loads or more at the end of the global-route
# stage, to 65% of the limit (208 ps), after the stage's own repair to 75%.
#
# On the run of 1cfa39a the stage's estimate put u_map_table/net7863 (a
# BUFx10_ASAP7_75t_L driving 106 loads) at 232.2 ps at its far loads, under
# the 240 ps that SLEW_MARGIN asks for, and the routed and extracted net
# read 333.8 ps at SS and 347.0 ps at FF: 49% above the estimate, with about
# the same wire capacitance (25.8 against 23.9 fF) and twice the rise from
# driver to far load. No other routed net came within 43 ps of the limit.
# A trial of this script on that run's global-route database added 11
# cells and left setup and hold in the stage's view unchanged (+10.37 and
# +11.88 ps); a margin of 35% on every net added 159 cells and took hold to
# -12.5 ps.
#
# Every other net is held dont_touch while repair_design runs, so that the
# stage's own repair (SLEW_MARGIN) stands for them; nets that were
# dont_touch before, such as the scan-enable leaves, stay so.
set block [ord::get_db_block]
set fanout_min 64
set margin 35

set held {}
set picked 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  if {[lsearch {POWER GROUND CLOCK} [$net getSigType]] < 0 &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 >= $fanout_min} {
    incr picked
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
puts "grt_slew: $picked nets of $fanout_min loads or more, slew margin $margin%"

set before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin 0 -verbose
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_slew: [expr {[llength [$block getInsts]] - $before}] cells added"
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

# cells added by buffering and repair join the supply nets
source $::env(FLOW_DIR)/global_connect.tcl
