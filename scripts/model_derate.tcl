# sta -no_init -exit scripts/model_derate.tcl, with DERATE_VIEWS (a folder that make views fills) and DERATE_WORK
# (a scratch folder) in the environment, and optionally PLATFORM_DIR

set design zinnia_vrf
set script [file normalize [info script]]
set report_name model_derate
source [file join [file dirname $script] report_setting.tcl]
source [file join [file dirname $script] .. flow sdc_without.tcl]
proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

set views [setting DERATE_VIEWS]
set work [setting DERATE_WORK]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
file mkdir $work
set sdc [need_file $views/${design}_func.sdc]

# boundary paths of the table
set output_port {sym_tdata[0]}
set input_port {op_data[0]}
set kinds {late early setup hold}

# every session, then the table
if {[setting DERATE_PART all] eq "all"} {
  foreach file [glob -nocomplain -directory $work figures_*.tcl] {
    file delete $file
  }
  foreach corner {SS FF} {
    foreach part {flat nominal model} {
      set log [file join $work ${part}_$corner.log]
      set ::env(DERATE_CORNER) $corner
      set ::env(DERATE_PART) $part
      if {[catch {exec [info nameofexecutable] -no_splash -threads 1 -no_init -exit $script >& $log}]} {
        set file [open $log]
        set lines [split [string trim [read $file]] \n]
        close $file
        fail "the $part session at $corner stops ($log): [lindex $lines end]"
      }
      set figures_file [file join $work figures_${part}_$corner.tcl]
      if {![file readable $figures_file]} {
        fail "the $part session at $corner wrote no figures ($log)"
      }
      source $figures_file
      set results($part,$corner) $figures
    }
  }

  # table
  set rows [list [list late "clock to $output_port, late"] [list early "clock to $output_port, early"] \
    [list setup "$input_port setup"] [list hold "$input_port hold"]]
  puts [format "%-28s %-6s %10s %10s %10s %10s %8s %8s" path corner derated "no derate" model "model+top" \
    model/no with/model]
  foreach corner {SS FF} {
    foreach row $rows {
      lassign $row kind label
      set port [expr {$kind in {late early} ? $output_port : $input_port}]
      set values {}
      foreach {part key} {flat flat nominal flat model model model derated} {
        lappend values [lindex [dict get $results($part,$corner) $key $kind $port] 1]
      }
      lassign $values derated nominal model covered
      puts [format "%-28s %-6s %10.1f %10.1f %10.1f %10.1f %8.3f %8.3f" $label $corner $derated $nominal $model \
        $covered [expr {$model / $nominal}] [expr {$derated / $model}]]
    }
  }
  foreach corner {SS FF} {
    foreach kind {setup hold} {
      lassign [dict get $results(flat,$corner) flat $kind $input_port] clock value data insertion check
      puts [format "%s %s %s with derates: data %.1f, capture insertion %.1f, library %.1f" $corner $input_port \
        $kind $data $insertion $check]
    }
  }

  # the model against the flat block without derates, over every port
  puts ""
  foreach corner {SS FF} {
    set model [dict get $results(model,$corner) model]
    set nominal [dict get $results(nominal,$corner) flat]
    foreach kind $kinds {
      set worst 0.0
      set worst_port ""
      dict for {port figure} [dict get $model $kind] {
        if {![dict exists $nominal $kind $port]} {
          fail "$port has a $kind arc in the $corner model and no $kind path in the flat block without derates"
        }
        set difference [expr {[lindex $figure 1] - [lindex [dict get $nominal $kind $port] 1]}]
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_port $port
        }
      }
      puts [format "%s %-5s model less flat without derates, largest over %d ports: %+.1f ps (%s)" $corner $kind \
        [dict size [dict get $model $kind]] $worst $worst_port]
    }
  }

  # what the top applies
  puts ""
  foreach corner {SS FF} {
    set model $results(model,$corner)
    puts "$corner: [dict get $results(flat,$corner) sram_paths] paths between a port and an SRAM"
    foreach command [dict get $model commands] {
      puts "  $command"
    }
  }
  exit 0
}

