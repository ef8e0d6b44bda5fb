Sign-off run: routed to GDS, ECO skipped
========================================

This is the first run of the frozen netlist (RTL ``b87f0a5``) from synthesis to
GDS and a whole ``signoff run``. ``make signoff THREADS=8`` started from a clean
clone of ``45bfa8d`` in an empty build folder. The clock tree was rebuilt twice
with the fixes of ``2478d5c`` and ``b5eba6c`` (``2026-12-20-port-registers``), and
the content stamps reran only the clock tree and what follows it. After detailed
routing the run went on as ``make signoff ECO=no THREADS=8`` at ``92c9af7``, so
the routed database went to fill and the views without the timing ECO. Commits
between ``b5eba6c`` and ``92c9af7`` changed no input of a stage that had run.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       7 min       123,732 cells, 18,700 um2 with the macros
placement       15 min      WNS -4.7 ps, TNS -47 ps (ideal clocks), 58%, 125,874 cells
scan            3 min       8 chains of 1,662 or 1,663 flops on ``core_clk``, 128 on ``ring_clk``
clock tree      13 min      func +10.1 ps setup, +4.8 ps hold (5,036 hold buffers); shift
                            +455.9 ps, +5.0 ps; SLVT 0.6%; port registers +41.1 ps
global route    4 min       no overflow, 22.9% of resources, 878,918 um; -50.3 ps setup,
                            TNS -2.84 ns, -9.4 ps hold on its parasitics
