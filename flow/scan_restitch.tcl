# Scan chains ordered by clock leaf, stitched again inside the tree stage (flow/cts.tcl)
#
# The place stage stitches the chains by location (flow/scan_stitch.tcl), before any clock leaf exists, and in run
# final-11 8,903 of the 13,507 links joined flops on different leaves, 85% of them with a hold buffer. Here, after
# the tree, the cfg_clk balance and the SRAM clocks, and ahead of the port-register balance and the hold repair,
# every link is made again:
# - the flops are found by query (scan flops, SDFH*), and each flop's leaf is the clock net on its CLK pin; the tree
#   above it is followed from each net's driver through its clock input (A of a buffer, CLK of a clock gate) to the
#   clock port;
# - the tree is walked depth first from each clock port, so that consecutive leaves share as much of their clock
#   path as the tree allows. At each clock net, its own flops and the subtrees below it are taken latest mean
#   arrival first, so that a link from one leaf to the next is captured no later than it is launched, and the flops
#   of one leaf go in placement order, each nearest the one before. Arrivals are read at BC (FF), where hold is
#   tightest, with the tree's placement parasitics;
# - the core_clk flops in that order are cut into chains 0 to 14 of equal length (within one flop), and the cfg_clk
#   flops form chain 15;
# - each chain starts at the buffer of its scan_in port and ends at the buffer of its scan_out port, both left where
#   the place stage put them at the pins on the south edge.
# A buffer or inverter that only served old links is removed. The chain report (scan_chains_tree.rpt) lists, for
# each chain, its clock, its length, its first and last flop, and its links within one leaf.

proc restitch_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the clock net above a clock net: the net on the clock input of its driver, or "" at the clock port
proc restitch_parent {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "" || $driver eq "NULL"} {
    utl::error FLW 951 "clock net [$net getName] has neither a driver nor a port"
  }
  set input [restitch_clock_input [$driver getInst]]
  if {$input eq ""} {
    utl::error FLW 952 "[[$driver getInst] getName], driver of clock net [$net getName], has no clock input"
  }
  return [$input getNet]
}

# mean clock arrival of the flops below one clock net
proc restitch_mean_arrival {net} {
  if {![dict exists $::restitch_means $net]} {
    set sum 0.0
    set count 0
    if {[dict exists $::restitch_flops $net]} {
      foreach entry [dict get $::restitch_flops $net] {
        set sum [expr {$sum + [lindex $entry 1]}]
        incr count
      }
    }
    if {[dict exists $::restitch_children $net]} {
      foreach child [dict get $::restitch_children $net] {
        restitch_mean_arrival $child
        lassign [dict get $::restitch_means $child] child_sum child_count
        set sum [expr {$sum + $child_sum}]
        incr count $child_count
      }
    }
    dict set ::restitch_means $net [list $sum $count]
  }
  lassign [dict get $::restitch_means $net] sum count
  return [expr {$count ? $sum / $count : 0.0}]
}

# flops below one clock net, appended to ::restitch_sequence: the net's own flops and the subtrees below it latest
# mean arrival first, and the flops of one leaf each nearest the one before
proc restitch_order {net} {
  set items {}
  if {[dict exists $::restitch_flops $net]} {
    set sum 0.0
    foreach entry [dict get $::restitch_flops $net] {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend items [list [expr {$sum / [llength [dict get $::restitch_flops $net]]}] leaf $net]
  }
  if {[dict exists $::restitch_children $net]} {
    foreach child [dict get $::restitch_children $net] {
      lappend items [list [restitch_mean_arrival $child] tree $child]
    }
  }
  foreach item [lsort -real -decreasing -index 0 $items] {
    lassign $item arrival kind item_net
    if {$kind eq "tree"} {
      restitch_order $item_net
      continue
    }
    set left [lmap entry [dict get $::restitch_flops $net] {lindex $entry 0}]
    while {[llength $left]} {
      set best 0
      if {[llength $::restitch_position]} {
        lassign $::restitch_position x y
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [[lindex $left $index] getLocation] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ::restitch_sequence $flop
      set ::restitch_position [$flop getLocation]
    }
  }
}

# remove a net that drives nothing, and the buffers and inverters that fed only it
proc restitch_prune {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return 0
  }
  set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
  if {$cell eq "NULL" || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
    return 0
  }
  set input [[restitch_clock_input $driver] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [restitch_prune $input]}]
}

