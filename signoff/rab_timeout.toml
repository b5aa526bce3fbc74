# Release 2.1.1: the head timeout's reset value, built from RTL in the footprint of release 2.1, with the limits of
# release 2.1
include = "signoff/rab_power.limits.toml"
design = "timeout/rab_timeout.json"

# The release's build folder and the 2.1 build whose footprint it keeps
[vars]
build = "build/rab_timeout"
start = "build/rab_power"

# The 2.1 RTL with the release's patch, synthesized by the grade's script, is the reference of the equivalence check.
[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Release 2.1.1 drops into the slot of release 2.1: outline, pins, their order and the ports stay. Placement, the
# clock tree and the wiring are its own.
[frozen]
start = "$start/final.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "release 2.1.1 replaces release 2.1 in the same slot of the chip, so the chip's top needs no change"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain steps from one gate branch to another, fine or regional, through a lockup latch, transparent low and clocked by the branch that it leaves, so that shift hold does not rest on the skew between branches; in functional operation the latches feed only scan inputs, which scan enable holds off"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rab_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rab_fast_shift.sdc"]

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
reason = "held while the request or acknowledge is up, and read only behind the synchronized level; neither side's data registers take a reset, so a reset of one domain cannot change them while the other may take them"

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

# Hand-off views of release 2.1.1, committed for chip integration beside those of 2.1 and rebuilt by
# 'make timeout-handoff'
[[rebuilt]]
committed = "handoff/timeout/rab.lef"
built = "$build/handoff/rab.lef"

[[rebuilt]]
committed = "handoff/timeout/rab_*.lib"
built = "$build/handoff/rab_*.lib"

[[rebuilt]]
committed = "handoff/timeout/rab_*.sdc"
built = "$build/handoff/rab_*.sdc"

[[rebuilt]]
committed = "handoff/timeout/rab_pin_order.txt"
built = "$build/handoff/rab_pin_order.txt"

[[rebuilt]]
committed = "handoff/timeout/rab_gate_report.txt"
built = "$build/handoff/rab_gate_report.txt"

[[rebuilt]]
committed = "handoff/timeout/rab_scan_chains.txt"
built = "$build/handoff/rab_scan_chains.txt"
