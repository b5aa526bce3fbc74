# Layout settings of the 1.1875 GHz speed grade, read after those of release 1.0 (flow/settings.tcl), in um
# unless named otherwise. The outline, macro row, grid and pins stay those of 1.0; the pins are drawn from the
# routed layout of release 1.1 (fast/rab_fast_pins.txt).

# Pins of release 1.1
set pin_file fast/rab_fast_pins.txt

# Spare spots in the channel slots, in rows of 0.27 um
set spare_spot_width 4.32
set spare_spot_rows 4
set spare_spot_rows_below_top 4
