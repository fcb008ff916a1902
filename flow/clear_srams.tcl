# cells on an SRAM
# a cell that falls on an SRAM is moved by the legalizer to the nearest SRAM edge, and for an SRAM flush with the
# core edge that can be the core edge, out of reach of every row (DPL-0036). Such a cell goes to the SRAM's inner
# edge, which faces the middle band.
proc clear_srams {label halo_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set north [expr {[$box yMin] > [$core yCenter]}]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x + [[$inst getMaster] getWidth] <= [$box xMin] || $x >= [$box xMax]} continue
      set height [[$inst getMaster] getHeight]
      if {$north && $y + $height > [$box yMin]} {
        puts "$label: [$inst getName] moved from y [expr {$y / 1000.0}] below [$sram getName]"
        $inst setLocation $x [expr {[$box yMin] - $halo - $height}]
      } elseif {!$north && $y < [$box yMax]} {
        puts "$label: [$inst getName] moved from y [expr {$y / 1000.0}] above [$sram getName]"
        $inst setLocation $x [expr {[$box yMax] + $halo}]
      }
    }
  }
}
