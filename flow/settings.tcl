# Aquila-RAB layout settings by stage, in um unless named otherwise

# Floorplan
# The outline is frozen with the RTL. It was derived from the synthesized area at 52%
# utilization and an aspect of 1.4, on a grid of 0.432 um across and 2.16 um upwards.
set core_width 221.184
set core_height 162.000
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
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_clock_buffer_cell BUFx4f_ASAP7_75t_L

# Macro clock leaves
# Each macro clock pin keeps a spot of two rows on the nearest row for its leaf
# buffer and the delay buffers ahead of it.
set leaf_spot_width 3.0
set leaf_spot_rows 2

# Routing
set signal_layers M2-M7
# The router holds only the trunk nets to the clock layers. Leaf nets, which reach
# register and macro clock pins, take the signal layers.
set clock_layers M6-M7
set routing_adjustment 0.25
