DRC draws and seed sweep of release 2.1
=======================================

DRC draws
---------

Sign-off's DRC runs the kit's deck on a sample of the die's 391 windows (a
grid of 23 by 17, each 9.80 by 9.78 um), 79 of them in a run, and ``--seed``
draws another sample. On the 2.1 layout (routed DEF ``d7e7e502``, that of
the run of record) ten more draws ran side by side, one core each, as
``signoff run signoff/rab_power.toml -j 1 --only drc --seed N --out
build/signoff/drc_sN`` for seeds 2 to 11, in 48 to 50 minutes each on the
machine that the run of record also used; used memory stayed under half of
the 47 GB. The draw without a seed, which the run of
record makes, is taken from the full sign-off of the same layout on the
working build, whose DEF is the same.

Every draw passed, with no marker in a judged rule. The deck's markers all
lie in the 15 to 18 rules that the kit's own blocks break too (``GATE.S.1``,
``M1.S.2``, ``LIG.S.4-5``, the via rules ``V*.M*.AUX.2`` and others), which
sign-off counts and does not judge:

=======  ==============
Seed     Stock markers
=======  ==============
default          52,694
2                51,361
3                53,544
4                53,459
5                53,323
6                51,274
7                52,892
8                53,372
9                53,227
10               49,828
11               52,804
=======  ==============

The eleven draws held 218 of the 391 windows, and 173 were held by none: 23
of those hold no signal wire, and 150 hold wires, from 1 to 847 segments
(median of the 173: 112).
Each draw favours windows with wires, so new windows came ever more slowly:
46 with the second draw, and 4 to 11 with each of the last seven.

Seed sweep
----------

``make power-seed-sweep`` ran the ``registers``, ``core_reset``,
``cfg_reset`` and ``both_resets`` runs of the 2.0 bench on the 2.1 sources
at seeds 1 to 20, in Verilator and in the simulator, at three threads: 160
of 160 passed (Verilator build 2,296 s). The sources were those of the run of
record (commit c79790d's patch; their RTL files are byte-identical to the
clean checkout's). A first sweep, on the sources of commit dd6b301 (before
the entries were packed and the assertions moved to module level), also
passed 160 of 160. Sign-off's own bench check runs every run at seed 1 in
Verilator.

DRC windows never held
----------------------

