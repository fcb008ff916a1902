# detailed route
# fill cells go in ahead of detailed routing, so that the router sees them and no cell is added beside
# a finished wire
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl
