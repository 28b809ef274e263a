proc fail {message} {
  puts "ir_floorplan: $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# inputs
foreach name {IR_ODB IR_BUMPS IR_LIMITS IR_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_ODB IR_BUMPS IR_LIMITS} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
set work $::env(IR_WORK)
file mkdir $work

set supply 0.7
# logic power density in W per um2 of row: 22.4 mW at the workload over
# 22,123 um2 of rows, from sign-off's power check on the final database of
# 2562ab4 (92.8 mW less the SRAMs' 70.4 mW)
set logic_density 1.01e-6

# The check adds the limits' macro_mw to each SRAM's own Liberty power at the
# workload, which the same power check put at 5.04 mW for a queue bank and
# 2.56 mW for a checkpoint SRAM; no Liberty is read here, so those parts are
# figures of that run
set liberty_macro_power [dict create fakeregfile_32x46 5.04e-3 fakeram7_64x256 2.56e-3]
set source_layer M9

# the feed points lie 4 um apart along each strap, so each stands for 4 um of its pad
set source_size 4.0

# limit and macro powers from the sign-off limits
set limits [read_text $::env(IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits -> drop_pct]} {
  fail "no ir_drop_pct in $::env(IR_LIMITS)"
}
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}\s*$} $limits -> macro_list]} {
  fail "no macro_mw in $::env(IR_LIMITS)"
}
set macro_power [dict create]
foreach entry [split $macro_list ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
    fail "unparsed macro power '$entry' in $::env(IR_LIMITS)"
  }
  if {![dict exists $liberty_macro_power $master]} {
    fail "no Liberty power figure for $master"
  }
  dict set macro_power $master [expr {$milliwatts * 1e-3 + [dict get $liberty_macro_power $master]}]
}
set limit_mv [expr {$drop_pct / 100.0 * $supply * 1000.0}]

# bump feed points
set point_pattern {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]}
set sources [dict create]
foreach line [split [read_text $::env(IR_BUMPS)] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
    continue
  }
  if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net body]} {
    fail "unparsed line in $::env(IR_BUMPS): $line"
  }
  set points {}
  foreach {match layer x y} [regexp -all -inline $point_pattern $body] {
    lappend points [list $layer $x $y]
  }
  regsub -all $point_pattern $body "" rest
  if {[string trim $rest " ,"] ne ""} {
    fail "unparsed source of $net in $::env(IR_BUMPS): $rest"
  }
  dict set sources $net $points
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
    fail "$::env(IR_BUMPS) lists no source for $net"
  }
}

# No Liberty is read. The solver adds the Liberty power of each cell it finds
# to the figure set for it, which would count every macro twice.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M8 and M9 have no resistance in the platform. Without Liberty the command
# units are unset and set_layer_rc would read ohm per metre, which leaves the
# mesh ideal, so the flow's units (kohm, um) are set first and checked.
set_cmd_units -distance um -resistance kOhm
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set per_square [expr {$resistance * 1e3 * [$tech_layer getWidth] / $dbu}]
  if {abs([$tech_layer getResistance] - $per_square) > 0.01 * $per_square} {
    fail "$layer reads [$tech_layer getResistance] ohm per square, not $per_square"
  }
}

# every source on a strap of its own net
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $source_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set off 0
  set vsrc [open $work/$net.vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set on_strap 1
        break
      }
    }
    if {$layer ne $source_layer || !$on_strap} {
      puts "ir_floorplan: $net source $layer ($x, $y) is off its $source_layer strap"
      incr off
    }
    puts $vsrc "$x, $y, $source_size, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $vsrc
  if {$off > 0} {
    fail "$off of [llength [dict get $sources $net]] $net sources are off the $source_layer straps"
  }
}

# The tie cells stand stacked off the rows at their loads' pins until
# placement, so their supply pins reach no rail. They are taken off the
# grid in memory, and the database file is left as it is.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
    incr unplaced
  }
}

