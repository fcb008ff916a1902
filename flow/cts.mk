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
# hold is repaired here on placement parasitics, which is fast, ahead of the slow repair after global route.
# At 8 ps that repair met 2,156 endpoints under its margin against 3,828 at 3 ps, and the layout after it had
# 164 fewer cells (run tree-3). At 15 ps, 12,600 endpoints came under repair, nearly every scan input.
export HOLD_SLACK_MARGIN = 8
