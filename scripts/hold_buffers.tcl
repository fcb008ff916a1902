# openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl, with HOLD_BUFFERS_DB (a routed database) and
# HOLD_BUFFERS_SPEF (its extraction) in the environment, and optionally HOLD_BUFFERS_SDC, WC_LIB_FILES and BC_LIB_FILES

set project [file normalize [file join [file dirname [info script]] ..]]
set report_name hold_buffers
source $project/scripts/report_setting.tcl
source $project/scripts/hold_chains.tcl

# inputs
set design [setting HOLD_BUFFERS_DB]
set spef [setting HOLD_BUFFERS_SPEF]
set sdc [setting HOLD_BUFFERS_SDC $project/constraints/zinnia_vrf_flow.sdc]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ::env(CONSTRAINTS_DIR) [setting CONSTRAINTS_DIR $project/constraints]
# without the flow's settings, the libraries are those of flow/config.mk: LVT and SLVT, the SRAM and the
# RVT port driver model
set corners {WC BC}
array set corner_tag {WC SS BC FF}
foreach corner $corners {
  set tag $corner_tag($corner)
  set files {}
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend files $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  set libraries($corner) [setting ${corner}_LIB_FILES $files]
}
foreach file [concat $design $spef $sdc $libraries(WC) $libraries(BC) $project/flow/clock_arrival.tcl] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[file readable $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}
define_corners {*}$corners
foreach corner $corners {
  foreach file $libraries($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $design
set block [ord::get_db_block]

# hold buffers by name
find_hold_buffers
foreach {label count} $hold_pattern_count {
  set masters {}
  foreach {key cells} $hold_pattern_masters {
    if {[lindex $key 0] eq $label} {
      lappend masters "[lindex $key 1] $cells"
    }
  }
  puts [string trimright [format "name %-20s %6d cells  %s" $label $count [join $masters ", "]]]
}
puts "delay cells (HB) under other names: $other_delay_cells"
if {![dict size $hold_buffers]} {
  fail "no cell in [file tail $design] matches a hold buffer name ([join [dict keys $hold_patterns] {, }])"
}

# chains by class
find_cell_kinds
find_chains
set classes {shift functional "shift and functional" "port input"}
set load_kinds [list SI D]
foreach kind [lsort -unique [concat {*}[lmap {start loads} $chain_loads {dict values $loads}]]] {
  if {$kind ni $load_kinds} {
    lappend load_kinds $kind
  }
}
foreach class $classes {
  foreach kind [concat chains buffers loads $load_kinds] {
    set census($class,$kind) 0
  }
  set largest($class) {0 0 ""}
}
dict for {start class} $chain_class {
  set loads [dict get $chain_loads $start]
  set buffers [llength [dict get $chain_buffers $start]]
  incr census($class,chains)
  incr census($class,buffers) $buffers
  incr census($class,loads) [dict size $loads]
  if {$buffers > [lindex $largest($class) 0]} {
    set largest($class) [list $buffers [dict size $loads] $start]
  }
  foreach load_kind [dict values $loads] {
    incr census($class,$load_kind)
  }
}
puts ""
puts [format "%-22s %7s %8s %9s  %s" class chains buffers endpoints "endpoints by pin"]
foreach class $classes {
  set split {}
  foreach kind $load_kinds {
    if {$census($class,$kind)} {
      lappend split "$kind $census($class,$kind)"
    }
  }
  puts [format "%-22s %7d %8d %9d  %s" $class $census($class,chains) $census($class,buffers) $census($class,loads) \
    [join $split ", "]]
}
foreach class $classes {
  lassign $largest($class) buffers loads start
  if {$buffers} {
    puts "largest $class chain: $buffers buffers behind $start, $loads [expr {$loads == 1 ? "endpoint" : "endpoints"}]"
  }
}
set lengths [dict create]
dict for {start names} $chain_buffers {
  dict incr lengths [llength $names]
}
puts "chains by buffers: [join [lmap length [lsort -integer [dict keys $lengths]] {format "%d %d" $length [dict get $lengths $length]}] {, }]"

# scan links, from each scan flop's SI back to the flop that launches into it
set links {}
set heads [dict create port 0 logic 0]
set unconnected 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {![dict exists $register_masters [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue
  incr scan_flops
  if {[$scan_in getNet] eq "NULL"} {
    incr unconnected
    continue
  }
  lassign [path_start [$scan_in getNet]] kind start buffers
  if {$kind eq "register"} {
    set launch [$block findInst [regsub {/[^/]*$} $start {}]]
    lappend links [list $launch $inst $buffers]
  } else {
    dict incr heads $kind
  }
}
puts ""
puts "scan flops $scan_flops, links [llength $links], chain heads from ports [dict get $heads port], from logic [dict get $heads logic], SI unconnected $unconnected"
if {![llength $links]} {
  fail "no scan link from a QN to an SI"
}

# timing with extracted parasitics
# clock arrivals are all that is read, so the SDC is read once, ahead of the SPEF, and its port budgets
# go unused
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
lassign [unannotated_drivers] sections reported listed unloaded unannotated
if {$sections != 2 || $listed != $reported} {
  fail "the parasitic annotation report lists $listed drivers in $sections sections against $reported counted"
}
puts ""
puts "[file tail $spef]: $listed drivers without parasitics, $unloaded of them driving no load"
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers of [file tail $design] have no parasitics in [file tail $spef], the first [lindex $unannotated 0]"
}
source $project/flow/clock_arrival.tcl

# skew across each link, capture minus launch
set clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
proc arrival {inst corner} {
  set name [$inst getName]
  if {![dict exists $::arrivals $corner $name]} {
    if {![dict exists $::clock_pins $name]} {
      fail "$name has no CLK pin in the timing graph"
    }
    dict set ::arrivals $corner $name [clock_arrival [dict get $::clock_pins $name] $corner]
  }
  return [dict get $::arrivals $corner $name]
}
set arrivals [dict create]
set groups {"with hold buffers" "without hold buffers"}
set leaves {"same leaf" "other leaf"}
foreach group $groups {
  foreach leaf $leaves {
    set leaf_count($group,$leaf) 0
    foreach corner $corners {
      set skews($corner,$group) {}
      set skews($corner,$group/$leaf) {}
    }
  }
}
foreach link $links {
  lassign $link launch capture buffers
  set group [lindex $groups [expr {$buffers ? 0 : 1}]]
  set same [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
  set leaf [lindex $leaves [expr {$same ? 0 : 1}]]
  incr leaf_count($group,$leaf)
  foreach corner $corners {
    set skew [expr {[arrival $capture $corner] - [arrival $launch $corner]}]
    lappend skews($corner,$group) $skew
    lappend skews($corner,$group/$leaf) $skew
  }
}

set report_corners {BC WC}
proc distribution {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set result [list $count [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values 0]]
  foreach percent {10 50 90 99} {
    lappend result [lindex $values [expr {max(0, int(ceil($percent / 100.0 * $count)) - 1)}]]
  }
  lappend result [lindex $values end]
  return $result
}
foreach corner $report_corners {
  puts ""
  puts "skew at $corner ($corner_tag($corner)), capture minus launch clock arrival (ps)"
  puts [format "%-36s %6s %7s %7s %7s %7s %7s %7s %7s" links count mean min p10 p50 p90 p99 max]
  foreach group $groups {
    foreach label [list $group $group/[lindex $leaves 0] $group/[lindex $leaves 1]] {
      set values $skews($corner,$label)
      set title [string map {/ ", "} $label]
      if {![llength $values]} {
        puts [format "%-36s %6d" $title 0]
        continue
      }
      puts [format "%-36s %6d %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f" $title {*}[distribution $values]]
    }
  }
}

# summary
foreach group $groups {
  if {![llength $skews(WC,$group)]} {
    fail "no link $group, so its skew has no distribution"
  }
}
puts ""
puts "hold_buffers: [file tail $design] with [file tail $spef], extracted parasitics at BC (FF) and WC (SS)"
set names {}
foreach {label count} $hold_pattern_count {
  lappend names "$label $count"
}
puts "hold_buffers: [dict size $hold_buffers] hold buffers by name ([join $names {, }]), $other_delay_cells delay cells under other names"
foreach class $classes {
  puts [format "hold_buffers: %-20s %5d buffers in %5d chains, %5d endpoints" $class $census($class,buffers) \
    $census($class,chains) $census($class,loads)]
}
puts "hold_buffers: [llength $links] scan links from a QN to an SI, [dict get $heads port] chain heads from ports"
foreach group $groups {
  puts [format "hold_buffers: links %-20s %5d, %5d on the same clock leaf, %5d across leaves" $group \
    [llength $skews(WC,$group)] $leaf_count($group,[lindex $leaves 0]) $leaf_count($group,[lindex $leaves 1])]
}
foreach corner $report_corners {
  foreach group $groups {
    lassign [distribution $skews($corner,$group)] count mean low p10 p50 p90 p99 high
    puts [format "hold_buffers: skew %s (%s) %-20s mean %+5.1f ps, min %+5.1f, p50 %+5.1f, p90 %+5.1f, p99 %+5.1f, max %+5.1f" \
      $corner $corner_tag($corner) $group $mean $low $p50 $p90 $p99 $high]
  }
}
