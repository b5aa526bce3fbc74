Placement congestion at the channel mouths
==========================================

The first placements of the full netlist (commit b6b38bf) were judged at
global route. The congestion map showed the register read multiplexer in the
middle of the band first, and then the mouths of the channels between the
payload and header macros, where the write bus turns north and the read bus
leaves. The placer had filled the mouths with logic.

=====================================================  ========  ============  ========
Run                                                    Overflow  HPWL (um)     WNS (ps)
=====================================================  ========  ============  ========
first netlist, timing-driven placement                 116       605,558       +26
first netlist, routability-driven (kept)               65        604,596       +33
same, density cap under the headers raised to 70%      684       644,940       +26
newer netlist, no blockages at the mouths              254       591,406       +13
newer netlist, 5.4 um soft blockages at the mouths     134       581,013       +56
newer netlist, 10.8 um soft blockages (kept)           103       584,665       +47
=====================================================  ========  ============  ========

Overflow is in global-route tracks, WNS at SS with ideal clocks. The deeper
soft blockages keep the mouths free for the buses and moved the hot spot off
them. What remains lies in the south middle, where the state and ingress
wires cross east to west near the register-port pins.
