# the router also reports violations in wires that the round left alone: 700 metal spacing violations on M1
# and M2 on final-4, the same after its second pass, and 442 on final-5 after its first, where the eco's own route
# had ended with none. Those are left to sign-off's DRC and routing checks.

# the router's report, read in full: a list with an element for each violation, its type and the nets that it
# names. A line that is not read stops the reading.
proc read_route_violations {report} {
  if {![file exists $report]} {
    error "eco_hold: the router wrote no report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set violations {}
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^violation type: (.+)$} $line -> next]} {
      if {$type ne ""} {
        error "eco_hold: violation $type without a source line in $report"
      }
      set type $next
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      if {$type eq ""} {
        error "eco_hold: source line without a violation type in $report: $line"
      }
      set nets {}
      foreach name [split [string trim $names] " "] {
        if {[regexp {^net:(.+)$} $name -> net]} {
          lappend nets $net
        }
      }
      lappend violations [list $type $nets]
      set type ""
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      error "eco_hold: unread line in $report: $line"
    }
  }
  if {$type ne ""} {
    error "eco_hold: violation $type without a source line in $report"
  }
  return $violations
}

# violations on the routed nets (a dictionary by net name), as "TYPE on NET"
proc route_violations {report routed} {
  set types [dict create]
  set own {}
  set violations [read_route_violations $report]
  foreach violation $violations {
    lassign $violation type nets
    dict incr types $type
    foreach net $nets {
      if {[dict exists $routed $net]} {
        lappend own "$type on $net"
      }
    }
  }
  puts "eco_hold: [llength $violations] routing violations left ([join [lmap {type count} $types {string cat "$count $type"}] {, }]),\
    [llength $own] of them on the [dict size $routed] nets routed again"
  return $own
}
