# openroad -no_init -threads 2 -exit scripts/hold_causes.tcl, with HOLD_CAUSES_DB (a routed database) in the
# environment, and optionally HOLD_CAUSES_SPEF (its extraction), HOLD_CAUSES_SDC and BC_LIB_FILES

set project [file normalize [file join [file dirname [info script]] ..]]
set report_name hold_causes
source $project/scripts/report_setting.tcl
source $project/scripts/hold_chains.tcl

# inputs
set design [setting HOLD_CAUSES_DB]
set spef ""
if {[info exists ::env(HOLD_CAUSES_SPEF)]} {
  set spef $::env(HOLD_CAUSES_SPEF)
}
set sdc [setting HOLD_CAUSES_SDC $project/constraints/zinnia_vrf_flow.sdc]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ::env(PLATFORM_DIR) $platform
set ::env(CONSTRAINTS_DIR) [setting CONSTRAINTS_DIR $project/constraints]
# one corner, BC (FF), with the libraries of flow/config.mk: LVT and SLVT, the SRAM and the RVT port driver model
set files {}
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz \
      SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    lappend files $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend files $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
set libraries [setting BC_LIB_FILES $files]
set inputs [concat $design $sdc $libraries]
if {$spef ne ""} {
  lappend inputs $spef
} else {
  lappend inputs $project/flow/layer_rc.tcl
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[file readable $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}
define_corners BC
foreach file $libraries {
  read_liberty -corner BC $file
}
read_db $design
set block [ord::get_db_block]

# hold buffers and their chains
find_hold_buffers
if {![dict size $hold_buffers]} {
  fail "no cell in [file tail $design] matches a hold buffer name ([join [dict keys $hold_patterns] {, }])"
}
find_cell_kinds
find_chains
# this report calls a chain that serves both shift and functional loads shared
set chain_class [dict map {start class} $chain_class {expr {$class eq "shift and functional" ? "shared" : $class}}]

# scan links, from each scan flop's SI back to the flop that launches into it
set classes {"shift, same leaf" "shift, other leaf" shared functional}
foreach class [concat $classes {"port input" "shift off links"}] {
  set class_buffers($class) 0
  set class_pins($class) {}
}
set links {}
foreach inst [$block getInsts] {
  if {![dict exists $register_masters [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  lassign [path_start [$scan_in getNet]] kind start buffers
  if {$kind ne "register"} continue
  set launch [$block findInst [regsub {/[^/]*$} $start {}]]
  set same [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  lappend links [list $start [$inst getName]/SI $same $buffers]
}
if {![llength $links]} {
  fail "no scan link from a QN to an SI"
}

# classes of endpoints
# a link whose SI sits behind a chain that also serves D pins counts as shared; the leaf of that link is kept
# for the shared floor
set link_leaf [dict create]
set shift_links {}
foreach link $links {
  lassign $link start scan_in same buffers
  if {[dict exists $chain_class $start] && [dict get $chain_class $start] eq "shared" &&
      [dict exists $chain_loads $start $scan_in]} {
    dict set link_leaf $start $same
    continue
  }
  set class [lindex $classes [expr {$same ? 0 : 1}]]
  lappend class_pins($class) $scan_in
  incr class_buffers($class) $buffers
  lappend shift_links $link
}
set left_out [dict create]
dict for {start class} $chain_class {
  set buffers [llength [dict get $chain_buffers $start]]
  if {$class eq "shift"} {
    # the buffers of a shift chain from a register are counted on its link
    if {[dict get $chain_kind $start] ne "register"} {
      incr class_buffers(shift off links) $buffers
    }
    continue
  }
  incr class_buffers($class) $buffers
  if {$class eq "port input"} continue
  dict for {pin kind} [dict get $chain_loads $start] {
    if {$kind in {"logic input" "output port"}} {
      dict incr left_out [list $class $kind]
    } else {
      lappend class_pins($class) $pin
    }
  }
}

# every hold buffer in one class
set counted 0
foreach class [array names class_buffers] {
  incr counted $class_buffers($class)
}
if {$counted != [dict size $hold_buffers]} {
  fail "the classes hold $counted buffers of [dict size $hold_buffers]"
}

# timing at BC
proc load_parasitics {} {
  if {$::spef eq ""} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef -corner BC $::spef
  }
}
if {$spef eq ""} {
  source $project/flow/layer_rc.tcl
}
# the SDC picks the reference registers of its port budgets on the arrivals at the time it is read, and its port
# loads are timed wrongly until the parasitics are loaded again, so both go in twice as in flow/report_stage.tcl
set ::clock_tree_built 1
read_sdc $sdc
load_parasitics
read_sdc $sdc
load_parasitics
set_propagated_clock [all_clocks]

# parasitics check
if {$spef ne ""} {
  lassign [unannotated_drivers] sections reported listed unloaded unannotated
  if {$sections != 2} {
    fail "the parasitic annotation report has $sections sections, not 2"
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers of [file tail $design] have no parasitics in [file tail $spef],\
      the first [lindex $unannotated 0]"
  }
  puts "hold_causes: [file tail $design] with [file tail $spef], extracted parasitics at BC (FF), [file tail $sdc]"
} else {
  puts "hold_causes: [file tail $design] without a SPEF, parasitics from estimate_parasitics -placement at BC (FF),\
    [file tail $sdc]"
}

# derates of the SDC
set early_derate 0.95
set late_derate 1.05

# one path report, full_clock_expanded with input pins, read into its hold budget in ps
# Every pin has its own line, so a line on the instance of the line above is a cell arc and any other pin line a
# wire. Each time is checked against the one above plus its delay, so that a misread line stops the run.
proc path_budget {report} {
  set labels {"clock source latency" "input external delay" "clock uncertainty" "clock reconvergence pessimism"
    "library hold time"}
  set section arrival
  set rows {arrival {} required {}}
  set values [dict create]
  set last ""
  foreach line [split $report \n] {
    if {[regexp {^\s*$|^-+$|^\s+Delay\s+Time\s+Description$|^(Path Group|Path Type|Corner): |^\s+\(.*\)$} $line]} continue
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> key name]} {
      dict set values [string tolower $key] $name
      continue
    }
    if {[regexp {^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$} $line -> time label]} {
      if {$section eq "arrival" && $label eq "data arrival time" || $section eq "required" && $label eq "data required time"} {
        if {$last eq "" || abs($last - $time) > 0.011} {
          fail "path report $label $time does not follow the line above it"
        }
        dict set values $section $time
        set section [expr {$section eq "arrival" ? "required" : "summary"}]
        set last ""
      } elseif {$section eq "summary"} {
        dict lappend values summary [regsub { \(.*\)$} $label {}] $time
      } else {
        fail "path report line out of place: $line"
      }
      continue
    }
    if {$section eq "summary" || ![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$} $line -> delay time text]} {
      fail "unparsed line in the path report: $line"
    }
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock]} {
      set kind edge
      set pin ""
    } elseif {[regexp {^(?:[\^v] )?(.*)$} $text -> kind] && $kind in $labels} {
      set pin ""
    } elseif {[regexp {^[\^v] (\S+) \((\S+)\)$} $text -> pin cell]} {
      set kind pin
    } else {
      fail "unparsed line in the path report: $line"
    }
    if {$kind eq "edge" ? $last ne "" : $last eq "" || abs($last + $delay - $time) > 0.011} {
      fail "path report time $time does not follow the line above it: $line"
    }
    set last $time
    dict lappend rows $section [list $kind $delay $time $pin [regsub {/[^/]*$} $pin {}]]
  }
  foreach key {startpoint endpoint arrival required summary} {
    if {![dict exists $values $key]} {
      fail "path report without its $key"
    }
  }
  set arrival_rows [dict get $rows arrival]
  set required_rows [dict get $rows required]
  lassign [dict get $values summary] required_label required arrival_label arrival slack_label slack
  if {[dict get $values summary] ne [list "data required time" $required "data arrival time" $arrival slack $slack]} {
    fail "path report summary is not data required time, data arrival time and slack: [dict get $values summary]"
  }
  if {abs($required - [dict get $values required]) > 0.011 || abs($arrival + [dict get $values arrival]) > 0.011 ||
      abs($required + $arrival + $slack) > 0.011} {
    fail "path report summary does not add up: required $required, arrival $arrival, slack $slack"
  }

  # launch: clock path to the launch clock pin and the launch output, or to the reference register of a port
  set start [dict get $values startpoint]
  set first ""
  for {set index 0} {$index < [llength $arrival_rows]} {incr index} {
    lassign [lindex $arrival_rows $index] kind delay time pin inst
    if {$kind eq "pin" && $inst eq $start} {
      set launch_clock [lrange $arrival_rows 0 $index]
      set launch_time $time
      lassign [lindex $arrival_rows $index+1] next_kind clock_to_output next_time next_pin next_inst
      if {$next_inst ne $start} {
        fail "path report from $start without an output line of the launch flop"
      }
      set first [expr {$index + 2}]
      break
    }
    if {$kind eq "input external delay"} {
      set launch_clock [lrange $arrival_rows 0 $index-1]
      set launch_time $time
      set clock_to_output "-"
      set first [expr {$index + 1}]
      break
    }
  }
  if {$first eq ""} {
    fail "path report without the launch clock pin of $start"
  }
  set launch_clock_end [lindex $launch_clock end 2]

  # data path after the launch output, hold buffers apart with the wires that they drive
  set other 0.0
  set hold_delay 0.0
  set hold_cells {}
  set above [lindex $arrival_rows [expr {$first - 1}] 4]
  foreach row [lrange $arrival_rows $first end] {
    lassign $row kind delay time pin inst
    if {$kind ne "pin"} {
      fail "path report data path line of kind $kind at $time"
    }
    set cell_arc [expr {$inst ne "" && $inst eq $above}]
    set driver [expr {$cell_arc ? $inst : $above}]
    if {[dict exists $::hold_buffers $driver]} {
      set hold_delay [expr {$hold_delay + $delay}]
      if {$cell_arc} {
        lappend hold_cells $inst
      }
    } else {
      set other [expr {$other + $delay}]
    }
    set above $inst
  }
  set end_pin [lindex $arrival_rows end 3]

  # capture: clock path to the capture clock pin, then uncertainty, pessimism and the library hold time
  set capture ""
  set checks [dict create]
  foreach row $required_rows {
    lassign $row kind delay time pin
    if {$kind in {edge pin "clock source latency"}} {
      if {[dict size $checks]} {
        fail "path report capture clock line after the checks at $time"
      }
      if {$kind eq "pin"} {
        set capture $row
      }
      continue
    }
    if {$kind ni {"clock uncertainty" "clock reconvergence pessimism" "library hold time"} || [dict exists $checks $kind]} {
      fail "path report capture side line $kind out of place at $time"
    }
    dict set checks $kind $delay
  }
  if {$capture eq "" || [dict size $checks] != 3} {
    fail "path report without the capture clock pin or one of uncertainty, pessimism and library hold time"
  }
  set capture_index [lsearch -exact $required_rows $capture]
  set capture_clock [lrange $required_rows 0 $capture_index]
  set capture_time [lindex $capture 2]

  # derates on the clock paths past the last common pin
  # The clock paths carry only the SDC's flat derates, so the underated delay is the reported one over its factor.
  # OpenSTA removes no pessimism on a path from an input port nor at the clock port itself, so neither has a
  # common pin here.
  set common -1
  set launch_pins {}
  foreach row $launch_clock {
    if {[lindex $row 0] eq "pin"} {
      lappend launch_pins [lindex $row 3]
    }
  }
  set capture_pins {}
  foreach row $capture_clock {
    if {[lindex $row 0] eq "pin"} {
      lappend capture_pins [lindex $row 3]
    }
  }
  while {$clock_to_output ne "-" && $common + 1 < min([llength $launch_pins], [llength $capture_pins]) &&
      [lindex $launch_pins $common+1] eq [lindex $capture_pins $common+1]} {
    incr common
  }
  if {$common == 0 && [string first / [lindex $launch_pins 0]] < 0} {
    set common -1
  }
  if {$common >= 0} {
    set pin [lindex $launch_pins $common]
    set launch_common [lindex [lsearch -inline -index 3 -exact $launch_clock $pin] 2]
    set capture_common [lindex [lsearch -inline -index 3 -exact $capture_clock $pin] 2]
  } else {
    set launch_common [lindex $launch_clock 0 2]
    set capture_common [lindex $capture_clock 0 2]
  }
  set launch_apart [expr {$launch_clock_end - $launch_common}]
  set capture_apart [expr {$capture_time - $capture_common}]
  set derate [expr {$launch_apart * (1 - $::early_derate) / $::early_derate +
    $capture_apart * ($::late_derate - 1) / $::late_derate}]
  set pessimism [dict get $checks "clock reconvergence pessimism"]
  set common_spread 0.0
  if {$common >= 0} {
    set common_spread [expr {$capture_common - [lindex $capture_clock 0 2] - ($launch_common - [lindex $launch_clock 0 2])}]
  }
  if {abs($pessimism + $common_spread) > 0.02} {
    fail "path report to $end_pin: pessimism removed $pessimism ps against $common_spread ps between early and late\
      arrival at the last common pin"
  }

  set budget [dict create slack $slack launch $launch_time capture $capture_time clock_to_output $clock_to_output \
    other $other hold_count [llength [lsort -unique $hold_cells]] hold_delay $hold_delay \
    library [dict get $checks "library hold time"] uncertainty [dict get $checks "clock uncertainty"] \
    pessimism $pessimism derate $derate start $start end_pin $end_pin]
  set sum [expr {$launch_time + ($clock_to_output eq "-" ? 0 : $clock_to_output) + $other + $hold_delay - $capture_time -
    [dict get $checks "clock uncertainty"] - $pessimism - [dict get $checks "library hold time"]}]
  if {abs($sum - $slack) > 0.005 * [llength $arrival_rows] + 0.02} {
    fail "path report to $end_pin: budget adds to $sum ps against a slack of $slack ps"
  }
  return $budget
}

