Arklow-MDET integration notes
=============================

Arklow-MDET is delivered as one hardened block, ``arklow_mdet``, for the uplink
baseband SoC, which carries twelve copies of it, three on each 100 MHz carrier.
This page is what the top level needs to place, connect, clock, time and power
those copies. What is seen at the ports and registers is in the *Arklow-MDET
interface*, and the design in the *Arklow-MDET specification*. In every copy each
anchor's filter is in its bank 250 cycles after the estimate's last beat, and each
subcarrier's output leaves 1,792 cycles after its last sample beat. Both figures
are final since RTL freeze.

Every figure here names the run that produced it. Runs are named as in the run
table. The present database of the main line is that of run
``2026-12-24-twelfth-signoff``, and the committed hand-off views were written from
it. It gave SIGNOFF PASS at commit ``7329987`` but is not a release. Its RTL is
that of run ``2026-12-23-eleventh-signoff``, whose register answer status changes
only with an access. Its clock tree and ECO balance every port register that
sign-off counts, the first and last flop of each scan chain among them. The tables
below are this run's and go with the views of the main line.

The latest release is 1.1 (run ``release-1.1``), which rebuilt the database of run
``2026-12-22-eighth-signoff`` byte for byte, so the figures that name the eighth
run hold for release 1.1. Release 1.1 has the RTL of release 1.0 (run
``release-1.0``, a byte-for-byte rebuild of run ``2026-12-21-sixth-signoff``),
with synthesis keeping four more flops, placed and routed again, and an ECO that
leaves 6.0 ps of hold at FF (1.1 ps in release 1.0). The pins, clock arrivals and
port budgets of both releases differ from the tables below. Release 1.1's tables
are in the views at tag ``v1.1`` (commit ``eb2cbf6``), and these notes at that tag
give them from the eighth run. Release 1.0's are in the views at tag ``v1.0``
(commit ``636d2e6``). A top that uses a release must take its tables from there.
Figures that name an earlier run were not measured again on the twelfth run's
database, such as the grid's construction and the ring ports' arcs (sixth run) and
the views' on-chip variation (fourth run). Figures that pass through the register
files rest on their typical-only timing view and are estimates.

Outline and pins
----------------

The die is 233.685 x 155.790 um (36,406 um2), a 3:2 rectangle fixed at RTL freeze,
with the core 2.16 um inside it on every side. The abstract
(``views/arklow_mdet.lef``) obstructs the whole outline on every layer from M1 to
M9 and on the threshold-voltage layers, but for the monitor's keep-out on M1 to M4
and those layers (see below). The top can therefore place nothing else inside a
copy and route nothing across one, and every connection reaches a pin from
outside the outline.

Pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east edges and on
M5 on the north and south edges. Every pin sits on a track of its layer as the kit
lays them out (pitch 0.048 um, first track 0.012 um from the origin). Positions
below are measured along the edge from the block's south-west corner, as the
abstract of run ``2026-12-24-twelfth-signoff`` has them. The abstract is byte for
byte the eleventh run's. The budgets are those of the functional mode unless the
table says otherwise. Every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_L`` in the block's SDC, and the outputs carry the loads in the
table. These are the conditions under which the block was closed, and the top's
own drivers and loads take their place.

=================  =====  =====  ====  ================  ==========  ==========================  ======
Ports              Edge   Layer  Pins  Place (um)        Clock       Budget                      Load
=================  =====  =====  ====  ================  ==========  ==========================  ======
``s_axis_est_*``   west   M4     51    y 31.2 to 39.0    core_clk    input 380 ps
``s_axis_rx_*``    west   M4     50    y 31.4 to 40.8    core_clk    input 380 ps
``rst_n``          west   M4     1     y 43.7            none        at most 941 ps
``m_axis_eq_*``    east   M4     194   y 37.5 to 124.2   core_clk    output 420 ps               12 fF
``ring_in_*``      north  M5     9     x 184.4 to 191.3  ring_clk    input 4 ns
``ring_out_*``     north  M5     9     x 186.3 to 195.6  ring_clk    output 4 ns                 8 fF
``ring_clk``       north  M5     1     x 193.8
``ring_rst_n``     north  M5     1     x 175.9           none        at most 8 ns
``core_clk``       south  M5     1     x 20.0
``scan_en``        south  M5     1     x 11.9            static      0 in func, 1 in shift
``scan_in[8:0]``   south  M5     9     x 12.0 to 12.8    shift       input 1.5 ns in shift
``scan_out[8:0]``  south  M5     9     x 11.5 to 34.1,   shift       output 1.5 ns in shift,     8 fF
                                       and 153.7                     420 ps in func
