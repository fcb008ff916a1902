# chains 0 to 14 hold the core_clk flops and chain 15 the cfg_clk flops, as the constraints assume.
# each chain runs north through the west half of its slice of the core and back south through the
# east half, so that both of its ends lie near the south edge. SDFH has QN only, so chains invert.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set cfg_chain [expr {$chain_count - 1}]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock
set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDF* $name]} {
    continue
  }
  if {![string match SDFH* $name]} {
    utl::error FLW 941 "[$inst getName] is clocked on the falling edge, which no chain allows for"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 942 "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# order of the flops of one chain
proc snake {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $west $east]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set slice [expr {int(ceil([llength $core_flops] / double($cfg_chain)))}]
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend chains [snake [lrange $core_flops [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]]
}
lappend chains [snake [dict get $domains cfg_clk]]

# port buffers, placed at their pins like the flow's own
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# remove a net that drives nothing, and the logic that fed only it
proc prune {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
  odb::dbNet_destroy $net
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 943 "scan chain $chain has no flops"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $scan_in scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$buffer findITerm Y] connect $previous

  foreach entry $flops {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  prune $tied
  set port_net [odb::dbNet_create $block scan_out_$chain]
  $scan_out connect $port_net
  set buffer [port_buffer $scan_out scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  puts $report [format "%2d %-8s %5d %s %s" $chain $clock [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report
utl::info FLW 944 "stitched [llength [concat {*}$chains]] scan flops into $chain_count chains"
