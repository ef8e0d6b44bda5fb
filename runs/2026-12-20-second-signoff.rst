Second sign-off run: supply grid, repair on the global routes, Vt-swap ECO
=========================================================================

This run rebuilt the frozen netlist (RTL ``b87f0a5``) from the power grid to GDS
with the fixes that the first sign-off run (``2026-12-20-signoff-run``) called for,
and ran ``signoff run`` whole on the result. It was started as ``make -j3 signoff
THREADS=12 ECO=yes`` in the clean clone of the first run, at ``075bfcb``. The
content stamps kept synthesis and the floorplan, whose inputs had not changed, and
reran everything from the power grid on. The ECO script and its helper were
rewritten while the clock tree ran (``185231e``), before the run reached them.

Supply grid
-----------

The first run dropped 50.0% on VDD and 16.3% on VSS. Sign-off's voltage map put
the VDD drop in a smooth slope across the whole north band (above y = 101 um),
rising from 14% at the west edge to 50% in the north-east corner, while the band
from 40 to 90 um stayed near 1%. A count of the grid's vias by band showed why::

    VDD, north band: via5 407, via6 0, via7 0, via8 22
    VSS, north band: via5 407, via6 78, via7 78, via8 36

The M6 straps joined M8 only through via stacks from M5 (``add_pdn_connect
-layers {M5 M8}``). M6 runs the same way as M8 at a 5.4 um pitch, which does not
divide the 20 um pitch of M8, so under some M8 straps an M6 strap of the other net
lies inside the strap's width, and pdngen drops every stack there. Both north-band
VDD straps (y = 116.36 and 136.36 um) were of that kind, so the north band took its
VDD from M9 through the lower part of the grid. The stacks that were built had M6
and M7 landings 54 nm wide, which are the DRC markers M6.W.2 and V7.M7.EN.1 of the
first run.

M7 straps (0.544 um on a 10.8 um pitch, V6 cuts at a 78 nm pitch) now join M6 to
M8 wherever they cross, and the M5 to M8 stacks are gone. The grid was tried first
on a copy of the routed database of the first run, rebuilt with ``pdngen -ripup``
and the new grid, and read with the drop-analysis script that sign-off had
written for the first run, pointed at the rebuilt database, with the same feed
points. That was a scratch experiment, not one of the project's checks:

=========================================  ========  ========
Grid and register-file power               VDD       VSS
=========================================  ========  ========
first run (stacks, kit Liberty power)      50.0%     16.3%
M7 straps, kit Liberty power               4.27%     6.45%
M7 straps, specification's power alone     1.49%     2.35%
=========================================  ========  ========

The last row counts each register file at the specification's 2.5 or 1.5 mW. The
kit's fakeregfile Liberty carries 1.345 pJ a clock edge on each clock pin, about
5.9 mW a macro at our clock, and ``power.macro_mw`` adds the specification's figure
on top, so the register files drew 77.6 of the 103.9 mW. Sign-off now reads a copy
of the kit's view made at build time without its power tables (``make
macro-views``), which counts the specification's figure alone.

Repair on the global routes
---------------------------

In the first run the global-route setup estimate (-50.3 ps) came within 5 ps of
the routed figure (-45.8 ps), so the flow now repairs slew, capacitance, setup and
hold on the global routes (``global_route.tcl``), ahead of detailed routing, with
only new and resized cells free to move in legalization. The ECO on the routed
block then has little left, and it works by threshold voltage alone: each LVT cell
on a path within 3 ps of failing takes its SLVT twin, whose layout is the same, so
no wire changes and no detailed route follows. A trial of that ECO on the first
run's routed database took setup from -45.8 ps to +0.7 ps with 784 swaps.

Hold after routing was worse than every estimate in the first run: at the
register files' inputs 23 ps worse than at global route and 37 ps worse than at
the clock tree. Repair ahead of routing now adds 30 ps of hold uncertainty at the
register files' clock pins, in the flow's session only (``add_hold_margins``),
which cost 1,019 more hold buffers at the clock tree (6,055 against 5,036). A
45 ps margin at the scan inputs in shift found nothing to repair.

