# openroad -no_init -exit scripts/check_floorplan.tcl, with PLACED_DB, FLOORPLAN_DB and FLOW_SETTINGS
# (make files) in the environment

set utilization_target 56.0
set utilization_tolerance 1.0
set aspect_low 1.35
set aspect_high 1.45
set top_signal_layer M7
set supply_pin_layer M9
set chain_count 16

source [file join [file dirname [file normalize [info script]]] check_result.tcl]
proc finish {} {
  finish_checks "floorplan check"
}

# inputs
foreach variable {PLACED_DB FLOORPLAN_DB FLOW_SETTINGS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    result inputs [list "$variable is not set"]
    finish
  }
}
set missing {}
foreach file [concat $::env(PLACED_DB) $::env(FLOORPLAN_DB) $::env(FLOW_SETTINGS)] {
  if {![file readable $file]} {
    lappend missing "cannot read $file"
  }
}
if {[llength $missing]} {
  result inputs $missing
  finish
}

# flow settings
set settings [dict create]
foreach file $::env(FLOW_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$name is not set in $::env(FLOW_SETTINGS)"
  }
  set value [dict get $::settings $name]
  if {[regexp {\$[(\{]} $value]} {
    error "$name = $value is not a plain value"
  }
  return $value
}
set problems {}
foreach {name expected} [list CORE_UTILIZATION $utilization_target MAX_ROUTING_LAYER $top_signal_layer SCAN_CHAINS $chain_count] {
  if {[catch {setting $name} value]} {
    lappend problems $value
  } elseif {$value ne $expected && !([string is double -strict $value] && $value == $expected)} {
    lappend problems "$name is $value, the target is $expected"
  }
}
foreach name {TILE_CHANNEL_WIDTH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[catch {setting $name} value]} {
    lappend problems $value
  } elseif {![string is double -strict $value] || $value <= 0} {
    lappend problems "$name is '$value'"
  }
}
result "flow settings" $problems
if {[llength $problems]} {
  finish
}
set channel_width [setting TILE_CHANNEL_WIDTH]
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# utilization at the start, after scan replacement and taps
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_DB)
set block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set problems {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend problems [format "%.2f%% at the start, the target is %.0f%% within %.1f" $utilization $utilization_target $utilization_tolerance]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  lappend problems [format "core is %.2f:1 (width to height), the target is 1.4:1" $aspect]
}
result [format "utilization at start %.2f%%, core %.1f x %.1f um" $utilization [um [$core dx]] [um [$core dy]]] $problems
odb::dbDatabase_destroy $start_db

# placed design
read_db $::env(PLACED_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAMs by bank
set problems {}
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^g_tile\\?\[([0-3])\\?\]\.u_tile\.u_bank_(even|odd)\.u_sram\.u_macro$} [$inst getName] -> tile half]} {
    lappend problems "[$inst getName] is not the SRAM of a bank"
    continue
  }
  dict set banks [expr {2 * $tile + ($half eq "odd")}] $inst
}
if {[dict size $banks] != 8} {
  lappend problems "found [dict size $banks] bank SRAMs, expected 8"
}
if {[llength $problems]} {
  result "SRAM placement per bank" $problems
  finish
}

