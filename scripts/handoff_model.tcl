proc fail {message} {
  puts "handoff_model: FAIL, $message"
  exit 1
}

foreach name {HANDOFF_CORNER HANDOFF_LIBS HANDOFF_ODB HANDOFF_SDC HANDOFF_SPEF HANDOFF_LIB_OUT HANDOFF_ARCS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# the model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

# The routed arcs are measured before the model is written. Once
# write_timing_model has set the output loads aside and put them back, the
# paths to the outputs are timed without the SDC's 10 fF (up to 33 ps short
# at SS).

# ports and macros
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}
set input_ports [dict create]
foreach port [all_inputs] {
  dict set input_ports [get_full_name $port] 1
}
set sram_instances [dict create]
foreach instance [get_cells -hierarchical -filter {ref_name =~ fake*}] {
  dict set sram_instances [get_full_name $instance] 1
}
if {[dict size $sram_instances] == 0} {
  fail "the netlist has no SRAM macro"
}

# Paths from an input to an output get a group of their own, so that the
# worst path to an output with both kinds is not taken for its clocked arc.
group_path -name combinational -from [all_inputs -no_clocks] -to [all_outputs]

set picoseconds 1e12
set arcs [dict create]

proc through_sram {end} {
  foreach path [list [$end path] [$end target_clk_path]] {
    if {$path eq "NULL"} {
      continue
    }
    foreach pin [$path pins] {
      set name [get_full_name $pin]
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $::sram_instances $instance]} {
        return 1
      }
    }
  }
  return 0
}

# The latest arc of a kind is kept, except for the early arcs, where the
# earliest is.
proc keep {port kind related edge value data latency margin end through} {
  set key [list $port $kind $related $edge]
  if {[dict exists $::arcs $key]} {
    set held [lindex [dict get $::arcs $key] 0]
    if {[string match *early $kind] ? $value >= $held : $value <= $held} {
      return
    }
  }
  set slack [expr {[$end slack] * $::picoseconds}]
  dict set ::arcs $key [list $value $data $latency $margin $slack [through_sram $end] $through]
}

# setup and hold at the inputs, measured from the pin as the model's are
set combinational_inputs {}
set ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_of $name] || $name in {VDD VSS}} {
    continue
  }
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        if {$name ni $combinational_inputs} {
          lappend combinational_inputs $name
        }
        continue
      }
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        continue
      }
      set path [$end path]
      set data [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * $picoseconds}]
      set latency [expr {[$end target_clk_delay] * $picoseconds}]
      set margin [expr {[$end margin] * $picoseconds}]
      set endpoint [get_full_name [$end pin]]
      if {[$end min_max] eq "max"} {
        keep $name setup [get_name $clock] $edge [expr {$data + $margin - $latency}] $data $latency $margin $end $endpoint
      } else {
        keep $name hold [get_name $clock] $edge [expr {$latency - $data + $margin}] $data $latency $margin $end $endpoint
      }
    }
  }
  incr ports
}

# clock to output, from the edge at the clock pin
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay min_max] {
      set path [$end path]
      set start [get_full_name [[$path start_path] pin]]
      if {[dict exists $input_ports $start]} {
        continue
      }
      set source [get_full_name [lindex [$path pins] end]]
      if {![dict exists $clock_of $source]} {
        fail "the path to $name from $start starts at $source, which is no clock port"
      }
      set clock [dict get $clock_of $source]
      if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
        fail "the path to $name from $start is launched by $clock and not captured by it"
      }
      set arrival [expr {([$end data_arrival_time] - [[get_clocks $clock] time rise]) * $picoseconds}]
      set kind [expr {[$end min_max] eq "max" ? "clock_late" : "clock_early"}]
      keep $name $kind $clock $edge $arrival $arrival 0 0 $end $start
    }
  }
  incr ports
}

# input to output, by the output's edge
foreach name $combinational_inputs {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -from [get_ports $name] -${edge}_to [all_outputs] -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} {
        continue
      }
      set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * $picoseconds}]
      set kind [expr {[$end min_max] eq "max" ? "combinational_late" : "combinational_early"}]
      keep [get_full_name [$end pin]] $kind $name $edge $data $data 0 0 $end $name
    }
  }
}

set handle [open $::env(HANDOFF_ARCS_OUT) w]
puts $handle [join {port kind related edge value data latency margin slack sram through} "\t"]
foreach key [lsort [dict keys $arcs]] {
  lassign [dict get $arcs $key] value data latency margin slack sram through
  puts $handle [join [concat $key [lmap number [list $value $data $latency $margin $slack] {format %.4f $number}] $sram $through] "\t"]
}
close $handle

# The tables of this model are nominal, since write_timing_model sets the
# derates aside. scripts/bound_timing_model.py moves each arc onto its routed
# figure.
write_timing_model -library_name renamer_$corner -cell_name renamer $::env(HANDOFF_LIB_OUT)
puts "handoff_model: wrote $::env(HANDOFF_LIB_OUT) and [dict size $arcs] routed arcs of $ports ports at $corner"
