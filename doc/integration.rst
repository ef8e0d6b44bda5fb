Arklow-MDET integration notes
=============================

Arklow-MDET is delivered as one hardened block, ``arklow_mdet``, for the uplink
baseband SoC's top level. This page is what the top needs to place, connect, time
and power it. The ports, registers and resets are in the *Arklow-MDET interface*,
and the design in the *Arklow-MDET specification*.

Views
-----

``make views`` builds every view from a clean checkout into ``build/arklow_mdet/``.

======================  ==========================================================
File                    Contents
======================  ==========================================================
``final.gds``           layout, with the kit's cells merged and the ten register
                        files as empty cells named after their masters
``final.lef``           abstract: outline, pins and obstructions over every layer
                        that the block occupies
``final.v``             netlist after scan, clock tree, routing and ECO, without
                        fill and tap cells
``final.spef``          extracted parasitics (the kit has one set of rules)
``final.sdc``           the functional constraints as the flow last read them
``arklow_mdet_SS.lib``  timing view at SS, 0.63 V, 100 C
``arklow_mdet_FF.lib``  timing view at FF
======================  ==========================================================

Each timing view is written in a session with only its own corner loaded. With
both loaded, the fast view would take the slow corner's clock-to-output and hide
hold misses at the top. The register files have only a typical timing view, so
every figure that passes through them is an estimate.

Outline and pins
----------------

The die is 233.685 x 155.790 um, a 3:2 rectangle sized at 54% starting utilization
for the frozen netlist, with the core about 2.2 um inside it. The outline is meant to be
fixed from here on. Inputs from the channel estimator are on the west edge, the
output stream on the east, the register ring with ``ring_clk`` and ``ring_rst_n``
on the north, and ``core_clk`` and the scan ports on the south. Edge pins are on
M4 (east and west) and M5 (north and south).

The process and thermal monitor's keep-out is 15 x 15 um at 40% of the width and
60% of the height (85.974 to 100.974 um in both axes). The block leaves it free of
cells and of M1 to M4 wires, so the top may route M5 and above over it.

Supplies
--------

``VDD`` and ``VSS`` are the M8 and M9 straps, 1.6 um wide on a 20 um pitch, the
two nets alternating. M7 carries supply straps too (0.544 um on a 10.8 um pitch),
so a route over the block on M7 must keep to the tracks between them. Sign-off feeds them from bumps on a 40 um pitch for each
rail, each bump a 16 um pad over one M9 strap of its rail (``scripts/bump_sources.tcl``
writes the points). The top's own drop on its bumps and package adds to the
block's. The specification's IR-drop limit of 3% a rail is shared between the two
levels.

Clocks and timing
-----------------

``core_clk`` (941 ps) and ``ring_clk`` (8 ns) are asynchronous to each other. The
port budgets count from the mean clock arrival at the block's registers, which is
about 418 ps after the ``core_clk`` pin at SS in the routed block (the flow's STA
of run ``2026-12-21-fourth-signoff``; sign-off's ``clocks`` check reports 388 ps on
the same database), so the top's
tree must arrive at the pin that much ahead of its own registers to meet the
380 ps input and 420 ps output budgets. In ``shift`` (200 MHz) ``scan_en`` is 1 and
the nine chains run from ``scan_in[8:0]`` to ``scan_out[8:0]``, eight on
``core_clk`` and one on ``ring_clk``. Every chain stage inverts (ASAP7's scan flop
has only an inverted output), so a chain of odd length inverts its pattern.

Each anchor's filter is in its bank 250 cycles after the estimate's last beat, and
each subcarrier's output leaves 1,792 cycles after its last sample beat. Both
figures are final since RTL freeze.

Hold inside the block is repaired to the SDC with little to spare at FF (3.5 ps
after the ECO in run ``2026-12-21-fourth-signoff``). Flat timing at the top usually reads a block's
internal hold a few picoseconds worse than the block alone, so the top should time
hold flat through the block's netlist and SPEF rather than rely on the Liberty
view's margins.
