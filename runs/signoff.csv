name,figure,value
zinnia_vrf,bench_correlations_per_cycle,64
zinnia_vrf,cell_area_um2,13919.1
zinnia_vrf,core_area_um2,44226.2
zinnia_vrf,die_area_um2,46088.7
zinnia_vrf,excepted_endpoints,0
zinnia_vrf,exceptions,1
zinnia_vrf,hold_slack_ns,0.011195
zinnia_vrf,period_ns,1
zinnia_vrf,power_mw,86.9174
zinnia_vrf,setup_slack_ns,0.013948
zinnia_vrf,synth_cells,90592
zinnia_vrf,timed_endpoints,73046
zinnia_vrf,wire_length_um,804892