set corner [setting DERATE_CORNER]
set part [setting DERATE_PART]
if {$corner ni {SS FF}} {
  fail "DERATE_CORNER is $corner, not SS or FF"
}
if {$part ni {flat nominal model}} {
  fail "DERATE_PART is $part, not flat, nominal or model"
}
set figures_file [file join $work figures_${part}_$corner.tcl]
file delete $figures_file
suppress_msg 1212

# arrival of a clock at its port, after the port's driver, as the models' arcs start at the clock pin. It is
# read from the launch of a path to an output, which carries the late arrival in a max path and the early one
# in a min path.
set port_times [dict create]
proc clock_port_time {clock min_max} {
  if {[dict exists $::port_times $clock $min_max]} {
    return [dict get $::port_times $clock $min_max]
  }
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  sta::redirect_string_begin
  set code [catch {report_checks -from [get_clocks $clock] -to [all_outputs] -path_delay $min_max \
    -format full_clock_expanded -digits 3} result]
  set text [sta::redirect_string_end]
  set index [string first "data arrival time" $text]
  set pattern "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+)\\s+\\^ $port \\(in\\)\\s*\$"
  if {$code || $index < 0 || ![regexp -line $pattern [string range $text 0 $index] -> time]} {
    fail "no $min_max arrival of $clock at its port $port"
  }
  dict set ::port_times $clock $min_max $time
  return $time
}

# clock-to-output arrival from the clock port, as {clock ps}
proc output_figure {port min_max} {
  set ends [find_timing_paths -to $port -path_delay $min_max]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [get_property $end startpoint_clock]]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  return [list $clock [expr {$arrival - [clock_port_time $clock $min_max]}]]
}

# setup or hold requirement at an input pin, from the capture clock's port: the flat block gives the data
# path, the library check and the capture insertion, each read from the worst path
proc input_figure {port min_max} {
  set ends [find_timing_paths -from $port -path_delay $min_max]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [get_property $end endpoint_clock]]
  set points [get_property $end points]
  if {[get_full_name [get_property [lindex $points 0] pin]] ne [get_full_name $port]} {
    fail "the path from [get_full_name $port] does not start at its port"
  }
  # the port's driver delay is carried by the first pin inside, so the data path is counted from there
  if {[llength $points] < 2} {
    fail "the path from [get_full_name $port] has no pin inside"
  }
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
  set capture [expr {$min_max eq "max" ? "min" : "max"}]
  set insertion [expr {[$end target_clk_delay] * 1e12 - [clock_port_time $clock $capture]}]
  set check [expr {[$end margin] * 1e12}]
  if {$min_max eq "max"} {
    return [list $clock [expr {$data + $check - $insertion}] $data $insertion $check]
  }
  return [list $clock [expr {$insertion + $check - $data}] $data $insertion $check]
}

# the same requirement through the model, where the input delay and the clock latency are 0, so the slack gives
# it with any clock uncertainty that the top adds on the clock pin
proc model_input_figure {port min_max} {
  set ends [find_timing_paths -from $port -path_delay $min_max]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [get_property $end endpoint_clock]]
  if {[get_name [get_property $end startpoint_clock]] ne $clock} {
    fail "the path from [get_full_name $port] in the model is not timed within $clock"
  }
  set slack [get_property $end slack]
  if {$min_max eq "max"} {
    return [list $clock [expr {[get_property [get_clocks $clock] period] - $slack}] [expr {[$end margin] * 1e12}]]
  }
  return [list $clock [expr {-$slack}] [expr {[$end margin] * 1e12}]]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# figures of every port as kind -> port -> {clock ps ...}
