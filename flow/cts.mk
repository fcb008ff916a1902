# clock tree, built by flow/cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_PS = 10
# 60 ps at FF is the least lead that keeps the 50 ps SRAM hold without buffers, and 10 ps more covers routing
export SRAM_CLOCK_LEAD_PS = 70
# moves up the tree overshot the lead to 98 ps in run final-3
export SRAM_CLOCK_LEAD_TRIM_PS = 10
# registers on port paths are held within this of the mean arrival at SS after the tree; sign-off allows
# 50 ps (5% of the period), and routing moved the arrivals of run final-1 by up to 12 ps
export PORT_SKEW_TARGET_PS = 35
# registers behind one port-register buffer
export PORT_SKEW_FANOUT = 8

# timing repair after the tree
# SDC_FILE is unset after the floorplan
export FLOW_SDC_FILE = $(CONSTRAINTS_DIR)/zinnia_vrf_flow.sdc
export SETUP_SLACK_MARGIN = 10
# a hold margin of 15 ps put 12,600 endpoints under repair, nearly every scan input, against 3,200
# that miss with none
export HOLD_SLACK_MARGIN = 3
