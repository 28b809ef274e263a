# Slew and capacitance misses left on the routed database are mended by
# moving the driver of each failing net to its SLVT twin. The twin has the
# same footprint and pin shapes, so the wires stay as routed.

# the extraction runs in a session of its own: run in this session, it left
# 15 wires, vias or pins of the database out of the GDS written after it
set work $::env(RESULTS_DIR)/6_1_swap
write_db $work.odb
set handle [open $work.tcl w]
puts $handle "read_db $work.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $work.spef"
close $handle
exec [info nameofexecutable] -exit -no_splash $work.tcl > $work.log 2>@1
set spef $work.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# failing nets by their driving cell
set report $::env(REPORTS_DIR)/6_1_swap_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set drivers [dict create]
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "eco_swap: no pin $name in $report"
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }
}
close $handle
puts "eco_swap: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on [dict size $drivers] nets"

# an excluded twin, or one of another size, is left alone
set db [ord::get_db]
set swapped 0
dict for {name net} $drivers {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set twin_name [regsub {_(L|R)$} [$master getName] {_SL}]
  set twin [$db findMaster $twin_name]
  set excluded 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin_name]} {
      set excluded 1
    }
  }
  if {$twin_name eq [$master getName] || $twin eq "NULL" || $excluded
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    puts "eco_swap: $name ([$master getName]) on $net has no usable twin"
    continue
  }
  $inst swapMaster $twin
  incr swapped
  puts "eco_swap: $name on $net, [$master getName] to $twin_name"
}

# the wires are unchanged, so the extracted parasitics still hold
report_check_types -max_slew -max_capacitance -violators >> $report
puts "eco_swap: $swapped drivers swapped, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"
