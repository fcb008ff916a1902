# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/report_place.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/place_summary.rpt w]
proc out {text} {
  puts $text
  puts $::report $text
}

# cells
set cells 0
set flops 0
set buffers 0
set slvt 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match ICG* $name]} {
      incr flops
    }
    if {[regexp {^(BUF|HB|INV)} $name]} {
      incr buffers
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
out [format "placed cells        %d (%d flops, %d buffers and inverters, %.1f%% SLVT), %d taps" $cells $flops $buffers [expr {100.0 * $slvt / $cells}] $taps]
out [format "cell area           %.1f um2, taps %.1f um2, SRAMs %.1f um2" $cell_area $tap_area $macro_area]
out [format "utilization         %.2f%% of %.1f x %.1f um" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# slack per clock and corner
source $::env(FLOW_DIR)/slack_line.tcl
foreach {corner kind} {WC max BC min WC min} {
  foreach clock {core_clk cfg_clk} {
    out [slack_line $kind $corner $clock 0]
  }
}

# setup in the functional mode, with scan_en held low as at sign-off
set_case_analysis 0 [get_ports scan_en]
foreach clock {core_clk cfg_clk} {
  set worst [find_timing_paths -path_delay max -corner WC -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
  out [format "setup WC %-8s  worst %8.1f ps  with scan_en at 0" $clock [get_property [lindex $worst 0] slack]]
}

# worst setup path of each group at SS, functional mode
proc group_of {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[get_property [get_property $path_end startpoint] is_port] || [get_property [get_property $path_end endpoint] is_port]} {
    return "port paths"
  }
  if {[regexp {u_macro/} $start]} {
    return "SRAM read"
  }
  if {[regexp {u_lane\.(accumulator|carry)} $end]} {
    return "accumulate"
  }
  if {[regexp {^(u_issue|u_map_regs|u_op_port)\.} $start] && [regexp {^g_tile} $end]} {
    return "R1 to tile transport"
  }
  if {[regexp {^(u_issue|u_map_regs)\.} $end]} {
    return "R1 cycle"
  }
  if {[regexp {/(ENA|SE)$} $end] || [regexp {u_icg} $end]} {
    return "clock gate enable"
  }
  return "other"
}
set worst_by_group [dict create]
foreach path_end [find_timing_paths -path_delay max -corner WC -group_path_count 50000 -endpoint_path_count 1 -sort_by_slack] {
  set group [group_of $path_end]
  if {![dict exists $worst_by_group $group]} {
    dict set worst_by_group $group [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
out ""
foreach group {"R1 cycle" "R1 to tile transport" "accumulate" "SRAM read" "port paths" "clock gate enable" "other"} {
  if {[dict exists $worst_by_group $group]} {
    lassign [dict get $worst_by_group $group] slack start end
    out [format "%-22s %8.1f ps  %s -> %s" $group $slack $start $end]
  } else {
    out [format "%-22s no path" $group]
  }
}

# congestion, from a global route of the placed design
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -verbose
close $report

# the paths themselves
set paths $::env(REPORTS_DIR)/place_paths.rpt
file delete -force $paths
dict for {group worst} $worst_by_group {
  lassign $worst slack start end
  set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay max -corner WC -to $to -fields {fanout cap slew} -digits 1 >> $paths
}

# for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