=================  =====  =====  ====  ================  ==========  ==========================  ======

That is 102 pins on the west edge, 194 on the east, 20 on the north and 20 on the
south. The scan pins lie near the south-west corner, within x 11.5 to 34.1 um,
except ``scan_out[5]`` at x 153.7 um, about two thirds of the way along the south
edge. Every budget is counted from the block's mean register clock arrival, and
its minimum is 0 in every case. An input budget of 380 ps means that the data may
reach the pin up to 380 ps after the clock edge at that mean arrival. An output
budget of 420 ps means that the top needs the data 420 ps before the next edge.
The 380 ps input budget assumes that the channel estimator abuts the west edge,
and the 420 ps output budget that the demapper is one block away to the east. The
scan budgets of chains 0 to 7 count from ``core_clk`` and those of chain 8 from
``ring_clk``. In ``shift`` the functional ports keep their functional budgets.

The resets, and the scan inputs in ``func``, are bounded by ``set_max_delay
-ignore_clock_latency`` to one period of the domain that each enters (941 ps, or
8 ns for ``ring_rst_n``) without a hold check. Each reset only feeds its own
two-flop synchronizer, and in ``func`` a scan input only reaches multiplexer
inputs that ``scan_en`` deselects. Nothing samples the scan outputs in ``func``,
and they get the functional outputs' 420 ps so that no port is left unconstrained.

Clocks and resets
-----------------

``core_clk`` (941 ps) drives the whole datapath and the ten register files, and
``ring_clk`` (8 ns) the ring node alone. Both enter as plain pins and are
distributed inside the block. The port budgets count from the mean clock arrival
at the block's registers, so the top must know that arrival at each corner:

=======  ==========================  ==========================  ============================
Corner   Mean arrival at the         Reference register in       Insertion in the Liberty
         registers after             ``func``, early and late    view, earliest to latest
         ``core_clk``
=======  ==========================  ==========================  ============================
SS       405.6 ps                    374.3 and 436.8 ps          356.8 to 467.6 ps
TT       307.5 ps                    no TT view                  no TT view
FF       252.4 ps                    233.8 and 271.0 ps          224.4 to 314.2 ps
=======  ==========================  ==========================  ============================

The figures are from run ``2026-12-24-twelfth-signoff``. The means at SS and FF
are those of ``make tree-figures`` on the final database, and the mean at TT is
sign-off's. Sign-off's means at SS and FF agree with those to 0.1 ps. The
reference register is the one whose arrival sign-off finds nearest the mean. Its
arrivals are those written into the functional SDC views, with the block's 5%
derates, and their midpoint equals the mean at SS and FF. The insertion is the
rising edge's ``min_clock_tree_path`` and ``max_clock_tree_path`` of the Liberty
views, in nominal delays. It spans every register and register file, the gated
ones included, so neither end is the mean. In ``shift`` the clock gates are open
and the reference register changes, to 382.3 and 436.1 ps at SS and 239.9 and
277.0 ps at FF.

