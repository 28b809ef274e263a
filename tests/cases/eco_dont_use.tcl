# the closing ECO's repair command in an ECO session on the small block
source $::env(FLOW_DIR)/eco_open.tcl
set block [ord::get_db_block]
source $::env(ECO_SDC)
estimate_parasitics -placement

set driver [$block findInst driver]
set before [[$driver getMaster] getName]
repair_design -slew_margin 5 -cap_margin 0
puts "eco-dont-use-case: driver $before resized to [[$driver getMaster] getName]"

write_verilog $::env(CASE_NETLIST)
