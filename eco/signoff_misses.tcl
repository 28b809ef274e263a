# Sign-off of 163ad26 found two classes of small misses on the routed
# database, both at pins that the flow's own view had just inside its
# margins: hold at the first flop of two scan chains (scan_in[6] -7.5 ps
# and scan_in[4] -2.3 ps at FF), and slew 0.6 ps over the 320 ps limit at
# FF on two inputs in u_alloc_port. Each chain's first flop with less than
# 25 ps of hold gets an RVT buffer ahead of its SI pin, and each net with a
# load near its slew limit is buffered.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# first flops of the chains
set index 0
foreach port [get_ports scan_in*] {
  set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set buffer [get_cells -of_objects $loads]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
  }
  foreach pin $loads {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= 25} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_scan_hold_$index \
      -net_name eco_scan_hold_${index}_y \
      -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    puts "eco: hold buffer eco_scan_hold_$index ahead of [get_full_name $pin] from [get_full_name $port] ([format %.1f [get_property $path slack]] ps)"
    incr index
  }
}

# Nets with a load within 5% of its slew limit are buffered by the
# resizer. Taking the driver of u_alloc_port/net7187 from BUFx10 to BUFx12
# instead left its far loads at 324.9 ps at FF, worse than before.
repair_design -slew_margin 5 -cap_margin 0

# Hold is repaired to 10 ps on the routed extraction. The tree stage's
# 12 ps of margin came out at +1.2 ps at FF after routing, and a parent's
# flat timing reads hold inside a block a few picoseconds worse than the
# block alone.
repair_timing -hold -hold_margin 10
