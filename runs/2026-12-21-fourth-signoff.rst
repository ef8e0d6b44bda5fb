Fourth sign-off run: stage-balance retiming, port-register clock ECO
=====================================================================

This run rebuilt the block from synthesis to GDS on the RTL with the stage-balance
retiming (``runs/2026-12-21-stage-retiming-2.rst``, merged at ``70c4a84``), the one
RTL change since the fanout copies. Its reason is the stage-balance check's report on
the third run: 5 of 22 stages under 75% of 913 ps after routing. The anchor latency
(250 cycles) and the output offset (1,792 cycles) are unchanged, as the testbench's
``workload`` run shows. The run was started as ``make -j3 signoff THREADS=12
ECO=yes`` in a clean clone of ``85de3eb`` with an empty build folder. Its flow
scripts are those of main at ``7dc8f4b``.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       4 min       125,217 cells, 18,910.0 um2 (54.44% of the frozen core)
placement       12 min      WNS -4.5 ps, TNS -58.9 ps (ideal clocks), 59%; fanout and
                            floorplan checks pass
scan            6 min       9 chains
clock tree      30 min      func +10.8 ps setup, +8.9 ps hold at FF (8,888 hold buffers);
                            shift +432.6 ps setup, +8.9 ps hold (9 hold buffers)
global route    11 min      no overflow, 26.5% of resources; -28.2 ps before repair,
                            +10.5 ps setup and +10.0 ps hold after (201 hold buffers)
detailed route  1 h 40 min  0 violations, 692,807 um, peak 39.3 GB; the router's own
                            time 1 h 29 min
ECO             12 min      func +10.6 ps setup at SS, +3.5 ps hold at FF before any
                            swap; nothing to swap for setup, slew or hold
finish, views   13 min      fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

The stage check on the routed database passes: every stage lies between 730 ps
(``fp_s1`` and ``lane_s2``, 80%) and 882 ps (``gj_s8``, 97%). On the third
run five stages were outside, the shortest ``lane_s3`` at 377 ps.

First sign-off: port registers' clock arrival
----------------------------------------------

``signoff run --record`` ran whole from the checkout of ``70c4a84`` (the merge of
the retiming; RTL, constraints and flow scripts as in the clone), with the build
folder pointed at this run's. 27 checks passed, among them slack (func setup
+10.6 ps at SS, hold +3.5 ps at FF), electrical, IR drop, DRC, LVS, equivalence,
gate simulation and power. ``clocks`` failed::

    fail port_skew/func/SS/core_clk: 0.051498 ns (at most 0.04705), u_axis_in.hmem_wdata[61]$_DFF_P_/CLK at 0.44, mean 0.3885; 21 of 303 port registers over
    fail port_skew/func/TT/core_clk: 0.050286 ns (at most 0.04705), ...; 21 of 303 port registers over
    fail port_skew/func/FF/core_clk: 0.049441 ns (at most 0.04705), ...; 19 of 303 port registers over

    SIGNOFF FAIL arklow_mdet (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's own report after finishing had shown it (furthest port register +52.5
ps against +27.3 ps on the third run), but the flow only reports that figure. Reading
the routed tree: the late registers are the stream input's ``rx_in_data`` and
``hmem_wdata`` flops at the west edge (x 2 to 15 um), on three leaf buffers at the
far end of the branch ``clknet_5_1_0``, whose driver stands at x 75 um. The leaf
buffers' inputs arrive at 418 ps, 71 ps after the branch driver's input, so the
long branch wire, not the leaves, makes them late.

ECO on the routed database
--------------------------

The ECO now gives the clock buffers above a late port register SLVT twins, which
have the same layout, so no wire changes (``speed_late_port_clocks`` in
``flow/lib/eco.tcl``, commit ``abb5b39``). In each round the nearest LVT buffer above
each register more than 40 ps after the mean is swapped; a register whose path below
is already SLVT gets the next buffer up. Reading the routed database with the four
buffers of that branch swapped by hand had put the furthest register at +41.0 ps
with setup and hold unchanged, which set the 40 ps aim.

The ECO onward ran again at ``abb5b39`` in a clean clone, on a copy of this run's
build folder, whose content stamps kept every stage up to detailed routing
(``make -j3 views THREADS=12 ECO=yes``)::

    port clock round 0: 28 port registers of core_clk over +40.0 ps, 4 buffers to SLVT
    port clock round 1: 12 port registers of core_clk over +40.0 ps, 2 buffers to SLVT
    port clock round 2: 0 port registers of core_clk over +40.0 ps, 0 buffers to SLVT

Setup (+10.6 ps at SS) and hold (+3.5 ps at FF) in the flow's STA did not move, and
the finish stage's report reads the furthest port register at +39.2 ps.

Own checks
----------

``make -k scan-flush scan-flush-broken own-checks`` on the final database of the
ECO rerun, with its extracted parasitics:

* stage balance passes, with the figures above (the same on the run's first
  final database and on the ECO rerun's);
* register fanout passes: 13,568 registers, largest other fanout 31
  (``u_gj.gen_lane[0].u_lane.gj_s2_handoff``);
* Vt mix passes, 899 of 138,402 cells SLVT (0.6%), and fails on the all-SLVT copy;
* the routed floorplan check passes (54.4% at start, 62.0% placed; west 62.6%,
  middle 59.1%, east 64.4% full);
* the scan flush passes on the nine chains of the final netlist, and fails on chain 3
  with one link cut;
* the four-state reset simulation passes, and fails on its two bad inputs.

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record`` ran whole from the checkout of
``abb5b39``, with the build folder pointed at the ECO rerun's, in 57 minutes. Its
verdict::

    SIGNOFF PASS arklow_mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  =======================  =======================
Mode        Setup, SS / TT / FF      Hold, SS / TT / FF
==========  =======================  =======================
func        +10.6 / +258 / +321 ps   +15.9 / +7.7 / +3.5 ps
shift       +435 / +593 / +679 ps    +15.9 / +7.7 / +3.5 ps
==========  =======================  =======================

* clocks: port registers of ``core_clk`` at most 39.2 ps (SS), 40.2 ps (TT) and
  43.3 ps (FF) from the mean arrival, against 47.05 ps; clock-pin slew 23.7 ps at TT;
* IR drop 1.52% on VDD and 2.35% on VSS (16.5 mV), fed at the 40 um bumps;
* power 46.7 mW at TT on the workload, of which 19.1 mW in the register files;
* DRC: 0 violations in 77 of 384 windows (40,445 markers in the 17 rules that stock
  blocks break too, not judged); LVS, equivalence and gate simulation pass;
* routing: 0 violations, opens or shorts, 692,807 um on M2 to M7;
* size: 125,207 synthesized cells, 139,268 placed, 18,847 um2 of standard cells;
* mutants 27 of 30 (90%) and 20 of 20 in control; coverage 99.9% of lines and
  99.4% of branches.

``runs/signoff.csv`` is from this run, and the routed picture
``runs/2026-12-21-fourth-signoff-routed.png`` is the ECO rerun's final database.

What was not done
-----------------

* Hold at FF keeps 3.5 ps inside the block, and the port registers' clock spread at
  FF keeps 3.7 ps under its limit. The ECO's 40 ps aim is read at SS; the FF figure
  came out 4.1 ps above the SS one.
* The flow does not balance port registers at the clock tree; the ECO mends what
  the routed tree leaves. A tree stage that does it would keep the margin at FF too.