proc port_figures {input_proc} {
  set figures [dict create late {} early {} setup {} hold {}]
  foreach port [get_ports -filter "direction == output"] {
    foreach {kind min_max} {late max early min} {
      set figure [output_figure $port $min_max]
      if {[llength $figure]} {
        dict set figures $kind [get_full_name $port] $figure
      }
    }
  }
  set clocks [clock_ports]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clocks} continue
    foreach {kind min_max} {setup max hold min} {
      set figure [$input_proc $port $min_max]
      if {[llength $figure]} {
        dict set figures $kind [get_full_name $port] $figure
      }
    }
  }
  foreach kind {late early} {
    if {![dict exists $figures $kind $::output_port]} {
      fail "no $kind path to $::output_port"
    }
  }
  foreach kind {setup hold} {
    if {![dict exists $figures $kind $::input_port]} {
      fail "no $kind path from $::input_port"
    }
  }
  return $figures
}

proc write_figures {text} {
  set file [open $::figures_file w]
  puts $file $text
  close $file
}

# flat block, with and without its derates
if {$part in {flat nominal}} {
  set spef [need_file $views/$design.spef]
  set netlist [need_file $views/$design.v]
  set files {}
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend files $platform/lib/NLDM/fakeram7_64x256.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach file $files {
    read_liberty [need_file $file]
  }

  if {$part eq "nominal"} {
    lassign [sdc_without $sdc set_timing_derate] kept dropped
    if {!$dropped} {
      fail "no set_timing_derate line in $sdc"
    }
    set sdc [file join $work ${design}_func_without_derates.sdc]
    set file [open $sdc w]
    puts $file [join $kept \n]
    close $file
  }

  read_verilog $netlist
  link_design $design
  read_spef $spef
  read_sdc $sdc

  set figures [port_figures input_figure]

  # paths that start or end at an SRAM and reach a port
  set srams [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
  if {![llength $srams]} {
    fail "no fakeram7_64x256 in $netlist"
  }
  set data_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni [clock_ports]} {
      lappend data_inputs $port
    }
  }
  set sram_paths 0
  foreach min_max {max min} {
    incr sram_paths [llength [find_timing_paths -from $srams -to [all_outputs] -path_delay $min_max]]
    incr sram_paths [llength [find_timing_paths -from $data_inputs -to $srams -path_delay $min_max]]
  }

  write_figures [list set figures [dict create flat $figures sram_paths $sram_paths]]
  exit 0
}

# model under a top of its own
set flat_file [file join $work figures_flat_$corner.tcl]
if {![file readable $flat_file]} {
  fail "no figures of the flat block at $corner in $work (the flat session runs first)"
}
source $flat_file
set flat [dict get $figures flat]

set suffix [dict get {SS ss FF ff} $corner]
set library_name ${design}_$suffix
read_liberty [need_file $views/$library_name.lib]
set library [sta::find_liberty $library_name]
if {$library eq "NULL" || $library eq ""} {
  fail "$views/$library_name.lib gives no library $library_name"
}
set cell [$library find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
  fail "library $library_name has no cell $design"
}

