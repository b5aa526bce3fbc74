First routed layout and first full sign-off run
===============================================

The whole flow ran from the RTL to GDS on the committed scripts of commit
ab10e48 with the clock-tree, routing and ECO scripts of commit d753ea6, in
about 13 minutes at 8 threads (``make B=build/int THREADS=8 finish``). The
full sign-off run on that layout took 30 minutes at ``-j 6``.

=====================  =========================================
Stage                  Figures
=====================  =========================================
placement              74 tracks of overflow, setup +54.9 ps with ideal clocks
clock tree             setup +21.4 ps, hold +10.0 ps, 4,280 hold buffers
global route           setup -79.3 ps before repair, +16.3 ps after
detailed route         0 violations, also after the ECO
routed, extracted      setup +29.4 ps, hold +9.1 ps (own extraction)
clock                  insertion 314 ps, skew 57 ps, both modes
gates                  92.7% of flops and 8 of 8 macros gated
=====================  =========================================

Sign-off passed lock, design, bench, coverage, size, placement, macros,
grid, routing, lvs, drc, corners, clocks, sdc, constrained, exceptions and
goals. These failed:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:91418: ERROR: Cannot add cell `\clk_macro_0'
                      because a signal with the same name was already created
   FAIL  parasitics   12 of 57129 loaded nets have no or partial parasitics: clk_macro_0, ...
   FAIL  electrical   port_buffers: 108 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS: -0.003213 ns, u_ingress.lookup_header[21] to
                      g_bank[2].u_bank.u_header_sram.u_macro/wd_in[21]
   FAIL  mutants      control: 65 % (at least 70), 13 of 20 caught
   ERROR record       runs/signoff.csv has no row for rab

The clock-tree script gave each macro clock leaf buffer and its output net
the same name. A Verilog reader refuses that, so rtl, structure, crossings,
equiv, gatesim on the final netlist, power and ir could not run, and the
extraction lost those 12 nets. The nets now have names of their own (commit
75377d0). The setup miss is on a header macro whose clock leaf buffer was
legalized about 65 um from its clock pin, because the upright macro put its
clock pin at the north end of the channel where there are no rows. The
ports had no buffers because the placement stage never inserted them.
