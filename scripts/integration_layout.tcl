# outline, pins, supply straps and macros of a database, as the
# integration notes give them
proc fail {message} {
  puts "integration_layout: FAIL, $message"
  exit 1
}

if {![info exists ::env(INTEGRATION_ODB)] || ![file readable $::env(INTEGRATION_ODB)]} {
  fail "INTEGRATION_ODB is not set or cannot be read"
}
read_db $::env(INTEGRATION_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [expr {$value / $::unit}]
}

# outline, core and rows
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "integration_layout: die %.3f by %.3f um (%.0f um2), origin (%.3f, %.3f)" \
  $width $height [expr {$width * $height}] [um [$die xMin]] [um [$die yMin]]]
puts [format "integration_layout: core %.3f by %.3f um, inset %.3f %.3f %.3f %.3f um (west south east north)" \
  [um [$core dx]] [um [$core dy]] [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set sites {}
foreach row [$block getRows] {
  set site [$row getSite]
  lappend sites [format "%s %.3f wide, %.3f high" [$site getName] [um [$site getWidth]] [um [$site getHeight]]]
}
puts "integration_layout: rows of site [join [lsort -unique $sites] {, }]"

# signal pins by interface, in the order of the pin plan
set groups {
  "core clock and reset" {clk rst_n}
  "decode cluster 0" {dec0_*}
  "decode cluster 1" {dec1_*}
  "retire" {retire_*}
  "allocate" {alloc_*}
  "redirect" {redirect_*}
  "APB" {apb_*}
  "test" {scan_* test_mode}
}
set named {clk rst_n apb_clk apb_rst_n scan_en test_mode}
set members [dict create]
set shapes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "$name has [llength $bpins] pins or more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along [um [expr {$x - [$die xMin]}]]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [um [expr {$x - [$die xMin]}]]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [um [expr {$y - [$die yMin]}]]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [um [expr {$y - [$die yMin]}]]
  } else {
    fail "$name does not touch the outline"
  }
  set across [expr {$edge in {north south} ? [$box getDX] : [$box getDY]}]
  set depth [expr {$edge in {north south} ? [$box getDY] : [$box getDX]}]
  dict incr shapes [format "%s %.3f wide %.3f deep" [[$box getTechLayer] getName] [um $across] [um $depth]]
  set group ""
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    fail "$name belongs to no interface"
  }
  dict lappend members $group [list $along $edge [[$box getTechLayer] getName] $name]
  if {$name in $named} {
    puts [format "integration_layout: pin %s at %.3f um on the %s edge" $name $along $edge]
  }
}
foreach {label patterns} $groups {
  if {![dict exists $members $label]} {
    fail "no pin of $label"
  }
  set pins [lsort -real -index 0 [dict get $members $label]]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set first [lindex $pins 0 0]
  set last [lindex $pins end 0]
  set spacing [expr {[llength $pins] > 1 ? ($last - $first) / ([llength $pins] - 1) : 0}]
  puts [format "integration_layout: %s, %d pins on %s %s, %.3f to %.3f um, span %.3f um, mean spacing %.4f um" \
    $label [llength $pins] [join $edges ,] [join $layers ,] $first $last [expr {$last - $first}] $spacing]
}
dict for {shape count} $shapes {
  puts "integration_layout: $count signal pins on $shape um"
}

# supply straps of the abstract's pins
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
  }
  set straps {}
  set widths {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      lappend widths [format %.3f [um [$box getDX]]]
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set straps [lsort -real $straps]
  set pitches {}
  for {set index 1} {$index < [llength $straps]} {incr index} {
    lappend pitches [format %.3f [expr {[lindex $straps $index] - [lindex $straps [expr {$index - 1}]]}]]
  }
  puts [format "integration_layout: %s, %d straps on %s, %s um wide, pitch %s um, first at x %.3f um, last at x %.3f um" \
    $net [llength $straps] [join [lsort -unique $layers] ,] [join [lsort -unique $widths] ,] \
    [join [lsort -unique $pitches] ,] [lindex $straps 0] [lindex $straps end]]
}

# macros, lower-left corner of the placed outline
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "integration_layout: macro %s %s %.3f by %.3f um at (%.3f, %.3f) %s %s" \
    [$inst getName] [$master getName] [um [$master getWidth]] [um [$master getHeight]] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "integration_layout: done"
