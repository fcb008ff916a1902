# eco on the routed database, by flow/eco.tcl
# the flow's last repair saw global-route parasitics and budgets from the tree, so the routed design is
# timed again with extracted parasitics and budgets from the routed tree, and repaired where it misses
export ECO_SETUP_MARGIN = 5
# the eco of run final-3 repaired hold to 5 ps, and its full route took 6.4 ps from the repaired paths; that of
# run final-4 repaired to 10 ps and its full route, which moved the clock wires too, took 21 ps at two endpoints
export ECO_HOLD_MARGIN = 15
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
# every signal net is routed again, in place of the incremental route
export ECO_FULL_REROUTE = 1
