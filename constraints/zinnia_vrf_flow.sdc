# the flow reads the functional constraints with scan_en left free, so that placement and the later
# repair steps also fix hold on the shift paths (QN to SI), which only the shift mode times at sign-off.
source $::env(CONSTRAINTS_DIR)/zinnia_vrf_func.sdc

# scan_en is free in the flow only
unset_case_analysis [get_ports scan_en]
