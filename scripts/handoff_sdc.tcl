proc fail {message} {
  puts "handoff_sdc: FAIL, $message"
  exit 1
}

foreach name {HANDOFF_SDC_SOURCE HANDOFF_SDC_MODE HANDOFF_SDC_OUT HANDOFF_ODB HANDOFF_SPEF HANDOFF_SLOW_LIBS HANDOFF_FAST_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set source_sdc $::env(HANDOFF_SDC_SOURCE)
set mode $::env(HANDOFF_SDC_MODE)
set spef $::env(HANDOFF_SPEF)
foreach file [concat $source_sdc $::env(HANDOFF_ODB) $spef $::env(HANDOFF_SLOW_LIBS) $::env(HANDOFF_FAST_LIBS)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
set root [file normalize [pwd]]

proc relative {path} {
  set path [file normalize $path]
  if {[string first "$::root/" $path] == 0} {
    return [string range $path [string length "$::root/"] end]
  }
  return $path
}

# routed database at both corners
define_corners slow fast
foreach library $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(HANDOFF_ODB)

# The parasitics come first, since at_mean_arrival times the tree while the
# SDC is read. The SDC's later set_load reaches no clock pin.
read_spef -corner slow $spef
read_spef -corner fast $spef

# The flow's SDC is read once as sign-off reads it, so that at_mean_arrival
# picks its register from the built tree. The pin it picks is then written
# into the text below as a plain reference pin.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $source_sdc} message]} {
  fail "the flow's SDC does not read in mode $mode: $message"
}
set reference [dict create]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    if {![regexp {^([^,]+),(.+)$} $key -> clock pin]} {
      fail "unexpected mean-arrival entry $key"
    }
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
      fail "$clock has two reference pins, [dict get $reference $clock] and $pin"
    }
    dict set reference $clock $pin
  }
}
dict for {clock pin} $reference {
  puts "handoff_sdc: $clock port delays count from $pin"
}

# The SDC is evaluated again in an interpreter of its own in which every
# SDC command is recorded with its words as evaluated, so that the mode,
# the variables and the budgets' arithmetic are resolved.
set recorder [interp create]
$recorder eval [list set ::SIGNOFF_MODE $mode]
$recorder eval [list set ::reference $reference]
$recorder eval [list set ::root $root]
interp alias $recorder record {} record
interp alias $recorder object {} object

set commands {}
set objects {}

proc object {command words} {
  lappend ::objects [list $command $words]
  return "\x01object[expr {[llength $::objects] - 1}]\x01"
}

proc record {command words file line} {
  # comments are taken from the flow's SDC itself, not from a file it reads
  if {[file normalize $file] ne [file normalize $::source_sdc]} {
    set line 0
  }
  lappend ::commands [list $command $words $line]
  return ""
}

$recorder eval {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                   all_inputs all_outputs all_clocks all_registers} {
    proc $command {args} "object $command \$args"
  }

  proc at_mean_arrival {clock} {
    if {[dict exists $::reference $clock]} {
      return [list -clock $clock -reference_pin [get_pins [dict get $::reference $clock]]]
    }
    return [list -clock $clock]
  }

  proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number of one session and is not written into a hand-off SDC"
  }

  # Files of the project are read as part of the SDC. Others, such as the
  # sign-off command's procedures, are resolved here.
  rename source tcl_source
  proc source {file} {
    set path [file normalize $file]
    if {[string first "$::root/" $path] == 0} {
      uplevel 1 [list tcl_source $file]
    }
  }

  proc unknown {command args} {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    record $command $args $file $line
  }
}
if {[catch {$recorder eval [list tcl_source $source_sdc]} message]} {
  fail "the flow's SDC does not evaluate in mode $mode: $message"
}

