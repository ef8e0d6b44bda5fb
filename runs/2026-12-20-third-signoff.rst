Third sign-off run: scan enable free in the flow, hold margin, Vt-swap ECO for hold and slew
=========================================================================================

This run rebuilt the block from synthesis to GDS on the current RTL, with the fanout
copies made after freeze, the ``memory_map`` synthesis, the outline frozen at 561
rows, the scan-input delay buffers and the scan outputs' budget in ``func``, and ran
``signoff run`` whole on the result. It was started as ``make -j3 signoff THREADS=12
ECO=yes`` in a clean clone of ``15437cd`` with an empty build folder. The flow changes
of ``6c3ab2b`` (below) were pulled into the clone while placement ran, before the
clock-tree stage took its inputs' hashes, so every stage ran the scripts of
``6c3ab2b``, and synthesis, floorplan, placement and scan have the same inputs there
as at ``15437cd``.

Scan inputs in shift
--------------------

The second run failed hold in ``shift`` at six scan inputs, each a chain's first flop
fed from its port buffer with no logic between, by 41.7 ps at SS. The flow's STA
reported no path into those SI pins. Reading the second run's routed database again
with the shift SDC showed why: the flop's clock never arrived. In ``shift`` the SDC
holds ``scan_en`` at 1, which holds every clock gate's SE at 1, and OpenSTA passes no
clock edge through an ICG in that state. Every register behind a clock gate was
therefore untimed in the flow's shift sessions, and hold repair there saw only the
free-running registers. Sign-off times them. With the case analysis taken off
``scan_en`` in the same session, the flow's STA found the six paths at -48.1 ps at SS
and -34.6 ps at FF, close to sign-off's figures.

The flow now frees ``scan_en`` in its shift sessions and sets its own paths false,
since sign-off holds it constant (``free_scan_enable`` in ``flow/lib/clocks.tcl``,
called from the shift repair after the clock tree and from the ECO). A first try
freed it without the false path, and the crossing bound of the shift SDC then timed
``scan_en``, launched on ``core_clk``, into the ``ring_clk`` registers' SE pins at
-3.09 ns. The SDC itself is unchanged.

Hold margin
-----------

The second run's func hold came out at +0.08 ps at FF, 5 ps under the global-route
estimate. A block's hold also reads 4 to 6 ps worse in flat timing at a top than
alone. Hold repair after the tree and on the global routes now aims 10 ps above the
SDC instead of 5.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       7 min       124,387 cells (``memory_map`` first, with the fanout copies)
placement       9 min       WNS -3.7 ps, TNS -16.5 ps (ideal clocks), 58%, 126,584 cells
scan            3 min       9 chains, 1,665 or 1,666 flops on ``core_clk`` and 128 on
                            ``ring_clk``
clock tree      24 min      func +10.5 ps setup, +9.8 ps hold (8,951 hold buffers, 6,055
                            before); shift +471.4 ps, +9.8 ps, with 13 hold buffers at the
                            scan inputs, which now reach repair (-33.1 ps with the 45 ps
                            routing margin, +5.7 ps after)
global route    17 min      no overflow, 27.9% of resources; -87.1 ps before repair, +1.1 ps
                            setup and +9.9 ps hold after (609 cells new or resized, 312
                            hold buffers)
detailed route  1 h 40 min  0 violations after seven passes, 729,031 um, peak 39.3 GB
ECO             15 min      func -29.9 ps setup before, +5.8 ps after 85 SLVT swaps; hold
                            -1.8 ps at FF, left (see below)
fill, views     13 min      62% utilization; port registers +27.3 ps of 47.05 ps, mean
                            arrival 453.6 ps
==============  ==========  ===============================================================

The extra hold buffers cost setup on the global routes (-87.1 ps before repair against
-43.5 ps in the second run), and routing took 12 ps of hold on a few chain links
between units, so the ECO met a hold miss that the 10 ps margin did not cover.

Own checks
----------

=================================  ================================================
Check                              Result
=================================  ================================================
scan flush, final netlist          pass: 9 chains
scan flush, one link cut           fails on the cut chain alone, as it must
stage balance, routed parasitics   fail: 5 of 22 stages outside 685 to 913 ps
register fanout                    pass: no register but the exempt ones above 32
Vt mix                             pass: 1,055 of 137,956 cells SLVT (0.8%)
routed floorplan                   pass
four-state reset                   pass, and fails on both bad inputs
=================================  ================================================

The stage misses after routing::

    gj_recip_s2            611       67%  u_gj.u_recip.gj_recip_s2_sum[22]$_DFF_P_  MISS
    gj_s6                  629       69%  u_gj.gen_lane[2].u_lane.gj_s6_shift[30]$_DFF_P_  MISS
    gram_s2                661       72%  u_gram.gram_s2_sum[3][24]$_DFF_P_  MISS
    lane_s1                645       71%  u_out.gen_lane[1].u_lane.lane_s1_sum[15]$_DFF_P_  MISS
    lane_s3                377       41%  u_out.gen_lane[1].u_lane.lane_s3_valid$_SDFF_PP0_  MISS
    STAGES FAIL: 5 of 22 stages outside the window

