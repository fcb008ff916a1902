# the router also reports violations in wires that the round left alone: 700 metal spacing violations on M1
# and M2 on final-4, the same after its second pass, and 442 on final-5 after its first, where the eco's own route
# had ended with none. Those are left to sign-off's DRC and routing checks.
proc route_violations {report routed} {
  if {![file exists $report]} {
    error "eco_hold: the router wrote no report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set total 0
  set sources 0
  set own {}
  set types [dict create]
  foreach line [split $text \n] {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      incr total
      dict incr types $type
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      incr sources
      foreach name [split [string trim $names] " "] {
        if {[regexp {^net:(.+)$} $name -> net] && [dict exists $routed $net]} {
          lappend own "$type on $net"
        }
      }
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      error "eco_hold: unread line in $report: $line"
    }
  }
  if {$sources != $total} {
    error "eco_hold: $total violations but $sources source lines in $report"
  }
  puts "eco_hold: $total routing violations left ([join [lmap {type count} $types {string cat "$count $type"}] {, }]),\
    [llength $own] of them on the [dict size $routed] nets routed again"
  return $own
}