The clock tree puts the port registers of each edge on groups of their own, so
those of ``core_clk`` are clocked at most 32.6 ps (SS), 29.3 ps (TT) and 26.9 ps
(FF) from the mean in run ``2026-12-24-twelfth-signoff``, against sign-off's limit
of 47.05 ps, with no ECO on the clock. The furthest is the register of
``m_axis_eq_tdata[8]``, late. Sign-off counts 303 port registers in ``func`` and
311 in ``shift``, where the first flop of each chain joins them. ``make
tree-figures`` counts the 311 and read 32.7 ps at SS and 26.9 ps at FF before the
ECO and 32.6 and 26.9 ps after it. The clock-pin slew is 23.9 ps at TT. The block
was closed with ``core_clk`` driven by a ``BUFx4_ASAP7_75t_L`` from an ideal edge,
so the top should deliver an edge at least as sharp. The clock pins load the top
with 10.0 fF (``core_clk``) and 4.2 fF (``ring_clk``) at SS in the Liberty views
of run ``2026-12-24-twelfth-signoff`` (9.5 and 3.6 fF in the early views).

``ring_clk`` is asynchronous to ``core_clk``. Its reference register is clocked
62.6 and 75.5 ps after the pin at SS and 38.3 and 45.6 ps at FF, and the Liberty
views give an insertion of 54.1 to 60.6 ps at SS and 34.3 to 38.7 ps at FF (run
``2026-12-24-twelfth-signoff``). No port of the block is timed against both
clocks, and every crossing between them is inside the block. A register access
crosses by a handshake. The ring node holds the request words steady and toggles a
request bit, which the core samples through a two-flop synchronizer
(``sync_2ff``), and the core answers the same way with its own toggle and held
answer words. The block's SDC bounds every path between the clocks to one core
period with ``set_max_delay -ignore_clock_latency`` and drops their hold checks. A
top that times the block flat must keep these exceptions, which the SDC views
carry.

Resets
~~~~~~

Each domain has its own active-low reset. It needs no timing relation to its clock
at the top, because the block synchronizes it by two flops and uses it
synchronously, and it acts from the third edge of its own clock. At power-up,
``rst_n`` is released only after ``ring_rst_n`` has been sampled low by three
``ring_clk`` edges. Until its reset acts, the ring node runs on its power-up state
and can hand the core a request made of that state, and this order makes the
request meet a core in reset. A core out of reset would make it, for example as a
``CTRL`` write that clears the enable, after which every first RB is refused. A
core reset alone (``rst_n``) stops the core and discards what is in flight. The
input streams are ignored, the output stream is idle, and the ring keeps running
and answers a core register access with status 2. A ring reset alone
(``ring_rst_n``) makes the ring node drop the packet that it holds or is receiving
and send nothing, while the core keeps running. Because the ring passes through
every copy, a ring reset of one copy stops the whole ring while it lasts. The edge-by-edge
rules, and how each port comes out of reset, are in the *Arklow-MDET interface*
(Resets).

Register ring
~~~~~~~~~~~~~

The top sets the ring's order by wiring each node's ``ring_out_*`` to the next
node's ``ring_in_*``, and closes the ring at the SoC's ring master. A node
performs a packet that reaches it with hop count 1 and decrements any larger
count, so the master addresses the k-th node after it with hop count k, and no
strap pins are needed. The packet, the statuses and the six registers (addresses 0
to 5) are in the *Arklow-MDET interface* (Register ring, Registers). A node
forwards a packet's first byte 3 ring edges after the packet's last byte came in,
and a target answers in 7. With only the twelve copies on the ring, a transaction
is therefore back at the master about 125 ring cycles (1.0 us) after its last byte
left. The master keeps one transaction on the ring at a time.

Scan
----

Full scan uses the kit's mux scan flop, with nine chains that never mix the
clocks, so no chain needs a lockup latch. The lengths are those of the final
netlist of run ``2026-12-24-twelfth-signoff``, as its scan flush counted them
(13,524 flops in all):

