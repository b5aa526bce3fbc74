# Aquila-RAB layout settings by stage, in um unless named otherwise

# Floorplan
set core_utilization 0.52
set core_aspect 1.4
set core_margin 2.16
set macro_channel 10.0
set macro_halo 2.0
set channel_max_density 40
set mouth_depth 10.8
set min_row_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chain_count 16
set cfg_scan_chain 15
set scan_pin_pitch 0.432

# Placement
set place_density 0.60

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
