# repair after global route, in place of the flow's own, which has no hook between the repair and its
# legalization

# port budgets from the routed tree
# the SDC of the tree stage holds the reference registers picked on placement parasitics, and sign-off
# picks them again on the routed clock arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/clear_srams.tcl

proc legalize {report} {
  clear_srams grt_repair $::env(SRAM_CELL_HALO)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# repair
estimate_parasitics -global_routing
repair_design_helper
legalize congestion_post_repair_design.rpt
repair_timing_helper -setup

# hold with a wider margin than the tree stage's
# the worst hold fell from +3.0 ps on global-route parasitics to -16.0 ps after detailed route and extraction
# (run final-3), and every buffer that the eco adds sends its neighbours' nets through the router again
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold
legalize congestion_post_repair_timing.rpt

# hold after legalization
# a trial on the route-1 database read -15.9 ps of hold after legalizing a repair that had reached its margin,
# so hold is repaired once more on the legalized wiring
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*xp67*]
legalize congestion_post_repair_hold.rpt
check_placement
source $::env(FLOW_DIR)/global_connect.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
