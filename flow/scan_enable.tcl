# scan enable tree, built on the first global placement: one buffer for every
# 32 scan enables and one above every 16 of those. Left to the placer's
# repair, the 11,000-pin net stalls timing-driven placement for hours. The
# tree's nets stay dont_touch until the stitch, so the placer's buffer
# removal keeps them.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

proc add_buffer {master name input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $output setDoNotTouch 1
  return $inst
}

# loads in bands by y, each band by x, cut into groups
proc buffer_groups {master prefix input loads size} {
  set located [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
  set by_y [lsort -integer -index 2 $located]
  set bands [expr {max(1, int(ceil(sqrt(ceil([llength $by_y] / double($size))))))}]
  set band_size [expr {int(ceil([llength $by_y] / double($bands)))}]
  set ordered {}
  for {set first 0} {$first < [llength $by_y]} {incr first $band_size} {
    set band [lrange $by_y $first [expr {$first + $band_size - 1}]]
    lappend ordered {*}[lmap entry [lsort -integer -index 1 $band] { lindex $entry 0 }]
  }
  set made {}
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    lappend made [add_buffer $master "${prefix}_[llength $made]" $input $group]
  }
  return $made
}

set loads [lmap iterm [$scan_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set leaves [buffer_groups $leaf_master scan_enable_leaf $scan_enable $loads 32]
set trunks [buffer_groups $trunk_master scan_enable_trunk $scan_enable [lmap leaf $leaves { $leaf findITerm A }] 16]
puts "scan enable: [llength $loads] loads under [llength $leaves] leaf and [llength $trunks] trunk buffers"
