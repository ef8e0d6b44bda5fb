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
table. The latest release is 1.1 (run ``release-1.1``), which rebuilt the database
of run ``2026-12-22-eighth-signoff`` byte for byte, so the figures that name the
eighth run hold for release 1.1. Release 1.1 has the RTL of release 1.0 (run
``release-1.0``, a byte-for-byte rebuild of run ``2026-12-21-sixth-signoff``),
with synthesis keeping four more flops, placed and routed again, and an ECO that
leaves 6.0 ps of hold at FF (1.1 ps in release 1.0). Its pins, clock arrivals and
port budgets differ from release 1.0's; the tables below are the eighth run's, and
release 1.0's are in the views at tag ``v1.0``, release 1.1's at tag ``v1.1``.
The present database of the main line is not a release and is not signed off,
because one scan chain's last flop misses the port-skew limit. It is that of run
``2026-12-23-eleventh-signoff``, whose register answer status changes only with
an access, and the committed hand-off views were written from it. Its pins, arrivals and budgets were
not tabulated here, so a top should take the tables below with the views at tag
``v1.1``. Figures that name the sixth run were not measured again (the
grid's construction, the TT mean arrival). Figures from earlier runs name their
own. Figures that pass through the register files rest on their typical-only
timing view and are estimates.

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
abstract of run ``2026-12-22-eighth-signoff`` has them. The budgets are those of the
functional mode unless the table says otherwise. Every input, the clocks included,
is driven by a ``BUFx4_ASAP7_75t_L`` in the block's SDC, and the outputs carry the
loads in the table. These are the conditions under which the block was closed, and
the top's own drivers and loads take their place.

=================  =====  =====  ====  ================  ==========  ==========================  ======
Ports              Edge   Layer  Pins  Place (um)        Clock       Budget                      Load
=================  =====  =====  ====  ================  ==========  ==========================  ======
``s_axis_est_*``   west   M4     51    y 31.3 to 39.7    core_clk    input 380 ps
``s_axis_rx_*``    west   M4     50    y 31.2 to 40.9    core_clk    input 380 ps
``rst_n``          west   M4     1     y 35.1            none        at most 941 ps
``m_axis_eq_*``    east   M4     194   y 56.9 to 124.2   core_clk    output 420 ps               12 fF
``ring_in_*``      north  M5     9     x 216.3 to 220.6  ring_clk    input 4 ns
``ring_out_*``     north  M5     9     x 219.4 to 221.5  ring_clk    output 4 ns                 8 fF
``ring_clk``       north  M5     1     x 213.6
``ring_rst_n``     north  M5     1     x 220.0           none        at most 8 ns
``core_clk``       south  M5     1     x 20.0
``scan_en``        south  M5     1     x 12.3            static      0 in func, 1 in shift
``scan_in[8:0]``   south  M5     9     x 12.4 to 13.2    shift       input 1.5 ns in shift
``scan_out[8:0]``  south  M5     9     x 11.5 to 12.2,   shift       output 1.5 ns in shift,     8 fF
                                       and 219.9                     420 ps in func
=================  =====  =====  ====  ================  ==========  ==========================  ======

That is 102 pins on the west edge, 194 on the east, 20 on the north and 20 on the
south. The scan pins lie near the south-west corner, within x 11.5 to 13.2 um,
except ``scan_out[5]`` at x 219.9 um near the south-east corner. Every budget is
counted from the block's mean register clock arrival, and its minimum is 0 in
every case. An input budget of 380 ps means that the data may reach the pin up to
380 ps after the clock edge at that mean arrival. An output budget of 420 ps means
that the top needs the data 420 ps before the next edge. The 380 ps input budget
assumes that the channel estimator abuts the west edge, and the 420 ps output
budget that the demapper is one block away to the east. The scan budgets of
chains 0 to 7 count from ``core_clk`` and those of chain 8 from ``ring_clk``. In
``shift`` the functional ports keep their functional budgets.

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
SS       396.0 ps                    366.3 and 425.6 ps          331.1 to 430.9 ps
TT       319.8 ps (sixth run)        no TT view                  no TT view
FF       245.1 ps                    227.4 and 262.7 ps          206.4 to 286.0 ps
=======  ==========================  ==========================  ============================

The figures are from run ``2026-12-22-eighth-signoff`` but for TT, which is the
sixth run's and was not measured again. The means are those of ``make
tree-figures`` on the final database. The reference register is the one whose
arrival sign-off finds nearest the mean. Its arrivals are those written into the
functional SDC views, with the block's 5% derates, and their midpoint equals the
mean at SS and FF. The insertion is the rising edge's ``min_clock_tree_path`` and
``max_clock_tree_path`` of the Liberty views, in nominal delays. It spans every
register and register file, the gated ones included, so neither end is the mean.
In ``shift`` the clock gates are open and the reference register changes, to
372.0 and 429.0 ps at SS and 234.8 and 270.0 ps at FF.

The clock tree puts the port registers of each edge on groups of their own, so
those of ``core_clk`` are clocked at most 21.6 ps (SS), 18.3 ps (TT) and 17.4 ps
(FF) from the mean in run ``2026-12-22-eighth-signoff``, against sign-off's limit
of 47.05 ps, with no ECO on the clock. ``make tree-figures``, which counts the
295 port registers of the data ports where sign-off counts 303, read 21.7 ps at SS
and 16.5 ps at FF before the ECO and 21.6 and 16.4 ps after it. The clock-pin slew is 25.6 ps at TT. The block was closed with
``core_clk`` driven by a ``BUFx4_ASAP7_75t_L`` from an ideal edge, so the top
should deliver an edge at least as sharp. The clock pins load the top
with 12.2 fF (``core_clk``) and 5.0 fF (``ring_clk``) at SS in the Liberty views of
run ``2026-12-22-eighth-signoff`` (11.7 and 4.3 fF in the early views).

``ring_clk`` is asynchronous to ``core_clk``. Its reference register is clocked
78.2 and 91.9 ps after the pin at SS and 47.8 and 55.7 ps at FF, and the Liberty
views give an insertion of 68.3 to 76.0 ps at SS and 43.5 to 48.9 ps at FF (run
``2026-12-22-eighth-signoff``). No port of the block is timed against both clocks,
and every crossing between them is inside the block. A register access crosses by
a handshake. The ring node holds the request words steady and toggles a request bit,
which the core samples through a two-flop synchronizer (``sync_2ff``), and the
core answers the same way with its own toggle and held answer words. The block's
SDC bounds every path between the clocks to one core period with ``set_max_delay
-ignore_clock_latency`` and drops their hold checks. A top that times the block
flat must keep these exceptions, which the SDC views carry.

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
netlist of run ``2026-12-22-eighth-signoff``, as its scan flush counted them
(13,504 flops in all):

=======  ============  ==========  ================================
Chain    Clock         Flops       Ports
=======  ============  ==========  ================================
0 to 7   ``core_clk``  1,672       ``scan_in[7:0]``, ``scan_out[7:0]``
8        ``ring_clk``  128         ``scan_in[8]``, ``scan_out[8]``
=======  ============  ==========  ================================

Chains shift at 200 MHz. In ``shift`` both clocks run at 5 ns from their own pins,
``scan_en`` is 1, every scan flop takes its scan input and every clock gate is
open. The setup uncertainty is 28 ps, the hold uncertainty 8 ps and the derates
5%, as in ``func``. The scan inputs and outputs have 1.5 ns budgets against the
mean arrival of their own chain's clock, ``scan_en`` has a 1.5 ns input budget,
and the functional ports and the resets keep their functional constraints. A load
of a core chain takes 1,672 shifts, or 8.4 us. The scan flop has only an inverted
output, so every chain stage inverts. In run ``2026-12-22-eighth-signoff`` shift
setup passes by 467.3 ps (SS), 608.4 ps (TT) and 687.2 ps (FF), shift hold by
20.3, 13.4 and 6.0 ps, and the scan flush passes through all nine chains of the
final netlist.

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
from the grid (``make power-sources``). Run ``2026-12-22-eighth-signoff`` read a
static drop of 1.61% on ``VDD`` and 2.57% on ``VSS`` (18.0 mV), with the register
files at the specification's power (1.58% and 2.41% in the sixth run).

The specification's limit of 3% a rail covers the whole supply path, and the drops
of the levels add. The block takes 1.61% on ``VDD`` and 2.57% on ``VSS``, which
leaves the bumps, the package and the top's own grid 1.39% on ``VDD`` and 0.43% on
``VSS`` (about 2.7 mV). The ``VSS`` share is the tight one. A top that puts the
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
Liberty views among them, are those of run ``2026-12-22-eighth-signoff``.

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
views of run ``2026-12-22-eighth-signoff``:

=================================  ===============  ===============  ===============  ===============
Port, delay in ps (max / min)      func SS          func FF          shift SS         shift FF
=================================  ===============  ===============  ===============  ===============
``s_axis_*`` input                 805.6 / 366.3    642.7 / 227.4    809.0 / 372.0    650.0 / 234.8
``m_axis_*`` output                -5.6 / -366.3    157.3 / -227.4   -9.0 / -372.0    150.0 / -234.8
``ring_in_*`` input                4091.9 / 78.2    4055.7 / 47.8    4091.9 / 78.2    4055.7 / 47.8
``ring_out_*`` output              3908.1 / -78.2   3944.3 / -47.8   3908.1 / -78.2   3944.3 / -47.8
``scan_in[7:0]`` input             bound only       bound only       1929.0 / 372.0   1770.0 / 234.8
``scan_out[7:0]`` output           -5.6 / -366.3    157.3 / -227.4   1071.0 / -372.0  1230.0 / -234.8
=================================  ===============  ===============  ===============  ===============

The 380 ps input budget at SS in ``func`` is thus 805.6 ps after the edge at
``core_clk``, because the reference register is clocked 425.6 ps after it. There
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
``area`` (21,081 um2 in run ``2026-12-22-eighth-signoff``) is that of the cells, not of the outline.

``write_timing_model`` writes late paths alone, and OpenSTA times early paths
with each pin's capacitance at the low end of the range that the kit's cell views
give it, which brings the clock to the output registers about 11 ps sooner at SS.
Each corner therefore has an early view too, written from copies of the cell views
with every range closed at its low end. It differs from the late view only in its
clock-to-output arcs and pin capacitances, and the top reads it for early paths:

::

   read_liberty -max views/arklow_mdet_SS.lib
   read_liberty -min views/arklow_mdet_SS_early.lib

``make check-views`` times a wrapper around each pair of Liberty views, and the block's own
netlist with its SPEF, under the committed functional SDC view of that corner with
its derates taken off, since the views carry nominal delays. It compares every
port's setup and hold slack and each clock's insertion, which must agree within
9.4 ps (1% of the core period). On the final database of run
``2026-12-22-eighth-signoff``, with its committed views, the largest differences
were +6.00 ps in setup and -5.87 ps in hold, both at ``scan_out[8]``, and -5.43 ps
in insertion, at SS:

=================================  ==============  ==============
Figure, Liberty less netlist       SS              FF
=================================  ==============  ==============
setup, inputs                      -1.9 to +4.1    -0.4 to +3.4
setup, outputs                     +1.8 to +6.0    -0.9 to +2.3
hold, inputs                       -4.4 to +2.1    -3.8 to +0.1
hold, ``m_axis_*``                 -3.5 to -2.2    -0.4 to +0.6
hold, ``ring_out_*``               -5.8 to -5.7    -2.3 to -2.2
hold, ``scan_out``                 -5.9 to -2.0    -2.4 to +0.7
clock insertion                    -5.4 to -1.5    -2.0 to +1.2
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
difference recorded above (39.2 ps). Inside the block, hold passes with 6.0 ps to
spare at FF, 13.4 ps at TT and 20.3 ps at SS in both modes (run
``2026-12-22-eighth-signoff``; release 1.0 has 1.1, 10.9 and 18.1 ps). The flow
repairs hold 10 ps above the SDC before routing, and routing takes all of that
back and more. The ECO then gives the paths under 8 ps at FF slower twins and
hold buffers (85 twins and 3 buffers), and its own detailed route moves the port
registers' capture clock 1.8 ps later, so 6.0 ps is what the routed result keeps.
A block timed flat reads hold inside it 4 to 6 ps worse than alone, by the figure
in ``signoff help closing``; this database was not timed flat. A top that times
the block flat must therefore add less than 6.0 ps of pessimism to the block's own
hold checks at FF (1.1 ps with release 1.0),
whether through a hold uncertainty above the block's 8 ps, derates beyond its 5%
(10% on the register files) or a slower edge at ``core_clk``, or it will report
hold misses inside the block that only a new block run can repair.

Power
-----

On the testbench's sustained workload, at TT, run ``2026-12-21-sixth-signoff``
reads 48.3 mW for one copy, of which 19.1 mW is the register files at the
specification's figures (2.5 mW for each 128x64 and 1.5 mW for each 64x64) and
29.2 mW the standard cells, 9.8 mW of it in the clock. The register files' share is thus the specification's
figure rather than a measurement, and the kit's own register-file power is a
placeholder that sign-off leaves out. Twelve copies on that workload draw about
580 mW.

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
that copy, by the copy's mean register arrival (421.9 ps at SS, 263.1 ps at
FF), because the 380 ps and 420 ps budgets are counted from that arrival. A tool
that balances the pin to the Liberty view's ``max_clock_tree_path`` (451.1 ps at
SS) or ``min_clock_tree_path`` (370.8 ps) will place it wrong by 29 or 51 ps. The
copies exchange no data on ``core_clk``, so they need no balancing against one
another unless the top chains their scan chains.

