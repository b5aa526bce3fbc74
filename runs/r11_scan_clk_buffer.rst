Shift insertion and the scan_clk port buffer
============================================

The shift-mode insertion delay kept 17 ps to its 350 ps limit, 16 ps more
than the functional mode. In shift, ``scan_clk`` reaches the same clock mux
and trunk as ``core_clk``, so the difference had to lie between the pins and
the mux. We looked at the pin and buffer placement first. The ``scan_clk``
pin sits 1.1 um east of ``core_clk`` on the south edge, and its port buffer
(BUFx4f, LVT) stands beside the pin, about 1 um from the mux. Neither is far
from the mux. Arrivals from ``report_arrival`` at SS in shift, on the routed
layout of commit 5e5f955 with its SPEF:

==============================  ===========
Pin                             Late (ps)
==============================  ===========
``scan_clk`` port               1.2
port buffer output              19.6
clock mux input B1              19.7
clock mux output                46.6
==============================  ===========

The 16 ps are the buffer's own delay. We then ran the flow with the buffer
left out, as on ``core_clk`` and ``cfg_clk`` (build ``c6``, four threads).
The gate report gave 317.4 ps of shift insertion against 318.7 ps in the
functional mode, but sign-off's electrical check failed on it::

   FAIL  electrical   12 of 13 items passed, 338 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

The check names ``scan_clk``, which is a clock in shift only and an input
held low in the functional mode. The buffer therefore stays. Swapping its cell on the routed layout showed what another cell would
give at the mux output: 49.5 ps with BUFx2 LVT, 47.1 ps with BUFx3 LVT,
43.5 ps with BUFx4f SLVT and 42.5 ps with BUFx6f SLVT. The 3 to 4 ps of an
SLVT buffer did not justify a new layout, so the cell is unchanged and the
shift insertion keeps its 17 ps margin.

The flow change was reverted. Its only lasting result is the comment on the
buffer in ``flow/port_buffers.tcl``.
