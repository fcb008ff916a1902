source $::env(FLOW_DIR)/floorplan_plan.tcl

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne "fakeram7_64x256"} {
    utl::error FLW 912 "unexpected macro [$inst getName] ([$master getName])"
  }
  set bank [sram_bank $inst]
  if {$bank in $placed} {
    utl::error FLW 913 "two SRAMs in bank $bank"
  }
  lappend placed $bank
  lassign [sram_slot $bank] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-48s %8.3f %8.3f %s" $bank [$inst getName] $x $y $orient]
}
if {[llength $placed] != 8} {
  utl::error FLW 914 "found [llength $placed] SRAMs, expected 8"
}
