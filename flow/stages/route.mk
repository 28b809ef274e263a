export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
# the nets of many loads get a slew margin of their own, then the supply
# pins of the cells that the stage added are joined
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_slew.tcl
