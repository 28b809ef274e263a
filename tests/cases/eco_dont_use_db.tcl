# one NAND2x1 driving sixteen INVx3 in a small placed block
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CASE_VERILOG)
link_design eco_dont_use

# floorplan
initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# loads in a four by four grid around the driver, then legalised
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set driver [$block findInst driver]
$driver setLocation [expr {int(5.4 * $units)}] [expr {int(5.4 * $units)}]
$driver setPlacementStatus PLACED
for {set index 0} {$index < 16} {incr index} {
  set load [$block findInst load_$index]
  set x [expr {2.2 + ($index % 4) * 2.0}]
  set y [expr {2.2 + ($index / 4) * 2.0}]
  $load setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $load setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
