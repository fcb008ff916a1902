# results of an own check: each named check passes with no problem listed, and finish exits with the count
set passed 0
set failed 0
proc result {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     and [expr {[llength $problems] - 20}] more"
    }
  } else {
    incr ::passed
    puts "PASS $name"
  }
}

proc finish_checks {label} {
  puts "$label: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}
