# scan enable tree: leaves over clusters of SE pins, trunks over clusters of
# leaves, branches over clusters of trunks and a root at the pin. It is
# built on the first global placement, because repair on the 11,000-pin net
# stalls timing-driven placement for hours, again by the stitch on the final
# global placement, and last at the start of the tree stage on the legal
# placement that is routed. Its nets are dont_touch, so the placer's buffer
# removal and the repairs keep them, and their slews come from the sizing here.
source $::env(FLOW_DIR)/clusters.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]

# an earlier tree gives its loads back to the port's net
set old {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    lappend old $inst
  }
}
foreach inst $old {
  set output [[$inst findITerm Y] getNet]
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_enable_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
  }
}
foreach inst $old {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# input capacitance at the slow corner, the larger of the two views
proc pin_capacitance {master pin} {
  if {[info exists ::scan_enable_caps($master/$pin)]} {
    return $::scan_enable_caps($master/$pin)
  }
  set largest 0.0
  foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
    set largest [expr {max($largest, [get_property $lib_pin capacitance])}]
  }
  if {$largest == 0.0} {
    error "scan enable: no Liberty pin $master/$pin"
  }
  set ::scan_enable_caps($master/$pin) $largest
  return $largest
}

# Load of a cluster in fF: its pins and a Steiner estimate of its wire, the
# half perimeter scaled by (1 + sqrt(n)) / 2 for n pins, at the platform's
# signal wire capacitance of 0.173 fF/um.
proc cluster_load {group} {
  set xs [lmap entry $group { lindex $entry 1 }]
  set ys [lmap entry $group { lindex $entry 2 }]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set wire [expr {$span * (1.0 + sqrt([llength $group])) / 2.0 * 0.173}]
  set pins 0.0
  foreach entry $group {
    set iterm [lindex $entry 0]
    set pins [expr {$pins + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$pins + $wire}]
}

# Each cluster gets the smallest buffer that drives its load at no more than
# 8 fF per unit of drive. At the slow corner a BUFx4f into 32 fF gives about
# 60 ps at its output, which leaves most of the 320 ps slew limit to the wire.
proc buffer_for {load} {
  set drives {
    BUFx2_ASAP7_75t_L 2 BUFx3_ASAP7_75t_L 3 BUFx4f_ASAP7_75t_L 4 BUFx6f_ASAP7_75t_L 6
    BUFx8_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L 12 BUFx16f_ASAP7_75t_L 16
  }
  foreach {name drive} $drives {
    if {$load <= 8.0 * $drive} {
      return $name
    }
  }
  return $name
}

proc add_buffer {master name input loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a net may not share its cell's name in the written netlist
  set output [odb::dbNet_create $block "${name}_y"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $output setDoNotTouch 1
  return $inst
}

# one level of the tree: the loads in clusters of at most size pins within
# the span (um, half perimeter), with a buffer at each cluster's centre
proc buffer_level {prefix input loads size span} {
  set located [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
  set made {}
  foreach group [bisect_clusters $located $size [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
    set master [buffer_for [cluster_load $group]]
    lappend made [add_buffer $master "${prefix}_[llength $made]" $input [lmap entry $group { lindex $entry 0 }] $x $y]
  }
  return $made
}

# Leaves span no more than a clock cluster, so that no SE pin sits far out
# on a leaf's wire. Each level above carries fewer, larger pins over longer
# wires, up to a single buffer, which the root at the pin drives alone: a
# root that drove the branches straight reached 484 ps at SS at the far
# one on a trial of the tree stage's placement of 61335d3.
set loads [lmap iterm [$scan_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set levels {}
set inputs $loads
foreach {level level_size level_span} {leaf 24 40 trunk 16 80 branch 8 120} {
  set made [buffer_level scan_enable_$level $scan_enable $inputs $level_size $level_span]
  lappend levels $made
  set inputs [lmap inst $made { $inst findITerm A }]
}
while {[llength $inputs] > 1} {
  set made [buffer_level scan_enable_stem[llength $levels] $scan_enable $inputs 8 1000]
  lappend levels $made
  set inputs [lmap inst $made { $inst findITerm A }]
}

# the root sits at the pin once pins are placed, else at the core's west edge
set core [$block getCoreArea]
set root_x [$core xMin]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    set root_y [$box yMin]
  }
}
add_buffer BUFx16f_ASAP7_75t_L scan_enable_root $scan_enable $inputs $root_x $root_y
set sizes [dict create]
foreach inst [concat {*}$levels] {
  dict incr sizes [[$inst getMaster] getName]
}
puts "scan enable: [llength $loads] loads under [join [lmap level $levels { llength $level }] {, }] buffers by level\
  and a root ($sizes)"
