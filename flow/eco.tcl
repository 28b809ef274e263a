source $::env(FLOW_DIR)/eco_open.tcl
set block [ord::get_db_block]

# timing with the routed database's own extraction, written by the final
# stage; extraction in this session would alter the wires that are written
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup WNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
}
report_state "routed"

# cells as they stand before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# the change itself: netlist edits by the resizer's commands
source $::env(ECO_EDITS)

# only new and resized cells are legalised; the rest stay where they are
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

# every net on a new, resized or moved cell is routed again
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
set handle [open $::env(ECO_WORK)/changed.txt w]
foreach inst $changed {
  puts $handle "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $handle
puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets on them"
# nets that an earlier attempt of this stage found with a pin that the
# router could not reach (DRT-1231) lose their wires as well
set extra_nets $::env(ECO_WORK)/extra_nets.txt
if {[file exists $extra_nets]} {
  set handle [open $extra_nets]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $extra_nets names $name, which the database does not hold"
    }
    dict set touched $name $net
  }
  close $handle
}
puts "eco: [dict size $touched] nets lose their wires"

# An ECO that finds nothing to change keeps the routed database as it is,
# since the router's first passes sweep the whole die even with no work.
if {[dict size $touched] == 0} {
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  puts "eco: no edits, $::env(ECO_IN) kept as $::env(ECO_OUT)"
  exit
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# A pin that a router worker finds without an access point in its box stops
# the route with DRT-1231, on nets that the edits did not touch as well. A
# second route in the same session starts from the first one's half-done
# workers: on the run of 6f9aa94 it kept 22 violations through 60 passes.
# So the pin's net is written to extra_nets.txt and the stage ends; the
# Makefile runs it again in a new session from the routed database, with
# that net's wires removed as well. The error carries only its code, so the
# pin is read from the router's output.
set route_log $::env(ECO_WORK)/detailed_route.log
set route [list detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1]
if {[catch {tee -file $route_log $route} message]} {
  set handle [open $route_log]
  set output [read $handle]
  close $handle
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error "eco: detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco: DRT-1231 at $pin, which the database does not hold"
  }
  set net [$iterm getNet]
  set handle [open $extra_nets a]
  puts $handle [$net getName]
  close $handle
  puts "eco: DRT-1231 at $pin, net [$net getName] added to $extra_nets"
  error "eco: DRT-1231 at $pin, run the stage again"
}

# the router's own report of what is left
set handle [open $::env(ECO_WORK)/eco_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $left violations after the detailed route ($::env(ECO_WORK)/eco_drc.rpt)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
if {$left > 0} {
  error "eco: $left routing violations remain"
}