# worst paths of each class
# the path ends go stale at the next search, so each class keeps its endpoint pins and slacks before the reports
set worst ""
puts ""
puts "columns in ps: slack = launch + clk-q + data + hold_ps - capture - unc - crpr - lib, where launch and capture are the"
puts "clock arrivals at the CLK pins, data the wires and cells past clk-q other than the hold buffers, and hold_ps the"
puts "hold buffers with the wires they drive; derate is what the derates cost inside launch and capture past the last"
puts "common clock pin; no_hold = slack - hold_ps"
set rows_header [format "%8s %8s %8s %6s %6s %4s %6s %6s %5s %6s %6s %8s  %s" slack launch capture clk-q data hold \
  hold_ps lib unc crpr derate no_hold "launch -> endpoint"]
foreach class $classes {
  set pins {}
  foreach name $class_pins($class) {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "endpoint $name is not in the timing graph"
    }
    lappend pins $pin
  }
  puts ""
  puts "$class: [llength $pins] endpoints, $class_buffers($class) hold buffers"
  if {![llength $pins]} continue
  set found {}
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path_end slack] [get_property $path_end endpoint]]
  }
  if {![llength $found]} {
    fail "$class: no timed hold path to its [llength $pins] endpoints"
  }
  puts $rows_header
  foreach item [lrange [lsort -real -index 0 $found] 0 9] {
    lassign $item slack pin
    sta::redirect_string_begin
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {input_pin} -digits 2 -no_line_splits
    set budget [path_budget [sta::redirect_string_end]]
    if {abs([dict get $budget slack] - $slack) > 0.011} {
      fail "path report to [get_full_name $pin] reads slack [dict get $budget slack] ps against [format %.2f $slack] ps\
        searched"
    }
    set clock_to_output [dict get $budget clock_to_output]
    if {$clock_to_output ne "-"} {
      set clock_to_output [format %.2f $clock_to_output]
    }
    set values [lmap key {other hold_count hold_delay library uncertainty pessimism derate} {dict get $budget $key}]
    puts [format "%8.2f %8.2f %8.2f %6s %6.2f %4d %6.2f %6.2f %5.2f %6.2f %6.2f %8.2f  %s -> %s" $slack \
      [dict get $budget launch] [dict get $budget capture] $clock_to_output {*}$values \
      [expr {$slack - [dict get $budget hold_delay]}] [dict get $budget start] [dict get $budget end_pin]]
    if {![info exists class_worst($class)]} {
      set class_worst($class) [list $slack [dict get $budget end_pin]]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [dict get $budget end_pin]]
    }
  }
}

