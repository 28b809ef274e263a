# a small routed ECO: a hold buffer ahead of each of the four worst hold
# endpoints, and the driver of the worst setup endpoint at its next larger
# drive on the cell list
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set index 0
set paths [find_timing_paths -path_delay min -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 3] {
  set pin [get_property $path endpoint]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold_$index \
    -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  puts "eco: hold buffer eco_hold_$index ahead of [get_full_name $pin] ([format %.1f [get_property $path slack]] ps)"
  incr index
}

set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set endpoint [get_property $path endpoint]
set driver [lindex [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] 0]
set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
set master [$inst getMaster]
if {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_.*)$} [$master getName] -> stem drive suffix flavour]} {
  set larger NULL
  for {set step 1} {$step <= 4 && $larger eq "NULL"} {incr step} {
    set candidate [[ord::get_db] findMaster "${stem}[expr {$drive + $step}]${suffix}${flavour}"]
    if {$candidate eq "NULL"} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$candidate getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set larger $candidate
    }
  }
  if {$larger ne "NULL"} {
    replace_cell [$inst getName] [$larger getName]
    puts "eco: [$inst getName] [$master getName] to [$larger getName], driving [get_full_name $endpoint]"
  } else {
    puts "eco: [$inst getName] ([$master getName]) has no larger size on the cell list"
  }
}
