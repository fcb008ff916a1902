# flow/floorplan_size.tcl turns the utilization and aspect ratio into DIE_AREA and CORE_AREA
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 2.16
# core frozen with the RTL, in um, which the derivation from CORE_UTILIZATION must give
export FROZEN_CORE_SIZE = 249.696 177.120
export TILE_CHANNEL_WIDTH = 25
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# keep-outs: 4.32 um (80 sites) beside the pin and back edges of each SRAM keeps its M4 pin escapes
# clear of cell pins, and 1.08 um (4 rows) above and below is enough toward the middle band. Each SRAM
# has a pin on every M4 track of its pin edge, and with 2.16 um (run final-1) the detailed router left
# most of its violations in the pin channels.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the timing reports of each stage are written by flow/report_place.tcl instead
export SKIP_REPORT_METRICS = 1
