#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift.tcl [-o WORK_DIR] [-report CHAIN_REPORT] [DESIGN]
# DESIGN is a placed or final database (.odb) or its Verilog netlist, the placed database by default.

set project [file normalize [file join [file dirname [info script]] ..]]
set flow $project/build/flow
set work $project/build/checks/scan_shift
set report $flow/reports/asap7/zinnia_vrf/base/scan_chains.rpt
set design $flow/results/asap7/zinnia_vrf/base/3_place.odb
set chain_count 16

for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -o {
      set work [file normalize [lindex $argv [incr index]]]
    }
    -report {
      set report [file normalize [lindex $argv [incr index]]]
    }
    default {
      set design [file normalize $argument]
    }
  }
}

set problems 0
proc problem {text} {
  incr ::problems
  puts "scan_shift: $text"
}
proc finish {} {
  if {$::problems} {
    puts "scan_shift: FAIL $::problems [expr {$::problems == 1 ? "problem" : "problems"}]"
    exit 1
  }
  puts "scan_shift: PASS $::chain_count chains"
  exit 0
}

# inputs
foreach tool {openroad iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    problem "$tool is not on PATH"
  }
}
foreach file [list $design $report] {
  if {![file readable $file]} {
    problem "cannot read $file"
  }
}
if {$problems} {
  finish
}
file mkdir $work
foreach file {netlist.v write_netlist.tcl write_netlist.log cells.v cells.log compile.log scan_shift.vvp sim.log} {
  file delete -force $work/$file
}

# netlist
if {[file extension $design] eq ".odb"} {
  set netlist $work/netlist.v
  set script [open $work/write_netlist.tcl w]
  puts $script "read_db {$design}\nwrite_verilog {$netlist}"
  close $script
  if {[catch {exec timeout 600 openroad -no_init -exit -threads 4 $work/write_netlist.tcl > $work/write_netlist.log 2>@1}]
      || ![file exists $netlist]} {
    problem "no netlist from $design, see $work/write_netlist.log"
    finish
  }
} else {
  set netlist $design
}

# chain report
set reported [dict create]
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
    dict set reported $chain [list $clock $length]
  } elseif {[string trim $line] ne ""} {
    problem "unreadable line in $report: $line"
  }
}
close $channel
if {[dict size $reported] != $chain_count} {
  problem "$report lists [dict size $reported] chains, not $chain_count"
}

# connections of scan flops, buffers, inverters and assigns
set channel [open $netlist]
set text [read $channel]
close $channel
set scan_inputs [dict create]
set scan_outputs [dict create]
set followers [dict create]
set scan_flops 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$} $statement -> left right]} {
    dict lappend followers [string trim $right] [list [string trim $left] 0]
    continue
  }
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master instance connections]} {
    continue
  }
  if {[regexp {^SDF[HL]x} $master]} {
    set kind flop
    incr scan_flops
  } elseif {[regexp {^(BUFx|HB\dx|CKBUF)} $master]} {
    set kind buffer
  } elseif {[regexp {^(INVx|CKINV)} $master]} {
    set kind inverter
  } else {
    continue
  }
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)} $connections] {
    dict set pins $pin [string trim $net]
  }
  set instance [string trim $instance]
  switch $kind {
    flop {
      if {[dict exists $pins SI] && [dict get $pins SI] ne ""} {
        dict lappend scan_inputs [dict get $pins SI] $instance
      }
      if {[dict exists $pins QN]} {
        dict set scan_outputs $instance [dict get $pins QN]
      }
    }
    buffer - inverter {
      if {[dict exists $pins A] && [dict exists $pins Y]} {
        dict lappend followers [dict get $pins A] [list [dict get $pins Y] [expr {$kind eq "inverter"}]]
      }
    }
  }
}
unset text

# next scan input or scan output behind a net, through buffers and inverters
proc next_stops {net} {
  set stops {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach entry $front {
      lassign $entry net inversion
      if {[dict exists $::scan_inputs $net]} {
        foreach flop [dict get $::scan_inputs $net] {
          lappend stops [list flop $flop $inversion]
        }
      }
      if {[regexp {^scan_out\[(\d+)\]$} $net -> port]} {
        lappend stops [list port $port $inversion]
      }
      if {[dict exists $::followers $net]} {
        foreach follower [dict get $::followers $net] {
          lassign $follower output inverting
          lappend next_front [list $output [expr {$inversion ^ $inverting}]]
        }
      }
    }
    set front $next_front
  }
  return $stops
}

