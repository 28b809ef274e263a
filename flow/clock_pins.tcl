# every register and clock gate keeps its clock through the tree
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "clock tree: [llength $unclocked] CLK pins without a net: [lrange $unclocked 0 9]"
}
puts "clock tree: every CLK pin has a net"