detailed route  2 h 0 min   0 violations after five passes, 673,599 um, peak 37.0 GB
fill, views     10 min      60% utilization; -45.8 ps setup, TNS -1.96 ns, -32.3 ps hold
                            (routed parasitics, the flow's own STA); port registers +48.9 ps
==============  ==========  ===============================================================

Detailed routing
----------------

Pin access took 11 minutes. The passes then went as follows, most markers on M2
(end-of-line keep-out, shorts and recheck)::

    pass 0   35,096 markers   36 min
    pass 1    4,249 markers   43 min
    pass 2    2,714 markers   26 min
    pass 3      103 markers   13 min
    pass 4        0 markers    1 min

M2 carried 49% of its resources at global route and M7 under 1%, with the flow's
flat adjustment of 0.25. A higher adjustment on M2 would move wires up and should
shorten the first passes.

Timing on the routed database
-----------------------------

Without the ECO, the flow's own STA on the routed parasitics read::

    port registers of core_clk: 295, mean arrival 407.6 ps, furthest +48.9 ps at u_axis_in.hmem_wdata[57]$_DFF_P_
    worst slack max -45.84
    tns max -1963.28
    worst slack min -32.26

A trial of the ECO script ran on a copy of the routed database beside the
sign-off run. Its repair reached +5.4 ps of setup on the routed parasitics::

    eco: 188 cells new or resized, 382 nets rerouted

That is 111 cells resized (73 of them to another Vt), 3 cloned, 4 slew buffers
and 81 hold buffers. Its detailed route reached 20% of the first pass at 32.7 GB
and was then killed by the kernel for lack of memory, with the sign-off run's own
processes beside it. A second try after sign-off, alone beside CI, repaired the
same 188 cells, but its detailed route sweeps the whole die on every pass, so it
is nearly as slow as the first route::

    pin access                    about 11 min
    pass 0    1,685 markers       25 min, peak 40.9 GB
    pass 1    1,210 markers at 40% of the pass after 11 min

It was stopped there, at the end of the session, so the routed figures after an
ECO are still to come. The ECO's reroute needs limits on where it works (the
touched nets' region) or a first pass that keeps the untouched wires.

Own checks
----------

=================================  ================================================
Check                              Result
=================================  ================================================
scan flush, final netlist          pass: 8 chains of 1,662 or 1,663 flops, 256 bits
                                   each, and the ring chain of 128, 1,791 bits
scan flush, one link cut           fails on chain 3 alone, as it must
stage balance, routed parasitics   fail: 7 of 22 stages outside 685 to 913 ps
register fanout                    fail: 31 registers at 33 loads
Vt mix                             pass: 785 of 132,746 cells SLVT (0.6%); the bad
                                   input (every LVT cell made SLVT) fails
routed floorplan                   pass: 60.4% of the core, regions 60.3%, 57.0%,
                                   63.7%
four-state reset                   pass, and fails on both bad inputs
=================================  ================================================

The stage check's misses after routing::

    gj_recip_s2            679       74%  u_gj.u_recip.gj_recip_s2_sum[12]$_DFF_P_  MISS
    gj_s0                  916      100%  u_gj.gen_lane[3].u_lane.gj_s0_im_tree_y_im[10]$_DFF_P_  MISS
    gj_s2                  571       62%  u_gj.gen_lane[3].u_lane.gj_s2_sign[1]$_DFF_P_  MISS
    gj_s6                  643       70%  u_gj.gen_lane[0].u_lane.gj_s6_shift[30]$_DFF_P_  MISS
    gram_s2                658       72%  u_gram.gram_s2_sum[0][53]$_DFF_P_  MISS
    lane_s1                649       71%  u_out.gen_lane[1].u_lane.lane_s1_sum[11]$_DFF_P_  MISS
    lane_s3                347       38%  u_out.gen_lane[1].u_lane.lane_s3_valid$_SDFF_PP0_  MISS
    STAGES FAIL: 7 of 22 stages outside the window

Every fanout miss is at exactly 33 loads. At synthesis the largest was 32
(``u_fp.capture_side[0]``), so each of these registers has 32 functional loads
and gains one from the scan chain, whose next flop takes its output at SI. The
check counts that load, as the specification's limit does.

The first run of the routed floorplan check stopped on a method that ``dbWire``
lacks (a count of routed wires by layer, which had never run on a routed
database). That count was dropped, since sign-off's routing check holds signal
wires to M7, and the check was run again on the same database.

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record`` ran in the clone, whole, in 50
minutes, beside the own checks (started by hand, with the same command as ``make
signoff``, to overlap them). The clone sat outside the project's usual place, so
``lock`` read N/A there. It passes on the working copy (``--only lock``). The
clone had no ``signoff/pending`` yet, so the verdict reads FAIL; the same misses
are now listed there::

    SIGNOFF FAIL arklow_mdet (not signed off): 19 passed; failed: rtl, ir, drc, slack, clocks, electrical, constrained, exceptions

==============  ==========================================================================
Check           Result
==============  ==========================================================================
passed          design, bench, coverage, mutants, gatesim, size, equiv, structure,
                crossings, placement, macros, grid, routing, power, lvs, corners,
                parasitics, sdc, goals
slack           setup/func/SS -45.8 ps (156 endpoints, TNS -1.96 ns); hold -10.6 ps
                func TT, -32.3 ps func FF, -43.3 ps shift SS, -36.2 ps shift TT,
                -32.3 ps shift FF
electrical      35 pins at 329.7 ps against a 320 ps slew limit, both modes
clocks          port skew 48.6 ps against 47.05 ps, 12 of 295 port registers
constrained     9 ``scan_out`` ports without an output delay in func
exceptions      ``set_false_path -to scan_out*`` matches no path in func
rtl             592 of 13,716 registers' next states differ from the RTL
drc             M6.W.2 (92) and V7.M7.EN.1 (47), in 77 of 384 windows
ir              VDD 50.0%, VSS 16.3%
==============  ==========================================================================

The drop and the power figures need reading together. Power at the typical corner
is 103.9 mW, of which 77.6 mW are the ten register files. The kit's Liberty gives
each 5.86 mW, almost all of it clock-pin internal power, and ``power.macro_mw`` adds
the specification's 2.5 or 1.5 mW on top. The worst drop is at ``u_fbank_o1`` in
the north-east corner, and VDD drops three times as far as VSS on a grid that
treats both alike, so the VDD connection is the first thing to examine.

The DRC markers lie on the edges of M8 straps, 5.4 um apart along them, which is
where the M5 straps connect up to M8 through a via stack. The ``rtl`` misses are
all in the filter product's first stage (``u_fp.fp_s1_im_rows``), and the bench
passes on the final netlist, so they may be bits that no output reads. They are
not diagnosed.

Not run: the ECO in the recorded run, and a second sign-off run with the pending
list in place.
