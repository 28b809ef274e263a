# Every scan_in port that meets its chain's first flop with no buffer between
# gets two BUFx2 at its pin, the first as the port buffer and the second for
# hold. On the run of 6f9aa94, scan_in[9] drove the SI pin of
# u_int_list/g_row[1].position_tag[1][23] straight, and sign-off found no port
# buffer there and a hold miss of 16.1 ps at SS.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin])) / double($units)}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin])) / double($units)}]
  set index [string map {[ {} ] {}} [string range [$bterm getName] 7 end]]
  set port_net [get_nets [$net getName]]
  set loads [get_pins -of_objects $port_net -filter "direction == input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name eco_scan_in_hold_$index -net_name eco_scan_in_hold_${index}_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port_net -location [list $x $y] \
    -buffer_name eco_scan_in_port_$index -net_name eco_scan_in_port_${index}_y
  puts "eco: [$bterm getName] buffered twice at ($x, $y) ahead of [get_full_name $loads]"
}
