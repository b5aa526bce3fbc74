Run r18: sign-off excerpts of release 1.3
=========================================

Excerpts of the release run of release 1.3 (commit c380513, clean
checkout, eight threads). The run record, with the spares, nets, masks and
DRC windows, is ``eco/metal1/r18_release_1_3.rst``.

``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, the sign-off lines::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  frozen       12 of 12 items passed, 209 s
   PASS  crossings    5 of 5 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  slack        39 of 39 items passed, 250 s
   PASS  corners      11 of 11 items passed, 252 s
   PASS  placement    4 of 4 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  routing      5 of 5 items passed, 792 s
   PASS  coverage     3 of 3 items passed, 882 s
   PASS  bench        17 of 17 items passed, 923 s
   PASS  macros       11 of 11 items passed, 946 s
   PASS  power        5 of 5 items passed, 952 s
   PASS  rtl          7 of 7 items passed, 974 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  constrained  19 of 19 items passed, 1128 s
   PASS  exceptions   3 of 3 items passed, 1128 s
   PASS  clocks       13 of 13 items passed, 1128 s
   PASS  sdc          22 of 22 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1247 s
   PASS  mutants      2 of 2 items passed, 1326 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_metal1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check against the grade's routed DEF::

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
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47

The project's change report on the same build (``make metal1-change``)::

   masks changed: 7 (V1, M1, V2, M2, V3, M3, M4)
   
   changed paths: 710, in 10 squares of 10 um
     x  50- 60 um, y  10- 20 um: 13 paths, 12 of 13 paths inside sampled windows window41
     x  60- 70 um, y  10- 20 um: 30 paths, 27 of 30 paths inside sampled windows window41
     x  60- 70 um, y  20- 30 um: 13 paths, 0 of 13 paths inside sampled windows -
     x  70- 80 um, y   0- 10 um: 34 paths, 0 of 34 paths inside sampled windows -
     x  70- 80 um, y  10- 20 um: 91 paths, 0 of 91 paths inside sampled windows -
     x  80- 90 um, y   0- 10 um: 138 paths, 0 of 138 paths inside sampled windows -
     x  80- 90 um, y  10- 20 um: 167 paths, 0 of 167 paths inside sampled windows -
     x  80- 90 um, y  20- 30 um: 68 paths, 0 of 68 paths inside sampled windows -
     x  90-100 um, y   0- 10 um: 144 paths, 0 of 144 paths inside sampled windows -
     x 100-110 um, y   0- 10 um: 12 paths, 0 of 12 paths inside sampled windows -
   paths inside the sign-off DRC sample (79 windows): 39 of 710

``signoff run signoff/rab_metal1.toml -j 8 --release`` on the same build::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rab_metal1: 31 passed; not applicable: antenna, levels, faults
