# clock arrivals at the reference pins of a hand-off SDC, or the scan
# enable's arrival at its loads, at one corner
proc fail {message} {
  puts "integration_figures: FAIL, $message"
  exit 1
}

foreach name {INTEGRATION_CORNER INTEGRATION_MODE INTEGRATION_LIBS INTEGRATION_ODB INTEGRATION_SDC INTEGRATION_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(INTEGRATION_CORNER)
set mode $::env(INTEGRATION_MODE)
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
foreach file [concat $::env(INTEGRATION_LIBS) $::env(INTEGRATION_ODB) $::env(INTEGRATION_SDC) $::env(INTEGRATION_SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# one corner, the hand-off SDC and the final SPEF
foreach library $::env(INTEGRATION_LIBS) {
  read_liberty $library
}
read_db $::env(INTEGRATION_ODB)
read_sdc $::env(INTEGRATION_SDC)
read_spef $::env(INTEGRATION_SPEF)
set_propagated_clock [all_clocks]

# Timing is updated before any pin property is read, since this openroad
# crashes on an arrival property of a graph that was never timed.
puts [format "integration_figures: %s, mode %s, worst setup slack %.2f ps, worst hold slack %.2f ps" $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# reference pins of the port budgets
set handle [open $::env(INTEGRATION_SDC)]
set text [read $handle]
close $handle
set references [dict create]
foreach {match clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    fail "$clock has two reference pins, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
if {[dict size $references] == 0} {
  fail "$::env(INTEGRATION_SDC) names no reference pin"
}

# the sign-off command's mean arrival, the one the flow's SDC reads
source /opt/signoff/sdc.tcl

proc clock_figures {drive} {
  dict for {clock name} $::references {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      fail "reference pin $name of $clock is not in the database"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    if {abs($late) > 1e6 || abs($early) > 1e6} {
      fail "$name has no arrival of $clock"
    }
    puts [format "integration_figures: %s %s, %s, reference pin %s, late %.2f ps, early %.2f ps, midway %.2f ps" \
      $::corner $clock $drive $name $late $early [expr {($late + $early) / 2}]]
    puts [format "integration_figures: %s %s, %s, mean clock arrival of the registers (midway) %.2f ps" \
      $::corner $clock $drive [mean_clock_arrival $clock]]
  }
}

# latest and earliest arrival at a vertex, by clock, edge and side
proc arrivals {vertex} {
  set found [dict create]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
          fail "unparsed tag [$path tag]"
        }
        set time [sta::time_sta_ui [$path arrival]]
        set key [list $clock $edge $side]
        if {![dict exists $found $key] || ($side eq "max" && $time > [dict get $found $key])
            || ($side eq "min" && $time < [dict get $found $key])} {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  return $found
}

if {$mode eq "func"} {
  clock_figures "no driving cell"

  # the flow's driving cell on the clock ports, as sign-off times them
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_clk}]
  clock_figures "BUFx8_ASAP7_75t_L driving"
  puts "integration_figures: done"
  exit 0
}

# scan enable tree, walked from the port through its buffers
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  fail "no port scan_en"
}
set loads {}
set kinds [dict create]
set buffers [dict create]
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_enable_* [$inst getName]]} {
      if {![string match BUF* $master]} {
        fail "[$inst getName] of the scan-enable tree is a $master, not a buffer"
      }
      dict incr buffers $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
      continue
    }
    lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
    dict incr kinds "[regsub {_ASAP7_75t_\S+$} $master {}] [[$iterm getMTerm] getName]"
  }
}
set buffer_count [tcl::mathop::+ {*}[dict values $buffers]]
puts "integration_figures: scan_en reaches [llength $loads] pins through $buffer_count buffers"
dict for {kind count} $kinds {
  puts "integration_figures:   $count $kind"
}

# The port's vertex holds the start of each input delay, ahead of the
# driving cell, so a load's arrival less the port's of the same clock is
# the delay from the pin with the driving cell in it, and the reference
# pin's latency drops out.
set start [arrivals [lindex [[sta::get_port_pin [get_ports scan_en]] vertices] 0]]
set latest {0 {} {}}
set earliest {1e9 {} {}}
foreach load $loads {
  lassign $load instance terminal
  set pin [get_pins "$instance/$terminal"]
  if {[llength $pin] != 1} {
    fail "$instance/$terminal is not one pin in the timing graph"
  }
  set found [arrivals [lindex [$pin vertices] 0]]
  if {[dict size $found] == 0} {
    fail "$instance/$terminal has no arrival from scan_en"
  }
  dict for {key time} $found {
    if {![dict exists $start $key]} {
      fail "$instance/$terminal has an arrival of [lindex $key 0] that the port has not"
    }
    set delay [expr {$time - [dict get $start $key]}]
    lassign $key clock edge side
    if {$side eq "max" && $delay > [lindex $latest 0]} {
      set latest [list $delay [get_full_name $pin] $edge]
    }
    if {$side eq "min" && $delay < [lindex $earliest 0]} {
      set earliest [list $delay [get_full_name $pin] $edge]
    }
  }
}
puts [format "integration_figures: %s scan_en, earliest (early, %s) %.1f ps at %s, latest (late, %s) %.1f ps at %s" \
  $corner [lindex $earliest 2] [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 2] [lindex $latest 0] [lindex $latest 1]]

# the two paths in full, for the driving cell's share
report_checks -from [get_ports scan_en] -[lindex $earliest 2]_through [get_pins [lindex $earliest 1]] -path_delay min -format full
report_checks -from [get_ports scan_en] -[lindex $latest 2]_through [get_pins [lindex $latest 1]] -path_delay max -format full
puts "integration_figures: done"