set grid [$tech getManufacturingGrid]
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4 getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set name "bank $bank"
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], expected $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], expected fixed"
  }
  if {$bank < 4 && [$box yMax] != [$core yMax]} {
    lappend problems "$name is not flush with the north core edge"
  }
  if {$bank >= 4 && [$box yMin] != [$core yMin]} {
    lappend problems "$name is not flush with the south core edge"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach pin {clk {rd_out[0]}} {
    set pin_box [[$inst findITerm $pin] getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_pitch} {
      lappend problems "$name has its M4 pin $pin off track"
    }
  }
  if {$bank >= 4} {
    set twin [[dict get $banks [expr {$bank - 4}]] getBBox]
    if {[$twin xMin] != [$box xMin]} {
      lappend problems "$name does not stand under bank [expr {$bank - 4}]"
    }
  }
}
foreach row {0 4} {
  set boxes {}
  foreach bank [list $row [expr {$row + 1}] [expr {$row + 2}] [expr {$row + 3}]] {
    lappend boxes [[dict get $banks $bank] getBBox]
  }
  lassign $boxes first second third fourth
  set gaps [list [um [expr {[$second xMin] - [$first xMax]}]] [um [expr {[$third xMin] - [$second xMax]}]] [um [expr {[$fourth xMin] - [$third xMax]}]]]
  lassign $gaps channel_0 back_to_back channel_1
  foreach gap [list $channel_0 $channel_1] {
    if {abs($gap - $channel_width) > 0.5} {
      lappend problems [format "tile channel in the row of bank %d is %.2f um, expected %.1f" $row $gap $channel_width]
    }
  }
  if {abs($back_to_back) > 0.01} {
    lappend problems [format "banks %d and %d stand %.2f um apart, expected back to back" [expr {$row + 1}] [expr {$row + 2}] $back_to_back]
  }
}
result "SRAM orientation and placement per bank" $problems

# keep-outs
set problems {}
set zones {}
foreach bank [dict keys $banks] {
  set box [[dict get $banks $bank] getBBox]
  lappend zones [list $bank [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone bank x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[$inst getName] lies in the keep-out of bank $bank"
    }
  }
}
if {$unplaced} {
  lappend problems "$unplaced cells are not placed"
}
result [format "SRAM keep-outs of %.2f um (east, west) and %.2f um (north, south)" $halo_x $halo_y] $problems

# pins by interface
set problems {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend problems "supply pin $name on [[$box getTechLayer] getName], expected $supply_pin_layer"
        }
      }
    }
    continue
  }
  switch -glob -- $name {
    op_* - smp_* {set side west}
    sym_* {set side east}
    axil_* - core_clk - cfg_clk - core_rst_n - cfg_rst_n - scan_* {set side south}
    default {
      lappend problems "$name belongs to no interface"
      continue
    }
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    lappend problems "$name is on the $found edge, expected $side"
  }
  if {[$layer getRoutingLevel] > $top_level} {
    lappend problems "$name is on [$layer getName], above $top_signal_layer"
  }
}
result "pin sides and layers per interface" $problems

# scan
set problems {}
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next $input
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# the loads of a net, seen through buffers and inverters
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    lappend problems "[$inst getName] ([$master getName]) is not a scan flop"
    continue
  }
  dict set scan_flops [$inst getName] 0
}
result "every flop a scan flop ([dict size $scan_flops])" $problems

set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend problems "chain $chain has no scan_in or scan_out port"
    continue
  }
  set clocks {}
  set length 0
  set net [$scan_in getNet]
  while 1 {
    set next {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load] ? [string match scan_out* [$load getName]] : [[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend problems "chain $chain forks or ends after $length flops ([llength $next] scan loads)"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm* $load]} {
      if {$load ne $scan_out} {
        lappend problems "chain $chain ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {![dict exists $scan_flops [$inst getName]] || [[$load getMTerm] getName] ne "SI"} {
      lappend problems "chain $chain reaches [$inst getName]/[[$load getMTerm] getName]"
      break
    }
    if {[dict get $scan_flops [$inst getName]]} {
      lappend problems "chain $chain passes [$inst getName] twice"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$inst findITerm QN] getNet]
  }
  set expected [expr {$chain == $chain_count - 1 ? "cfg_clk" : "core_clk"}]
  if {$clocks ne [list $expected]} {
    lappend problems "chain $chain is clocked by [join $clocks {, }], expected $expected"
  }
  puts [format "     chain %2d %-8s %5d flops" $chain [join $clocks ,] $length]
}
set loose 0
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    incr loose
  }
}
if {$loose} {
  lappend problems "$loose scan flops are in no chain"
}
result "$chain_count scan chains, one clock each" $problems

finish
