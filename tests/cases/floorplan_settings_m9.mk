# signals allowed up to M9 and a denser core, both against the floorplan targets
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 0.714
export TILE_CHANNEL_WIDTH = 25
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = 16