==========  ============  ==========  ================================
Chain       Clock         Flops       Ports
==========  ============  ==========  ================================
0, 2, 4, 6  ``core_clk``  1,674       ``scan_in[n]``, ``scan_out[n]``
1, 3, 5, 7  ``core_clk``  1,675       ``scan_in[n]``, ``scan_out[n]``
8           ``ring_clk``  128         ``scan_in[8]``, ``scan_out[8]``
==========  ============  ==========  ================================

Chains shift at 200 MHz. In ``shift`` both clocks run at 5 ns from their own pins,
``scan_en`` is 1, every scan flop takes its scan input and every clock gate is
open. The setup uncertainty is 28 ps, the hold uncertainty 8 ps and the derates
5%, as in ``func``. The scan inputs and outputs have 1.5 ns budgets against the
mean arrival of their own chain's clock, ``scan_en`` has a 1.5 ns input budget,
and the functional ports and the resets keep their functional constraints. A load
of the longest core chain takes 1,675 shifts, or 8.4 us. The scan flop has only an
inverted output, so every chain stage inverts. In run
``2026-12-24-twelfth-signoff`` shift setup passes by 423.6 ps (SS), 576.6 ps (TT)
and 662.6 ps (FF), and shift hold by 24.0, 13.7 and 7.5 ps, and the scan flush
passes through all nine chains of the final netlist.

The flush simulates the kit's cell models, which have no delays, and gives the
scan flops 50 ps of clock-to-output delay. Without it a clock edge ripples down the
clock tree in zero time, and a flop on a deeper branch than the one before it in
its chain can take that flop's new output at the same edge. On that run's netlist
chain 7 lost a stage so, though it matches the stitching listing flop for flop. A
top that flushes the chains in a zero-delay simulation of its own netlist should
give the flops such a delay too.

``scan_en`` is held by case analysis in both modes, so neither mode times its
switching, and no mode constrains a capture cycle. The project's own scan check is
the flush through every chain. The Liberty views are of ``func`` alone, so shift
at the top is timed on the netlist under the ``shift`` SDC views.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, on its M8 and M9 straps. The
grid below is built by the power-grid stage of the flow. Each strap pair is one
``VDD`` and one ``VSS`` strap, and the pitch is that of a pair.

=========  ===========  ===================  ================================  ==========  ===================
Layer      Direction    Use                  Width and gap (um)                Pair pitch  Signal tracks taken
=========  ===========  ===================  ================================  ==========  ===================
M1, M2     horizontal   rails along the      0.018                             one row
                        rows                                                   (0.27 um)
M5         vertical     straps               0.12, 0.072 between the two       5.4 um      9 of 112.5 (8.0%)
M5         vertical     straps over the      0.12, 0.072 between the two       2.7 um      9 of 56.25 (16%)
                        register files
M6         horizontal   straps               0.288, 0.096 between the two      5.4 um      14 of 84.4 (16.6%)
M7         vertical     straps               0.544, 4.856 between the two      10.8 um     22 of 168.75 (13.0%)
M8         horizontal   straps, supply pins  1.6, 8.4 between the two          20 um
M9         vertical     straps, supply pins  1.6, 8.4 between the two          20 um
=========  ===========  ===================  ================================  ==========  ===================

The share of tracks counts, for each pair pitch, the kit's routing tracks of that
layer (0.048 um apart on M5, 0.064 um on M6 and M7) on which a minimum-width wire
would come nearer a strap than the kit's 0.072 um spacing to a wide wire. Each
strap is centred at its offset from the core edge, as the M9 straps of the
abstract show. In metal, the straps cover 4.4% of M5, 10.7% of M6 and 10.1% of M7.
The M7 straps join M6 to M8. Without them the M6 pitch, which does not divide the
M8 pitch, left an M6 strap of the other net under about half of the M8 straps, and
the via stacks there were dropped.

The M8 and M9 straps run across the core and are the block's supply pins. On M9
the ``VSS`` straps are centred at x = 7.16 + 20n um and the ``VDD`` straps at x =
17.16 + 20n um, twelve of ``VSS`` and eleven of ``VDD``. The M8 straps follow the
same pattern in y. The M1 and M2 rails stop at the macros and at the keep-out.

