# openroad -no_init -exit scripts/check_views.tcl for the layout part, sta -no_init -exit for the timing part,
# with VIEWS_DIR (the folder that make views fills), VIEWS_PART and its inputs in the environment:
#   VIEWS_PART=layout  VIEWS_DB (the routed database the views were written from): the abstract LEF, read
#                      onto that database's technology, and the netlist's ports against the database's
#   VIEWS_PART=timing  the SS and FF timing models, read by OpenSTA in one session with a corner each, linked
#                      under a top of their own and timed there with both clocks; and, with VIEWS_YOSYS_SS and
#                      VIEWS_YOSYS_FF, the blackboxes that Yosys wrote from each model (write_verilog -blackboxes)
#   VIEWS_PART=func    the netlist on the platform's SS libraries (VIEWS_PLATFORM), then the SPEF and the
#   VIEWS_PART=shift   hand-off SDC of that mode: its clocks, check_setup and the port delays. The func part
#                      also judges the SPEF, and leaves its unconstrained endpoints in VIEWS_WORK for shift.
# Each part prints CHECK lines and ends with "views check PART: N passed, M failed"; it exits 1 if any
# check failed or could not run. The timing part writes its top into VIEWS_WORK. The GDS is read by
# scripts/check_views_gds.py.

set failed 0
set passed 0
proc check {name ok reason} {
  if {$ok} {
    puts "CHECK $name PASS $reason"
    incr ::passed
  } else {
    puts "CHECK $name FAIL $reason"
    incr ::failed
  }
}
proc finish {} {
  puts "views check $::part: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}
proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check inputs 0 "$name is not set"
    finish
  }
  return $::env($name)
}
proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    check inputs 0 "$path is missing or empty"
    finish
  }
  return $path
}

# port bits as a dict name -> direction (input, output), from four sources
proc db_ports {block} {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  return $ports
}
proc lef_ports {master} {
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $ports
}
proc supply_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend pins "[$mterm getName]:[$mterm getSigType]"
    }
  }
  return [lsort $pins]
}
# the ports of a module in a flat Verilog netlist, or in Yosys's blackbox of a Liberty cell: every input and
# output declaration ahead of the first instance
proc netlist_ports {path module} {
  set ports [dict create]
  set file [open $path]
  set inside 0
  set count 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp "^\\s*module\\s+$module\\s*\\(" $line]} {
        set inside 1
      }
      continue
    }
    # the declarations end at the first instance or at endmodule
    if {[regexp {^\s*endmodule\M} $line] || [regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> dir msb lsb name]} {
      incr count
      if {$msb eq ""} {
        dict set ports $name $dir
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set i $msb} {1} {incr i $step} {
          dict set ports "$name\[$i\]" $dir
          if {$i == $lsb} break
        }
      }
    }
  }
  close $file
  if {!$inside} {
    error "no module $module in $path"
  }
  return $ports
}
proc liberty_ports {cell} {
  set ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set dir [sta::liberty_port_direction $port]
    if {$dir in {power ground}} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set ports [get_name $member] $dir
      }
      $members finish
    } else {
      dict set ports [get_name $port] $dir
    }
  }
  $iterator finish
  return $ports
}
# differences between two port dicts, at most five of each kind
proc compare_ports {name a_name a b_name b} {
  set only_a {}
  set only_b {}
  set direction {}
  dict for {port dir} $a {
    if {![dict exists $b $port]} {
      lappend only_a $port
    } elseif {[dict get $b $port] ne $dir} {
      lappend direction "$port ($dir in $a_name, [dict get $b $port] in $b_name)"
    }
  }
  dict for {port dir} $b {
    if {![dict exists $a $port]} {
      lappend only_b $port
    }
  }
  set problems {}
  if {[llength $only_a]} {
    lappend problems "[llength $only_a] only in $a_name: [join [lrange [lsort $only_a] 0 4] {, }]"
  }
  if {[llength $only_b]} {
    lappend problems "[llength $only_b] only in $b_name: [join [lrange [lsort $only_b] 0 4] {, }]"
  }
  if {[llength $direction]} {
    lappend problems "[llength $direction] of another direction: [join [lrange $direction 0 4] {, }]"
  }
  if {[llength $problems]} {
    check $name 0 "$a_name against $b_name: [join $problems {; }]"
  } else {
    check $name 1 "$a_name and $b_name give the same [dict size $a] port bits and directions"
  }
}

