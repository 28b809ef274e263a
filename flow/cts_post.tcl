set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_pins.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(RENAMER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# a gate's clones share its enable net, which then reaches across all of
# their clusters, so slew is repaired before timing
repair_design_helper

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# supply pins of the tree and repair buffers
global_connect