# links of the shift classes, and shared chains by the leaf of their SI link
foreach leaf {1 0} {
  set link_count($leaf) 0
  set buffered($leaf) 0
  set link_buffers($leaf) 0
  set shared_count($leaf) 0
  set shared_buffers($leaf) 0
}
foreach link $shift_links {
  lassign $link start scan_in same buffers
  incr link_count($same)
  incr buffered($same) [expr {$buffers > 0}]
  incr link_buffers($same) $buffers
}
set shared_chains 0
dict for {start class} $chain_class {
  if {$class ne "shared"} continue
  incr shared_chains
  if {[dict exists $link_leaf $start]} {
    set same [dict get $link_leaf $start]
    incr shared_count($same)
    incr shared_buffers($same) [llength [dict get $chain_buffers $start]]
  }
}
set all_links [expr {$link_count(1) + $link_count(0)}]
puts ""
puts [format "%-24s %7s %12s %8s %9s" "shift links" links "with buffers" buffers "per link"]
foreach leaf {1 0} label {"same leaf" "other leaf"} {
  puts [format "%-24s %7d %12d %8d %9.2f" $label $link_count($leaf) $buffered($leaf) $link_buffers($leaf) \
    [expr {$link_count($leaf) ? double($link_buffers($leaf)) / $link_count($leaf) : 0.0}]]
}
puts [format "%-24s %7d %12d %8d %9.2f" all $all_links [expr {$buffered(1) + $buffered(0)}] \
  [expr {$link_buffers(1) + $link_buffers(0)}] [expr {double($link_buffers(1) + $link_buffers(0)) / $all_links}]]
