# run through the flow's make ahead of flow/eco.tcl
# Extraction rewrites the wires that it reads and drops the router's patches, and the eco of run final-2 then
# lost 37 wires from its GDS. The routed database is extracted here, in a session of its own that writes no
# database, and the eco reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
