# openroad -no_init -exit scripts/check_views.tcl for the layout part, sta -no_init -exit for the timing part,
# with VIEWS_DIR (the folder that make views fills), VIEWS_PART and its inputs in the environment:
#   VIEWS_PART=layout  VIEWS_DB (the routed database the views were written from): the abstract LEF, read
#                      onto that database's technology, and the netlist's ports against the database's
#   VIEWS_PART=timing  the SS and FF timing models, read by OpenSTA in one session with a corner each, linked
#                      under a top of their own and timed there with both clocks; and, with VIEWS_YOSYS_SS and
#                      VIEWS_YOSYS_FF, the blackboxes that Yosys wrote from each model (write_verilog -blackboxes)
# Each part prints CHECK lines and ends with "views check PART: N passed, M failed"; it exits 1 if any
# check failed or could not run. The hand-off SDCs, the SPEF and the GDS are not read here.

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
if {$part ni {layout timing}} {
  check inputs 0 "VIEWS_PART is $part, not layout or timing"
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
set work [file join $views work]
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
