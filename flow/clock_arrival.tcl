# clock arrival at one pin and corner in ps, taken midway between the early and the late path, as the
# port budgets count it
proc clock_arrival {pin corner} {
  # arrivals are kept only once a search has run, and early arrivals need a search of their own
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> tag_corner] && $tag_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clock reaches $pin at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# registers that launch the worst hold path into each data pin of one SRAM
proc sram_launch_registers {sram corner} {
  set pins [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set registers {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      lappend registers [get_full_name [get_cells -of_objects $start]]
    }
  }
  if {![llength $registers]} {
    error "no register launches a hold path into $sram"
  }
  return [lsort -unique $registers]
}

# lead of an SRAM clock pin over the earliest of those registers
proc sram_clock_lead {sram corner {registers {}}} {
  if {![llength $registers]} {
    set registers [sram_launch_registers $sram $corner]
  }
  set earliest ""
  foreach register $registers {
    set arrival [clock_arrival $register/CLK $corner]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [expr {$earliest - [clock_arrival $sram/clk $corner]}]
}