Sign-off's IR-drop check feeds the grid from bumps on a 40 um pitch for each rail,
over every second M9 strap of that rail, each bump a 16 um pad that feeds its
strap at four points 4 um apart. The ``VSS`` rows sit 20 um along the straps from
the ``VDD`` rows. Within one copy that gives 24 ``VDD`` bumps (centred at x =
17.16 + 40i, y = 10.15 + 40j um) and 18 ``VSS`` bumps (x = 7.16 + 40i, y = 30.15 +
40j um), since only three ``VSS`` rows fit the height.
``scripts/bump_sources.tcl`` writes these points into the sign-off configuration
from the grid (``make power-sources``). Run ``2026-12-24-twelfth-signoff`` read a
static drop of 1.53% on ``VDD`` (10.7 mV) and 2.28% on ``VSS`` (16.0 mV), with the
register files at the specification's power (1.61% and 2.57% in the eighth run,
which release 1.1 keeps).

The specification's limit of 3% a rail covers the whole supply path, and the drops
of the levels add. The block takes 1.53% on ``VDD`` and 2.28% on ``VSS``, which
leaves the bumps, the package and the top's own grid 1.47% on ``VDD`` and 0.72% on
``VSS`` (about 5.0 mV). The ``VSS`` share is the tight one. A top that puts the
bumps elsewhere along the straps, or fewer of them over a copy, must read the
block's drop again. The first grid trial of run ``2026-12-20-second-signoff`` read
4.27% on ``VDD`` and 6.45% on ``VSS`` with the kit's placeholder register-file
power on top, so the block's share holds only while the register files draw about
the specification's figures.

Keep-out for the process and thermal monitor
--------------------------------------------

The SoC's process and thermal monitor sits in a 15 x 15 um keep-out centred at 40%
of the die width and 60% of its height, at x and y from 85.974 to 100.974 um in
the block. Inside it the block has no cells and no wires on M1 to M4. It carries a
hard placement blockage and routing obstructions on M1 to M4, and the rows that
cross it or come within half a row of it are split at its edges, so the M1 and M2
rails stop there and no tap cell lies inside. The M5 to M9 straps pass over it,
and the block's own signals may cross it on M5 to M7.

The abstract opens the box on M1 to M4 and on the threshold-voltage layers, so the
top can place the monitor there. It keeps M5 to M9 obstructed over the box, where
the block's straps and its own signals run. The block reserves no routing tracks
for the monitor's connections, inside the box or around it, so as delivered no wire
of the top can reach the monitor's pins without a change to the block, such as a
channel on M1 to M4 from the box to an edge. This is an open point of the
hand-off.

Timing at the top
-----------------

Views
~~~~~

``make views`` writes the hand-off views from the final database, each in an
OpenROAD session of its own, and copies the text views into ``views/``. The
netlist, the parasitics and the layout stay in the build folder, since the
repository holds no netlist, SPEF or GDS. Each of them comes out byte for byte the
same from the same database, so ``views/manifest.txt`` identifies it by size and
SHA-256. The manifest also names the generator of every view, the commit whose
scripts wrote them and the hash of ``final.odb``. The committed views, the early
Liberty views among them, are those of run ``2026-12-24-twelfth-signoff``, written
by the scripts of commit ``c64b957``.

=======================================  =========  =============================================
File                                     Kept       Contents
=======================================  =========  =============================================
``views/arklow_mdet.lef``                committed  abstract: outline, pins and obstructions over
                                                    every layer that the block occupies
``views/arklow_mdet_SS.lib``             committed  timing view at SS, 0.63 V, 100 C, functional
                                                    mode