Sign-off
--------

``signoff run`` started after the own checks, in the clone, so ``lock`` read N/A
there. It finished 21 checks and was then stopped by the kernel's out-of-memory
killer at 36 minutes (20.3 GB resident), when a second sign-off run and an ECO
trial had been started beside it. The checks that it finished:

============  ======  ==========================================================
Check         Result  Figures
============  ======  ==========================================================
size, design, pass
structure,
placement,
bench,
crossings,
coverage,
equiv,
gatesim,
mutants,
power, grid,
lvs, macros,
drc,
parasitics,
corners
rtl           fail    only on the pending row of the second run, which no longer
                      fails: the ``memory_map`` netlist pairs every register
electrical    fail    16 pins over the 320 ps slew limit at SS, worst 334.8 ps at
                      ``_131920_/B``, in both modes
slack         fail    hold -1.8 ps at FF on 6 endpoints in both modes (chain links
                      such as ``u_gj`` lane ``product[6]`` QN to
                      ``u_fp.fp_s1_im_rows[0][21]`` SI); func setup +5.8 ps at SS,
                      hold +11.1 ps at SS and +4.0 ps at TT; shift setup +470.4 ps.
                      The six scan-input hold misses of the second run are gone.
ir            pass    1.50% on VDD, 2.20% on VSS
============  ======  ==========================================================

Not reached: the remaining checks after ``ir`` (among them routing, clocks, sdc,
constrained and exceptions), and the ``--record`` write of ``runs/signoff.csv``,
which therefore still holds the second run.

ECO for the last misses
-----------------------

Both misses are fixed on the routed database without touching a wire. The ECO now
gives the LVT driver of each net over the slew limit its SLVT twin
(``swap_slow_drivers``, 4 drivers), and then, on each path within 3 ps of failing
hold, the cell with the most setup slack its slower twin (``swap_hold_paths``: SLVT
to LVT, or LVT to RVT for a register, the only RVT cells whose Liberty the flow
reads), provided that 40 ps of setup stays through it and into a swapped register.
On this run's routed database, in the flow's STA with its extracted parasitics:

==========================  ==========  ==========
func                        before      after
==========================  ==========  ==========
setup at SS                 +5.8 ps     +5.8 ps
hold at FF                  -1.8 ps     +1.96 ps
pins over the slew limit    16          0
cells swapped               85 (setup)  +4 (slew), +29 (hold)
==========================  ==========  ==========

ECO rerun and sign-off
----------------------

With both swaps committed (``9325da5``), the ECO and every later stage ran again in
a clean clone of ``9325da5`` on a copy of this run's build folder, whose content
stamps kept every stage up to detailed routing (``make -j3 signoff THREADS=12
ECO=yes``). The ECO gave the same result as the trial: 85 SLVT swaps for setup, 4
for slew and 29 slower twins for hold. The own checks read as above (stage balance
5 of 22 outside, the rest pass), and ``signoff run --record`` ran whole:

==========  =======================  =======================
Mode        Setup, SS / TT / FF      Hold, SS / TT / FF
==========  =======================  =======================
func        +5.8 / +244 / +314 ps    +11.1 / +7.4 / +2.0 ps
shift       +470 / +613 / +691 ps    +11.1 / +7.4 / +2.0 ps
==========  =======================  =======================

Electrical, clocks, sdc, constrained, exceptions, IR drop (1.50% VDD, 2.20% VSS),
DRC (0 outside the rules that stock blocks break), LVS, equivalence, gate
simulation and power pass. ``slack`` and ``rtl`` failed only on pending rows that no
longer fail, which the clone's configuration still held from the second run (the
scan-input hold rows and the ``rtl`` naming row). They are removed, and
``signoff/pending`` now holds only the stage-balance miss.

Its verdict::

    SIGNOFF FAIL arklow_mdet (not signed off): 25 passed; failed: rtl, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Power is 46.2 mW at TT, of which 19.1 mW in the register files, and sign-off counts
138,822 placed cells (18,741 um2 of standard cells). ``runs/signoff.csv`` is from
this run. With the stale rows removed, ``signoff run --only rtl,slack`` on the same routed
database passes both (6 of 6 and 36 of 36 items). Not run with the present
``signoff/pending``: the other checks, which had no pending row to go stale, and the
clone's ``lock`` check, which reads N/A outside the project's usual place.

Whole run with the present pending rows
---------------------------------------

On 2026-12-21 ``signoff run signoff/arklow_mdet.toml --record`` ran whole once more
from the checkout of ``e76aa86``, whose RTL, constraints and configuration match
``9325da5``, with its build folder pointed at the same routed database and with
``signoff/pending`` holding only the stage-balance row. It took 53 minutes. The
``lock`` check, N/A in the clone, passes here (2 of 2), and every other check
passes, with the same figures as above; ``runs/signoff.csv`` came out unchanged.
Its verdict::

    SIGNOFF PASS arklow_mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own stage-balance check still misses on this database (5 of 22
stages outside, its pending row); sign-off does not judge it.