proc render {word} {
  if {[regexp "^\x01object(\\d+)\x01$" $word -> index]} {
    lassign [lindex $::objects $index] command words
    return "\[[join [concat [list $command] [lmap inner $words {render $inner}]] " "]\]"
  }
  if {[string first "\x01" $word] >= 0} {
    fail "an object list is joined with other words in '$word'"
  }
  return [list $word]
}

proc port_names {word} {
  if {![regexp "^\x01object(\\d+)\x01$" $word -> index]} {
    return {}
  }
  lassign [lindex $::objects $index] command words
  if {$command ne "get_ports" || [llength $words] != 1} {
    return {}
  }
  return [lindex $words 0]
}

# comments of the source: the lines right above a command, and the
# label that opens its paragraph
set handle [open $source_sdc]
set lines [split [read $handle] "\n"]
close $handle

proc comment {number} {
  return [regexp {^\s*#} [lindex $::lines [expr {$number - 1}]]]
}

proc blank {number} {
  return [expr {[string trim [lindex $::lines [expr {$number - 1}]]] eq ""}]
}

proc comments_above {number} {
  if {$number < 1} {
    return {}
  }
  set found {}
  set above [expr {$number - 1}]
  while {$above >= 1 && [comment $above]} {
    set found [linsert $found 0 $above]
    incr above -1
  }
  set start $number
  while {$start > 1 && ![blank [expr {$start - 1}]]} {
    incr start -1
  }
  set label {}
  set next $start
  while {$next < $number && [comment $next]} {
    lappend label $next
    incr next
  }
  if {[llength $label] > 0 && ![regexp {^\s*if\s} [lindex $::lines [expr {$next - 1}]]]} {
    set found [lsort -integer -unique [concat $label $found]]
  }
  return $found
}

# the clock ports get no driving cell
set clock_ports {}
foreach entry $commands {
  lassign $entry command words line
  if {$command eq "create_clock"} {
    lappend clock_ports {*}[port_names [lindex $words end]]
  }
}

set text {}
set written {}
set paragraph -1
foreach entry $commands {
  lassign $entry command words line
  if {$command eq "set_driving_cell"} {
    set ports [port_names [lindex $words end]]
    if {[llength $ports] > 0 && [llength [lmap port $ports {expr {$port in $clock_ports ? [continue] : $port}}]] == 0} {
      lappend text "# no driving cell on the clock ports: the parent's tree drives them, and"
      lappend text "# write_timing_model would count the cell's delay into every arc"
      continue
    }
    set last [lindex $words end]
    if {[regexp "^\x01object(\\d+)\x01$" $last -> index] && [lindex $::objects $index] eq {all_inputs {}}} {
      lset words end [object all_inputs -no_clocks]
    }
  }
  set start $line
  while {$start > 1 && ![blank [expr {$start - 1}]]} {
    incr start -1
  }
  if {$start != $paragraph && [llength $text] > 0} {
    lappend text ""
  }
  set paragraph $start
  foreach number [comments_above $line] {
    if {$number ni $written} {
      lappend written $number
      lappend text [string trim [lindex $lines [expr {$number - 1}]]]
    }
  }
  lappend text [join [concat [list $command] [lmap word $words {render $word}]] " "]
}

# nothing of the flow's variables may be left; braced names may hold a $
foreach line $text {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {\$|SIGNOFF_MODE|\msource\M} [regsub -all {\{[^{}]*\}} $line ""]]} {
    fail "the written line '$line' still refers to the flow"
  }
}

set generator [relative [info script]]
set handle [open $::env(HANDOFF_SDC_OUT) w]
puts $handle "# generated by $generator from [relative $source_sdc], mode $mode; edit the source, not this file"
puts $handle "# times in ps, loads in fF"
dict for {clock pin} $reference {
  puts $handle "# $clock port delays count from $pin, the register nearest the mean clock arrival at SS and FF"
}
puts $handle ""
puts $handle [join $text "\n"]
close $handle
puts "handoff_sdc: wrote $::env(HANDOFF_SDC_OUT), mode $mode, [llength $commands] commands"
