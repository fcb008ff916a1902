# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/views.tcl, with VIEWS_DB (a routed
# database) and VIEWS_OUT, and either VIEWS_MODE (func or shift) for the hand-off SDC, or VIEWS_CORNER (WC or BC)
# for a timing model. The func session also writes the LEF and the SPEF, which the later sessions read.
set design zinnia_vrf
set out $::env(VIEWS_OUT)
set spef $out/$design.spef
file mkdir $out

# parasitics
# VIEWS_PARASITICS=placement puts estimates in place of the extraction, for a trial on an unrouted database
set parasitics extract
if {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) ne ""} {
  set parasitics $::env(VIEWS_PARASITICS)
}
if {$parasitics ni {extract placement}} {
  error "views: VIEWS_PARASITICS is $parasitics, not extract or placement"
}
proc load_parasitics {corners} {
  if {$::parasitics eq "placement"} {
    source $::env(FLOW_DIR)/layer_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    foreach corner $corners {
      read_spef -corner $corner $::spef
    }
  }
}

# mode or corner
set corner ""
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
}
if {$corner ne ""} {
  if {$corner ni {WC BC}} {
    error "views: VIEWS_CORNER is $corner, not WC or BC"
  }
  set corners [list $corner]
} else {
  set mode $::env(VIEWS_MODE)
  if {$mode ni {func shift}} {
    error "views: VIEWS_MODE is $mode, not func or shift"
  }
  set corners {WC BC}
}

# libraries
define_corners {*}$corners
foreach library_corner $corners {
  foreach file $::env(${library_corner}_LIB_FILES) {
    read_liberty -corner $library_corner $file
  }
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1

if {$corner eq ""} {
  # abstract and extraction, once
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    if {$parasitics eq "extract"} {
      # write_spef only reports an empty extraction, so an old SPEF is removed first and the new one checked
      file delete $spef
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
      file delete $design.totCap
      if {![file exists $spef]} {
        error "views: the extraction of $::env(VIEWS_DB) gave no SPEF"
      }
    }
  }

  # hand-off constraints
  # the SPEF is read ahead of the SDC, so that the reference pins of the port budgets are chosen on the
  # routed clock tree at both corners. The SDC is written as OpenSTA resolved it, without the sourced file.
  load_parasitics $corners
  read_sdc $::env(CONSTRAINTS_DIR)/${design}_$mode.sdc
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  exit
}

# model constraints
# write_timing_model counts the clock port's driver into every arc, so the functional constraints are read
# without their set_driving_cell lines. The port delays, loads and derates are set aside by the tool itself.
source $::env(FLOW_DIR)/sdc_without.tcl
lassign [sdc_without $::env(CONSTRAINTS_DIR)/${design}_func.sdc set_driving_cell] kept dropped
if {!$dropped} {
  error "views: no set_driving_cell line found in ${design}_func.sdc"
}
file mkdir $out/work
set model_sdc $out/work/${design}_func_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file

# timing model
# the SDC goes in ahead of the parasitics because a load set after the SPEF is timed wrongly until the SPEF
# is read again. Its reference pins do not matter here, as the model sets every port delay aside.
read_sdc $model_sdc
load_parasitics $corners
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set suffix [dict get {WC ss BC ff} $corner]
set liberty $out/${design}_$suffix.lib
write_timing_model -scene $corner -library_name ${design}_$suffix -cell_name $design $liberty

# supply pins
# the model gives the supply ports as signal inputs, while the LEF has them as power and ground, so they are
# rewritten as pg_pin groups at the library's nominal voltage
set liberty_file [open $liberty]
set text [read $liberty_file]
close $liberty_file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nom_voltage in $liberty"
}
set voltage_maps {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {[regsub $pattern $text $pg_pin text] != 1} {
      error "views: supply pin $name not found once as a plain input in $liberty"
    }
    append voltage_maps "  voltage_map($name, $level);\n"
  }
}
if {$voltage_maps eq ""} {
  error "views: no supply port found in $::env(VIEWS_DB)"
}
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text]} {
  error "views: no place for the voltage maps in $liberty"
}

# area: write_timing_model gives the cells' area, and a top places the block by its footprint, which is the
# die of the abstract LEF
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub -all {(\n\s*area\s*:\s*)[0-9.eE+-]+[ \t]*;?} $text "\\1$footprint;" text] != 1} {
  error "views: not one area line in $liberty"
}
set liberty_file [open $liberty w]
puts -nonewline $liberty_file $text
close $liberty_file
