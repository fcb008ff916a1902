# eco on the routed database, by flow/eco.tcl
# the flow's last repair saw global-route parasitics and budgets from the tree, so the routed design is
# timed again with extracted parasitics and budgets from the routed tree, and repaired where it misses
export ECO_SETUP_MARGIN = 5
# a scan link within one clock leaf has 12 to 15 ps of hold at FF unbuffered (3,451 of 12,146 such links under 15 ps
# and 12 under 12 ps on the routed extraction of run final-12), so the margin stays 2 ps above the 10 ps promised to the
# top, for the route of the repaired nets. With 15 ps and a full route, the eco of run final-11 buffered a third of
# the links within one leaf.
export ECO_HOLD_MARGIN = 12
# endpoints under this on the extraction get delay cells first, since repair_timing misreads some of them
export ECO_HOLD_DELAY_MARGIN = 10
export ECO_HOLD_DELAY_CELL = BUFx2_ASAP7_75t_L
export ECO_HOLD_PASSES = 3
export ECO_HOLD_SETUP_RESERVE = 50
# sign-off times TT as well, and the global route of the third pass missed hold there by 1.6 ps at 13 port
# registers that the flow's repair at WC and BC did not see. The SRAM and the port driver models are
# typical only, and serve TC as they are.
export ECO_CORNERS = WC BC TC
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
# the routed extraction put 169 pins over the 320 ps slew limit at SS, on nets that the flow had
# repaired on estimates
export ECO_SLEW_MARGIN = 10
# nets of the cells within this of a new or changed cell in its row are routed again too, since the router
# computes their pin access again (DRT-1231 in the eco of run final-2)
export ECO_NEIGHBOUR_UM = 1.0
# each pin still left without access sends the wires around its cell and one more route
export ECO_ACCESS_RETRIES = 3
# only the changed nets and their neighbours are routed again, with ECO_ACCESS_RETRIES; 1 routes every signal net again
export ECO_FULL_REROUTE = 0
