# OpenROAD's scan_replace crashes on this platform, so every flop is swapped for its scan twin here.
# the twin of DFFHQNxN is SDFHxN: both have QN only, and SDFH passes D with SE low.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    utl::error FLW 931 "[$inst getName] ([$master getName]) has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 932 "replaced $swapped flops by scan flops"
