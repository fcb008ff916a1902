# repair after global route, in place of the flow's own, which has no hook between the repair and its
# legalization

# port budgets from the routed tree
# the SDC of the tree stage holds the reference registers picked on placement parasitics, and sign-off
# picks them again on the routed clock arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# cells on an SRAM
# a repair buffer that falls on an SRAM is moved by the legalizer to the nearest SRAM edge, and for an SRAM
# flush with the core edge that can be the core edge, out of reach of every row (DPL-0036). Such a cell
# goes to the SRAM's inner edge, which faces the middle band.
proc clear_srams {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(SRAM_CELL_HALO) * [$block getDbUnitsPerMicron])}]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set north [expr {[$box yMin] > [$core yCenter]}]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x + [[$inst getMaster] getWidth] <= [$box xMin] || $x >= [$box xMax]} continue
      set height [[$inst getMaster] getHeight]
      if {$north && $y + $height > [$box yMin]} {
        puts "grt_repair: [$inst getName] moved from y [expr {$y / 1000.0}] below [$sram getName]"
        $inst setLocation $x [expr {[$box yMin] - $halo - $height}]
      } elseif {!$north && $y < [$box yMax]} {
        puts "grt_repair: [$inst getName] moved from y [expr {$y / 1000.0}] above [$sram getName]"
        $inst setLocation $x [expr {[$box yMax] + $halo}]
      }
    }
  }
}

proc legalize {report} {
  clear_srams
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
