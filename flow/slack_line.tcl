# one line of a stage report's slack table: the worst slack, the total and the count of failing endpoints of one
# check (max for setup, min for hold) at one corner into one clock, with the worst path's ends when ends is 1.
# pathend objects last only until the next search, so each list is read before the next one is made.
proc slack_line {kind corner clock ends} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
  }
  set worst [find_timing_paths -path_delay $kind -corner $corner -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
  if {![llength $worst]} {
    return [format "%-5s %-2s %-8s  no path" $check $corner $clock]
  }
  set path_end [lindex $worst 0]
  if {!$ends} {
    return [format "%-5s %-2s %-8s  worst %8.1f ps  total %10.1f ps  failing endpoints %d" $check $corner $clock \
      [get_property $path_end slack] $total $failing]
  }
  return [format "%-5s %-2s %-8s  worst %8.1f ps  total %10.1f ps  failing endpoints %-5d  %s -> %s" $check $corner $clock \
    [get_property $path_end slack] $total $failing [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
