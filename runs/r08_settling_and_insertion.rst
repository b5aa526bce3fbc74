Settling logic and the clock insertion delay
============================================

The settling and resynchronization change (commit 88af2c6) added 622 flops,
most of them behind the arbiter gate, whose region grew from 3,490 to 4,106
sinks. Synthesis went from 45,289 to 50,040 cells. The layout of that RTL
passed sign-off's slack, electrical, clocks, routing and placement groups,
but the project's clock target check failed in shift:

.. code-block:: text

   pass  insertion_func        344.0 ps  limit 350 ps
   FAIL  insertion_shift       360.4 ps  limit 350 ps

Tracing the clock paths below each gate showed that the tree builder puts a
root buffer of about 40 ps under every regional gate, and that the branch
balancing overshoots. Each BUFx2 pad adds 30 to 40 ps against a tolerance of
8 ps, and a pad in front of a gate unloads the trunk tap that it shares with
other gates, which made the latest branch itself early, so it was padded and
ended 25 ps late. The gates are now ICGx8DC and drive their first tree level
directly, the seven root buffers are removed after the tree is built, the
balance target is the latest branch as built and is never padded, and the
tolerance is 15 ps, about half a pad.

==================================  ==============  ==============
Figure (routed, SS)                 Before          After
==================================  ==============  ==============
insertion func / shift (ps)         344.0 / 360.4   321.6 / 337.9
skew func / shift (ps)              32.2 / 32.2     44.6 / 44.6
gate to leaf in the banks (ps)      175 to 194      146 to 163
smallest gate enable slack (ps)     90.5            74.0
setup / hold WNS, sign-off (ps)     not run         +19.5 / +8.1
==================================  ==============  ==============

The shift insertion keeps 12 ps to its limit. Its latest sinks are in bank 1,
which started 34 ps early and took one BUFx2 of padding, ending about 7 ps
past the target. The ``scan_clk`` port buffer, which sign-off's electrical
check requires, costs about 18 ps of the shift figure. The gate report and
the clock targets pass on this layout (``runs/gate_report.txt``), as do the
scan shift through all 16 chains and the four-state run.
