# openroad -no_init -exit -threads 4 scripts/design_figures.tcl, with FIGURES_DB (a placed or routed database)
# in the environment, and optionally FLOORPLAN_DB, FIGURES_SDC, FIGURES_SPEF, PLANNED_CELLS and CELL_TOLERANCE_PCT

set slvt_limit_pct 32.0
set utilization_target_pct 56.0
set utilization_tolerance_pct 0.5

# placed cells of the final layout, from the specification, section Planned size
set planned_cells 106000
set requirements_cells 50000

set failed 0
proc figure {name value} {
  puts "FIGURE $name $value"
}
proc check {name passed reason} {
  if {$passed} {
    puts "CHECK $name PASS $reason"
  } else {
    puts "CHECK $name FAIL $reason"
    incr ::failed
  }
}
proc finish {} {
  exit [expr {$::failed ? 1 : 0}]
}

proc environment {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# cells that count as logic, and area of cells, taps and macros over the core
proc logic_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}
proc utilization_pct {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [logic_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "[$block getName] has no core area"
  }
  return [expr {100.0 * $area / $core_area}]
}

proc run {} {
  global slvt_limit_pct utilization_target_pct utilization_tolerance_pct planned_cells requirements_cells

  # inputs
  set design [environment FIGURES_DB]
  if {$design eq ""} {
    check inputs 0 "FIGURES_DB is not set"
    return
  }
  set floorplan [environment FLOORPLAN_DB]
  if {$floorplan eq ""} {
    set floorplan [file join [file dirname $design] 2_floorplan.odb]
  }
  if {[environment PLANNED_CELLS] ne ""} {
    set planned_cells [environment PLANNED_CELLS]
  }
  set sdc [environment FIGURES_SDC]
  if {$sdc eq ""} {
    set sdc [file rootname $design].sdc
  }
  foreach file [list $design $floorplan] {
    if {![file readable $file]} {
      check inputs 0 "cannot read $file"
      return
    }
  }
  if {![string is double -strict $planned_cells] || $planned_cells <= 0} {
    check inputs 0 "PLANNED_CELLS is $planned_cells"
    return
  }
  read_db $design
  set block [ord::get_db_block]

  # threshold voltages
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    check slvt_share 0 "no standard cell in $design"
    return
  }
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  figure slvt_cells $slvt
  figure slvt_share_pct [format %.2f $slvt_pct]
  check slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] [format "%.2f%% of %d cells, limit %.0f%%" $slvt_pct $cells $slvt_limit_pct]

  # utilization at the start of placement, and now
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start_pct [utilization_pct [[$start_db getChip] getBlock]]
  set placed_pct [utilization_pct $block]
  figure start_utilization_pct [format %.2f $start_pct]
  figure utilization_pct [format %.2f $placed_pct]
  check start_utilization [expr {abs($start_pct - $utilization_target_pct) <= $utilization_tolerance_pct}] \
    [format "%.2f%% in [file tail $floorplan], target %.1f +- %.1f points" $start_pct $utilization_target_pct $utilization_tolerance_pct]

  # cell count against the plan
  set ratio [expr {double($cells) / $planned_cells}]
  figure placed_cells $cells
  figure placed_cell_ratio [format %.3f $ratio]
  set tolerance_pct [environment CELL_TOLERANCE_PCT]
  if {$tolerance_pct eq ""} {
    puts "NOTE placed cells not held to the plan, since CELL_TOLERANCE_PCT is not set"
  } elseif {![string is double -strict $tolerance_pct] || $tolerance_pct < 0} {
    check placed_cells 0 "CELL_TOLERANCE_PCT is $tolerance_pct"
  } else {
    set deviation_pct [expr {100.0 * ($ratio - 1.0)}]
    check placed_cells [expr {abs($deviation_pct) <= $tolerance_pct}] \
      [format "%d placed cells against the planned %s (%+.1f%%, limit %s%%) and the requirements' estimate of about %d" \
        $cells $planned_cells $deviation_pct $tolerance_pct $requirements_cells]
  }

  # A tree is taken as built when most flop clock pins are driven by a buffer or an inverter.
  set flops 0
  set buffered 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffered
      }
    }
  }
  if {!$flops || 2 * $buffered < $flops} {
    puts "NOTE no clock tree in [file tail $design] ($buffered of $flops flop clock pins buffered), so no skew or insertion delay"
    return
  }

  # skew and insertion delay of rising edges at the slow corner
  if {![file readable $sdc]} {
    check clock_tree 0 "cannot read $sdc"
    return
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* $platform/lib/NLDM/fakeram7_64x256.lib]
  foreach library [lsort $libraries] {
    read_liberty $library
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set spef [environment FIGURES_SPEF]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    set ::env(PLATFORM_DIR) $platform
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
    estimate_parasitics -placement
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable report [list report_clock_latency -clock $clock -digits 1]
    set rise [lindex [split [string map {"fall -> fall" \x01} $report] \x01] 0]
    if {[string first "rise -> rise" $rise] < 0
        || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise -> earliest latest]
        || ![regexp -line {^\s*(-?[0-9.]+) skew$} $rise -> skew]} {
      check clock_$name 0 "no latency or skew in report_clock_latency"
      continue
    }
    figure ${name}_skew_ps $skew
    figure ${name}_insertion_min_ps $earliest
    figure ${name}_insertion_max_ps $latest
  }
}

if {[catch run message]} {
  check design_figures 0 "stopped: [lindex [split $message \n] 0]"
}
finish