puts ""
puts [format "%-24s %7s %8s %9s" "shared chains" chains buffers "per chain"]
foreach leaf {1 0} label {"SI link same leaf" "SI link other leaf"} {
  puts [format "%-24s %7d %8d %9.2f" $label $shared_count($leaf) $shared_buffers($leaf) \
    [expr {$shared_count($leaf) ? double($shared_buffers($leaf)) / $shared_count($leaf) : 0.0}]]
}
puts [format "%-24s %7d %8d" "no SI link" [expr {$shared_chains - $shared_count(1) - $shared_count(0)}] \
  [expr {$class_buffers(shared) - $shared_buffers(1) - $shared_buffers(0)}]]
puts [format "%-24s %7d %8d" all $shared_chains $class_buffers(shared)]
dict for {key count} $left_out {
  puts "[lindex $key 0] chains: $count loads at [lindex $key 1]s, not endpoints, left out"
}

# summary
puts ""
foreach class $classes {
  if {[info exists class_worst($class)]} {
    lassign $class_worst($class) slack pin
    puts [format "hold_causes: %-18s %6d endpoints, %5d hold buffers, worst %.2f ps at %s" $class \
      [llength $class_pins($class)] $class_buffers($class) $slack $pin]
  } else {
    puts [format "hold_causes: %-18s %6d endpoints, %5d hold buffers" $class [llength $class_pins($class)] \
      $class_buffers($class)]
  }
}
puts "hold_causes: port input $class_buffers(port input) hold buffers, shift chains off the links\
  $class_buffers(shift off links), [dict size $hold_buffers] in all"