M2 held 49% of its resources at global route in the first run and most of the
detailed router's work. Its adjustment went from 0.25 to 0.5, and M3's to 0.35.
M2 demand fell from 412,144 to 321,537 and M4's rose from 196,760 to 269,825.
The first pass of the detailed router left 29,688 markers (35,096 before), and the
route took 1 h 20 min at 12 threads against 2 h 0 min at 8.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
power grid      1 min       M1 and M2 rails, M5, M6, M7, M8 and M9 straps
placement       10 min      WNS -4.7 ps, TNS -47 ps (ideal clocks), 58%, 125,874 cells, as
                            in the first run (the grid above M6 does not reach placement)
scan            3 min       9 chains, 13,430 flops
clock tree      20 min      func +10.1 ps setup, +5.0 ps hold (6,055 hold buffers); shift
                            +455.9 ps, +5.0 ps (1 hold buffer); SLVT 0.6%
global route    14 min      no overflow, 25.9% of resources; -43.5 ps before repair, +9.9 ps
                            setup and +5.0 ps hold after (197 cells resized, 9 setup and
                            167 hold buffers, 25 slew buffers)
detailed route  1 h 20 min  0 violations after seven passes, 676,805 um, peak 38.5 GB
ECO             9 min       nothing to swap: func +4.6 ps setup, +0.08 ps hold; shift
                            +450.6 ps, +1.9 ps (the flow's STA on routed parasitics)
fill, views     15 min      61% utilization; port registers +45.1 ps of 47.05 ps
==============  ==========  ===============================================================

The detailed router's passes::

    pin access                 7 min
    pass 0   29,688 markers   25 min
    pass 1    3,253 markers   30 min
    pass 2    2,136 markers   16 min
    pass 3       39 markers    7 min
    passes 4 to 6  2, 2, 0     2 min

Own checks
----------

=================================  ================================================
Check                              Result
=================================  ================================================
scan flush, final netlist          pass: 9 chains, 1,662 or 1,663 flops on
                                   ``core_clk`` and 128 on ``ring_clk``
scan flush, one link cut           fails on the cut chain alone, as it must
stage balance, routed parasitics   fail: 6 of 22 stages outside 685 to 913 ps
register fanout                    fail: 31 registers at 33 loads
Vt mix                             pass: 892 of 133,968 cells SLVT (0.7%)
routed floorplan                   pass: 60.7% of the core, regions 60.8%, 57.1%,
                                   64.1%
four-state reset                   pass, and fails on both bad inputs
=================================  ================================================

The stage misses after routing::

    gj_recip_s2            679       74%  u_gj.u_recip.gj_recip_s2_sum[12]$_DFF_P_  MISS
    gj_s2                  582       64%  u_gj.gen_lane[1].u_lane.gj_s2_sign[5]$_DFF_P_  MISS
    gj_s6                  641       70%  u_gj.gen_lane[0].u_lane.gj_s6_shift[30]$_DFF_P_  MISS
    gram_s2                651       71%  u_gram.gram_s2_sum[0][53]$_DFF_P_  MISS
    lane_s1                649       71%  u_out.gen_lane[1].u_lane.lane_s1_sum[11]$_DFF_P_  MISS
    lane_s3                335       37%  u_out.gen_lane[1].u_lane.lane_s3_valid$_SDFF_PP0_  MISS
    STAGES FAIL: 6 of 22 stages outside the window

``gj_s0``, 3 ps over the window in the first run, is now at 867 ps. The fanout
misses are the same 31 registers as before, each with 32 functional loads and the
next flop of its scan chain. Their copies are the RTL change of
``2026-12-20-fanout-copies``, which came after this run.

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record`` ran whole in the clone in 61
minutes, after the own checks. The clone sits outside the project's usual place,
so ``lock`` read N/A there. The verdict::

    SIGNOFF FAIL arklow_mdet (not signed off): 18 passed; failed: ir, drc, slack, clocks, electrical, sdc, constrained, exceptions; open: rtl

Most of those failures are pending rows of the first run whose items now pass
(sign-off fails a row under which nothing fails, and asks for it to be removed).
The rows were removed. What still fails:

==============  ==========================================================================
Check           Result
==============  ==========================================================================
slack           hold/shift -41.7 ps at SS, -35.4 ps at TT, -31.8 ps at FF, on 6 of 27,515
                endpoints: ``scan_in[0]`` to ``u_gram.digits[280]`` SI and the other
                scan inputs' first flops
sdc             ``scan_out`` in func has an output delay of [0, 0] ns, and no
                ``[[timing.port]]`` gave it a budget
rtl             592 of 13,716 registers' next states differ from the RTL (open, pending)
==============  ==========================================================================

Against the first run:

===============================  =======================  =======================
Figure                           First run                This run
===============================  =======================  =======================
setup, func SS                   -45.8 ps (156 endpoints) +4.6 ps
hold, func FF / TT               -32.3 ps / -10.6 ps      +0.08 ps / +5.3 ps
hold, shift SS                   -43.3 ps (6)             -41.7 ps (6)
slew                             35 pins over 320 ps      none
port skew at port registers      48.6 ps of 47.05 ps      within the limit
IR drop                          VDD 50.0%, VSS 16.3%     2.36%
power                            103.9 mW                 45.4 mW (19.1 mW macros)
DRC markers outside stock rules  139                      0
routed wire                      673,599 um               676,806 um
===============================  =======================  =======================

The scan-input hold misses are the same paths as in the first run, 2 ps better.
The flow's STA, on the same database and parasitics, finds no timing path into the
first flop's SI pin at all (``report_checks -to`` that pin reports none, in
either delay type), so neither the clock-tree nor the global-route hold repair
could see them, and the 45 ps margin at the scan inputs had nothing to act on.
The cause of that blind spot is not understood. The flow now puts five buffers
in series after each scan input's port buffer (``eb616eb``), which does not rely
on the flow's STA.

