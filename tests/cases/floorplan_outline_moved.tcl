# the synthesized netlist at 50% instead of 56% must stop the outline derivation
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set ::env(CORE_UTILIZATION) 50
set ::env(REPORTS_DIR) $::env(CASES_DIR)
source $::env(FLOW_DIR)/floorplan_size.tcl