The ring links neighbouring copies on ``ring_clk``. Its two 4 ns budgets add up to
the 8 ns period, but in the SS view of run ``2026-12-21-sixth-signoff`` a ring
output changes at most 225 ps after its ``ring_clk`` pin (at 5.76 fF) and a ring
input needs at most 209 ps of setup, so setup leaves several nanoseconds for wire
and skew. Hold is the limit. In the early FF view, which the top reads for hold, a
ring output changes at least 101 ps after its pin and a ring input needs at most
17.7 ps of hold. With the 8 ps hold uncertainty, the receiving copy's ``ring_clk``
pin may therefore lag the sending copy's by about 75 ps, plus the wire delay
between them. The early FF view reads the ring outputs' hold 2.3 to 2.5 ps below
the netlist's, so nothing is taken off for optimism.

Each copy has its own nine chains on 19 scan pins (``scan_en``, ``scan_in[8:0]``
and ``scan_out[8:0]``), 108 chains and 228 pins for the twelve. ``scan_en`` is
static and may be one net for every copy. The top may concatenate chains of
different copies on the same clock. Each link from one copy's ``scan_out`` to the
next copy's ``scan_in`` then has the two ports' 1.5 ns budgets at 200 MHz, and its
hold depends on the skew between the two copies' clock pins, which the top must
time.