if {$worst eq ""} {
  fail "no hold path in any class"
}
puts [format "hold_causes: worst hold at BC %.2f ps at %s" {*}$worst]

# floors
# shift: buffers per same-leaf link times all shift links
if {!$link_count(1)} {
  fail "no shift link within one leaf, so the shift floor has no rate"
}
set floor_shift [expr {round(double($link_buffers(1)) / $link_count(1) * $all_links)}]
puts "hold_causes: floor shift $floor_shift buffers if every link lay within one leaf"
# shared: buffers per chain whose SI link is same-leaf times all shared chains, or the count without such a chain
if {$shared_count(1)} {
  set floor_shared [expr {round(double($shared_buffers(1)) / $shared_count(1) * $shared_chains)}]
  puts "hold_causes: floor shared $floor_shared buffers if every shared chain's SI link lay within one leaf"
} else {
  set floor_shared $class_buffers(shared)
  puts "hold_causes: floor shared $floor_shared buffers as counted, no shared chain with a same-leaf SI link"
}
# functional, port input and shift chains off the links: as counted, since the chain order does not change them
set floor [expr {$floor_shift + $floor_shared + $class_buffers(functional) + $class_buffers(port input) +
  $class_buffers(shift off links)}]
puts "hold_causes: floor functional $class_buffers(functional), port input $class_buffers(port input), in all $floor of\
  [dict size $hold_buffers] hold buffers"