The ``sdc`` miss comes from this run's own fix: the scan outputs got an output
delay in func, which the ``constrained`` and ``exceptions`` checks wanted, but the
sign-off configuration gave no budget to compare it with. A budget of [0, 0] ns was
then refused (sign-off wants the maximum above zero), so the SDC and the
configuration now give the scan outputs the functional outputs' 420 ps
(``c27408d``). The flow's STA on this run's database read over 600 ps of setup
slack on every scan output with no external delay. With that SDC and configuration,
``signoff run --only sdc,constrained,exceptions,slack`` on the same database
passed ``sdc`` (once its pending row was gone), ``constrained`` and
``exceptions``, and ``slack`` kept only the scan-input hold misses::

    PASS  exceptions   3 of 3 items passed, 2208 s
    PASS  constrained  19 of 19 items passed, 2209 s
    OPEN  slack        33 of 36 items passed, 1148 s

The ``rtl`` misses are naming alone. Yosys's memory passes widened
``gram_s2_sum`` from sixteen words to two, dropped a constant bit lane of the filter
product's first-stage rows (so every higher bit took the next name down) and moved
an interpolator register into a table's read port. The check pairs registers with
the RTL by name, so those registers, and every register that reads them, compared
against the wrong partner. ``memory_map`` ahead of ``synth`` (``a8e86f1``) keeps
the RTL's names. ``signoff run --only rtl`` on the synthesized netlist of
``eb616eb`` (which also has the fanout copies), read through a scratch copy of the
configuration whose database was that netlist's floorplan, passed::

    PASS  rtl          6 of 6 items passed, 1155 s

Not run
-------

A routed run with the commits after ``185231e``: the scan-input delays, the
synthesis change for the ``rtl`` check (``a8e86f1``), the frozen outline in the
floorplan (``a8619b6``) and the fanout copies (``bf970f0``). The ECO's hold branch
(``ECO_HOLD=yes``) was not used.
