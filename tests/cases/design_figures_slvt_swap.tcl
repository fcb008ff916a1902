# openroad -no_init -exit tests/cases/design_figures_slvt_swap.tcl, with GOOD_DB and BAD_DB in the environment
# Every second LVT logic cell with an SLVT twin is swapped to it, which puts the SLVT share near 50%.
read_db $::env(GOOD_DB)
set db [ord::get_db]

set eligible 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [incr eligible] % 2} {
    continue
  }
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(BAD_DB)
