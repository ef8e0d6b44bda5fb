Trial: the scan outputs' registers among the port registers
===========================================================

The eleventh sign-off run failed sign-off's port-skew check in ``func`` on
``u_axis_in.rx_beat[0]``, the last flop of scan chain 0, clocked 66.9 ps after the
mean at SS against 47.05. ``scan_out[0]`` to ``scan_out[7]`` are timed against
``core_clk`` in ``func``, so sign-off counts the chains' last flops as port
registers (303), while the flow's tree balancing and the ECO's port-clock round
took only the registers on ``s_axis_*`` and ``m_axis_*`` paths (295).

The flow now names the port registers of ``core_clk`` once, in
``flow/lib/clocks.tcl``, with the eight ``core_clk`` scan outputs among the
outputs, and the clock-tree stage, the global-route and parasitics reports, the
ECO's port-clock round and ``make tree-figures`` use that list. ``scan_out[8]``
belongs to the ring chain and stays out. No stage before the clock tree reads the
file, so the change starts at the clock tree.

How it ran
----------

The clock-tree and global-route stages ran with ``THREADS=8`` on a copy of the
eleventh run's build folder, from its scanned database, which this change does
not touch. Detailed routing, the ECO and sign-off were not run.

=============  ==========================================  ==========================================
Stage          Eleventh run (295 port registers)           This trial (303 port registers)
=============  ==========================================  ==========================================
clock tree     +10.01 ps setup, +8.82 ps hold,             +10.16 ps setup, +7.35 ps hold,
               3,811 hold buffers                          3,896 hold buffers; 303 port registers
                                                           within +12.1 ps at SS and +12.7 at FF
global route   +10.04 ps setup, +8.70 ps hold, no          +10.14 ps setup, +7.65 ps hold, no
               overflow, 4,099 hold buffers                overflow, 4,174 hold buffers; 303 within
                                                           +15.8 ps at SS and +15.3 at FF
=============  ==========================================  ==========================================

The tree thread count differs from the eleventh run's 12, so the two columns are
not from one build. The routed spread of the data-port registers grew by about
7 ps from global route to the final database in the tenth run, which leaves the
window's 47.05 ps with room. That was not measured here.

Not run
-------

Detailed routing, the ECO, the views and sign-off were not run with this change.
The committed views are the eleventh run's, from the flow before it, so a ``make
signoff`` at this commit builds another clock tree, and its ``rebuilt`` check will
hold the new views against the committed ones until they are renewed.
