# registers on port paths against the mean clock arrival
# Port budgets count from the mean arrival of a clock at its registers, and the sign-off limit for a register
# on a port path is 5% of the period from that mean at every corner. The tree builder balances all sinks
# alike, and in run final-2 8 of 958 core_clk port registers lay up to 61.5 ps from the mean at SS. Here a
# port register that arrives early gets a clock buffer of its own ahead of its clock pin, and one that
# arrives late moves to the input net of its leaf buffer, where that buffer drives only clock pins.

# data ports of the functional mode, clocks and scan ports aside
proc port_skew_data_ports {direction} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne $direction} continue
    if {$name in {core_clk cfg_clk scan_en} || [string match scan_* $name]} continue
    lappend ports $port
  }
  return $ports
}

# registers of one clock whose data pins a port reaches or whose outputs reach a port
proc port_skew_registers {clock} {
  set cells {}
  foreach pin [get_fanout -from [port_skew_data_ports input] -endpoints_only -flat] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [port_skew_data_ports output] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set registers {}
  foreach cell [lsort -unique $cells] {
    # clock gates sit higher in the tree than the registers they gate
    if {[string match ICG* [get_property [get_cells $cell] ref_name]]} continue
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin eq ""} continue
    set clocks {}
    foreach clk [get_property $clock_pin clocks] {
      lappend clocks [get_name $clk]
    }
    if {$clock in $clocks} {
      lappend registers $cell
    }
  }
  return $registers
}

# one round: returns the number of registers changed
proc port_skew_round {clock corner target round} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock $corner]
  set early {}
  set late {}
  set worst 0.0
  foreach register $::port_skew_registers($clock) {
    set offset [expr {[clock_arrival $register/CLK $corner] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset < -$target} {
      lappend early $register
    } elseif {$offset > $target} {
      lappend late $register
    }
  }
  puts [format "port_skew: %s %s round %d: mean %.1f ps, %d port registers, worst %.1f ps, %d early, %d late" \
    $clock $corner $round $mean [llength $::port_skew_registers($clock)] $worst [llength $early] [llength $late]]
  set changed 0

  # early registers: one buffer for each group of up to PORT_SKEW_FANOUT neighbouring early registers of a leaf net
  # one buffer ahead of all early registers of a leaf net drove up to 32 of them in run final-3, and 420 clock pins
  # missed the 60 ps slew limit at TT
  set by_net [dict create]
  foreach register $early {
    set inst [sta::sta_to_db_inst [get_cells $register]]
    lassign [$inst getLocation] x y
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] [list $x $y $register]
  }
  set groups {}
  dict for {net placed} $by_net {
    set registers {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
      lappend registers [lindex $entry 2]
    }
    for {set first 0} {$first < [llength $registers]} {incr first $::env(PORT_SKEW_FANOUT)} {
      lappend groups $net [lrange $registers $first [expr {$first + $::env(PORT_SKEW_FANOUT) - 1}]]
    }
  }
  foreach {net registers} $groups {
    set pins {}
    foreach register $registers {
      lappend pins [get_pins $register/CLK]
    }
    lassign [[sta::sta_to_db_inst [get_cells [lindex $registers 0]]] getLocation] x y
    set name port_skew_buffer_$::port_skew_buffers
    incr ::port_skew_buffers
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net $net -load_pins $pins -buffer_name $name \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "port_skew: $name ahead of [join $registers { }]"
    incr changed [llength $registers]
  }

  # late registers: one tree level up, where the leaf driver is a buffer and its own input is a clock net
  foreach register $late {
    set clock_iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      puts "port_skew: $register stays, its leaf driver [$driver_inst getName] is not a buffer"
      continue
    }
    set upper [[$driver_inst findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
      puts "port_skew: $register stays, no clock net above [$driver_inst getName]"
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $upper
    puts "port_skew: $register moved from [$driver_inst getName] to [$upper getName]"
    incr changed
  }
  return $changed
}

proc balance_port_registers {clock corner target} {
  if {![info exists ::port_skew_buffers]} {
    set ::port_skew_buffers 0
  }
  set ::port_skew_registers($clock) [port_skew_registers $clock]
  if {![llength $::port_skew_registers($clock)]} {
    error "port_skew: no port register found on $clock"
  }
  for {set round 0} {$round < 3} {incr round} {
    if {![port_skew_round $clock $corner $target $round]} {
      return
    }
    estimate_parasitics -placement
  }
  port_skew_round $clock $corner 1e9 3
}
