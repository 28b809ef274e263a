# deliberate bad input: one queue bank of a mirrored pair turned so its pins face away from the channel
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [$inst getOrient] eq "MY"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
