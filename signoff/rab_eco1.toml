# Release 1.1: the OUTSTANDING register as an ECO on the routed database of release 1.0
include = "signoff/rab_eco1.limits.toml"
design = "eco/rab_eco1.json"

# The ECO's build folder and the release 1.0 build that it starts from
[vars]
build = "build/rab_eco1"
start = "build/rab"

# The patched RTL is synthesized again, and that netlist is the reference of the equivalence check.
[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Placement, clock tree, pins and outline of release 1.0 stay as they were
[frozen]
start = "$start/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "release 1.1 patches the signed-off routed database of release 1.0, so only the patch's cells and nets may differ"

# The patch's planned size: 22 cells on 22 new nets, which rewire 32 nets of the start (12 address bits,
# write, request, acknowledge, reset, 8 count bits and the 8 old read-data inputs). Nothing else moves.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "nets_rerouted"
max = 54

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rab_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rab_shift.sdc"]

# Port drivers, loads and budgets beyond the specification's
# The scan ports have the tester's budget in shift, and every functional port takes it there too. In functional
# operation test_so has the budget of the egress outputs.
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "test_so*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAM macros, simulated by the project's models because the kit's OR a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

# Register port handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_if.core_request*", "u_regs.acknowledge*", "u_core_reset_sync.second_stage*"]
gated_by = ["u_core_reset_sync.second_stage*", "u_cfg_reset_sync.second_stage*"]
modes = ["func"]
reason = "request and acknowledge levels of the four-phase handshake, and the core reset seen by the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_if.hold_write*", "u_cfg_if.hold_address*", "u_cfg_if.hold_data*", "u_regs.read_data*"]
modes = ["func"]
reason = "held while the request or acknowledge is up, and read only behind the synchronized level"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer of each clock"

# Scan
[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan, so the functional comparison holds scan enable low and leaves the scan outputs out"

# Hand-off views, committed for chip integration and rebuilt by 'make handoff'
[[rebuilt]]
committed = "handoff/rab.lef"
built = "$build/handoff/rab.lef"

[[rebuilt]]
committed = "handoff/rab_*.lib"
built = "$build/handoff/rab_*.lib"

[[rebuilt]]
committed = "handoff/rab_*.sdc"
built = "$build/handoff/rab_*.sdc"

[[rebuilt]]
committed = "handoff/rab_pin_order.txt"
built = "$build/handoff/rab_pin_order.txt"