set design zinnia_vrf
set part [environment VIEWS_PART]
set views [environment VIEWS_DIR]
if {$part ni {layout timing func shift}} {
  check inputs 0 "VIEWS_PART is $part, not layout, timing, func or shift"
  finish
}

if {$part eq "layout"} {
  set database [need_file [environment VIEWS_DB]]
  set lef [need_file $views/$design.lef]
  set netlist [need_file $views/$design.v]
  read_db $database
  set block [ord::get_db_block]
  set reference [db_ports $block]

  # the abstract, read as a macro onto the database's technology
  read_lef $lef
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL" && $found ne ""} {
      set master $found
    }
  }
  if {$master eq ""} {
    check lef_macro 0 "$lef has no macro $design"
    finish
  }
  set die [$block getDieArea]
  set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
  set dbu [$block getDbUnitsPerMicron]
  check lef_macro [expr {$size_ok && [$master getType] eq "BLOCK"}] \
    "macro $design of class [$master getType], [expr {double([$master getWidth]) / $dbu}] x\
     [expr {double([$master getHeight]) / $dbu}] um against a die of [expr {double([$die dx]) / $dbu}] x\
     [expr {double([$die dy]) / $dbu}] um"
  set supplies [supply_pins $master]
  check lef_supplies [expr {$supplies eq {VDD:POWER VSS:GROUND}}] "supply pins $supplies"
  set unshaped {}
  foreach mterm [$master getMTerms] {
    if {![llength [$mterm getMPins]]} {
      lappend unshaped [$mterm getName]
    }
  }
  check lef_shapes [expr {![llength $unshaped]}] \
    "[llength $unshaped] pins without a shape[expr {[llength $unshaped] ? ": [join [lrange $unshaped 0 4] {, }]" : ""}]"
  compare_ports lef_ports database $reference LEF [lef_ports $master]

  # the models' area is the footprint
  set footprint [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  foreach corner {ss ff} {
    set model [need_file $views/${design}_$corner.lib]
    set text [read [set file [open $model]]]
    close $file
    set areas [regexp -all -inline {\n\s*area\s*:\s*([0-9.eE+-]+)} $text]
    set ok [expr {[llength $areas] == 2 && abs([lindex $areas 1] - $footprint) < 0.01}]
    check liberty_${corner}_area $ok \
      "area [join [lmap {all value} $areas {set value}] {, }] um2 in the $corner model against a footprint of\
       [format %.3f $footprint] um2"
  }

  # the netlist
  if {[catch {netlist_ports $netlist $design} ports]} {
    check netlist_ports 0 $ports
  } else {
    compare_ports netlist_ports database $reference netlist $ports
  }
  finish
}

# a command's status, result and printed output. with_output_to_variable would swallow its error.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  return [list $code $result $output]
}
proc printed_lines {text} {
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
}
proc first_line {text} {
  return [lindex [split [string trim $text] \n] 0]
}
proc some {names} {
  return "[join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# check_setup's report as {counts objects unread}: a count and a list of objects for each kind of warning,
# and the lines that fit neither
proc setup_report {text} {
  set counts [dict create]
  set objects [dict create]
  set unread {}
  set kind ""
  foreach line [printed_lines $text] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
      dict set counts $kind $count
      dict set objects $kind {}
    } elseif {$kind ne "" && [regexp {^  (\S.*)$} $line -> object]} {
      dict lappend objects $kind $object
    } else {
      lappend unread $line
    }
  }
  return [list $counts $objects $unread]
}

