# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco_hold.tcl
# a second eco round on the routed result of flow/eco.tcl (5_4_eco.odb, with its extraction 5_4_eco_out.spef):
# clock-pin slew, slew and hold are repaired at ECO_CORNERS, and only the nets of new and moved cells are routed
# again, so that the clock nets and every other wire keep the routes that the extraction saw.
set ::env(CORNERS) $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/route_violations.tcl
load_design 5_4_eco.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# fillers go out ahead of the parasitics, so that new cells find room: the eco connected their supply pins,
# and removing them once the parasitics are in leaves the estimator inconsistent (EST-0104)
remove_fillers
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(ECO_CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_out.spef
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# the SDC's port loads are timed wrongly until the SPEF is read again
load_parasitics

proc hold_slack {label} {
  set hold [worst_slack -min]
  puts [format "eco_hold: %s setup %.1f ps, hold %.1f ps, %d hold endpoints failing, %d slew violations" $label \
    [worst_slack -max] $hold [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
  foreach corner $::env(ECO_CORNERS) {
    puts [format "eco_hold: %s %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  return $hold
}
set hold [hold_slack "before"]

# clock pins over the specification's clock-pin slew at TT: the driver of each such clock net takes the SLVT
# flavour of its cell, whose outline and pins are those of the LVT cell, so no wire changes. The eco's full route
# of run final-5 kept every clock wire and still left one clock pin 0.024 ps over at TT, through its neighbours.
proc slew_at {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.eE+-]+:([0-9.eE+-]+) v [0-9.eE+-]+:([0-9.eE+-]+)} $text -> rise fall]} {
    error "eco_hold: no slew of [get_full_name $pin] read from: $text"
  }
  return [expr {max($rise, $fall)}]
}
set limit [expr {$::env(ECO_CLOCK_PIN_SLEW) - $::env(ECO_CLOCK_PIN_SLEW_MARGIN)}]
# register clock pins over the limit at TC, and the worst slew of any
proc clock_pins_over {limit} {
  set over {}
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![llength [get_property $pin clocks]]} continue
    set slew [slew_at $pin TC]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over $pin
    }
  }
  return [list $worst $over]
}
set drivers [dict create]
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {![llength [get_property $pin clocks]]} continue
  set slew [slew_at $pin TC]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_hold: no net on clock pin [get_full_name $pin]"
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
puts [format "eco_hold: worst clock-pin slew at TC %.3f ps, %d clock nets over %.1f ps" $worst [dict size $drivers] $limit]
set swapped 0
foreach {name inst} $drivers {
  set master [[$inst getMaster] getName]
  set faster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
  set faster_master [[ord::get_db] findMaster $faster]
  if {$faster eq $master || $faster_master eq "NULL"} {
    error "eco_hold: $name ($master) drives a clock pin over [format %.1f $limit] ps at TC and has no faster flavour"
  }
  $inst swapMaster $faster_master
  incr swapped
  puts "eco_hold: $name from $master to $faster"
}
# a clock pin still over the limit after the swaps lies far along its leaf net: in the clean run of commit 90d4b84,
# u_gather.word[220] sat 82 um east of its leaf driver and read 65.0 ps at TT, 63.4 ps after the swap. Each such pin
# gets a clock buffer of its own, midway along the way from the leaf driver, after the cells are recorded below, so
# that the leaf net and the new net are routed again.
set far_pins {}
if {$swapped} {
  lassign [clock_pins_over $limit] worst far_pins
  puts [format "eco_hold: worst clock-pin slew at TC %.3f ps after %d flavour swaps, %d clock pins still over %.1f ps" \
    $worst $swapped [llength $far_pins] $limit]
  # a master swapped under the estimator leaves it inconsistent (EST-0104 in repair_design), so the
  # parasitics are loaded again
  load_parasitics
  set hold [hold_slack "after $swapped flavour swaps"]
}

# nets over a Liberty slew limit are buffered by repair_design and routed again. The full route of the eco of run
# final-5 left one net of 86 loads 14 ps over the limit at FF, through the resistance of its wire.
set slew [sta::max_slew_violation_count]
puts "eco_hold: $slew pins over a slew limit"

