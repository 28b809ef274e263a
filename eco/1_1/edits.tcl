# Release 1.1 on the routed database of 1.0: the cones of the outputs that
# the logic comparison found changed (eco/1_1/logic_diff.py) are copied from
# the patched RTL's synthesis, joined to the database's nets at the same
# registers and inputs, and the old cones are swept where nothing else
# reads them. Sourced by flow/eco.tcl after the incremental global route
# has started; it legalises and reroutes what changes here.
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_CONES)]
set cones [json::json2dict [read $handle]]
close $handle
set prefix "[dict get $cones instance]/"
puts "eco: outputs changed by 1.1: [dict get $cones differing]"

# the database keeps brackets in instance names escaped
proc database_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# database nets at the cones' leaves
set nets [dict create]
foreach leaf [dict get $cones leaves] {
  set bit [dict get $leaf bit]
  set net NULL
  if {[dict get $leaf kind] eq "register"} {
    set name $prefix[string map {. /} [dict get $leaf cell]]
    set inst [database_inst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name is not in the database"
    }
    set net [[$inst findITerm [dict get $leaf pin]] getNet]
  } else {
    # a module input: the net at any gate that reads it in the old netlist
    foreach reader [dict get $leaf readers] {
      set inst [database_inst $prefix[lindex $reader 0]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm [lindex $reader 1]] getNet]
        if {$net ne "NULL"} {
          break
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: no database net found for leaf [dict get $leaf kind] [dict remove $leaf readers]"
  }
  dict set nets $bit $net
}

# the old drivers of the changed outputs give up their nets to the new cones
set sweep {}
set places [dict create]
foreach root [dict get $cones roots] {
  set output [dict get $root output]
  set old [dict get [dict get $cones old_roots] $output]
  set inst [database_inst $prefix[dict get $old cell]]
  if {$inst eq "NULL"} {
    error "eco: the old driver [dict get $old cell] of $output is not in the database"
  }
  set iterm [$inst findITerm [dict get $old pin]]
  set net [$iterm getNet]
  dict set nets [dict get $root bit] $net
  dict set places [dict get $root cell] [$inst getLocation]
  $iterm disconnect
  lappend sweep $inst
  puts "eco: $output now driven by ${prefix}eco_1_1[dict get $root cell], was [$inst getName] on [$net getName]"
}

# the new cells, each placed at the old driver of the output it serves;
# detailed_placement in flow/eco.tcl moves them into the nearest gaps
set created {}
foreach root [dict get $cones roots] {
  set location [dict get $places [dict get $root cell]]
  set stack [list [dict get $root bit]]
  while {[llength $stack] > 0} {
    set bit [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach cell [dict get $cones cells] {
      if {[dict exists $places [dict get $cell name]] && [dict get $cell name] ne [dict get $root cell]} {
        continue
      }
      set pins [dict get $cell pins]
      if {[dict exists $pins Y] && [dict get $pins Y] == $bit} {
        dict set places [dict get $cell name] $location
        dict for {pin input} $pins {
          if {$pin ne "Y"} {
            lappend stack $input
          }
        }
      }
    }
  }
}

foreach cell [dict get $cones cells] {
  set name $prefix\eco_1_1[dict get $cell name]
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco: cell type [dict get $cell type] is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [dict get $places [dict get $cell name]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin bit} [dict get $cell pins] {
    if {![dict exists $nets $bit]} {
      dict set nets $bit [odb::dbNet_create $block ${prefix}eco_1_1_net$bit]
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
  }
  lappend created $name
  puts "eco: added $name [dict get $cell type] at [format %.3f [expr {$x / double($units)}]] [format %.3f [expr {$y / double($units)}]]"
}

# Gates of the old cones that nothing reads any more are removed. The nets
# that only lose a reader keep their wires but are routed again, since the
# removed pin leaves a stub.
set removed {}
set rerouted [dict create]
while {[llength $sweep] > 0} {
  set inst [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  set read 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set read 1
      }
    }
  }
  if {$read} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  lappend removed [$inst getName]
  puts "eco: removed [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string first $prefix [$driver getName]] == 0 && ![[$driver getMaster] isSequential]} {
          lappend sweep $driver
        }
      }
    }
    dict set rerouted [$net getName] 1
  }
}

# nets that survive the sweep and lost a reader
set handle [open $::env(ECO_WORK)/extra_nets.txt a]
dict for {name unused} $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    puts $handle $name
  }
}
close $handle
puts "eco: [llength $created] cells added, [llength $removed] removed: $removed"
