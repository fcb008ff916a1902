# sourced by scripts/hold_buffers.tcl and scripts/hold_causes.tcl

# hold buffers by name
# repair_timing -hold names its buffers hold<N> after the tree, after global route and in the eco alike, so the
# name does not tell the three repairs apart. The eco names the delay cells that it puts ahead of its repair
# eco_delay_<N>, and the eco's hold round names its delay cells eco_hold_delay_<N>.
# Note that the repair's own count (RSZ-0032) falls short of the cells that it adds, 1,282 against 6,107 after
# the tree of run final-7.
set hold_patterns {
  hold<N> {^hold[0-9]+$}
  eco_delay_<N> {^eco_delay_[0-9]+$}
  eco_hold_delay_<N> {^eco_hold_delay_[0-9]+$}
}
proc find_hold_buffers {} {
  set ::hold_buffers [dict create]
  set ::hold_pattern_count [dict create]
  set ::hold_pattern_masters [dict create]
  set ::other_delay_cells 0
  foreach {label pattern} $::hold_patterns {
    dict set ::hold_pattern_count $label 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set matched 0
    foreach {label pattern} $::hold_patterns {
      if {[regexp $pattern $name]} {
        dict set ::hold_buffers $name $label
        dict incr ::hold_pattern_count $label
        dict incr ::hold_pattern_masters "$label $master"
        set matched 1
        break
      }
    }
    if {!$matched && [string match HB* $master]} {
      incr ::other_delay_cells
    }
  }
}

# cell kinds
# buffers and inverters are followed through, so that a chain behind a port buffer or a repair buffer counts
proc find_cell_kinds {} {
  set ::register_masters [dict create]
  foreach cell [all_registers -cells] {
    dict set ::register_masters [get_property $cell ref_name] 1
  }
  set ::pass_masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
        dict set ::pass_masters [$master getName] 1
      }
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
  if {[dict exists $::net_starts [$net getName]]} {
    return [dict get $::net_starts [$net getName]]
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
      if {[dict exists $::pass_masters $master]} {
        lassign [path_start [pin_net [signal_pin $inst 0]]] kind name buffers
        set start [list $kind $name [expr {$buffers + [dict exists $::hold_buffers [$inst getName]]}]]
      } else {
        set kind [expr {[dict exists $::register_masters $master] ? "register" : "logic"}]
        set start [list $kind [$inst getName]/[[$iterm getMTerm] getName] 0]
      }
    }
  }
  if {$start eq ""} {
    fail "net [$net getName] has no driver"
  }
  dict set ::net_starts [$net getName] $start
  return $start
}
set net_starts [dict create]

# the loads at the ends of a net, on through buffers and inverters, as a list of {kind pin}
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[dict exists $::register_masters [$master getName]]} {
    return $pin
  }
  return "logic input"
}
proc path_ends {net} {
  if {[dict exists $::net_ends [$net getName]]} {
    return [dict get $::net_ends [$net getName]]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::pass_masters [[$inst getMaster] getName]]} {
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
  dict set ::net_ends [$net getName] $found
  return $found
}
set net_ends [dict create]

# chains
# the hold buffers behind one driver pin or port form one chain, which serves the loads at the ends of its
# buffers. A chain from an input port counts as a port chain whatever it serves.
proc find_chains {} {
  set ::chain_kind [dict create]
  set ::chain_buffers [dict create]
  set ::chain_loads [dict create]
  foreach name [dict keys $::hold_buffers] {
    set inst [[ord::get_db_block] findInst $name]
    lassign [path_start [pin_net [signal_pin $inst 0]]] kind start
    set loads [path_ends [pin_net [signal_pin $inst 1]]]
    if {![llength $loads]} {
      fail "hold buffer $name drives no load"
    }
    dict set ::chain_kind $start $kind
    dict lappend ::chain_buffers $start $name
    foreach load $loads {
      dict set ::chain_loads $start [lindex $load 1] [lindex $load 0]
    }
  }
  set ::chain_class [dict create]
  dict for {start kind} $::chain_kind {
    set kinds [lsort -unique [dict values [dict get $::chain_loads $start]]]
    if {$kind eq "port"} {
      dict set ::chain_class $start "port input"
    } elseif {$kinds eq "SI"} {
      dict set ::chain_class $start shift
    } elseif {"SI" ni $kinds} {
      dict set ::chain_class $start functional
    } else {
      dict set ::chain_class $start "shift and functional"
    }
  }
}

# parasitics check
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

# report_parasitic_annotation -report_unannotated read as {sections reported listed unloaded unannotated}: its
# sections, its drivers as counted and as listed, the listed ones that drive no load, and the names of the others
proc unannotated_drivers {} {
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
  return [list $sections $reported $listed $unloaded $unannotated]
}
