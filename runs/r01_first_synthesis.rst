First synthesis at full size
============================

The first complete RTL was synthesized at the slow corner with RVT, LVT and
SLVT cells at ``WQ_DEPTH`` = 3 (commit 4847eea, ``make synth``). The plan had
estimated 31,000 cells and 10,650 flops.

=================  ========  ============
Figure             Plan      Synthesis
=================  ========  ============
cells              31,000    45,289
flops              10,650    9,452
cell area (um2)    5,000     6,360
macro area (um2)   12,577    12,384
SLVT share                   2.6%
=================  ========  ============

The state unit and the banks came out close to their estimates in flops but
larger in logic, and the cross-boundary optimization moved about 9,000 cells
of glue logic into the top. Placement adds taps, repair buffers and the
scan-enable tree, so the placed count already reaches 48,580 to 50,650
cells before the clock tree and hold repair (runs r02 and r03). That is
within about 3% of the customer's 50,000, so ``WQ_DEPTH`` stays at the
planned 3 and the size estimate in the plan was corrected to the synthesized
figure. Depths 2 and 4 are measured for throughput and latency in the depth
study.

The synthesis estimate missed the clock by 92 ps on the synchronized core
reset into ``ig_xoff``, whose 470 ps output budget shares the cycle with a
reset tree of about 9,000 loads. Placement with ideal clocks met the period
with +57.7 ps, so no RTL change was made at this point; the path is watched
after the clock tree.
