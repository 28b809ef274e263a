source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# parasitics of the routed database, read into each corner
proc extract_routed { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# nets over the slew or capacitance limit with the extracted wires
proc limit_nets { report } {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "eco: no pin $name in $report"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  close $handle
  return [dict keys $nets]
}

proc pin_centre { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}

proc report_slack { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $slew $cap]
  return [list $setup $hold [expr {$slew + $cap}]]
}

extract_routed $::env(ECO_WORK)/before.spef

# port budgets follow the built tree, as in the tree stage
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
lassign [report_slack "routed"] setup hold electrical
report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_WORK)/before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(ECO_WORK)/before_hold.rpt

set limited [limit_nets $::env(ECO_WORK)/before_limits.rpt]

# scan outputs that a scan flop drives straight, with no port buffer; the
# chains are stitched after the flow buffers its ports
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match "BUF*" [[[$iterm getMTerm] getMaster] getName]]} {
      lappend unbuffered [list $bterm $iterm]
    }
  }
}
puts "eco: [llength $limited] nets over the slew or capacitance limit, [llength $unbuffered] ports with no buffer"

set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0 && [llength $unbuffered] == 0} {
  puts "eco: nothing to repair"
  write_db $::env(ECO_OUT)
  exit
}

# cells as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# port buffers, placed at the driver so that they take the port wire
set units [$block getDbUnitsPerMicron]
set port_nets {}
foreach entry $unbuffered {
  lassign $entry bterm iterm
  lappend port_nets [string map {\\ {}} [[$bterm getNet] getName]]
  set box [[$iterm getInst] getBBox]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] -buffer_name port_buffer
}

# a net over a limit gets a buffer at the centre of its loads; a net with
# more than 16 loads, such as a scan-enable leaf, is split in two by x
set fanout_limit 16
foreach name $limited {
  if {[lsearch -exact $port_nets $name] >= 0} {
    continue
  }
  set net [get_nets [string map {[ \\[ ] \\]} $name]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set sorted {}
  foreach pin $loads {
    lappend sorted [list [lindex [pin_centre $pin] 0] $pin]
  }
  set sorted [lsort -real -index 0 $sorted]
  set groups [list $sorted]
  if {[llength $sorted] > $fanout_limit} {
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  # the scan-enable nets are dont_touch, kept from the placer's repair
  set held [[sta::sta_to_db_net $net] isDoNotTouch]
  [sta::sta_to_db_net $net] setDoNotTouch 0
  foreach group $groups {
    set pins {}
    foreach entry $group {
      lappend pins [lindex $entry 1]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [string map {[ \\[ ] \\]} $name] -load_pins $pins \
      -location [pin_centre $pins] -buffer_name limit_buffer
  }
  [sta::sta_to_db_net $net] setDoNotTouch $held
}

# then the router's estimate, for the nets that the repair creates or changes
repair_design -slew_margin 10 -cap_margin 10
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# only new, resized and moved cells may move again
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set old [dict get $before [$inst getName]]
    if {[lindex $old 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a new, resized or moved cell are routed again,
# and those of its neighbours within a micron: with their old wires left in
# place, a neighbour's pin lost its last access point (DRT-1231)
set changed {}
set by_row [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {!([dict exists $before $name] && [dict get $before $name] eq $now)} {
    lappend changed $inst
  }
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    dict lappend by_row [lindex [$inst getLocation] 1] $inst
  }
}
set reach [expr {1 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] - $row_height}]} {$row <= [$box yMin] + $row_height} {incr row $row_height} {
    if {![dict exists $by_row $row]} {
      continue
    }
    foreach other [dict get $by_row $row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
        lappend near $other
      }
    }
  }
}
set touched [dict create]
foreach inst [concat $changed $near] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [llength [lsort -unique $near]] cells beside them"
set handle [open $::env(ECO_WORK)/changed.txt w]
foreach inst $changed {
  puts $handle "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $handle
write_db $::env(ECO_WORK)/placed.odb
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed $::env(ECO_WORK)/after.spef
report_slack "repaired"
report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_WORK)/after_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(ECO_WORK)/after_hold.rpt
write_db $::env(ECO_OUT)
