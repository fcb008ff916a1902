# bank 1 mirrored away from its channel, op_valid moved to the east edge, one scan flop taken out of its chain
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set sram [$block findInst {g_tile\[0\].u_tile.u_bank_odd.u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm op_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 192}] 100000 [$die xMax] 100024

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)
