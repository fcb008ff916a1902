# fill, final report and GDS
# the platform has no metal fill rules, so the rows are filled with cells in flow/route_fill.tcl and
# USE_FILL stays 0
export USE_FILL = 0

# the eco stage ahead of the final report
include $(FLOW_DIR)/eco.mk
# and its second round, for hold alone
include $(FLOW_DIR)/eco_hold.mk
