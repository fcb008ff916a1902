name,figure,value
zinnia_vrf,bench_correlations_per_cycle,64
zinnia_vrf,cell_area_um2,13901.5
zinnia_vrf,core_area_um2,44226.2
zinnia_vrf,die_area_um2,46088.7
zinnia_vrf,excepted_endpoints,0
zinnia_vrf,exceptions,1
zinnia_vrf,hold_slack_ns,0.010121
zinnia_vrf,period_ns,1
zinnia_vrf,power_mw,87.0324
zinnia_vrf,setup_slack_ns,0.024125
zinnia_vrf,synth_cells,90162
zinnia_vrf,timed_endpoints,73076
zinnia_vrf,wire_length_um,805911
