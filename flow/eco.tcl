# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco.tcl
# the eco times and repairs at ECO_CORNERS, which add TC to the flow's corners: sign-off checks hold at every
# corner, and the flow's own repairs see WC and BC only
set ::env(CORNERS) $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# routed parasitics, extracted by flow/eco_extract.tcl in a session of its own
# the platform has one rule set, so every corner reads the same SPEF. Each corner reads it on its own,
# since a SPEF read once annotates the first corner only.
set spef $::env(RESULTS_DIR)/5_4_eco_in.spef
# nets that the repair changes are estimated from placement, the rest keep the extracted values
estimate_parasitics -placement
foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $spef
}

# port budgets from the routed tree
# the SDC of the route stage holds the reference registers picked after the tree, and sign-off picks
# them again on the routed clock arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# the SDC's port loads come after the SPEF, and a load set after it is timed wrongly until the SPEF is read again
foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints failing, %d slew violations" \
    $label $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] $slew]
  foreach corner $::env(ECO_CORNERS) {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  return [list $setup $hold $slew]
}
lassign [eco_slack "routed"] setup hold slew

if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && !$slew} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells before the repair
set before [eco_cells $block]

# repair
# fillers go out so that new cells find room. Cells that the repair leaves alone stay locked during
# legalization, so only new and resized cells move.
remove_fillers
source $::env(FLOW_DIR)/grt_layers.tcl
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
# endpoints under ECO_HOLD_DELAY_MARGIN on the extraction first get a delay cell ahead of their pin, pass after pass
# while they stay under it, since they were the ones left under 10 ps after the full route
set delay_cells 0
for {set pass 0} {$pass < $::env(ECO_HOLD_PASSES)} {incr pass} {
  set inserted [eco_delay_cells "eco: hold pass $pass" $::env(ECO_HOLD_DELAY_MARGIN) $::env(ECO_HOLD_SETUP_RESERVE) \
    $::env(ECO_HOLD_DELAY_CELL) eco_delay $delay_cells]
  incr delay_cells $inserted
  if {!$inserted} break
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

eco_legalize $block $before

# wires of changed nets
set changed_nets [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[eco_unchanged $before $inst]} continue
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
set repaired_nets $changed_nets
# neighbours of new and changed cells in their rows: the router computes their pin access again, and a
# pin of an untouched net beside a new cell can be left without access (DRT-1231) while the net keeps its
# old wire, so their nets are routed again as well
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
set spans [dict create]
foreach inst [$block getInsts] {
  if {[eco_unchanged $before $inst]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} continue
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] < $x0 || [$box xMin] > $x1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
      dict set changed_nets [$net getName] $net
      incr neighbour_nets
    }
    break
  }
}
# with the full route, a neighbour's clock net keeps its wire (see below)
foreach {name net} $changed_nets {
  if {$::env(ECO_FULL_REROUTE) && [$net getSigType] eq "CLOCK" && ![dict exists $repaired_nets $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $new_cells new cells, $changed_cells changed, [dict size $changed_nets] nets to route again, $neighbour_nets of them beside a new or changed cell"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route and fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# a pin that is still left without access (DRT-1231) names its cell: the wires of every net of that cell and of
# its neighbours go, and the route runs again, up to ECO_ACCESS_RETRIES times. After that every signal wire
# goes and the nets are routed again on their guides.
# ECO_FULL_REROUTE=1 sends every signal net through the router again from the start. The eco of run final-3
# met DRT-1231 in the third pass of every incremental route, each time at other pins, while the full route of
# the same layout had met none.
set attempts $::env(ECO_ACCESS_RETRIES)
if {$::env(ECO_FULL_REROUTE)} {
  set attempts -1
}
lassign [eco_route eco $block $route_args $::env(REPORTS_DIR)/5_4_eco_route $attempts $reach 0] routed released
# The clock nets keep their wires unless a new or changed cell is on them (their neighbours' cells aside). In the eco
# of run final-4 they were routed again with the rest, and two repaired scan-chain heads lost 21 ps of hold.
if {!$routed} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $repaired_nets [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: every signal net is routed again but $kept clock nets"
  detailed_route {*}$route_args
}
# result: antennas, fill, the database and its own extraction
eco_finish eco $route_args $::env(RESULTS_DIR)/5_4_eco_out.spef
eco_slack "after the eco"
