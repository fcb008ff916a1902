# run through the flow's make: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/cts.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/clock_arrival.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# clock wires
# the platform estimates every clock wire at 51 ohm/um, which sizes the tree for M2, and the tree is
# routed on M5
set_wire_rc -clock -layer M5

# SRAM clocks off the tree
# the tree builder would put the SRAMs on the macro tree with the clock gates, at the latency of the
# gates rather than ahead of their input registers. They are hung back on the tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)

# tree buffers on an SRAM
source $::env(FLOW_DIR)/clear_srams.tcl
clear_srams cts $::env(MACRO_ROWS_HALO_Y)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# cfg_clk against core_clk
# the tree builder balances each clock on its own, and registers that cross are timed in one 1 ns
# cycle, so a chain of buffers at the cfg_clk root brings its mean arrival up to that of core_clk.
# The chain only grows, by most of the gap at the stage delay last measured. The first buffer also
# takes the port's load, so its own delay is low.
proc cfg_clk_gap {} {
  set core [mean_clock_arrival core_clk WC]
  set cfg [mean_clock_arrival cfg_clk WC]
  puts [format "cts: mean arrival at WC core_clk %.1f ps, cfg_clk %.1f ps, %d balance buffers" $core $cfg $::balance_buffers]
  return [expr {$core - $cfg}]
}
set balance_x [expr {[[[$block findBTerm cfg_clk] getBBox] xMin] / 1000.0}]
set balance_buffers 0
set gap [cfg_clk_gap]
set count 1
for {set step 0} {$step < 6 && $gap > $::env(CLOCK_BALANCE_PS)} {incr step} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net cfg_clk -buffer_name cfg_clk_balance_$balance_buffers \
      -location [list $balance_x 3.0]
    incr balance_buffers
  }
  estimate_parasitics -placement
  set last $gap
  set gap [cfg_clk_gap]
  set stage_delay [expr {($last - $gap) / $count}]
  set count [expr {max(1, int(0.85 * $gap / $stage_delay))}]
}

# SRAM clocks
# the tree leaves lie tens of microns from the SRAM clock pins, and that wire alone uses up the lead,
# so each SRAM gets a buffer of its own beside its clock pin. The buffer starts on the clock net of
# its bank's read hold gate and moves up the tree while the SRAM's lead over the registers that launch
# hold paths into it is short at BC.
set pin_gap [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.5) * 1000)}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set sram_buffers {}
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  set name [string map {.u_sram.u_macro .sram_clock_buffer} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set bank [string map {.u_sram.u_macro ""} [$sram getName]]
  [$buffer findITerm A] connect [[[$block findInst $bank.u_gate_hold.u_icg] findITerm CLK] getNet]
  set box [$sram getBBox]
  set pin_box [$pin getBBox]
  if {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]} {
    set x [expr {[$box xMax] + $pin_gap}]
  } else {
    set x [expr {[$box xMin] - $pin_gap - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [$sram getName] $buffer
}
estimate_parasitics -placement

# each move skips as many tree levels as the missing lead needs, by the switching times of their drivers
proc driver_switch {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "" || $driver eq "NULL"} {
    return ""
  }
  return [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] BC]
}
foreach {sram buffer} $sram_buffers {
  set launch_registers($sram) [sram_launch_registers $sram BC]
}
for {set round 0} {$round < 4} {incr round} {
  set moves {}
  foreach {sram buffer} $sram_buffers {
    set lead [sram_clock_lead $sram BC $launch_registers($sram)]
    set net [[$buffer findITerm A] getNet]
    puts [format "cts: %s on %s, clock lead %.1f ps at BC" $sram [$net getName] $lead]
    if {$lead >= $::env(SRAM_CLOCK_LEAD_PS)} continue
    set start [driver_switch $net]
    while {[set switch [driver_switch $net]] ne "" && $lead + $start - $switch < $::env(SRAM_CLOCK_LEAD_PS)} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    lappend moves [$buffer findITerm A] $net
  }
  if {![llength $moves]} {
    break
  }
  foreach {input net} $moves {
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
}

# SRAM clock lead trim
# a move skips whole tree levels and can leave a lead far above the target, and every picosecond over it
# needs hold delay on the 256 read data bits of the bank. A balance buffer goes ahead of the SRAM buffer
# while the lead stays above the target by more than SRAM_CLOCK_LEAD_TRIM_PS.
# Every lead of a round is read before the first insertion, since a read after an insertion times the whole
# design again (3 to 9 minutes a bank in run final-7).
for {set round 0} {$round < 6} {incr round} {
  set trimmed 0
  set leads {}
  foreach {sram buffer} $sram_buffers {
    lappend leads [sram_clock_lead $sram BC $launch_registers($sram)]
  }
  foreach {sram buffer} $sram_buffers lead $leads {
    if {$lead <= $::env(SRAM_CLOCK_LEAD_PS) + $::env(SRAM_CLOCK_LEAD_TRIM_PS)} continue
    set input [$buffer findITerm A]
    set name [$buffer getName]_trim_$round
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net [[$input getNet] getName] \
      -load_pins [list [get_pins [$buffer getName]/A]] -buffer_name $name \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts [format "cts: %s clock lead %.1f ps at BC, %s added" $sram $lead $name]
    incr trimmed
  }
  if {!$trimmed} break
  estimate_parasitics -placement
}
foreach {sram buffer} $sram_buffers {
  puts [format "cts: %s clock lead %.1f ps at BC" $sram [sram_clock_lead $sram BC $launch_registers($sram)]]
}

# registers on port paths near the mean arrival, by flow/port_skew.tcl
source $::env(FLOW_DIR)/port_skew.tcl
balance_port_registers core_clk WC $::env(PORT_SKEW_TARGET_PS)
balance_port_registers cfg_clk WC $::env(PORT_SKEW_TARGET_PS)

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# timing repair
# the platform bars every cell with xp in its name, the HB delay cells among them, so hold repair took
# plain buffers, about 1.5 for each failing endpoint in run final-3. The delay cells are freed for hold
# repair alone.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
check_placement
source $::env(FLOW_DIR)/global_connect.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