``views/arklow_mdet_FF.lib``             committed  timing view at FF, functional mode
``views/arklow_mdet_SS_early.lib``       committed  early timing views at SS and FF, for
``views/arklow_mdet_FF_early.lib``                  ``read_liberty -min``
``views/arklow_mdet_func_SS.sdc``        committed  constraints of each mode at each corner, with
``views/arklow_mdet_func_FF.sdc``                   the port budgets as plain delays against the
``views/arklow_mdet_shift_SS.sdc``                  clock ports
``views/arklow_mdet_shift_FF.sdc``
``views/arklow_mdet_stages.txt``         committed  stage-balance report of the final database
``views/arklow_mdet_fanout.txt``         committed  register fanout report of the final database
``build/arklow_mdet/final.v``            build      netlist after scan, clock tree, routing and
                                                    ECO, without fill and tap cells
``build/arklow_mdet/final.spef``         build      extracted parasitics, for SS and FF alike
                                                    (the kit has one set of rules)
``build/arklow_mdet/final.gds``          build      layout with fill, the kit's cells merged and
                                                    the ten register files as empty cells named
                                                    after their masters
=======================================  =========  =============================================

Sign-off's ``rebuilt`` check holds every committed view to the one that the build
writes from the final database, so ``views/`` must be written again and committed
whenever that database changes.

Constraints
~~~~~~~~~~~

