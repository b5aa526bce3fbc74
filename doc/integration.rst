Aquila-RAB integration notes
============================

The chip instantiates four copies of ``rab``, one per 200G egress port. Each
is a hard block with its own clock trunk and power grid. This note lists
what chip integration receives and what it must provide. The behaviour at
the ports is in the interface specification.

Hand-off views
--------------

``make finish`` writes every view into ``build/rab``:

=======================  ==========================================================
File                     Content
=======================  ==========================================================
``final.gds``            layout, with the macros as abstracts of the kit's SRAMs
``final.def``            routed design
``final.odb``            routed database
``final.v``              routed netlist, scan chains stitched
``final.spef``           parasitics from the kit's single set of extraction rules
``final.lef``            abstract for placement at the chip level
``final_ss.lib`` etc.    timing views at SS, TT and FF, one corner per session
``final.sdc``            constraints as written by the flow
``pin_order.txt``        pin order along each edge, written by the flow
``scan_chains.txt``      scan chains, in shift order, with their ports
=======================  ==========================================================

The constraints for each mode are ``constraints/rab_func.sdc`` and
``constraints/rab_shift.sdc``. They count port delays from the mean clock
arrival at the block's registers, so the chip's budgets must be given at
the block's clock pins in the same way.

Pins
----

Ingress pins (``ig_valid``, ``ig_hdr``, ``ig_data``) are on the west edge in
the cell synchronizer's order, rising from south to north, with ``ig_xoff``
below them. Egress pins are on the east edge in the same order, so that the
egress bus of one copy can run straight to the traffic manager. The register
port, clocks, resets and scan pins are on the south edge, with ``core_clk``
in the middle. Each ``test_si[i]`` and ``test_so[i]`` pin sits under the end
of its own chain. Signals use M1 to M7. The supply pins are the M7 straps.

Clocks and resets
-----------------

``core_clk`` must reach the block at 1.0625 GHz with the chip's uncertainty
within 28 ps for setup and 8 ps for hold. The block's own insertion delay is
at most 350 ps and its skew at most 80 ps, macro clock pins included, so
the chip tree balances to the block's clock pin. ``cfg_clk`` is asynchronous
to ``core_clk``. In scan shift ``scan_clk`` clocks every register through
the block's own muxes, selected by ``test_mode``.

``core_rst_n`` and ``cfg_rst_n`` may be asserted at any time and must stay
low for at least 32 ``core_clk`` and 8 ``cfg_clk`` cycles, with the clocks
running when they are released. Either can be applied alone.

Scan
----

The block has 16 scan chains. Chains 0 to 14 hold the ``core_clk`` registers,
each within one clock region, numbered from west to east. Chain 15 holds the
``cfg_clk`` registers, and its ``test_so[15]`` is timed on ``cfg_clk`` in the
functional mode. The scan flops have only an inverting output, so every
stage inverts the shifted bit; ``scan_chains.txt`` gives each chain's length
and order. The reset synchronizers are not on any chain.

Power
-----

The static IR drop limit of 2% per rail is the block's own share. The chip
grid's drop to the block's M7 straps adds to it, so the chip budget must
leave room for the block's part. The block was analysed with 5 mW per
payload macro and 1.5 mW per header macro.
