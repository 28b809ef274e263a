# run by 'make check-place' in the flow's environment, on the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures {}

# constraints read afresh: a warning means a name that matches nothing
set sdc_log $::env(OBJECTS_DIR)/check_place_sdc.log
tee -file $sdc_log -quiet [list read_sdc $::env(SDC_SOURCE)]
set handle [open $sdc_log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}
close $handle

# every endpoint constrained, every register clocked
foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  lappend failures "timing: [lindex $finding 0] [lrange $finding 1 5]"
}

# macros fixed, on the grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend macros $name $box
}

# every supply pin on its net, and both grids whole; the cells are not legal
# yet, so the grid is checked without them
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid check failed: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
puts "check_place: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
