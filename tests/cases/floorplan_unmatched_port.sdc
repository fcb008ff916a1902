# the flow constraints and a delay on a port that the design does not have
source $::env(CONSTRAINTS_DIR)/zinnia_vrf_flow.sdc
set_input_delay -clock core_clk 400 [get_ports op_dat]
