Layout runs
===========

Each row is one run of the flow. Setup and hold are the worst slack at the
slow corner in the functional mode, from the flow's own timing unless the
row says sign-off. Overflow is the global route's overflow in tracks after
placement, area is the cell area without macros, placed cells count every
placed instance but fill and taps, and DRC is the router's count after
detailed routing. The record of run r18, the metal-only change of release
1.3, is ``eco/metal1/r18_release_1_3.rst``, beside the change's scripts, and
that of run r19, release 1.4, is ``eco/metal2/r19_release_1_4.rst``; these
changes have no global route of their own, so their overflow is not given.
The records of release 2.0 are r20 (diagnosis on the 1.4 sources), r21 (seed
sweep), r22 (its layouts) and r23 (its release run). Those of release 2.1 are
r24 (the power of 2.0), r25 (its layouts), r26 (DRC draws and seed sweep) and
r27 (its release run); the flow logs of its layouts 2 and 3 were not kept, so
their rows give sign-off's slack and leave out what only the logs held.
Release 2.1.1 has one record, r28 (its layouts and release run); the
placement logs of its layouts 1 to 3 were overwritten by the next layout.

The logs of the runs at commits 88af2c6 and 014faa0 were not kept. Their
overflow, and the area and cell count of 88af2c6, come from rebuilding each
commit from a clean checkout with eight threads. The rebuild of 014faa0 gave
the recorded 59,036 placed cells and 8,338 um2, so it repeated that run. The
depth-2 trial and the run at 5e5f955 share one layout, whose DEF a clean
checkout of commit cb33ab8 rebuilt byte for byte, and their overflow comes
from that run's log.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
     - Record
   * - first placement
     - b6b38bf
     - placement
     - +47.0
     - 0
     - -8.3
     - 103
     -
     - 6,376 (synthesis)
     - 48,580
     - r02
   * - scan and Vt fixes
     - f57b077
     - placement
     - +54.9
     - 0
     - -8.1
     - 74
     -
     -
     - 50,650
     - r03
   * - first routed
     - ab10e48 + d753ea6
     - sign-off
     - -3.2 (sign-off)
     - -3.2
     - +9.8 (sign-off)
     - 74
     - 0
     - 7,921
     - 55,351
     - r04
   * - port buffers, macro leaves
     - 34c8fac
     - sign-off
     - +36.0 (sign-off)
     - 0
     - +9.7 (sign-off, FF)
     - 109
     - 0
     - 7,815
     - 54,684
     - r06
   * - first sign-off pass
     - 34c8fac
     - SIGNOFF PASS
     - +36.0 (sign-off)
     - 0
     - +9.7 (sign-off, FF)
     - 109
     - 0
     - 7,815
     - 54,684
     - r07
   * - settling RTL, first tree
     - 88af2c6
     - route (partial sign-off)
     - sign-off slack passed
     - 0
     - sign-off hold passed
     - 196 (rebuilt)
     - 0
     - 8,342 (rebuilt)
     - 59,141 (rebuilt)
     - r08
   * - tree rebalanced
     - 014faa0
     - SIGNOFF PASS
     - +19.5 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 196 (rebuilt)
     - 0
     - 8,338
     - 59,036
     - r08, r09
   * - WQ_DEPTH 2 trial (work tree)
     - 7e8c3fd + depth 2
     - sign-off, mutants fail
     - +28.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 60
     - 0
     - 7,446
     - 52,480
     - r09
   * - WQ_DEPTH 2
     - 5e5f955
     - SIGNOFF PASS
     - +28.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 60
     - 0
     - 7,446
     - 52,480
     - r10
   * - release 1.0, clean checkout
     - d619ec0
     - SIGNOFF PASS, release bars
     - +28.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 60
     - 0
     - 7,446
     - 52,480
     - r11, r12
   * - ECO 1 on release 1.0 (``OUTSTANDING``)
     - a2ba317
     - sign-off (function and layout)
     - +28.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 (patch nets only)
     - 0
     - 7,448
     - 52,502
     - r13
   * - release 1.1, clean checkout
     - e8bb7d4
     - SIGNOFF PASS, release bars
     - +28.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 (patch nets only)
     - 0
     - 7,448
     - 52,502
     - r13, r14
   * - speed grade at 842 ps, first layout, no spares
     - a6e8440 without the spare stage
     - sign-off timing group
     - +16.2 (sign-off)
     - 0
     - +8.0 (sign-off)
     - not kept
     - 0
     - not kept
     - not kept
     - r15
   * - speed grade with spares
     - a6e8440
     - sign-off (LVS failed: untapped spare spots)
     - +24.1 (sign-off)
     - 0
     - +8.7 (sign-off)
     - not kept
     - 0
     - 7,480
     - 52,721
     - r15, r16
   * - speed grade, spare spots tapped
     - 8582245
     - sign-off, all but the record
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 169
     - 0
     - 7,412
     - 51,878
     - r15, r16
   * - release 1.2, clean checkout
     - d2bac48
     - SIGNOFF PASS, release bars
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 169
     - 0
     - 7,412
     - 51,878
     - r15, r16, r17
   * - release 1.3, metal-only change, working build
     - 6a395a8
     - sign-off, all but the bench of the patch
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 7,412
     - 51,878
     - r18
   * - release 1.3, clean checkout, spares unprotected in the database
     - f3108bf
     - SIGNOFF PASS, release bars
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 7,412
     - 51,878
     - r18
   * - release 1.3, clean checkout
     - c380513
     - SIGNOFF PASS, release bars
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 7,412
     - 51,878
     - r18
   * - release 1.4, fix on the 1.3 layout, working build (earlier routing)
     - d5ed1e8
     - sign-off in parts, all but DRC, power, IR and parasitics passed
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 7,412
     - 51,878
     - r19
   * - release 1.4, working build (last routing)
     - 230748a
     - sign-off parasitics fails on one net; LVS passes
     - +26.5 (flow)
     - 0
     - +7.0 (flow)
     - none
     - 0
     - 7,412
     - 51,878
     - r19
   * - release 1.4, working build (one branch a new pin)
     - 918f441
     - sign-off of the layout checks on a copy of the build: all passed but
       rebuilt (hand-off views not yet rebuilt); DRC alone, seeds 2 to 7
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 7,412
     - 51,878
     - r19
   * - release 1.4, clean checkout
     - 98f7337
     - SIGNOFF PASS, release bars
     - +43.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 7,412
     - 51,878
     - r19
   * - release 2.0 RTL through the grade's stages (trial, four threads)
     - fb752f3 + the 2.0 RTL, uncommitted
     - finish
     - +15.3 (flow)
     - 0
     - +10.1 (flow)
     -
     - 0
     -
     -
     - r22
   * - release 2.0, balanced chains, the grade's spares
     - fb752f3 + the base's flow, uncommitted
     - sign-off slack and electrical; spare report fails (4 spares of a
       1.1-size change beyond 20 um)
     - +16.7 (sign-off)
     - 0
     - +9.8 (sign-off)
     -
     - 0
     -
     -
     - r22
   * - release 2.0, register spare grid at 10 um
     - 8b96c8b
     - full sign-off: all passed but rebuilt and record
     - +23.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 70
     - 0
     - 7,473
     - 52,756
     - r22
   * - release 2.0, clean checkout (one mutant survived)
     - f478aa8
     - SIGNOFF PASS with 29 of 30 mutants; release bars stopped
     - +23.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 70
     - 0
     - 7,473
     - 52,756
     - r23
   * - release 2.0, clean checkout
     - e0559b9
     - SIGNOFF PASS, release bars
     - +23.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 70
     - 0
     - 7,473
     - 52,756
     - r23
   * - 2.1 placement with a configuration gate
     - uncommitted draft of 2b70ea9
     - placement: stitching stopped (a branch of only first stages)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - r25
   * - 2.1 layout 1, trees in one call
     - 2b70ea9
     - finish; 54.04 mW; insertion 363.6/380.4 ps, skew 162.9 ps
     - +15.6
     - 0
     - +10.3
     - 93
     - 0
     - not kept
     - not kept
     - r25
   * - 2.1 layout 2, fine trees first
     - 2b70ea9
     - finish; 55.15 mW; insertion 327.6/344.3 ps, skew 54.4 ps
     - +30.1 (sign-off)
     - 0
     - +9.4 (sign-off)
     - not kept
     - not kept
     - not kept
     - not kept
     - r25
   * - 2.1 layout 3, grant in the enables
     - dd6b301
     - finish; 51.50 mW; shift insertion 351.9 ps
     - +21.2 (sign-off)
     - 0
     - +9.7 (sign-off)
     - not kept
     - not kept
     - not kept
     - not kept
     - r25
   * - 2.1 layout 4, padding by the nearest cell
     - db8fa9b
     - full sign-off: rtl could not read the RTL
     - +15.6 (sign-off)
     - 0
     - +9.6 (sign-off)
     - not kept
     - 0
     - 7,718
     - 53,525
     - r25
   * - 2.1 layout 5, packed entries
     - c79790d
     - full sign-off: all passed but record
     - +20.3 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 127
     - 0
     - 7,694
     - 52,907
     - r25
   * - release 2.1, clean checkout
     - 9a85181
     - SIGNOFF PASS, release bars; 51.50 mW
     - +20.3 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 127
     - 0
     - 7,694
     - 52,907
     - r27
   * - 2.1.1 layout 1, the scripts of 2.1
     - ed53d1d, make rules not yet committed
     - flow; physical sign-off: insertion 354.4 ps in shift
     - +15.0
     - 0
     - +8.8
     - not kept
     - 0
     - not kept
     - not kept
     - r28
   * - 2.1.1 layout 2, six gates at their centroid
     - not committed (all six gates named)
     - flow and gate report
     - +15.1
     - 0
     - +9.7
     - not kept
     - 0
     - not kept
     - not kept
     - r28
   * - 2.1.1 layout 3, arbiter gate at its centroid
     - 6a2a27c
     - physical sign-off, 20 passed
     - +18.8 (sign-off)
     - 0
     - +9.9 (sign-off)
     - not kept
     - 0
     - 7,670
     - 52,996
     - r28
   * - 2.1.1 layout 4, reset value 64
     - e01d2cc
     - flow; spare report failed
     - +21.0
     - 0
     - +4.3
     - 132
     - 0
     - not run
     - not run
     - r28
   * - 2.1.1 layout 5, spare grid at 8 um
     - not committed (8 um grid)
     - flow; spare report failed
     - +15.6
     - 0
     - +10.1
     - 139
     - 0
     - not run
     - not run
     - r28
   * - 2.1.1 layout 6, two OA21 a cluster
     - 44162b7
     - physical sign-off, 23 passed; 51.71 mW
     - +19.0 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 117
     - 0
     - 7,747
     - 53,875
     - r28
