name,figure,value
zinnia_vrf,bench_correlations_per_cycle,64
zinnia_vrf,cell_area_um2,13954.4
zinnia_vrf,core_area_um2,44226.2
zinnia_vrf,die_area_um2,46088.7
zinnia_vrf,excepted_endpoints,0
zinnia_vrf,exceptions,2
zinnia_vrf,hold_slack_ns,0.011008
zinnia_vrf,period_ns,1
zinnia_vrf,power_mw,87.0966
zinnia_vrf,setup_slack_ns,0.035739
zinnia_vrf,synth_cells,90664
zinnia_vrf,timed_endpoints,59318
zinnia_vrf,wire_length_um,810678
