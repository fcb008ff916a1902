# detailed route
# fill cells go in ahead of detailed routing, so that the router sees them and no cell is added beside
# a finished wire
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl

# global route capacity by layer
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl

# global route repair
# the flow's repair after global route legalizes with no hook, and a buffer that lands on an SRAM at the
# core edge then stops it (DPL-0036), so flow/grt_repair.tcl repairs in its place
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# the flow unsets the platform's macro halo before global route, so the repair reads a copy
export SRAM_CELL_HALO = $(MACRO_ROWS_HALO_Y)
# hold margin of the repair after global route
export GRT_HOLD_SLACK_MARGIN = 12
