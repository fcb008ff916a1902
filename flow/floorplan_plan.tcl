# SRAM columns, west to east: bank 0 (MY), tile 0 channel, bank 1 (R0), bank 2 (MY), tile 1 channel,
# bank 3 (R0); banks 4 to 7 alike in the south row. The pin edge of every SRAM faces its tile channel.

proc core_box_um {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

proc sram_size_um {} {
  set master [[ord::get_db] findMaster fakeram7_64x256]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc west_column_um {} {
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  lassign [sram_size_um] width height
  return [expr {($core_x1 - $core_x0 - 4 * $width - 2 * $::env(TILE_CHANNEL_WIDTH)) / 2}]
}

proc sram_bank {inst} {
  if {![regexp {^g_tile\\?\[([0-3])\\?\]\.u_tile\.u_bank_(even|odd)\.u_sram\.u_macro$} [$inst getName] -> tile half]} {
    utl::error FLW 911 "SRAM [$inst getName] is not in a bank of a tile"
  }
  return [expr {2 * $tile + ($half eq "odd")}]
}

# south-west corner and orientation of a bank's SRAM
proc sram_slot {bank} {
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  lassign [sram_size_um] width height
  set channel $::env(TILE_CHANNEL_WIDTH)
  set column [expr {$bank % 4}]
  set x [expr {$core_x0 + [west_column_um] + $column * $width + ($column >= 1) * $channel + ($column >= 3) * $channel}]
  set y [expr {$bank < 4 ? $core_y1 - $height : $core_y0}]
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  return [list $x $y $orient]
}