The block's own SDC counts each port budget from the register whose clock arrival
is nearest the mean (``-reference_pin``, found by sign-off's ``at_mean_arrival``).
That register is inside the block, so the SDC views state each budget against the
clock port with the register's arrival at that corner added, the late arrival to a
``-max`` delay and the early one to a ``-min`` delay, as STA takes them. From the
views of run ``2026-12-24-twelfth-signoff``:

=================================  ===============  ===============  ===============  ===============
Port, delay in ps (max / min)      func SS          func FF          shift SS         shift FF
=================================  ===============  ===============  ===============  ===============
``s_axis_*`` input                 816.8 / 374.3    651.0 / 233.8    816.1 / 382.3    657.0 / 239.9
``m_axis_*`` output                -16.8 / -374.3   149.0 / -233.8   -16.1 / -382.3   143.0 / -239.9
``ring_in_*`` input                4075.5 / 62.6    4045.6 / 38.3    4075.5 / 62.6    4045.6 / 38.3
``ring_out_*`` output              3924.5 / -62.6   3954.4 / -38.3   3924.5 / -62.6   3954.4 / -38.3
``scan_in[7:0]`` input             bound only       bound only       1936.1 / 382.3   1777.0 / 239.9
``scan_out[7:0]`` output           -16.8 / -374.3   149.0 / -233.8   1063.9 / -382.3  1223.0 / -239.9
=================================  ===============  ===============  ===============  ===============

The 380 ps input budget at SS in ``func`` is thus 816.8 ps after the edge at
``core_clk``, because the reference register is clocked 436.8 ps after it. There
is no TT view.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in a session with only its
own corner loaded, because with both loaded the fast view took the slow corner's
clock-to-output delays. The view is written from the functional SDC without its
``set_driving_cell`` and ``set_load``, because ``write_timing_model`` counts a
driving cell into every arc and adds a port's load to every load of the output
tables. The views carry the setup and hold arcs of the inputs against ``core_clk``
and ``ring_clk``, with the internal path and the clock insertion folded in, one
clock-to-output arc for each output edge, the pin capacitances, and the insertion
as ``min_clock_tree_path`` and ``max_clock_tree_path`` at the clock pins. Their
``area`` (21,056 um2 in run ``2026-12-24-twelfth-signoff``) is that of the cells,
not of the outline.

``write_timing_model`` writes late paths alone, and OpenSTA times early paths
with each pin's capacitance at the low end of the range that the kit's cell views
give it, which brings the clock to the output registers about 11 ps sooner at SS.
Each corner therefore has an early view too, written from copies of the cell views
with every range closed at its low end. It differs from the late view only in its
clock-to-output arcs and pin capacitances, and the top reads it for early paths:

::

   read_liberty -max views/arklow_mdet_SS.lib
   read_liberty -min views/arklow_mdet_SS_early.lib

``make check-views`` times a wrapper around each pair of Liberty views, and the
block's own netlist with its SPEF, under the committed functional SDC view of that
corner with its derates taken off, since the views carry nominal delays. It
compares every port's setup and hold slack and each clock's insertion, which must
agree within 9.4 ps (1% of the core period). On the final database of run
``2026-12-24-twelfth-signoff``, with its committed views, the largest differences
were +6.00 ps in setup at ``ring_out_data[1]``, -5.64 ps in hold at
``scan_out[8]`` and -5.47 ps in the insertion of ``ring_clk``, all at SS:

=================================  ==============  ==============
Figure, Liberty less netlist       SS              FF
=================================  ==============  ==============
setup, inputs                      -1.8 to +3.5    -0.6 to +2.9
setup, outputs                     +1.8 to +6.0    -0.6 to +2.6
hold, inputs                       -3.8 to +2.2    -3.3 to +0.4
hold, ``m_axis_*``                 -3.6 to -2.3    -0.7 to +0.3
hold, ``ring_out_*``               -5.6 to -5.5    -2.6 to -2.5
hold, ``scan_out``                 -5.6 to -2.2    -2.6 to +0.4
clock insertion                    -5.5 to -1.7    -2.4 to +0.8
=================================  ==============  ==============

Figures are in ps, grouped from the comparison's tables in the build folder. In the
slack rows a positive figure means that the views promise more slack than the
netlist has. The comparison passes, with 6.0 ps the largest difference. The views do not carry three things, and the top must allow
for each:

* On-chip variation. A derate at the top scales the clock-to-output arcs, but the
  setup and hold arcs of the inputs fold the internal data path and clock insertion
  into one figure, which no derate reaches. With the block's 5% derates on both
  sides, the inputs' setup read up to 39.2 ps and their hold up to 33.4 ps
  optimistic at SS (24.6 and 19.4 ps at FF) in run ``2026-12-21-views``, on the
  fourth run's database. That measure was not repeated on later databases.
* The bounds on ``rst_n``, ``ring_rst_n`` and ``scan_in`` in ``func``, which are
  ``set_max_delay -ignore_clock_latency`` in the block's SDC. The views have setup
  arcs to the clocks for them instead.
* The ``shift`` mode, which has SDC views only.

Hold with the block timed flat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top should time hold at the block's ports, and any port path within 40 ps of
its limit, flat through the netlist and SPEF, since 40 ps covers the largest
difference recorded above (39.2 ps). Inside the block, hold passes with 7.5 ps to
spare at FF, 13.7 ps at TT and 24.0 ps at SS in both modes (run
``2026-12-24-twelfth-signoff``). Release 1.1 has 6.0, 13.4 and 20.3 ps, and
release 1.0 1.1, 10.9 and 18.1 ps. The flow repairs hold 10 ps above the SDC
before routing, and routing takes all of that back and more. The ECO then gives
the paths under 8 ps at FF slower twins and hold buffers (103 twins and 9 buffers
in the twelfth run, 85 and 3 in the eighth). Repair aimed at +8.0 ps, and after
the ECO's own detailed route the twelfth run keeps 7.5 ps. In the eighth run that
route moved the port registers' capture clock 1.8 ps later and left 6.0 ps. A
block timed flat reads hold inside it 4 to 6 ps worse than alone, by the figure in
``signoff help closing``. Neither the eighth nor the twelfth run's database was
timed flat. A top that times the block flat must therefore add less than 7.5 ps of
pessimism to the block's own hold checks at FF (6.0 ps with release 1.1, 1.1 ps
with release 1.0), whether through a hold uncertainty above the block's 8 ps,
derates beyond its 5% (10% on the register files) or a slower edge at
``core_clk``, or it will report hold misses inside the block that only a new block
run can repair.

Power
-----