proc restitch_scan_chains {corner report} {
  set block [ord::get_db_block]
  set chain_count $::env(SCAN_CHAINS)
  set cfg_chain [expr {$chain_count - 1}]

  # scan flops by leaf, with their arrivals; the tree above the leaves
  set ::restitch_flops [dict create]
  set ::restitch_children [dict create]
  set roots [dict create]
  set seen [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      utl::error FLW 953 "scan flop [$inst getName] has no clock net"
    }
    dict lappend ::restitch_flops $leaf [list $inst [clock_arrival [$inst getName]/CLK $corner]]
    incr flop_count
    set net $leaf
    while {![dict exists $seen $net]} {
      dict set seen $net 1
      set parent [restitch_parent $net]
      if {$parent eq ""} {
        dict set roots [[lindex [$net getBTerms] 0] getName] $net
        break
      }
      dict lappend ::restitch_children $parent $net
      set net $parent
    }
  }
  foreach clock {core_clk cfg_clk} {
    if {![dict exists $roots $clock]} {
      utl::error FLW 954 "no scan flop is clocked from $clock"
    }
  }
  if {[dict size $roots] != 2} {
    utl::error FLW 955 "scan flops are clocked from [join [dict keys $roots] {, }]"
  }

  # chains: core_clk cut into equal parts, cfg_clk whole
  set ::restitch_means [dict create]
  set ::restitch_position {}
  set ::restitch_sequence {}
  restitch_order [dict get $roots core_clk]
  set core $::restitch_sequence
  set chains {}
  for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    set first [expr {($chain * [llength $core]) / $cfg_chain}]
    set last [expr {(($chain + 1) * [llength $core]) / $cfg_chain - 1}]
    lappend chains [lrange $core $first $last]
  }
  set ::restitch_sequence {}
  restitch_order [dict get $roots cfg_clk]
  lappend chains $::restitch_sequence
  if {[llength [concat {*}$chains]] != $flop_count} {
    utl::error FLW 956 "[llength [concat {*}$chains]] of $flop_count scan flops ordered"
  }

  # old links off
  set released {}
  foreach chain_flops $chains {
    foreach flop $chain_flops {
      set scan_in [$flop findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        lappend released [[$scan_in getNet] getName]
        $scan_in disconnect
      }
    }
  }
  set tail_buffers {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set head_net [$block findNet scan_in_$chain]
    set tail_buffer [$block findInst scan_out_buffer_$chain]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || $head_net eq "NULL" || $tail_buffer eq "NULL"} {
      utl::error FLW 957 "chain $chain: port, scan_in_$chain net or scan_out_buffer_$chain missing"
    }
    set input [$tail_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend released [[$input getNet] getName]
      $input disconnect
    }
    lappend tail_buffers $tail_buffer
  }

  # new links
  set out [open $report w]
  set within_total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_flops [lindex $chains $chain]
    set previous [$block findNet scan_in_$chain]
    set previous_leaf ""
    set within 0
    foreach flop $chain_flops {
      [$flop findITerm SI] connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} {
        incr within
      }
      set previous_leaf $leaf
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_out]
        [$flop findITerm QN] connect $previous
      }
    }
    [[lindex $tail_buffers $chain] findITerm A] connect $previous
    set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
    puts $out [format "%2d %-8s %5d %s %s %d" $chain $clock [llength $chain_flops] [[lindex $chain_flops 0] getName] \
      [[lindex $chain_flops end] getName] $within]
    incr within_total $within
  }
  close $out

  # buffers that served old links only
  set removed 0
  foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [restitch_prune $net]
    }
  }

  set lengths [lmap chain_flops [lrange $chains 0 [expr {$cfg_chain - 1}]] {llength $chain_flops}]
  set links [expr {$flop_count - $chain_count}]
  utl::info FLW 958 [format "restitched %d scan flops in %d chains: core_clk chains %d to %d flops, cfg_clk %d;\
 %d of %d links within one leaf; %d buffers of old links removed" $flop_count $chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength [lindex $chains end]] \
    $within_total $links $removed]
}
