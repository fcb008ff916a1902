# openroad -no_init -threads 2 -exit scripts/scan_en_timing.tcl, with SCAN_EN_DB (a database) and SCAN_EN_CORNER
# (SS or FF) in the environment, and optionally SCAN_EN_SPEF (its extraction; without it, placement estimates) and
# SCAN_EN_SDC (default: the shift constraints).
# A report for the integration notes: setup and hold slack of the paths from scan_en at one corner, by the kind of
# pin that they end on. It fails when a pin that scan_en reaches has no timed path from it.

set project [file normalize [file join [file dirname [info script]] ..]]
set report_name scan_en_timing
source $project/scripts/report_setting.tcl

# inputs
set design [setting SCAN_EN_DB]
set corner [setting SCAN_EN_CORNER]
if {$corner ni {SS FF}} {
  fail "SCAN_EN_CORNER is $corner, not SS or FF"
}
set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : ""}]
set sdc [setting SCAN_EN_SDC $project/constraints/zinnia_vrf_shift.sdc]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set files {}
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend files $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend files $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach file [concat $design $spef $sdc $files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[file readable $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}
define_corners $corner
foreach file $files {
  read_liberty -corner $corner $file
}
read_db $design
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "extraction [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
# the port delays count from the mean clock arrival of the propagated tree, on these parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# pins that scan_en reaches, by kind
set port [get_ports scan_en]
if {![llength $port]} {
  fail "no port scan_en"
}
# the walk goes through combinational cells and stops at the inputs of flops, clock gates and SRAMs
set block [ord::get_db_block]
set bterm [$block findBTerm scan_en]
array set pins {flop {} gate {} sram {} other {}}
array set seen {}
set nets [list [$bterm getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set name [[$iterm getMTerm] getName]
    set pin [get_pins [$inst getName]/$name]
    if {[$master isBlock]} {
      lappend pins(sram) $pin
    } elseif {[string match ICG* $cell]} {
      lappend pins([expr {$name eq "SE" ? "gate" : "other"}]) $pin
    } elseif {[$master isSequential]} {
      lappend pins([expr {[string match SDF* $cell] && $name eq "SE" ? "flop" : "other"}]) $pin
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {![llength $pins(flop)]} {
  fail "scan_en reaches no scan-enable pin of a flop"
}

# worst setup and hold from scan_en to each kind, and the pins without a timed path
set misses 0
puts "scan_en_timing: $corner, [file tail $sdc], $parasitics"
foreach kind {flop gate sram other} {
  set count [llength $pins($kind)]
  if {!$count} {
    puts [format "scan_en_timing: %-5s pins 0" $kind]
    continue
  }
  set line [format "scan_en_timing: %-5s pins %5d" $kind $count]
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -from $port -to $pins($kind) -path_delay $delay \
      -group_path_count [expr {$count + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [llength $paths]
    if {!$timed} {
      append line "  $check: no path"
      incr misses
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    append line [format "  %s %d timed, worst %+.1f ps at %s" $check $timed [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
    if {$timed != $count} {
      incr misses
    }
  }
  puts $line
}
if {$misses} {
  fail "$misses of the setup and hold checks leave pins that scan_en reaches without a timed path from it"
}
puts "scan_en_timing: PASS every pin that scan_en reaches is timed for setup and hold"
