source $::env(FLOW_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set sram_height [lindex [sram_size_um] 1]

# ports whose names without the bit index match, bus bits from high to low
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set bit 0
      set base $name
      regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
      if {[string match $pattern $base] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend found [list $name $bit]
      }
    }
    if {![llength $found]} {
      utl::error FLW 921 "no port matches $pattern"
    }
    foreach entry [lsort -integer -decreasing -index 1 $found] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

proc bits {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# spread pins evenly over a stretch of one die edge, each on a track of its layer
proc spread {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step * $dbu < 2 * $pitch} {
    utl::error FLW 922 "[lindex $names 0] and the rest: $count pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set along [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
    switch $side {
      west {set location [list [expr {double([$die xMin]) / $dbu}] [expr {double($along) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($along) / $dbu}]]}
      south {set location [list [expr {double($along) / $dbu}] [expr {double([$die yMin]) / $dbu}]]}
    }
    set size [expr {$side in {west east} ? {0.192 0.024} : {0.024 0.192}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west edge: op port in the middle band, sample bus split over the SRAM rows
set north_band [expr {$core_y1 - $sram_height}]
set south_band [expr {$core_y0 + $sram_height}]
spread [bits smp_tdata 255 128] west M4 $north_band $core_y1
spread [ports smp_tready smp_tvalid op_ready op_valid op_data] west M4 $south_band $north_band
spread [bits smp_tdata 127 0] west M4 $core_y0 $south_band

# east edge: symbol stream
spread [bits sym_tdata 255 128] east M4 $north_band $core_y1
spread [ports sym_tvalid sym_tready sym_tlast sym_tid] east M4 $south_band $north_band
spread [bits sym_tdata 127 0] east M4 $core_y0 $south_band

# south edge, under the west column: configuration, clocks and resets, scan
set west_end [expr {$core_x0 + [west_column_um] - $::env(MACRO_ROWS_HALO_X)}]
set south_ports [ports axil_aw* axil_w* axil_b* axil_ar* axil_r* cfg_rst_n cfg_clk core_clk core_rst_n scan_en scan_in scan_out]
spread $south_ports south M5 $core_x0 $west_end

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 923 "no side for [join $unplaced {, }]"
}
