# eco on the routed database, by flow/eco.tcl
# the flow's last repair saw global-route parasitics and budgets from the tree, so the routed design is
# timed again with extracted parasitics and budgets from the routed tree, and repaired where it misses
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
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