# pins on the net of a driver, itself included, by the name that report_parasitic_annotation gives
proc net_pin_count {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL" || $driver eq ""} {
    error "no pin or port $name"
  }
  set pins [$driver connected_pin_iterator]
  set count 0
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return $count
}

# hand-off SDC of one mode, read as a consumer would: the SS libraries of the cells and the SRAM, the
# netlist, the SPEF and then the SDC
if {$part in {func shift}} {
  set mode $part
  set platform [environment VIEWS_PLATFORM]
  set work [environment VIEWS_WORK]
  set netlist [need_file $views/$design.v]
  set spef [need_file $views/$design.spef]
  set sdc [need_file $views/${design}_$mode.sdc]
  file mkdir $work
  set func_endpoints [file join $work func_unconstrained_endpoints.txt]
  if {$mode eq "func"} {
    file delete $func_endpoints
  }

  # the flow's WC set: LVT and SLVT cells, the RVT buffer that drives the ports, and the SRAM
  set patterns {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      lappend patterns asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*
    }
  }
  lappend patterns asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib* fakeram7_64x256.lib
  set libraries {}
  set problems {}
  foreach pattern $patterns {
    set found [glob -nocomplain -directory $platform/lib/NLDM $pattern]
    if {[llength $found] == 1} {
      lappend libraries [lindex $found 0]
    } else {
      lappend problems "[llength $found] files match $pattern"
    }
  }

  # the platform suppresses the same warning: a few cells give timing groups on output pins
  suppress_msg 1212
  foreach library $libraries {
    lassign [captured [list read_liberty $library]] code result output
    if {$code} {
      lappend problems "[file tail $library]: [first_line $result]"
    }
  }
  foreach step [list [list read_verilog $netlist] [list link_design $design]] {
    if {[llength $problems]} break
    lassign [captured $step] code result output
    set lines [printed_lines $output]
    if {$code} {
      lappend problems "[lindex $step 0]: [first_line $result]"
    } elseif {[llength $lines]} {
      lappend problems "[lindex $step 0]: [llength $lines] messages, the first: [lindex $lines 0]"
    }
  }
  if {[llength $problems]} {
    check netlist_link 0 [join $problems {; }]
    finish
  }
  set srams [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
  check netlist_link [expr {[llength $srams] == 8}] \
    "$design links on [llength $libraries] SS libraries: [llength [get_cells *]] instances, [llength $srams] of fakeram7_64x256"

  # parasitics ahead of the constraints, in the order the views were written
  lassign [captured [list read_spef $spef]] code result output
  set lines [printed_lines $output]
  if {$code} {
    check spef_read 0 "read_spef stops: [first_line $result]"
    finish
  }
  check spef_read [expr {![llength $lines]}] \
    "[expr {[llength $lines] ? "[llength $lines] messages, the first: [lindex $lines 0]" : "read without a message"}]"

  # the SPEF is judged once, in the func part
  if {$mode eq "func"} {
    set file [open $spef]
    set name ""
    for {set count 0} {$count < 100 && [gets $file line] >= 0} {incr count} {
      if {[regexp {^\*DESIGN\s+"?([^"\s]*)"?\s*$} $line -> name]} break
    }
    close $file
    check spef_design [expr {$name eq $design}] \
      "[expr {$name eq "" ? "no *DESIGN line in the header" : "*DESIGN $name"}]"

    lassign [captured {report_parasitic_annotation -report_unannotated}] code result output
    set drivers [dict create]
    set counts [dict create]
    set unread {}
    set section ""
    foreach line [printed_lines $output] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count section]} {
        dict set counts $section $count
        dict set drivers $section {}
      } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
        dict lappend drivers $section $driver
      } else {
        lappend unread $line
      }
    }
    set problems {}
    if {$code} {
      lappend problems "report_parasitic_annotation stops: [first_line $result]"
    }
    if {[llength $unread]} {
      lappend problems "[llength $unread] lines not read, the first: [lindex $unread 0]"
    }
    set loose {}
    set annotated_nets 0
    foreach section {unannotated {partially unannotated}} {
      if {![dict exists $counts $section]} {
        lappend problems "no count of $section drivers"
        continue
      }
      if {[llength [dict get $drivers $section]] != [dict get $counts $section]} {
        lappend problems "[dict get $counts $section] $section drivers, [llength [dict get $drivers $section]] listed"
      }
      foreach driver [dict get $drivers $section] {
        if {[catch {net_pin_count $driver} pins]} {
          lappend problems $pins
        } elseif {$pins > 1} {
          lappend loose "$driver ($section, $pins pins)"
        }
      }
    }
    if {[llength $loose]} {
      lappend problems "[llength $loose] drivers of nets with more than one pin: [some $loose]"
    }
    set reason [expr {[llength $problems] ? [join $problems {; }] : \
      "every net of more than one pin annotated; [dict get $counts unannotated] drivers unannotated and\
       [dict get $counts {partially unannotated}] partially, all on a net of one pin or none"}]
    check spef_annotation [expr {![llength $problems]}] $reason
  }

  # check_setup prints nothing on a clean design, so its report is first read without constraints,
  # where it must count unconstrained endpoints and ports without a delay
  lassign [captured {check_setup -unconstrained_endpoints -no_input_delay -no_output_delay}] code clean output
  lassign [setup_report $output] counts objects unread
  set bare_endpoints ""
  set bare_ok [expr {!$code && $clean eq "0" && ![llength $unread] && [dict size $counts] == 3}]
  dict for {kind count} $counts {
    if {$count == 0} {
      set bare_ok 0
    }
    if {[string match "unconstrained endpoint*" $kind]} {
      set bare_endpoints $count
    }
  }

  # the constraints
  lassign [captured [list read_sdc $sdc]] code result output
  set lines [printed_lines $output]
  if {$code} {
    check sdc_${mode}_read 0 "read_sdc stops: [first_line $result]"
    finish
  }
  check sdc_${mode}_read [expr {![llength $lines]}] \
    "[expr {[llength $lines] ? "[llength $lines] messages, the first: [lindex $lines 0]" : "read without a message"}]"

  # clocks of the specification
  set periods [dict get {func {core_clk 1000 cfg_clk 2000} shift {core_clk 10000 cfg_clk 10000}} $mode]
  set problems {}
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend found "$name [format %g $period] ps at [join $sources ,]"
    if {![dict exists $periods $name]} {
      lappend problems "clock $name is not in the specification"
    } elseif {abs($period - [dict get $periods $name]) > 0.01} {
      lappend problems "$name has a period of [format %g $period] ps, not [dict get $periods $name]"
    } elseif {$sources ne [list $name]} {
      lappend problems "$name is defined at [join $sources ,], not at its port"
    }
  }
  foreach name [dict keys $periods] {
    if {![llength [get_clocks -quiet $name]]} {
      lappend problems "no clock $name"
    }
  }
  check sdc_${mode}_clocks [expr {![llength $problems]}] \
    "[expr {[llength $problems] ? [join $problems {; }] : [join $found {, }]}]"

  # endpoints, clocks of registers, loops and generated clocks. An endpoint that shift leaves untimed counts
  # only if func leaves it untimed too.
  lassign [captured {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}] \
    code clean output
  lassign [setup_report $output] counts objects unread
  set problems {}
  set endpoints {}
  if {!$bare_ok} {
    lappend problems "check_setup gave no readable count of unconstrained endpoints and ports without a delay\
      on the netlist without constraints"
  }
  if {$code} {
    lappend problems "check_setup stops: [first_line $clean]"
  } elseif {$clean ne "1" && $clean ne "0"} {
    lappend problems "check_setup returned \"$clean\""
  } elseif {($clean eq "1") != ([dict size $counts] == 0)} {
    lappend problems "check_setup returned $clean with [dict size $counts] kinds of warning"
  }
  if {[llength $unread]} {
    lappend problems "[llength $unread] lines not read, the first: [lindex $unread 0]"
  }
  dict for {kind count} $counts {
    set listed [dict get $objects $kind]
    if {[llength $listed] != $count} {
      lappend problems "$count $kind, [llength $listed] listed"
    } elseif {[string match "unconstrained endpoint*" $kind]} {
      set endpoints $listed
    } else {
      lappend problems "$count $kind: [some $listed]"
    }
  }
  if {$mode eq "func"} {
    if {[llength $endpoints]} {
      lappend problems "[llength $endpoints] unconstrained endpoints: [some $endpoints]"
    }
    if {$bare_ok && !$code && ![llength $unread]} {
      set file [open $func_endpoints w]
      puts $file "# unconstrained endpoints in func: [llength $endpoints]"
      puts -nonewline $file [join [lmap endpoint $endpoints {string cat $endpoint \n}] ""]
      close $file
    }
    set found "no unconstrained endpoint, unclocked register, register of several clocks, loop or generated-clock\
      problem ($bare_endpoints unconstrained endpoints before the SDC)"
  } else {
    if {![file readable $func_endpoints]} {
      lappend problems "no list of func's unconstrained endpoints in $work (the func part runs first)"
    } else {
      set file [open $func_endpoints]
      set func_untimed [lrange [split [string trim [read $file]] \n] 1 end]
      close $file
      set both {}
      foreach endpoint $endpoints {
        if {$endpoint in $func_untimed} {
          lappend both $endpoint
        }
      }
      if {[llength $both]} {
        lappend problems "[llength $both] endpoints unconstrained in both modes: [some $both]"
      }
    }
    set found "no unclocked register, register of several clocks, loop or generated-clock problem;\
      [llength $endpoints] unconstrained endpoints, each timed in func ($bare_endpoints before the SDC)"
  }
  check sdc_${mode}_setup [expr {![llength $problems]}] \
    "[expr {[llength $problems] ? [join $problems {; }] : $found}]"

  # a delay on every port but the clocks
  lassign [captured {check_setup -verbose -no_input_delay -no_output_delay}] code clean output
  lassign [setup_report $output] counts objects unread
  set problems {}
  if {!$bare_ok} {
    lappend problems "check_setup gave no readable count of ports without a delay on the netlist without constraints"
  }
  if {$code} {
    lappend problems "check_setup stops: [first_line $clean]"
  } elseif {($clean eq "1") != ([dict size $counts] == 0) || $clean ni {0 1}} {
    lappend problems "check_setup returned \"$clean\" with [dict size $counts] kinds of warning"
  }
  if {[llength $unread]} {
    lappend problems "[llength $unread] lines not read, the first: [lindex $unread 0]"
  }
  dict for {kind count} $counts {
    lappend problems "$count $kind: [some [dict get $objects $kind]]"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clock_ports [lsort -unique $clock_ports]
  set inputs [expr {[llength [all_inputs]] - [llength $clock_ports]}]
  check sdc_${mode}_port_delays [expr {![llength $problems]}] \
    "[expr {[llength $problems] ? [join $problems {; }] : "$inputs inputs besides the clock ports\
     ([join $clock_ports {, }]) and [llength [all_outputs]] outputs have a delay"}]"
  finish
}

