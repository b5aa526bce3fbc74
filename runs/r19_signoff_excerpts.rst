Run r19: sign-off excerpts of release 1.4
=========================================

Excerpts of the release run of release 1.4 (commit 98f7337, clean
checkout, eight threads). The run record, with the map, the spares, the
nets, the masks and the DRC windows, is ``eco/metal2/r19_release_1_4.rst``.

``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, the sign-off lines::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  design       14 of 14 items passed, 219 s
   PASS  crossings    5 of 5 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 248 s
   PASS  electrical   13 of 13 items passed, 249 s
   PASS  slack        39 of 39 items passed, 253 s
   PASS  corners      11 of 11 items passed, 255 s
   PASS  frozen       12 of 12 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  routing      5 of 5 items passed, 650 s
   PASS  bench        17 of 17 items passed, 683 s
   PASS  rtl          7 of 7 items passed, 733 s
   PASS  coverage     3 of 3 items passed, 764 s
   PASS  macros       11 of 11 items passed, 856 s
   PASS  power        5 of 5 items passed, 870 s
   PASS  ir           2 of 2 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1135 s
   PASS  constrained  19 of 19 items passed, 1136 s
   PASS  clocks       13 of 13 items passed, 1136 s
   PASS  sdc          22 of 22 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  equiv        6 of 6 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1429 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_metal2: 30 passed; not applicable: antenna, levels, faults, record

The frozen check against the routed DEF of 1.3 (from the ``--release`` run
on the same build, which empties the first run's report folder)::

   base_layers  pass  0 changes
   clock_tree   pass  0 changes
   pins         pass  0 changes
   pin_order    pass  0 changes
   outline      pass  0 changes
   ports        pass  0 changes
   layer/M5     pass  0 changes
   layer/M6     pass  0 changes
   layer/M7     pass  0 changes
   layer/V4     pass  0 changes
   layer/V5     pass  0 changes
   layer/V6     pass  0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40

The project's change report on the same build (``make metal2-change``, in
the first run)::

   masks changed: 7 (V1, M1, V2, M2, V3, M3, M4)
   
   changed paths: 768, in 8 squares of 10 um
     x  70- 80 um, y   0- 10 um: 52 paths, 0 of 52 paths inside sampled windows -
     x  70- 80 um, y  10- 20 um: 13 paths, 0 of 13 paths inside sampled windows -
     x  80- 90 um, y   0- 10 um: 320 paths, 0 of 320 paths inside sampled windows -
     x  80- 90 um, y  10- 20 um: 64 paths, 0 of 64 paths inside sampled windows -
     x  80- 90 um, y  20- 30 um: 20 paths, 4 of 20 paths inside sampled windows window11
     x  80- 90 um, y  30- 40 um: 3 paths, 3 of 3 paths inside sampled windows window11
     x  90-100 um, y   0- 10 um: 50 paths, 0 of 50 paths inside sampled windows -
     x 100-110 um, y   0- 10 um: 246 paths, 0 of 246 paths inside sampled windows -
   paths inside the sign-off DRC sample (79 windows): 7 of 768

The trace of the final cones (``make metal2-trace``, in the first run)::

   trace: 77 registers, 0 distinct reset pins, 0 in cones

``signoff run signoff/rab_metal2.toml -j 8 --release`` on the same build::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rab_metal2: 31 passed; not applicable: antenna, levels, faults
