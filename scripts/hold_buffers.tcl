# openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl, with HOLD_BUFFERS_DB (a routed database) and
# HOLD_BUFFERS_SPEF (its extraction) in the environment, and optionally HOLD_BUFFERS_SDC, WC_LIB_FILES and BC_LIB_FILES

set project [file normalize [file join [file dirname [info script]] ..]]
set report_name hold_buffers
source $project/scripts/report_setting.tcl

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
# repair_timing -hold names its buffers hold<N> after the tree, after global route and in the eco alike, so the
# name does not tell the three repairs apart. The eco names the delay cells that it puts ahead of its repair
# eco_delay_<N>, and the eco's hold round names its delay cells eco_hold_delay_<N>.
# Note that the repair's own count (RSZ-0032) falls short of the cells that it adds, 1,282 against 6,107 after
# the tree of run final-7.
set patterns {
  hold<N> {^hold[0-9]+$}
  eco_delay_<N> {^eco_delay_[0-9]+$}
  eco_hold_delay_<N> {^eco_hold_delay_[0-9]+$}
}
set hold [dict create]
set pattern_count [dict create]
set pattern_masters [dict create]
set other_delay_cells 0
foreach {label pattern} $patterns {
  dict set pattern_count $label 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set matched 0
  foreach {label pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict set hold $name $label
      dict incr pattern_count $label
      dict incr pattern_masters "$label $master"
      set matched 1
      break
    }
  }
  if {!$matched && [string match HB* $master]} {
    incr other_delay_cells
  }
}
foreach {label count} $pattern_count {
  set masters {}
  foreach {key cells} $pattern_masters {
    if {[lindex $key 0] eq $label} {
      lappend masters "[lindex $key 1] $cells"
    }
  }
  puts [string trimright [format "name %-20s %6d cells  %s" $label $count [join $masters ", "]]]
}
puts "delay cells (HB) under other names: $other_delay_cells"
if {![dict size $hold]} {
  fail "no cell in [file tail $design] matches a hold buffer name ([join [dict keys $patterns] {, }])"
}

# cell kinds
# buffers and inverters are followed through, so that a chain behind a port buffer or a repair buffer counts
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_property $cell ref_name] 1
}
set passes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      dict set passes [$master getName] 1
    }
  }
}
proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no [expr {$output ? "output" : "input"}] pin"
}
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

# the start of the path into a net, back through buffers and inverters, as {kind name hold_buffers} with kind
# port, register or logic
proc path_start {net} {
  if {[dict exists $::starts [$net getName]]} {
    return [dict get $::starts [$net getName]]
  }
  set start ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set start [list port [$bterm getName] 0]
    }
  }
  if {$start eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::passes $master]} {
        lassign [path_start [pin_net [signal_pin $inst 0]]] kind name buffers
        set start [list $kind $name [expr {$buffers + [dict exists $::hold [$inst getName]]}]]
      } else {
        set kind [expr {[dict exists $::registers $master] ? "register" : "logic"}]
        set start [list $kind [$inst getName]/[[$iterm getMTerm] getName] 0]
      }
    }
  }
  if {$start eq ""} {
    fail "net [$net getName] has no driver"
  }
  dict set ::starts [$net getName] $start
  return $start
}
set starts [dict create]

# the loads at the ends of a net, on through buffers and inverters, as a list of {kind pin}
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[dict exists $::registers [$master getName]]} {
    return $pin
  }
  return "logic input"
}
proc path_ends {net} {
  if {[dict exists $::ends [$net getName]]} {
    return [dict get $::ends [$net getName]]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::passes [[$inst getMaster] getName]]} {
      set output [signal_pin $inst 1]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[path_ends [$output getNet]]
      }
    } else {
      lappend found [list [load_kind $iterm] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list "output port" [$bterm getName]]
    }
  }
  dict set ::ends [$net getName] $found
  return $found
}
set ends [dict create]

# chains
# the hold buffers behind one driver pin or port form one chain, which serves the loads at the ends of its
# buffers. A chain from an input port counts as a port chain whatever it serves.
set chain_kind [dict create]
set chain_buffers [dict create]
set chain_loads [dict create]
foreach name [dict keys $hold] {
  set inst [$block findInst $name]
  lassign [path_start [pin_net [signal_pin $inst 0]]] kind start
  set loads [path_ends [pin_net [signal_pin $inst 1]]]
  if {![llength $loads]} {
    fail "hold buffer $name drives no load"
  }
  dict set chain_kind $start $kind
  dict lappend chain_buffers $start $name
  foreach load $loads {
    dict set chain_loads $start [lindex $load 1] [lindex $load 0]
  }
}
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
dict for {start kind} $chain_kind {
  set loads [dict get $chain_loads $start]
  set kinds [lsort -unique [dict values $loads]]
  if {$kind eq "port"} {
    set class "port input"
  } elseif {$kinds eq "SI"} {
    set class shift
  } elseif {"SI" ni $kinds} {
    set class functional
  } else {
    set class "shift and functional"
  }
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
  if {![dict exists $registers [[$inst getMaster] getName]]} continue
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
# a driver without parasitics stops the run unless its net has no load, as at the dummy loads of the tree
# and at unused input ports
proc load_count {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return -1
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      return -1
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      return -1
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set reported 0
set listed 0
set sections 0
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr reported $count
    incr sections
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {!$sections} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
  incr listed
  if {[load_count $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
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
foreach {label count} $pattern_count {
  lappend names "$label $count"
}
puts "hold_buffers: [dict size $hold] hold buffers by name ([join $names {, }]), $other_delay_cells delay cells under other names"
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
