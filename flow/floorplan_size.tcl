set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell, scan and SRAM area
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set sram_width [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "no scan twin for [$master getName]"
    }
    set scan_extra [expr {$scan_extra + [master_area $twin $dbu] - $area}]
    incr flops
  }
}

# outline at the target utilization
# heights are whole multiples of 2.16 um (8 rows, 45 M4 tracks), so that an SRAM flush with either
# core edge has its M4 pins on track. Widths are multiples of 0.432 um (8 sites, 9 M5 tracks).
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap $dbu]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set total [expr {$cell_area + $scan_extra + $taps * $tap_area + $macro_area}]
  set core_area [expr {$total / $utilization}]
  set height [expr {round(sqrt($core_area * $aspect) / 2.16) * 2.16}]
  set width [expr {round($core_area / $height / 0.432) * 0.432}]

  # an end cap closes both ends of every row segment, and the rows beside the SRAMs have four
  # segments. The platform's tap rule gives about one tap per 75 um of row.
  set rows [expr {round($height / $row_height)}]
  set sram_rows [expr {round(2 * $sram_height / $row_height)}]
  set row_length [expr {$rows * $width - $sram_rows * 4 * $sram_width}]
  set taps [expr {2 * ($rows + 3 * $sram_rows) + round($row_length / 75.0)}]
}
set total [expr {$cell_area + $scan_extra + $taps * $tap_area + $macro_area}]

# frozen outline
# with the RTL frozen, the outline is the specification's and must not move with an ECO's netlist, which
# may derive a core one grid step off. The netlist must still fill the frozen core to within half a point
# of the target, the tolerance of the start utilization in the design figures.
lassign $::env(FROZEN_CORE_SIZE) frozen_width frozen_height
set frozen_utilization [expr {$total / ($frozen_width * $frozen_height)}]
if {abs($frozen_utilization - $utilization) > 0.005} {
  utl::error FLW 902 [format "the netlist fills the frozen core of %.3f x %.3f um to %.2f%%, more than half a point from %.0f%% (derived core %.3f x %.3f um)" \
    $frozen_width $frozen_height [expr {$frozen_utilization * 100}] [expr {$utilization * 100}] $width $height]
}
set derived_width $width
set derived_height $height
set width $frozen_width
set height $frozen_height

set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset ::env(CORE_UTILIZATION)

set lines [list \
  [format "standard cells     %10.1f um2" $cell_area] \
  [format "scan flops (+%d)   %10.1f um2" $flops $scan_extra] \
  [format "taps (%d)          %10.1f um2" $taps [expr {$taps * $tap_area}]] \
  [format "SRAMs (%d)         %10.1f um2" $macros $macro_area] \
  [format "total              %10.1f um2" $total] \
  [format "core at %.0f%%       %10.1f um2" [expr {$utilization * 100}] [expr {$total / $utilization}]] \
  [format "core               %.3f x %.3f um (%.1f um2, %.2f%%, %.2f:1)" $width $height [expr {$width * $height}] [expr {100.0 * $total / ($width * $height)}] [expr {$width / $height}]] \
  [format "die                %.3f x %.3f um" $die_width $die_height] \
  [format "derived core       %.3f x %.3f um, frozen core used" $derived_width $derived_height]]
set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
