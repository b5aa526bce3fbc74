Scan chain ends, cfg chain index and flop threshold voltage
===========================================================

Three faults showed up in the first placed design (commit b6b38bf). The
cfg_clk chain moved between chain indices from run to run, so the functional
SDC could not time its ``test_so`` pin on cfg_clk, and the crossing check
found cfg registers feeding a port timed on core_clk. Timing-driven
placement and repair had resized 8,628 of 9,448 scan flops from LVT to RVT
and SLVT, against the plan. The ``test_si`` and ``test_so`` pins had been
placed before the chains existed, so their wires ran up to 223 um.

The stitcher now gives the cfg_clk region chain 15 and numbers the core
chains 0 to 14 from west to east, each running north up one half of its
strip and back south, and the scan pins are placed under the chain ends. The
RVT and SLVT scan flops are barred from resizing in every stage (commit
f57b077).

=============================================  ============  ============
Figure                                         Before        After
=============================================  ============  ============
setup WNS, SS, ideal clocks (ps)               +57.7         +54.9
hold WNS before the tree (ps)                  -7.5          -8.1
scan flops not LVT                             8,628         0
cfg_clk chain index                            varies        15
scan port wiring, total and longest (um)       3,277 / 223   1,229 / 163.5
global-route overflow (tracks)                 63            74
=============================================  ============  ============

The overflow rose slightly, with the hot spot in the south middle. Whether
the new chain order or the changed placement causes it was not separated.