The listing below is the output of ``$PYTHON_EXE power/drc_windows.py --def
build/rab_power/final.def --die 225.504 166.32 --columns 23 --rows 17
--draw default=build/signoff/p5_full/drc --draw 2=build/signoff/drc_s2/drc
...`` (seeds 2 to 11). A window is given by its column and row from the
south-west corner and the lower left corner in um, with the count of signal
wire segments that cross it; the windows that no draw held come fewest
wires first. The script fails on a folder without window clips and on a
wrong die size (both seen)::

   seed   windows  new  markers by rule
   default      79   79  GATE.ACTIVE.S.4 1, GATE.S.1 143, LIG.LISD.S.7 168, LIG.S.4-5 4363, M1.S.2 4502, M4.S.3 37, M4.S.4 35, M4.S.5 4120, M5.S.5 1272, NSELECT.W.1 34, PSELECT.W.1 34, V0.S.1 98, V2.M3.AUX.2 4613, V4.M5.AUX.2 10008, V5.M6.AUX.2 16026, V6.M7.AUX.2 7240
   2           79   46  GATE.ACTIVE.S.4 1, GATE.S.1 121, LIG.LISD.S.7 234, LIG.S.4-5 4689, M1.S.2 4825, M4.S.3 31, M4.S.4 29, M4.S.5 3814, M5.S.5 1081, NSELECT.W.1 20, PSELECT.W.1 19, V0.S.1 115, V2.M3.AUX.2 4825, V4.M5.AUX.2 9950, V5.M6.AUX.2 14866, V6.M7.AUX.2 6741
   3           79   25  GATE.ACTIVE.S.4 2, GATE.S.1 44, LIG.LISD.S.7 198, LIG.S.4-5 4453, LIG.SDT.S.8 1, M1.S.2 4640, M4.S.3 32, M4.S.4 30, M4.S.5 4436, M5.S.5 1349, NSELECT.W.1 34, PSELECT.W.1 33, V0.S.1 99, V1.S.4 2, V2.M3.AUX.2 4724, V4.M5.AUX.2 9803, V5.M6.AUX.2 16655, V6.M7.AUX.2 7009
   4           79   16  GATE.ACTIVE.S.4 2, GATE.S.1 110, LIG.LISD.S.7 244, LIG.S.4-5 4265, LIG.SDT.S.8 1, M1.S.2 4416, M4.S.3 50, M4.S.4 44, M4.S.5 4396, M5.S.5 1390, NSELECT.W.1 23, PSELECT.W.1 23, V0.S.1 125, V1.S.4 2, V2.M3.AUX.2 4702, V4.M5.AUX.2 9784, V5.M6.AUX.2 16810, V6.M7.AUX.2 7072
   5           79    9  GATE.ACTIVE.S.4 1, GATE.S.1 132, LIG.LISD.S.7 148, LIG.S.4-5 4459, LIG.SDT.S.8 1, M1.S.2 4666, M4.S.3 40, M4.S.4 36, M4.S.5 4379, M5.S.5 1325, NSELECT.W.1 16, PSELECT.W.1 15, V0.S.1 91, V1.S.4 2, V2.M3.AUX.2 4774, V4.M5.AUX.2 9918, V5.M6.AUX.2 16579, V6.M7.AUX.2 6741
   6           79    8  GATE.ACTIVE.S.4 1, GATE.S.1 55, LIG.LISD.S.7 256, LIG.S.4-5 4449, LIG.SDT.S.8 1, M1.S.2 4635, M4.S.3 35, M4.S.4 33, M4.S.5 3901, M5.S.5 1160, NSELECT.W.1 36, PSELECT.W.1 34, V0.S.1 124, V1.S.4 2, V2.M3.AUX.2 4801, V4.M5.AUX.2 9878, V5.M6.AUX.2 15210, V6.M7.AUX.2 6663
   7           79   11  GATE.ACTIVE.S.4 1, GATE.S.1 99, LIG.LISD.S.7 180, LIG.S.4-5 4405, LIG.SDT.S.8 4, M1.S.2 4536, M4.S.3 43, M4.S.4 37, M4.S.5 4225, M5.S.5 1310, NSELECT.W.1 55, PSELECT.W.1 52, V0.S.1 106, V1.S.4 8, V2.M3.AUX.2 4605, V4.M5.AUX.2 9728, V5.M6.AUX.2 16579, V6.M7.AUX.2 6919
   8           79    4  GATE.ACTIVE.S.4 1, GATE.S.1 77, LIG.LISD.S.7 244, LIG.S.4-5 4446, M1.S.2 4616, M4.S.3 40, M4.S.4 36, M4.S.5 4371, M5.S.5 1273, NSELECT.W.1 39, PSELECT.W.1 37, V0.S.1 123, V2.M3.AUX.2 4700, V4.M5.AUX.2 9866, V5.M6.AUX.2 16402, V6.M7.AUX.2 7101
   9           79    9  GATE.ACTIVE.S.4 1, GATE.S.1 121, LIG.LISD.S.7 156, LIG.S.4-5 4406, LIG.SDT.S.8 3, M1.S.2 4564, M4.S.3 32, M4.S.4 30, M4.S.5 4304, M5.S.5 1318, NSELECT.W.1 4, PSELECT.W.1 4, V0.S.1 93, V1.S.4 6, V2.M3.AUX.2 4654, V4.M5.AUX.2 9917, V5.M6.AUX.2 16623, V6.M7.AUX.2 6991
   10          79    5  GATE.S.1 22, LIG.LISD.S.7 176, LIG.S.4-5 4581, M1.S.2 4720, M4.S.3 32, M4.S.4 30, M4.S.5 3622, M5.S.5 1117, NSELECT.W.1 36, PSELECT.W.1 38, V0.S.1 77, V2.M3.AUX.2 4604, V4.M5.AUX.2 9670, V5.M6.AUX.2 14341, V6.M7.AUX.2 6762
   11          79    6  GATE.ACTIVE.S.4 1, GATE.S.1 44, LIG.LISD.S.7 210, LIG.S.4-5 4594, LIG.SDT.S.8 4, M1.S.2 4740, M4.S.3 35, M4.S.4 31, M4.S.5 4196, M5.S.5 1173, V0.S.1 121, V1.S.4 8, V2.M3.AUX.2 4786, V4.M5.AUX.2 10080, V5.M6.AUX.2 16044, V6.M7.AUX.2 6737
   218 of 391 windows held by 11 draws; 173 never held
   window (column, row: lower left x, y um)   signal wire segments
      0,  8:    0.0,   78.3            0
      0,  9:    0.0,   88.1            0
      0, 11:    0.0,  107.6            0
      0, 12:    0.0,  117.4            0
      0, 13:    0.0,  127.2            0
      0, 14:    0.0,  137.0            0
      0, 15:    0.0,  146.8            0
      0, 16:    0.0,  156.5            0
      1,  2:    9.8,   19.6            0
      1,  9:    9.8,   88.1            0
      1, 10:    9.8,   97.8            0
      1, 11:    9.8,  107.6            0
      1, 12:    9.8,  117.4            0
      1, 13:    9.8,  127.2            0
      1, 15:    9.8,  146.8            0
      1, 16:    9.8,  156.5            0
      2,  2:   19.6,   19.6            0
      2, 13:   19.6,  127.2            0
      2, 15:   19.6,  146.8            0
      2, 16:   19.6,  156.5            0
     21,  2:  205.9,   19.6            0
     21,  3:  205.9,   29.4            0
     21,  4:  205.9,   39.1            0
      0,  2:    0.0,   19.6            1
      0,  3:    0.0,   29.4            1
     19,  2:  186.3,   19.6            1
     19,  3:  186.3,   29.4            1
     21,  1:  205.9,    9.8            1
     22,  2:  215.7,   19.6            1
      1,  3:    9.8,   29.4            2
      2, 12:   19.6,  117.4            2
     20,  2:  196.1,   19.6            2
     20,  3:  196.1,   29.4            2
      2,  3:   19.6,   29.4            3
     19,  0:  186.3,    0.0            3
     22,  0:  215.7,    0.0            4
      3,  0:   29.4,    0.0            7
     19,  1:  186.3,    9.8            10
     21,  0:  205.9,    0.0            10
     18,  4:  176.5,   39.1            11
      2, 10:   19.6,   97.8            14
      1,  0:    9.8,    0.0            18
      0,  4:    0.0,   39.1            21
      2,  9:   19.6,   88.1            22
     18, 16:  176.5,  156.5            23
      7, 16:   68.6,  156.5            26
      8, 16:   78.4,  156.5            29
     20,  4:  196.1,   39.1            30
     19, 16:  186.3,  156.5            34
     22, 16:  215.7,  156.5            34
     14, 16:  137.3,  156.5            35
      7, 15:   68.6,  146.8            38
     20,  1:  196.1,    9.8            38
      7, 14:   68.6,  137.0            41
      8, 14:   78.4,  137.0            41
      6, 16:   58.8,  156.5            42
     18, 15:  176.5,  146.8            42
      8, 15:   78.4,  146.8            45
      8, 13:   78.4,  127.2            48
     17, 16:  166.7,  156.5            49
      7, 13:   68.6,  127.2            51
     22, 14:  215.7,  137.0            53
      2,  1:   19.6,    9.8            57
      5, 16:   49.0,  156.5            57
      0,  1:    0.0,    9.8            61
     19, 15:  186.3,  146.8            62
      7, 12:   68.6,  117.4            63
      2,  8:   19.6,   78.3            64
      1,  4:    9.8,   39.1            66
      6, 14:   58.8,  137.0            67
     13, 16:  127.5,  156.5            70
      3, 16:   29.4,  156.5            71
     12, 16:  117.7,  156.5            71
      6, 13:   58.8,  127.2            75
     18, 14:  176.5,  137.0            84
     15, 16:  147.1,  156.5            94
     19, 14:  186.3,  137.0            97
      6, 10:   58.8,   97.8            98
     11, 16:  107.8,  156.5            98
     12, 15:  117.7,  146.8            98
     13, 15:  127.5,  146.8            98
      6, 11:   58.8,  107.6            103
      6,  9:   58.8,   88.1            106
     18, 13:  176.5,  127.2            109
      5, 15:   49.0,  146.8            112
      9, 16:   88.2,  156.5            112
     21, 16:  205.9,  156.5            114
     18, 12:  176.5,  117.4            118
      5, 14:   49.0,  137.0            125
      5, 13:   49.0,  127.2            128
     12, 13:  117.7,  127.2            131
     12, 14:  117.7,  137.0            133
     20, 16:  196.1,  156.5            135
     13, 14:  127.5,  137.0            137
     21,  5:  205.9,   48.9            149
      5, 10:   49.0,   97.8            150
      1,  1:    9.8,    9.8            151
      7, 10:   68.6,   97.8            151
     11, 15:  107.8,  146.8            151
      5,  9:   49.0,   88.1            152
     17, 14:  166.7,  137.0            152
      3, 13:   29.4,  127.2            154
     12, 11:  117.7,  107.6            161
     13, 13:  127.5,  127.2            161
      9, 15:   88.2,  146.8            162
     21, 14:  205.9,  137.0            167
     19, 12:  186.3,  117.4            168
     21, 11:  205.9,  107.6            168
     18, 11:  176.5,  107.6            171
     12,  9:  117.7,   88.1            172
     21, 13:  205.9,  127.2            172
      8, 11:   78.4,  107.6            175
     12, 10:  117.7,   97.8            178
     11, 14:  107.8,  137.0            179
     11,  9:  107.8,   88.1            182
     21, 10:  205.9,   97.8            183
     11, 10:  107.8,   97.8            184
      4, 16:   39.2,  156.5            190
      8,  9:   78.4,   88.1            199
     13, 12:  127.5,  117.4            199
     18, 10:  176.5,   97.8            199
     13, 11:  127.5,  107.6            200
     15, 15:  147.1,  146.8            200
     17, 13:  166.7,  127.2            203
      5, 11:   49.0,  107.6            217
     10, 10:   98.0,   97.8            218
      8, 10:   78.4,   97.8            220
     16, 16:  156.9,  156.5            220
     17, 10:  166.7,   97.8            220
     18,  9:  176.5,   88.1            223
     19, 11:  186.3,  107.6            224
     10,  9:   98.0,   88.1            226
     18,  0:  176.5,    0.0            236
      3, 12:   29.4,  117.4            237
      9, 14:   88.2,  137.0            237
      4, 10:   39.2,   97.8            239
     13, 10:  127.5,   97.8            240
      4,  9:   39.2,   88.1            243
     10, 16:   98.0,  156.5            245
     13,  9:  127.5,   88.1            257
     19,  9:  186.3,   88.1            261
     15, 14:  147.1,  137.0            262
     11, 11:  107.8,  107.6            274
     19, 10:  186.3,   97.8            275
     20, 14:  196.1,  137.0            286
     14, 11:  137.3,  107.6            302
     16, 15:  156.9,  146.8            306
      4, 14:   39.2,  137.0            307
     16,  9:  156.9,   88.1            310
      3, 10:   29.4,   97.8            313
      4, 13:   39.2,  127.2            315
     15, 13:  147.1,  127.2            320
     20, 12:  196.1,  117.4            324
      0,  5:    0.0,   48.9            347
     10, 13:   98.0,  127.2            378
     21,  8:  205.9,   78.3            398
     17, 12:  166.7,  117.4            401
     10, 11:   98.0,  107.6            403
     14,  9:  137.3,   88.1            403
     16, 14:  156.9,  137.0            414
     16, 11:  156.9,  107.6            459
     20, 10:  196.1,   97.8            492
     20,  8:  196.1,   78.3            506
     19,  8:  186.3,   78.3            528
      9, 10:   88.2,   97.8            537
     11, 12:  107.8,  117.4            548
      9,  9:   88.2,   88.1            587
      3,  8:   29.4,   78.3            641
     15, 11:  147.1,  107.6            652
     18,  8:  176.5,   78.3            688
      9, 12:   88.2,  117.4            726
      3,  2:   29.4,   19.6            832
     20,  5:  196.1,   48.9            847
   never held: 23 without a signal wire, 150 with wires
