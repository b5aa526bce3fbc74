# Aquila-RAB egress cell reassembly buffer, release 2.2: the 1.25 GHz grade of
# the second base, with the function, power bound and footprint of release 2.1.
# The specification's limits are the grade's at 800 ps. Corners are the kit's
# SS (0.63 V, 100 C), TT and FF.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Static IR drop is taken with these macro powers.
[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram7_256x32 = 1.5 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress cells in, XOFF out (west, core_clk)
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

# Egress cells out, credit in (east, core_clk)
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]

# Register port (south, cfg_clk)
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Egress throughput on the 32-source spray workload, in cells per 1000 cycles
[[goal]]
figure = "bench_egress_permille"
min = 920

# Cut-through latency in core_clk cycles, pins to pins
[[goal]]
figure = "bench_cut_through_cycles"
max = 12

# Outline at RTL freeze: the synthesized cells and macros (6,037 and 12,577 um2)
# at 52% starting utilization give a core of 221.2 by 162.0 um, aspect 1.37, and
# with a 2.16 um margin a die of 225.5 by 166.3 um (37,506 um2).
[[goal]]
figure = "die_area_um2"
min = 36750
max = 37700

# Power on the spray workload at TT, with the stated macro powers: the bound of
# release 2.1
[[goal]]
figure = "power_mw"
max = 55.0