# top netlist: every port of the model on a top port of the same name
set buses [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} continue
  set bits {}
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      if {![regexp {\[(\d+)\]$} [get_name [$members next]] -> bit]} {
        fail "a bit of [get_name $port] has no index"
      }
      lappend bits $bit
    }
    $members finish
  }
  dict set buses [get_name $port] [list $direction $bits]
}
$iterator finish
set declarations {}
set connections {}
dict for {bus entry} $buses {
  lassign $entry direction bits
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set top_file [file join $work derate_top_$suffix.v]
set file [open $top_file w]
puts $file "module derate_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $top_file
link_design derate_top

# clocks of the hand-off constraints at their ports, with no latency, and the ports' loads
set file [open $sdc]
set text [read $file]
close $file
set clocks [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $text]
if {![llength $clocks]} {
  fail "no create_clock in $sdc"
}
foreach {line name period port} $clocks {
  create_clock -name $name -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set loads [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $text]
if {![llength $loads]} {
  fail "no set_load in $sdc"
}
foreach {line load port} $loads {
  set_load -pin_load $load [get_ports $port]
}

# each port at zero delay to the clock that times it in the flat block
foreach kind {setup late} {
  dict for {port figure} [dict get $flat $kind] {
    set clock [lindex $figure 0]
    if {$kind eq "setup"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# model as written
set model [port_figures model_input_figure]
foreach kind {setup hold} {
  dict for {port figure} [dict get $model $kind] {
    lassign $figure clock value check
    if {abs($value - $check) > 0.01} {
      fail "$port: the $kind slack gives $value ps against a $kind arc of $check ps"
    }
  }
}
foreach kind $kinds {
  dict for {port figure} [dict get $flat $kind] {
    if {![dict exists $model $kind $port]} {
      fail "$port has a $kind path in the flat block and no $kind arc in the $corner model"
    }
  }
}

# top derate: a factor on the model's delay arcs that covers every output, and a clock uncertainty on each
# clock pin that covers every input, because a factor on a setup or hold arc that nets out the clock insertion
# moves a negative value the wrong way
set late 0.0
set early 10.0
set margins [dict create]
dict for {port figure} [dict get $flat late] {
  set late [expr {max($late, [lindex $figure 1] / [lindex [dict get $model late $port] 1])}]
}
dict for {port figure} [dict get $flat early] {
  set early [expr {min($early, [lindex $figure 1] / [lindex [dict get $model early $port] 1])}]
}
foreach kind {setup hold} {
  dict for {port figure} [dict get $flat $kind] {
    lassign $figure clock value
    set shortfall [expr {$value - [lindex [dict get $model $kind $port] 1]}]
    if {![dict exists $margins $kind $clock] || $shortfall > [dict get $margins $kind $clock]} {
      dict set margins $kind $clock $shortfall
    }
  }
}
set late_factor [format %.2f [expr {ceil($late * 100 - 1e-6) / 100}]]
set early_factor [format %.2f [expr {floor($early * 100 + 1e-6) / 100}]]
set commands [list \
  "set_timing_derate -late -cell_delay $late_factor \[get_lib_cells $library_name/$design\]" \
  "set_timing_derate -early -cell_delay $early_factor \[get_lib_cells $library_name/$design\]"]
set uncertainties [dict create]
foreach kind {setup hold} {
  dict for {clock shortfall} [dict get $margins $kind] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set value [expr {max(0, int(ceil($shortfall - 1e-6)))}]
    dict set uncertainties $kind $port $value
    lappend commands "set_clock_uncertainty -$kind <top's own + $value> \[get_pins <instance>/$port\]"
  }
}
puts "flat with derates over model: late $late, early $early; setup and hold shortfalls $margins"

# model with the top derate
set_timing_derate -late -cell_delay $late_factor [get_lib_cells $library_name/$design]
set_timing_derate -early -cell_delay $early_factor [get_lib_cells $library_name/$design]
foreach kind {setup hold} {
  dict for {port value} [dict get $uncertainties $kind] {
    set_clock_uncertainty -$kind $value [get_pins u_block/$port]
  }
}
set derated [port_figures model_input_figure]
set uncovered {}
foreach kind $kinds {
  dict for {port figure} [dict get $flat $kind] {
    set value [lindex [dict get $derated $kind $port] 1]
    set short [expr {$kind eq "early" ? $value - [lindex $figure 1] : [lindex $figure 1] - $value}]
    if {$short > 0.001} {
      lappend uncovered "$port $kind by [format %.3f $short] ps"
    }
  }
}
if {[llength $uncovered]} {
  fail "the top derate leaves [llength $uncovered] figures of the flat block uncovered: [lrange $uncovered 0 4]"
}

write_figures [list set figures [dict create model $model derated $derated commands $commands]]
