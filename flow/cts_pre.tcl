# clock wires on M5, as the tree will be routed; the platform's default
# clock resistance is that of the thin layers
set_wire_rc -clock -layer M5


# clusters by bisection, as for the scan enable. Cut into bands by y, the
# clusters put flops 100 um apart into one where the free flops are sparse
# (clk_leaf_0 and 1 at 76 and 72 ps at TT on the tree-stage trial), and gate
# clusters cut the same way reached 92 um, with the worst clock slew at TT
# (62.9 ps) on the run of bc73c96.
source $::env(FLOW_DIR)/clusters.tcl

# clock gates cloned so that each drives one leaf cluster of at most 12
# flops at its centre (clusters of 25 left 6,464 clock pins over the 60 ps
# slew bar at TT, clusters of 12 left 354: runs/clock_tree.rst). The gated
# nets then sit at one depth below the tree, which keeps the gated and free
# branches within the skew limit
set cluster_size 12
set clones 0
set block [ord::get_db_block]

# the tree builder drops one of two sinks that stand on the same point, and
# the clones and leaf buffers stand on the centres of their clusters, so each
# gets a point of its own
set ::sink_points [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set ::sink_points [$inst getLocation] 1
  }
}
proc place_sink {inst x y} {
  while {[dict exists $::sink_points [list $x $y]]} {
    incr x
  }
  dict set ::sink_points [list $x $y] 1
  $inst setLocation $x $y
}
# a cluster spans at most 40 um, half perimeter, in database units
set span [expr {40 * [$block getDbUnitsPerMicron]}]

# a gate that drives a cluster directly is the x5 cell, for the slew at
# the flops; the builder leaves the gated nets alone. With x3 gates on
# clusters of 12 and x1 gates left on up to 8 flops, 331 clock pins stayed
# over the 60 ps bar at TT on the tree-stage trial; at TT, 40 ps in and
# 16 fF out, the x5 cell gives 29.9 ps against 43.8 ps for the x3, 2 ps sooner
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set count [llength $sinks]
  if {$count > 2} {
    $inst swapMaster $gate_master
  }
  if {$count <= 1} {
    continue
  }

  # up to 15 flops within the span stay on one gate; the sinks of a larger
  # or wider gate are cut by bisection as below
  set located [lmap iterm $sinks { list $iterm {*}[[$iterm getInst] getLocation] }]
  set xs [lmap entry $located { lindex $entry 1 }]
  set ys [lmap entry $located { lindex $entry 2 }]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $cluster_size + $cluster_size / 4 && $extent <= $span} {
    continue
  }
  set clusters [bisect_clusters $located $cluster_size $span]

  # the first cluster stays on the original gate
  for {set index 1} {$index < [llength $clusters]} {incr index} {
    set group [lindex $clusters $index]
    set name "[$inst getName]_clone_$index"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    # the scan enable's nets are dont_touch, kept from the placer's repair
    foreach pin {CLK ENA SE} {
      set input [[$inst findITerm $pin] getNet]
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$clone findITerm $pin] connect $input
      $input setDoNotTouch $held
    }
    [$clone findITerm GCLK] connect $net
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
    place_sink $clone $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  set kept [lindex $clusters 0]
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $kept { lindex $entry 1 }]] / double([llength $kept]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $kept { lindex $entry 2 }]] / double([llength $kept]))}]
  place_sink $inst $x $y
}
puts "clock tree: $clones clock gate clones for clusters of at most $cluster_size flops"

# the scan-enable tree is built again on this placement, the one that the
# router sees, with the clones' SE pins among its loads. Built on the global
# placement, its leaves had reached up to 130 um once the flops were
# legalised (340.9 ps of slew at SS on the run of 61335d3). Hooks share one
# scope, so the cluster span is set again after it
source $::env(FLOW_DIR)/scan_enable.tcl
set span [expr {40 * [$block getDbUnitsPerMicron]}]

# flops without a clock gate get a leaf buffer per cluster of about 12, so
# that every flop sits one cell below the tree like those behind the gates.
# The builder otherwise puts the free flops on a tree of their own, and
# its balance against the gates left them about 100 ps late. BUFx5 comes
# near the delay of an x5 gate driving its cluster (32.3 ps against 30.6 ps
# at TT, 40 ps in and 12 fF out), with 24 ps of output slew where BUFx4,
# on the tree-stage trial, left 23 pins over 60 ps.
set clock_net [[$block findBTerm clk] getNet]
set free {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst isPlaced] && ![[$inst getMaster] isBlock] &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    lappend free [list $iterm {*}[$inst getLocation]]
  }
}
set count [llength $free]
set leaf_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set leaves 0
foreach group [bisect_clusters $free $cluster_size $span] {
  set name "clk_leaf_$leaves"
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block "${name}_y"]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $clock_net
  [$leaf findITerm Y] connect $net
  foreach entry $group {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
  place_sink $leaf $x $y
  $leaf setPlacementStatus PLACED
  incr leaves
}
puts "clock tree: $leaves leaf buffers for $count flops without a clock gate"

# each SRAM gets a leaf buffer of its own at its clock pins, so that it is
# clocked level with the flops and no long leaf wire reaches it. The
# clock pins take 25 fF each, so the buffer is a BUFx12f
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set name "clk_leaf_sram_$srams"
  set leaf [odb::dbInst_create $block $sram_master $name]
  set net [odb::dbNet_create $block "${name}_y"]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $clock_net
  [$leaf findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  place_sink $leaf $x $y
  $leaf setPlacementStatus PLACED
  incr srams
}
puts "clock tree: $srams SRAMs on leaf buffers of their own"

# the clones overlap placed cells until the tree's legalization
global_connect