# trace every chain from its scan input
set traced [dict create]
set chained 0
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversion 0
  while 1 {
    set stops [next_stops $net]
    if {![llength $stops]} {
      problem "chain $chain: net $net after $length flops reaches no scan input or output"
      break
    }
    if {[llength $stops] > 1} {
      problem "chain $chain: net $net after $length flops reaches [llength $stops] scan inputs or outputs"
      break
    }
    lassign [lindex $stops 0] kind name path_inversion
    set inversion [expr {$inversion ^ $path_inversion}]
    if {$kind eq "port"} {
      if {$name != $chain} {
        problem "chain $chain: ends at scan_out\[$name\]"
      } else {
        dict set traced $chain [list $length $inversion]
      }
      break
    }
    if {[dict exists $visited $name]} {
      problem "chain $chain: $name is reached twice"
      break
    }
    dict set visited $name 1
    incr length
    incr chained
    set inversion [expr {$inversion ^ 1}]
    if {![dict exists $scan_outputs $name] || [dict get $scan_outputs $name] eq ""} {
      problem "chain $chain: $name has no QN net"
      break
    }
    set net [dict get $scan_outputs $name]
  }
}
if {$chained != $scan_flops} {
  problem "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}

# shift simulation
set longest 0
dict for {chain entry} $reported {
  set longest [expr {max($longest, [lindex $entry 1])}]
}
dict for {chain entry} $traced {
  set longest [expr {max($longest, [lindex $entry 0])}]
}
set pattern_length 64
set cycles [expr {$longest + $pattern_length + 16}]
set shifted [dict create]
if {[catch {exec [info nameofexecutable] $project/scripts/cell_models.tcl $work/cells.v $netlist > $work/cells.log 2>@1}]} {
  problem "no cell models, see $work/cells.log"
} elseif {[catch {exec iverilog -g2012 -P scan_shift_tb.CYCLES=$cycles -P scan_shift_tb.PATTERN=$pattern_length -s scan_shift_tb -o $work/scan_shift.vvp \
    $project/scripts/scan_shift_tb.sv $project/scripts/idle_dut.sv $project/scripts/xstate_sim_sram.v $work/cells.v $netlist > $work/compile.log 2>@1}]} {
  problem "compile error, see $work/compile.log"
} else {
  set status [catch {exec timeout 900 vvp -n $work/scan_shift.vvp > $work/sim.log 2>@1}]
  set channel [open $work/sim.log]
  set log [read $channel]
  close $channel
  if {$status || ![regexp {\nscan_shift: done\n} "\n$log"]} {
    problem "simulation ended without its result after $cycles cycles, see $work/sim.log"
  }
  foreach {match chain length inverted} [regexp -all -inline {scan_shift: chain (\d+) shifted (\d+) inverted (\d)} $log] {
    dict set shifted $chain [list $length $inverted]
  }
  foreach line [regexp -all -inline -line {^scan_shift: chain \d+ no pattern.*$} $log] {
    puts $line
  }
}

# results
puts [format "%5s %-8s %8s %8s %8s %9s %s" chain clock reported traced shifted inverted result]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock -
  set reported_length -
  set traced_length -
  set traced_inversion -
  set shifted_length -
  set shifted_inversion -
  if {[dict exists $reported $chain]} {
    lassign [dict get $reported $chain] clock reported_length
  }
  if {[dict exists $traced $chain]} {
    lassign [dict get $traced $chain] traced_length traced_inversion
  }
  if {[dict exists $shifted $chain]} {
    lassign [dict get $shifted $chain] shifted_length shifted_inversion
  }
  set result PASS
  if {$reported_length eq "-" || $traced_length eq "-" || $shifted_length eq "-"
      || $reported_length != $traced_length || $shifted_length != $traced_length
      || $shifted_inversion != $traced_inversion} {
    set result FAIL
    incr problems
  }
  set inversion [expr {$shifted_inversion eq "-" ? "-" : ($shifted_inversion ? "yes" : "no")}]
  puts [format "%5d %-8s %8s %8s %8s %9s %s" $chain $clock $reported_length $traced_length $shifted_length $inversion $result]
}
finish
