proc fail {message} {
  puts "check_handoff_sdc: FAIL, $message"
  exit 1
}

foreach name {HANDOFF_SDC HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SLOW_LIBS HANDOFF_FAST_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
foreach file [concat $sdc $::env(HANDOFF_NETLIST) $spef $::env(HANDOFF_SLOW_LIBS) $::env(HANDOFF_FAST_LIBS)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# hand-off netlist at both corners
define_corners slow fast
foreach library $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design renamer

# A query that matches nothing leaves its command without an object, and
# OpenSTA warns only for a name without a match, not for a filter that
# keeps nothing, so every query of the SDC is counted here. The query is
# called through eval because OpenSTA's own warning reads the calling
# command as a list, which {*} breaks.
namespace eval ::check_handoff_sdc {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_handoff_sdc::$command
  proc $command {args} [format {
    set found [eval [linsert $args 0 ::check_handoff_sdc::%1$s]]
    if {[llength $found] == 0} {
      puts "Warning: check_handoff_sdc, %1$s $args matches nothing"
    }
    return $found
  } $command]
}

# Every warning between these two lines counts against the SDC, and the
# make target fails on any that starts with Warning.
puts "check_handoff_sdc: reading $sdc"
if {[catch {read_sdc -echo $sdc} message]} {
  fail "$sdc does not read: $message"
}
puts "check_handoff_sdc: read $sdc"

# the SPEF after the SDC, so that its set_load is timed
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]

# figures of the mode at each corner
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_checks -scenes $corner -path_delay max -format end
  report_checks -scenes $corner -path_delay min -format end
}

# paths from ports whose trees are of interest, such as the scan enable's
if {[info exists ::env(HANDOFF_TRACE_PORTS)]} {
  foreach name $::env(HANDOFF_TRACE_PORTS) {
    foreach corner {slow fast} {
      report_checks -scenes $corner -from [get_ports $name] -path_delay max -format full
      report_checks -scenes $corner -from [get_ports $name] -path_delay min -format full
    }
  }
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "check_handoff_sdc: done"
