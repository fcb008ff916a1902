#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_models.tcl OUTPUT.v VERILOG...
# The platform's own Verilog models cover the RVT cells only, so every ASAP7 cell that the given
# Verilog instantiates gets a model written from the function, ff, latch and clock-gate attributes
# of the SS Liberty files.

proc fail {message} {
  puts stderr "cell_models: $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: cell_models.tcl OUTPUT.v VERILOG..."
}
if {![info exists env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set output [lindex $argv 0]
set platform $env(FLOW_HOME)/platforms/asap7

# cells in use
set needed [dict create]
foreach file [lrange $argv 1 end] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match cell} [regexp -all -inline {(?:^|[\s;])(\w+_ASAP7_75t_(?:L|SL|R|SRAM))\s+[\\\w]} $text] {
    dict set needed $cell 1
  }
}
unset -nocomplain text
if {![dict size $needed]} {
  fail "no ASAP7 cell is instantiated in [lrange $argv 1 end]"
}

# Liberty text by threshold voltage
array set vt_name {L LVT SL SLVT R RVT SRAM SRAM}
set library_text [dict create]
proc library {vt} {
  global library_text platform vt_name
  if {![dict exists $library_text $vt]} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_$vt_name($vt)_SS_nldm_*.lib*]
    set text ""
    foreach file [lsort $files] {
      if {![string match *_FAKE.lib $file]} {
        set channel [open "|gzip -dcf $file"]
        append text [read $channel]
        close $channel
      }
    }
    if {$text eq ""} {
      fail "no $vt_name($vt) SS Liberty in $platform/lib/NLDM"
    }
    dict set library_text $vt $text
  }
  return [dict get $library_text $vt]
}

proc cell_text {cell text} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  return [string range $text $start $end]
}

# Liberty expression to Verilog
proc expression {cell text} {
  if {[regexp {[\w)]\s+[\w(!]} $text] || [string first ' $text] >= 0} {
    fail "$cell: unsupported Liberty expression \"$text\""
  }
  set text [string map {! ~ * & + |} $text]
  if {$text eq "1"} {
    return "1'b1"
  }
  if {$text eq "0"} {
    return "1'b0"
  }
  return $text
}

proc group_body {cell text kind} {
  if {![regexp "\n\\s*$kind\\s*\\((\[^)\]*)\\)\\s*\\{(\[^\}\]*)\\}" $text -> names body]} {
    return ""
  }
  return [list [split [string map {" " ""} $names] ,] $body]
}

proc attribute {body name} {
  if {[regexp "(?:^|\n)\\s*$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $body -> value]} {
    return [string trim $value]
  }
  return ""
}

# physical cells carry no model of their own
proc physical_only {cell vt} {
  global platform
  set lef [glob -nocomplain $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  if {[llength $lef] != 1} {
    return 0
  }
  set channel [open [lindex $lef 0]]
  set text [read $channel]
  close $channel
  if {![regexp "MACRO $cell\n(.*?)\nEND $cell\n" $text -> body]} {
    return 0
  }
  foreach {match use} [regexp -all -inline {USE\s+(\w+)\s*;} $body] {
    if {$use ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc model {cell} {
  regexp {_ASAP7_75t_(\w+)$} $cell -> vt
  set text [cell_text $cell [library $vt]]
  if {$text eq ""} {
    if {[physical_only $cell $vt]} {
      return "module $cell ();\nendmodule\n"
    }
    fail "$cell is in neither the Liberty nor the LEF as a physical cell"
  }

  # pins in Liberty order
  set inputs {}
  set outputs {}
  set functions [dict create]
  set starts [regexp -all -indices -inline {\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $starts [expr {2 * $index}]] from
    set name [string range $text {*}[lindex $starts [expr {2 * $index + 1}]]]
    if {$index + 1 < $count} {
      set to [lindex $starts [expr {2 * $index + 2}] 0]
    } else {
      set to [string length $text]
    }
    set body [string range $text $from $to]
    switch [attribute $body direction] {
      input {
        lappend inputs $name
      }
      output {
        lappend outputs $name
        set function [attribute $body function]
        if {$function eq ""} {
          set function [attribute $body state_function]
        }
        if {$function eq ""} {
          fail "$cell: output $name has no function"
        }
        dict set functions $name [expression $cell $function]
      }
      internal {
      }
      default {
        fail "$cell: pin $name has no known direction"
      }
    }
  }
  if {![llength $outputs]} {
    fail "$cell: no output pin"
  }

  set lines [list "module $cell ([join [concat $outputs $inputs] {, }]);"]
  foreach pin $outputs {
    lappend lines "  output $pin;"
  }
  foreach pin $inputs {
    lappend lines "  input $pin;"
  }

  # state
  set gating [attribute $text clock_gating_integrated_cell]
  set ff [group_body $cell $text ff]
  set latch [group_body $cell $text latch]
  if {$gating ne ""} {
    if {$gating ne "latch_posedge_precontrol" || ![regexp {statetable\s*\(\s*"CLK ENA SE"\s*,\s*"(\w+)"} $text -> state]} {
      fail "$cell: clock gate of type $gating is not modelled"
    }
    # the enable latch is transparent while CLK is low
    lappend lines "  reg $state;" "  always @* if (!CLK) $state = ENA | SE;"
  } elseif {$ff ne ""} {
    lassign $ff names body
    lassign $names state inverse
    if {[attribute $body clear] ne "" || [attribute $body preset] ne ""} {
      fail "$cell: flop with clear or preset is not modelled"
    }
    switch [attribute $body clocked_on] {
      CLK {
        set edge posedge
      }
      !CLK {
        set edge negedge
      }
      default {
        fail "$cell: clocked_on \"[attribute $body clocked_on]\" is not modelled"
      }
    }
    lappend lines "  reg $state;" "  wire $inverse = ~$state;"
    lappend lines "  always @($edge CLK) $state <= [expression $cell [attribute $body next_state]];"
  } elseif {$latch ne ""} {
    lassign $latch names body
    lassign $names state inverse
    if {[attribute $body clear] ne "" || [attribute $body preset] ne ""} {
      fail "$cell: latch with clear or preset is not modelled"
    }
    set enable [expression $cell [attribute $body enable]]
    lappend lines "  reg $state;" "  wire $inverse = ~$state;"
    lappend lines "  always @* if ($enable) $state = [expression $cell [attribute $body data_in]];"
  } elseif {[regexp {\n\s*(statetable|ff_bank|latch_bank)\s*\(} $text -> kind]} {
    fail "$cell: $kind is not modelled"
  }

  dict for {pin function} $functions {
    lappend lines "  assign $pin = $function;"
  }
  lappend lines "endmodule" ""
  return [join $lines "\n"]
}

set channel [open $output.tmp w]
puts $channel "`timescale 1ns / 1ps\n"
foreach cell [lsort [dict keys $needed]] {
  puts $channel [model $cell]
}
close $channel
file rename -force $output.tmp $output
puts "cell_models: [dict size $needed] cells written to $output"
