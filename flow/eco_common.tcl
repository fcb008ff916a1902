# procedures of the eco (flow/eco.tcl) and of its hold round (flow/eco_hold.tcl): the cells before a repair, delay
# cells at hold endpoints, legalization that moves only new and resized cells, the detailed route that releases
# the wires around a pin left without access (DRT-1231) and runs again, and the end of a round: antennas, fill,
# the database and its own extraction

# a cell's master, location and orientation
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# every cell's state, by name
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  return $cells
}

# 1 if the cell was there before, with the same master, location and orientation
proc eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]}]
}

# hold endpoints under margin ps at any corner of ECO_CORNERS get a delay cell of master cell ahead of their pin,
# unless their setup slack is under reserve ps. repair_timing's own estimate read such endpoints as met (10.8 ps
# against 3.3 ps extracted on the eco result of run final-5). The cells are named prefix_N and their nets
# prefix_net_N, N counted from first. Returns the number of cells inserted.
proc eco_delay_cells {label margin reserve cell prefix first} {
  set endpoints [dict create]
  foreach corner $::env(ECO_CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} {
        error "$label: output port [get_full_name $pin] under the hold margin at $corner"
      }
      set name [get_full_name $pin]
      set slack [get_property $path_end slack]
      if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
        dict set endpoints $name $slack
      }
    }
  }
  set inserted 0
  foreach {name slack} $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $reserve} {
      puts [format "%s: %s at hold %.1f ps left alone, setup %.1f ps" $label $name $slack $setup]
      continue
    }
    puts [format "%s: %s at hold %.1f ps, setup %.1f ps" $label $name $slack $setup]
    set number [expr {$first + $inserted}]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
    incr inserted
  }
  puts "$label: [dict size $endpoints] hold endpoints under $margin ps, $inserted delay cells"
  return $inserted
}

# legalization: cells whose master the repair kept stay locked, so that only new and resized cells move
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# the wires of every net on the cells within reach (database units) of cell inst_name go; clock nets keep
# theirs when keep_clock is 1. Returns the nets whose wires went, as a dictionary by name.
proc eco_release_around {block inst_name reach keep_clock} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  set box [$inst getBBox]
  set released [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {$keep_clock && [$net getSigType] eq "CLOCK"} continue
      odb::dbWire_destroy [$net getWire]
      dict set released [$net getName] $net
    }
  }
  return $released
}

# detailed route with route_args; the router's output of attempt N goes to stem_N.log, since its error message
# holds only the number. A pin left without access (DRT-1231) names its cell: the wires around it go and the
# route runs again, up to retries times. Returns a list: 1 once a route ended (0 if every attempt met DRT-1231),
# and the dictionary of nets whose wires went.
proc eco_route {label block route_args stem retries reach keep_clock} {
  set released [dict create]
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    set output ${stem}_$attempt.log
    if {![catch {tee -file $output [list detailed_route {*}$route_args]} message]} {
      return [list 1 $released]
    }
    set stream [open $output]
    set text [read $stream]
    close $stream
    if {![string match *DRT-1231* $message] || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
      error $message
    }
    set around [eco_release_around $block $inst_name $reach $keep_clock]
    set released [dict merge $released $around]
    puts "$label: $message; [dict size $around] nets around $inst_name lose their wires, attempt [expr {$attempt + 1}]"
  }
  return [list 0 $released]
}

# the end of a round: antennas (repaired, then routed again with route_args), fill, supply connections, the
# database, and its own extraction to the SPEF file spef, read at every corner of ECO_CORNERS under the flow's SDC.
# label names the antenna report. The database is written ahead of the extraction, which drops the router's
# patches; it stands in for the flow's fill step, which only copies the database while USE_FILL is 0. read_sdc
# evaluates the SDC at the global level, as it does outside a procedure.
proc eco_finish {label route_args spef} {
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(FLOW_DIR)/global_connect.tcl
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(ECO_CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  # the SDC's port loads are timed wrongly until the SPEF is read again
  foreach corner $::env(ECO_CORNERS) {
    read_spef -corner $corner $spef
  }
}