if {$hold >= $::env(ECO_HOLD_ROUND_MARGIN) && !$slew && ![llength $far_pins]} {
  if {$swapped} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    source $::env(FLOW_DIR)/global_connect.tcl
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    puts "eco_hold: nothing to route"
  } else {
    puts "eco_hold: nothing to repair"
    file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
  }
  exit
}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# cells before the repair
set before [eco_cells $block]

# repair: every cell that the repair leaves alone stays where it is
source $::env(FLOW_DIR)/grt_layers.tcl
global_route -start_incremental
if {$slew} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}

# clock buffers for the clock pins still over the limit, each at the midpoint between the centre of its leaf driver
# and that of its register, then legalized with the other new cells
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
foreach pin $far_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "eco_hold: no driver on the clock net of [get_full_name $pin]"
  }
  set from [$driver getBBox]
  set to [[$iterm getInst] getBBox]
  set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4.0 / $dbu}]
  set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4.0 / $dbu}]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_PIN_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins [list $pin] -location [list $x $y] -buffer_name eco_clock_buffer_$clock_buffers \
    -net_name eco_clock_net_$clock_buffers
  # insert_buffer appends a number to the names that it is given, so the new net is read from the pin
  set new_net [$iterm getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
    error "eco_hold: insert_buffer left [get_full_name $pin] on its leaf net"
  }
  $new_net setSigType CLOCK
  puts [format "eco_hold: %s from %s by a clock buffer at (%.2f, %.2f) um" [get_full_name $pin] [$driver getName] $x $y]
  incr clock_buffers
}
if {$clock_buffers} {
  lassign [clock_pins_over $limit] worst over
  puts [format "eco_hold: worst clock-pin slew at TC %.3f ps on estimates after %d clock buffers" $worst $clock_buffers]
  if {[llength $over]} {
    error "eco_hold: [llength $over] clock pins still over [format %.1f $limit] ps at TC, the first [get_full_name [lindex $over 0]]"
  }
}

# hold endpoints under the margin get a delay cell ahead of their pin. repair_timing -hold on the eco result of
# run final-5 estimated the worst endpoint at 10.8 ps against 3.3 ps on the extraction, and inserted nothing.
eco_delay_cells eco_hold $::env(ECO_HOLD_ROUND_MARGIN) $::env(ECO_HOLD_SETUP_RESERVE) $::env(ECO_HOLD_DELAY_CELL) \
  eco_hold_delay 0
eco_legalize $block $before

# wires of the nets of new and changed cells; clock nets keep theirs unless a cell on them changed
set nets [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[eco_unchanged $before $inst]} continue
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set clock_nets 0
foreach {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: $cells new or changed cells, [dict size $nets] nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# detailed route: a pin left without access (DRT-1231) sends the wires of every net of its cell's
# neighbourhood, clock nets aside, and the route runs again, up to ECO_ACCESS_RETRIES times. The route stops after
# ECO_HOLD_ROUTE_PASSES passes, and the round fails if a violation that is left touches a net that it routed.
# A later router call in the same session reports the markers of the calls before it again and did not clear
# violations on nets released for it (run final-9), so the violations are left to the passes of one call.
set drc_report $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ECO_HOLD_ROUTE_PASSES) -verbose 1]
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
lassign [eco_route eco_hold $block $route_args $::env(REPORTS_DIR)/5_5_eco_hold_route $::env(ECO_ACCESS_RETRIES) \
  $reach 1] routed released
if {!$routed} {
  error "eco_hold: the route met DRT-1231 on every one of [expr {$::env(ECO_ACCESS_RETRIES) + 1}] attempts"
}
set nets [dict merge $nets $released]
set own [route_violations $drc_report $nets]
if {[llength $own]} {
  error "eco_hold: [llength $own] routing violations on nets that the round routed, the first [lindex $own 0] ($drc_report)"
}
# result, then its own extraction and timing
eco_finish eco_hold $route_args $::env(RESULTS_DIR)/5_5_eco_hold_out.spef
hold_slack "after"
lassign [clock_pins_over $limit] worst over
puts [format "eco_hold: after worst clock-pin slew at TC %.3f ps, %d clock pins over %.1f ps" $worst [llength $over] $limit]
if {[llength $over]} {
  error "eco_hold: [llength $over] clock pins over [format %.1f $limit] ps at TC on the round's extraction"
}
