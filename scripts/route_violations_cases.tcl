# the eco hold round's reading of the router's report, on the reports in tests/cases: violations elsewhere pass,
# one on a routed net is returned, and an unread line or a violation without its source line stops the reading
source [file join [file dirname [info script]] .. flow route_violations.tcl]
set cases [file join [file dirname [info script]] .. tests cases]
set routed [dict create net7860 1 net10000 1]
set failed 0

set own [route_violations $cases/route_violations_elsewhere.rpt $routed]
if {[llength $own]} {
  puts "route violations case elsewhere: FAIL, returned $own"
  incr failed
} else {
  puts "route violations case elsewhere: passed as intended"
}

set own [route_violations $cases/route_violations_own_net.rpt $routed]
if {$own ne [list "Short on net7860"]} {
  puts "route violations case own_net: FAIL, returned {$own}"
  incr failed
} else {
  puts "route violations case own_net: found as intended"
}

if {![catch {route_violations $cases/route_violations_no_source.rpt $routed} message]} {
  puts "route violations case no_source: FAIL, read without an error"
  incr failed
} elseif {![string match "*without a source line*" $message]} {
  puts "route violations case no_source: FAIL, stopped for another reason: $message"
  incr failed
} else {
  puts "route violations case no_source: stopped as intended"
}

if {![catch {route_violations $cases/route_violations_unread.rpt $routed} message]} {
  puts "route violations case unread: FAIL, read without an error"
  incr failed
} elseif {![string match "*unread line*" $message]} {
  puts "route violations case unread: FAIL, stopped for another reason: $message"
  incr failed
} else {
  puts "route violations case unread: stopped as intended"
}

if {![catch {route_violations $cases/no_such_report.rpt $routed} message] || ![string match "*no report*" $message]} {
  puts "route violations case missing: FAIL"
  incr failed
} else {
  puts "route violations case missing: stopped as intended"
}
exit [expr {$failed > 0}]
