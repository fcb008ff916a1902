# the flow reads the functional constraints with scan_en left free, so that placement and the later
# repair steps also fix hold on the shift paths (QN to SI), which only the shift mode times at sign-off.
source $::env(CONSTRAINTS_DIR)/zinnia_vrf_func.sdc

# scan_en is free in the flow only
unset_case_analysis [get_ports scan_en]

# scan_en
# scan_en is held at 0 in the functional mode and changes only in scan shift, where both clocks run at
# 10 ns, so every path from the port has 10 core_clk or 5 cfg_clk cycles. Hold stays at the launch edge,
# as in the shift mode. At sign-off the shift mode leaves scan_en free and times these paths at 10 ns,
# with the port's input delay at 40% of the shift period.
set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks cfg_clk]
