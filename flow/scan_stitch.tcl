# chains by location after global placement: 23 chains on clk and one on
# apb_clk; each clk chain takes a strip of equal count by y, runs east along
# its upper half and back west along its lower half, so both ends lie near
# the test pins on the west edge
set block [ord::get_db_block]
set core_chains 23
set max_chain 600

# clock of a net, traced back through buffers and clock gates to a port
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc pin_y {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [$box yMin]
    }
  }
  error "scan stitch: [$bterm getName] is not placed"
}

# the U path through one strip
proc chain_order {members} {
  set by_y [lsort -integer -index 2 $members]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  return [concat $upper $lower]
}

set flops {clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    error "scan stitch: [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $inst $x $y]
}

# strip k from the south takes the k-th scan_in port from the south
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend ports [list $chain [pin_y [$block findBTerm "scan_in\[$chain\]"]]]
}
set ports [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

set chains [dict create]
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $core_flops]
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * $count / $core_chains}]
  set last [expr {($strip + 1) * $count / $core_chains - 1}]
  dict set chains [lindex $ports $strip] [chain_order [lrange $core_flops $first $last]]
}
dict set chains $core_chains [chain_order [dict get $flops apb_clk]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

dict for {chain members} $chains {
  if {[llength $members] == 0 || [llength $members] > $max_chain} {
    error "scan stitch: chain $chain has [llength $members] flops"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # scan_in reached no logic when the placer buffered the ports, so it gets a
  # port buffer of its own beside the pin. Unbuffered, scan_in[9] of the run
  # of 6f9aa94 drove its first flop straight and missed hold by 16.1 ps at SS
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  $previous setDoNotTouch 1
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [expr {max([$core yMin], min([$core yMax] - 270, [pin_y $scan_in]))}]
  $buffer setPlacementStatus PLACED
  set previous $buffered
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the RTL; the tie cell goes and the last QN drives
  # the port through a port buffer of its own beside the pin, since the
  # placer buffered the ports while scan_out was still tied
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $port_net setDoNotTouch 1
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [expr {max([$core yMin], min([$core yMax] - 270, [pin_y $scan_out]))}]
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan stitch: chain $chain [llength $members] flops"
}

# scan enable tree again, on the final positions
source $::env(FLOW_DIR)/scan_enable.tcl

# port buffers from this stage join the supply nets
global_connect
