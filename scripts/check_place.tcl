# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/check_place.tcl, with
# CHECK_DB and CHECK_MODE (flow or shift) set, and CHECK_SDC for other constraints than the mode's
source $::env(SCRIPTS_DIR)/util.tcl
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]

source [file join [file dirname [file normalize [info script]]] check_result.tcl]
set report_dir $::env(REPORTS_DIR)
proc finish {} {
  finish_checks "place check, $::mode"
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  result "placed database" [list "cannot read '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"]
  finish
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/layer_rc.tcl
set block [ord::get_db_block]

# a get command that matches nothing only warns in OpenSTA. In this session it stops the constraints.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::matching_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::matching_COMMAND {*}$args]]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# constraints
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(CONSTRAINTS_DIR)/zinnia_vrf_$mode.sdc"}]
set problems {}
if {[catch {read_sdc $constraints} message]} {
  lappend problems $message
}
result "$mode constraints match the design" $problems
if {$mode ne "flow"} {
  finish
}

# unconstrained endpoints are checked with the flow constraints only, which leave scan_en free and so
# time the shift paths as well as the functional ones
set report $report_dir/check_setup.rpt
file delete -force $report
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $report
set problems {}
if {![file readable $report]} {
  lappend problems "no report from check_setup"
} else {
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems [string trim $line]
    }
  }
  close $channel
}
result "check_setup: no unconstrained endpoint, unclocked register, missing port delay or loop" $problems

# macros
set problems {}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] is not inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend problems "no macro found"
}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
result "[llength $macros] macros legal, check_placement clean" $problems

# supplies
set problems {}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend problems "[expr {$unconnected - 5}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend problems "no net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
result "every supply pin connected, grid checked" $problems

finish