On the testbench's sustained workload, at TT, run ``2026-12-24-twelfth-signoff``
reads 48.4 mW for one copy, of which 19.1 mW is the register files at the
specification's figures (2.5 mW for each 128x64 and 1.5 mW for each 64x64) and
29.3 mW the standard cells, 10.0 mW of it in the clock (48.2 mW in the eighth
run). The register files' share is thus the specification's figure rather than a
measurement, and the kit's own register-file power is a placeholder that sign-off
leaves out. Twelve copies on that workload draw about 580 mW.

Twelve copies
-------------

Copies cannot abut one another. Every edge carries pins, and the abstract leaves
no layer free over the outline, so each copy needs routing room along all four
edges. Only the channel estimator is meant to abut a copy, on its west edge, as
the 380 ps input budget assumes.

A copy is placed R0 or MX. MX mirrors it about its horizontal axis, so the streams
stay on the west and east edges while the ring pins move to the south edge and
``core_clk`` and the scan pins to the north. The keep-out then lies at 40% of the
height (y 54.8 to 69.8 um in the copy). A pair of copies stacked with the lower
one R0 and the upper one MX has both copies' ring pins facing one channel, which
keeps the ring's link between them short. MY and R180 would put the input streams
on the east edge, against the pin sides that the budgets assume, and are not used.

The pins stay on the top's tracks, laid out as the kit lays them, when a copy's
origin lies on the 0.048 um track pitch in x. In y it must lie on that pitch for
R0, and 0.042 um above it (modulo 0.048 um) for MX, because the die height
(155.790 um) is 0.030 um more than a whole number of M4 pitches. Mirroring leaves
the M9 straps where they were in x, so in both orientations a copy's ``VDD`` and
``VSS`` straps fall under the SoC's bump columns when its x position gives the
same offset from those columns, modulo the 20 um strap pitch, as the other copies
have. Both conditions together hold when the copies' x positions differ by
multiples of 60 um. A copy's y position only moves the bumps along its straps,
which can change how many of them it gets (see Supplies).

One ``core_clk`` tree at the top feeds all twelve copies. The top must deliver the
edge at each copy's pin ahead of its own registers that exchange stream data with
that copy, by the copy's mean register arrival (405.6 ps at SS, 252.4 ps at FF,
run ``2026-12-24-twelfth-signoff``), because the 380 ps and 420 ps budgets are
counted from that arrival. A tool that balances the pin to the Liberty view's
``max_clock_tree_path`` (467.6 ps at SS) or ``min_clock_tree_path`` (356.8 ps)
will place it wrong by 62 or 49 ps. The copies exchange no data on ``core_clk``,
so they need no balancing against one another unless the top chains their scan
chains.

The ring links neighbouring copies on ``ring_clk``. Its two 4 ns budgets add up to
the 8 ns period, but in the SS view of run ``2026-12-21-sixth-signoff`` a ring
output changes at most 225 ps after its ``ring_clk`` pin (at 5.76 fF) and a ring
input needs at most 209 ps of setup, so setup leaves several nanoseconds for wire
and skew. Hold is the limit. In the early FF view, which the top reads for hold, a
ring output changes at least 101 ps after its pin and a ring input needs at most
17.7 ps of hold. With the 8 ps hold uncertainty, the receiving copy's ``ring_clk``
pin may therefore lag the sending copy's by about 75 ps, plus the wire delay
between them. In run ``2026-12-24-twelfth-signoff`` the early FF view reads the
ring outputs' hold 2.5 to 2.6 ps below the netlist's, so nothing is taken off for
optimism.

Each copy has its own nine chains on 19 scan pins (``scan_en``, ``scan_in[8:0]``
and ``scan_out[8:0]``), 108 chains and 228 pins for the twelve. ``scan_en`` is
static and may be one net for every copy. The top may concatenate chains of
different copies on the same clock. Each link from one copy's ``scan_out`` to the
next copy's ``scan_in`` then has the two ports' 1.5 ns budgets at 200 MHz, and its
hold depends on the skew between the two copies' clock pins, which the top must
time.
