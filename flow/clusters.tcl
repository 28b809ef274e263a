# Clusters by recursive bisection: a set larger than a cluster, or wider
# than the span in half perimeter, is cut at the median of its longer side,
# the first part a whole number of clusters. Each entry is {object x y}.
proc bisect_clusters {entries size span} {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= 1 || ([llength $entries] <= $size && $dx + $dy <= $span)} {
    return [list $entries]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  if {[llength $entries] <= $size} {
    set half [expr {[llength $entries] / 2}]
  } else {
    set half [expr {$size * int(ceil([llength $entries] / double($size) / 2.0))}]
  }
  return [concat [bisect_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [bisect_clusters [lrange $sorted $half end] $size $span]]
}