# macro powers
set macro_total 0.0
set node_group [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_power $master]} {
    fail "macro [$inst getName] ($master) has no power figure"
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  dict set node_group [$inst getName] $master
  set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
}

# The standard cells carry no location before placement, so the logic power
# of each row is hung on its tap cells. Each tap takes the stretch of row
# nearer to it than to its neighbours, so the current enters the rail where
# that stretch of row would draw it.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]]
  }
}
set tap_power [dict create]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set centres {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      if {[lindex $tap 0] > $row_left && [lindex $tap 0] < $row_right} {
        lappend centres $tap
      }
    }
  }
  if {[llength $centres] == 0} {
    fail "row [$row getName] has no tap cell to carry its power"
  }
  set centres [lsort -integer -index 0 $centres]
  set height [expr {double([$box dy]) / $dbu}]
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set centre [lindex $centres $index 0]
    set left $row_left
    set right $row_right
    if {$index > 0} {
      set left [expr {($centre + [lindex $centres [expr {$index - 1}] 0]) / 2.0}]
    }
    if {$index < [llength $centres] - 1} {
      set right [expr {($centre + [lindex $centres [expr {$index + 1}] 0]) / 2.0}]
    }
    set area [expr {($right - $left) / $dbu * $height}]
    dict set tap_power [lindex $centres $index 1] [expr {$area * $logic_density}]
    set row_area [expr {$row_area + $area}]
  }
}
dict for {tap power} $tap_power {
  set_pdnsim_inst_power -inst $tap -power $power
  dict set node_group $tap rows
}
set logic_total [expr {$row_area * $logic_density}]
set total_power [expr {$macro_total + $logic_total}]
puts [format "ir_floorplan: %d tie cells off the grid, macros %.2f mW, logic %.2f mW over %.0f um2 of rows on %d taps, total %.2f mW" \
  $unplaced [expr {$macro_total * 1e3}] [expr {$logic_total * 1e3}] $row_area [dict size $tap_power] [expr {$total_power * 1e3}]]

# static solve of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
foreach net {VDD VSS} {
  file delete $work/$net.voltage.csv
  set solve [list analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv]
  if {[catch {tee -variable report $solve} message]} {
    fail "$net can't be solved: $message"
  }
  if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $report -> drop]
      || ![regexp -line {^Total power\s*:\s*(\S+) W} $report -> grid_power]} {
    fail "$net: no IR report from the solver"
  }

  # every figure set must reach the grid, since the solver drops the power of an instance off it
  if {abs($grid_power - $total_power) > 0.01 * $total_power} {
    fail [format "%s: %.2f mW reached the grid of the %.2f mW set" $net [expr {$grid_power * 1e3}] [expr {$total_power * 1e3}]]
  }

  # worst instance node of the macros of each kind and of the rows
  set worst [dict create]
  set handle [open $work/$net.voltage.csv r]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    if {![dict exists $node_group $inst]} {
      continue
    }
    set group [dict get $node_group $inst]
    set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst $group] || $node_drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $node_drop $inst $x $y]
    }
  }
  close $handle
  if {[dict size $worst] == 0} {
    fail "$net: the solver wrote no node voltages"
  }

  # the solver prints three digits, so the limit is also held against the worst node it wrote
  set drop_mv [expr {$drop * 1e3}]
  puts [format "ir_floorplan: %s worst drop %.3g mV (limit %.1f mV), current %.1f mA" \
    $net $drop_mv $limit_mv [expr {$total_power / $supply * 1e3}]]
  dict for {group node} $worst {
    lassign $node node_drop inst x y
    puts [format "ir_floorplan: %s   %-18s %6.2f mV at %s (%.2f, %.2f) um" $net $group [expr {$node_drop * 1e3}] $inst $x $y]
    set drop_mv [expr {max($drop_mv, $node_drop * 1e3)}]
  }
  if {$drop_mv > $limit_mv} {
    puts "ir_floorplan: $net is over the limit"
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "ir_floorplan: both rails within [format %.1f $limit_mv] mV"
