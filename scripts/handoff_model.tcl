proc fail {message} {
  puts "handoff_model: FAIL, $message"
  exit 1
}

foreach name {HANDOFF_CORNER HANDOFF_LIBS HANDOFF_ODB HANDOFF_SDC HANDOFF_SPEF HANDOFF_LIB_OUT HANDOFF_PATHS_OUT} {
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

write_timing_model -library_name renamer_$corner -cell_name renamer $::env(HANDOFF_LIB_OUT)

# routed paths of every port, for the comparison with the model's arcs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
file delete $::env(HANDOFF_PATHS_OUT)
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      report_checks -from $port -path_delay $side -format json >> $::env(HANDOFF_PATHS_OUT)
    } else {
      report_checks -to $port -path_delay $side -format json >> $::env(HANDOFF_PATHS_OUT)
    }
  }
  incr ports
}
puts "handoff_model: wrote $::env(HANDOFF_LIB_OUT) and the routed paths of $ports ports at $corner"
