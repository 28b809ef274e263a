export PLACE_DENSITY = 0.60

# slew is repaired to 75% of the limit at placement and global route: the
# routed and extracted slew came out up to 22% above the global route
# estimate on the run of bc73c96 (310.8 against 379.2 ps at the ENA pins of
# u_checkpoint/g_record[40].u_gate)
export SLEW_MARGIN = 25
export PRE_IO_PLACEMENT_TCL = $(PLAN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export SKIP_REPORT_METRICS ?= 0