# timing: the two models, a corner each, under a top that ties every port to a port of its own
set models [dict create ss [need_file $views/${design}_ss.lib] ff [need_file $views/${design}_ff.lib]]
set netlist [need_file $views/$design.v]
define_corners ss ff
dict for {corner model} $models {
  read_liberty -corner $corner $model
}
foreach corner {ss ff} {
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || $library eq ""} {
    check liberty_$corner 0 "[dict get $models $corner] gives no library ${design}_$corner"
    finish
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL" || $cell eq ""} {
    check liberty_$corner 0 "library ${design}_$corner has no cell $design"
    finish
  }
  set text [read [set file [open [dict get $models $corner]]]]
  close $file
  set supplies [lsort [regexp -all -inline {pg_pin\("?(?:VDD|VSS)"?\)} $text]]
  check liberty_${corner}_supplies [expr {[llength $supplies] == 2}] "pg pins: [join $supplies {, }]"
  dict set cells $corner $cell
}
if {[catch {netlist_ports $netlist $design} reference]} {
  check netlist_ports 0 $reference
  finish
}
foreach corner {ss ff} {
  compare_ports liberty_${corner}_ports netlist $reference "$corner model" [liberty_ports [dict get $cells $corner]]
}
foreach corner {ss ff} {
  set blackbox [need_file [environment VIEWS_YOSYS_[string toupper $corner]]]
  if {[catch {netlist_ports $blackbox $design} ports]} {
    check yosys_${corner}_ports 0 $ports
  } else {
    compare_ports yosys_${corner}_ports netlist $reference "Yosys's reading of the $corner model" $ports
  }
}

