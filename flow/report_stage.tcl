# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/report_stage.tcl, with
# REPORT_STAGE (4_cts, 5_1_grt, 6_final), REPORT_MODE (flow, func or shift), REPORT_CORNERS (of WC, BC
# and TC) and REPORT_PARASITICS (placement, global_routing or the path of a SPEF)
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corners $::env(REPORT_CORNERS)
set parasitics $::env(REPORT_PARASITICS)

# libraries
# the SRAM and the port driver models are typical only, and serve TC as they are
set libraries(WC) $::env(WC_LIB_FILES)
set libraries(BC) $::env(BC_LIB_FILES)
set libraries(TC) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) \
  $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
define_corners {*}$corners
foreach corner $corners {
  foreach file $libraries($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
proc load_parasitics {} {
  if {$::parasitics eq "placement"} {
    # as in flow/cts.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {$::parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    foreach corner $::corners {
      read_spef -corner $corner $::parasitics
    }
  }
}
# the SDC picks the reference registers of its port budgets on the clock arrivals at the time it is read, so it
# is read once to name the clocks, and again once the parasitics are in. Its port loads are
# timed wrongly until the parasitics are loaded once more. With the SDC read ahead of the SPEF only, the final
# layout of run final-4 read hold at BC of -33.0 ps at 121 endpoints, where sign-off read -10.9 ps at 2 at FF.
set sdc $::env(CONSTRAINTS_DIR)/zinnia_vrf_$mode.sdc
read_sdc $sdc
load_parasitics
read_sdc $sdc
load_parasitics
source $::env(FLOW_DIR)/clock_arrival.tcl

set report [open $::env(REPORTS_DIR)/${stage}_${mode}_[join $corners _].rpt w]
proc out {text} {
  puts $text
  puts $::report $text
}
out "$stage, $mode constraints, corners $corners, parasitics from [file tail $parasitics]"

# cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set area [expr {$area + $size}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr cells
    set area [expr {$area + $size}]
  }
}
set core [$block getCoreArea]
out [format "placed cells %d, utilization %.2f%% (cells, taps and SRAMs over the core)" $cells \
  [expr {100.0 * $area * $dbu * $dbu / [$core dx] / [$core dy]}]]

# slack per clock
source $::env(FLOW_DIR)/slack_line.tcl
foreach corner $corners {
  foreach kind {max min} {
    foreach clock {core_clk cfg_clk} {
      out [slack_line $kind $corner $clock 1]
    }
  }
}

# clock arrival at the registers
set register_pins [dict create]
set register_cells [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
    foreach clock [get_property $pin clocks] {
      dict lappend register_pins [get_full_name $clock] [get_full_name $pin]
    }
  }
}
source /opt/signoff/sdc.tcl
foreach clock {core_clk cfg_clk} {
  foreach corner $corners {
    set mean($clock,$corner) [mean_clock_arrival $clock $corner]
    set arrivals {}
    foreach pin [dict get $register_pins $clock] {
      lappend arrivals [clock_arrival $pin $corner]
    }
    set arrivals [lsort -real $arrivals]
    out [format "clock %-8s %s  %5d registers  insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" $clock $corner \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean($clock,$corner) \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# registers on port paths against the mean arrival, by the worst path of each port register and output
foreach clock {core_clk cfg_clk} {
  set registers [dict create]
  set corner [lindex $corners 0]
  foreach path_end [find_timing_paths -path_delay max -corner $corner -from [all_inputs] -to [get_clocks $clock] -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port] && [dict exists $register_cells [get_full_name [get_cells -of_objects $pin]]]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -path_delay max -corner $corner -from [get_clocks $clock] -to [all_outputs] -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port] && [dict exists $register_cells [get_full_name [get_cells -of_objects $pin]]]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach corner $corners {
    set mean_arrival $mean($clock,$corner)
    set worst 0.0
    set worst_register ""
    foreach register [dict keys $registers] {
      if {[catch {clock_arrival $register/CLK $corner} arrival]} continue
      if {abs($arrival - $mean_arrival) > abs($worst)} {
        set worst [expr {$arrival - $mean_arrival}]
        set worst_register $register
      }
    }
    out [format "port registers %-8s %s  %4d registers, farthest %+6.1f ps from the mean (%s)" $clock $corner \
      [dict size $registers] $worst $worst_register]
  }
}

# clock pin slew, the worst of the corners loaded
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  if {![llength [get_property $pin clocks]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
out [format "clock pin slew  worst %.1f ps at %s" $worst $worst_pin]

# SRAM clock lead over the registers that launch hold paths into it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set line "SRAM clock lead [$inst getName]"
  foreach corner $corners {
    append line [format "  %s %6.1f ps" $corner [sram_clock_lead [$inst getName] $corner]]
  }
  out $line
}
close $report
