# openroad -no_init -threads 2 -exit scripts/clock_insertion.tcl, with CLOCK_DB (a routed database), CLOCK_SPEF
# (its extraction) and CLOCK_CORNER (SS, TT or FF) in the environment, and optionally CLOCK_SDC (default: the func
# constraints) and CLOCK_LIB_FILES.
# A report for the integration notes, not a check: the clock insertion delay at each register clock pin and at each
# SRAM clock pin, midway between the early and the late arrival as the port budgets count it, with the skew between
# registers as the spread of those arrivals. One corner is loaded a session, since with several loaded a corner's
# clock latency can take another's delays.

set project [file normalize [file join [file dirname [info script]] ..]]
set report_name clock_insertion
source $project/scripts/report_setting.tcl

# inputs
set design [setting CLOCK_DB]
set spef [setting CLOCK_SPEF]
set corner [setting CLOCK_CORNER]
if {$corner ni {SS TT FF}} {
  fail "CLOCK_CORNER is $corner, not SS, TT or FF"
}
set sdc [setting CLOCK_SDC $project/constraints/zinnia_vrf_func.sdc]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ::env(CONSTRAINTS_DIR) [setting CONSTRAINTS_DIR $project/constraints]
# without CLOCK_LIB_FILES, the libraries are those of flow/config.mk: LVT and SLVT, the SRAM and the RVT port
# driver model. The SRAM and port driver models are typical only and serve every corner.
set files {}
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend files $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend files $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
set libraries [setting CLOCK_LIB_FILES $files]
foreach file [concat $design $spef $sdc $libraries $project/flow/clock_arrival.tcl] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[file readable $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}
define_corners $corner
foreach file $libraries {
  read_liberty -corner $corner $file
}
read_db $design
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
source $project/flow/clock_arrival.tcl

# clock pins of registers (flops and latches, clock gates aside) and of the SRAMs, by the clock that reaches them
array set arrivals {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    fail "no database pin for [get_full_name $pin]"
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set kind register
  } else {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  lappend arrivals([get_name [lindex $clocks 0]],$kind) [clock_arrival [get_full_name $pin] $corner]
}
# every register and SRAM of the database has its clock pin counted
set expected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
    incr expected
  }
}
set counted 0
foreach key [array names arrivals] {
  incr counted [llength $arrivals($key)]
}
if {$counted != $expected} {
  fail "$counted clock pins counted against $expected registers and SRAMs"
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach kind {register sram} {
    if {![info exists arrivals($clock,$kind)]} {
      if {$kind eq "register"} {
        fail "$clock reaches no register"
      }
      continue
    }
    set times $arrivals($clock,$kind)
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    puts [format "clock_insertion: %s %s %s pins %d, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner $clock $kind [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
  }
}