# the top: every bus and bit of the model's ports on a port of the same name
set work [environment VIEWS_WORK]
file mkdir $work
set top_file [file join $work ${design}_views_top.v]
set buses [dict create]
dict for {port dir} $reference {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_dir $bus $dir
  } else {
    dict set buses $port {}
    dict set bus_dir $port $dir
  }
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $bus_dir $bus] $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set file [open $top_file w]
puts $file "// written by scripts/check_views.tcl: a top that places the timing model of $design once"
puts $file "module ${design}_views_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $top_file
if {[catch {link_design ${design}_views_top} message]} {
  check link 0 "the top of the model does not link: $message"
  finish
}
check link 1 "a top with one instance of $design links to the model"

# both clocks at the specification's periods, ports at zero delay: each output must have a clock-to-output
# arc in both models, each non-clock input a setup arc, and the FF model must be the faster
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set clocks [get_ports {core_clk cfg_clk}]
set data_inputs [list]
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] ni {core_clk cfg_clk}} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_propagated_clock [all_clocks]

proc worst_arrival {corner pins delay} {
  set worst ""
  set missing {}
  foreach pin $pins {
    set paths [find_timing_paths -corner $corner -path_delay $delay -through $pin -unconstrained]
    if {![llength $paths]} {
      lappend missing [get_full_name $pin]
      continue
    }
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return [list $worst $missing]
}
set outputs [get_pins -of_objects [get_cells u_block] -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {core_clk cfg_clk}} {
    lappend inputs $pin
  }
}
foreach corner {ss ff} {
  lassign [worst_arrival $corner $outputs max] arrival missing
  dict set clock_to_output $corner $arrival
  check ${corner}_outputs [expr {![llength $missing] && $arrival ne ""}] \
    "[expr {[llength $outputs] - [llength $missing]}] of [llength $outputs] outputs have a clock-to-output arc,\
     the latest at $arrival ps[expr {[llength $missing] ? "; none at [join [lrange $missing 0 4] {, }]" : ""}]"
  lassign [worst_arrival $corner $inputs max] arrival missing
  check ${corner}_inputs [expr {![llength $missing]}] \
    "[expr {[llength $inputs] - [llength $missing]}] of [llength $inputs] data inputs reach a check in the\
     model[expr {[llength $missing] ? "; none from [join [lrange $missing 0 4] {, }]" : ""}]"
}
set ss [dict get $clock_to_output ss]
set ff [dict get $clock_to_output ff]
check corner_order [expr {$ss ne "" && $ff ne "" && $ff < $ss}] \
  "latest clock-to-output $ff ps in the FF model against $ss ps in the SS model"
finish
