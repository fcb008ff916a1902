export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# routability passes cost five minutes here and changed no global-route figure (no overflow either way)
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
