Eleventh sign-off run: answer status held with its acknowledge
==============================================================

The register ring's answer status was loaded with 2 in every cycle of core reset,
so an access that the core had already made and acknowledged could be answered
with status 2 and the register's value, and in silicon both status bits could
change while the ring node sampled them. ``rtl/csr.v`` now loads the status only
in the cycle of an access, with status 2 when the core is in reset in that cycle
(``d072b99``). The read data was already loaded that way. The request words from
the ring node change only together with the request toggle, or at a ring reset one
ring edge after it, when the core has already made the access at the nominal
clocks, so no other word needed a change. The latencies are unchanged.

The testbench's ``reset_answer`` run sweeps a core reset across the 40 ns after a
read of ``ID`` and after a write of ``CTRL``, in 81 steps of 0.5 ns each, and checks
every answer's status against the access and reset edges of the *Arklow-MDET
interface* (Register ring, Resets) and its data against the status. Before the
mend it failed at two and at four lanes::

    read of ID: 81 steps, 5 status 1, 76 status 2, 42 failed; expected 47 status 1 and 34 status 2, 9 moves off a core edge
    write of CTRL: 81 steps, 5 status 1, 76 status 2, 43 failed; expected 48 status 1 and 33 status 2, 9 moves off a core edge

With the mend it passes at both lane counts (read 47 and 34, write 48 and 33, no
failure).

``make signoff`` discarded the exit status of the scan flush and the own checks,
so its result was sign-off's verdict alone. The ``signoff`` target now runs
sign-off after a failed check, so that its report is still written, and then fails
if either failed (``7772a43``). ``make signoff-gate-bad``, which CI runs, shows the
gate failing with a stand-in check that fails and with a stand-in sign-off run
that fails, and passing when both pass. The stage and fanout report rule also fails
on a script that exits non-zero without a FAIL verdict.

How it ran
----------

``make -j3 views THREADS=12`` ran at ``7772a43`` from an empty build folder, from
20:23 to 23:07. The views were committed (``47ba277``), and the testbench and the
interface changes were merged (``9c302dc``), none of them a stage's input. The merge
changes ``design.json``, which synthesis reads, so ``make -j3 signoff THREADS=12`` at
``9c302dc`` on the same build folder synthesized again; the netlist came out equal
byte for byte (a separate synthesis of the merged ``design.json`` had shown that
beforehand), and no later stage ran again. The own checks and ``signoff run
--record`` ran from 23:17 to 00:02. Sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks, the unit bench of the array, the seed-label
proof and the reset simulation had passed on the merged tree beforehand (``make
ci-function``), with the same three mutant survivors as before.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       4 min       125,958 cells with the ten register files, 13,524 flops,
                            18,887.9 um2
placement       5 min       WNS -3.25 ps, hold -19.81 ps (ideal clocks), 127,985 cells;
                            largest register fanout 30
clock tree      12 min      +10.01 ps setup, +8.82 ps hold, 3,811 hold buffers in func
                            and 20 in shift
global route    6 min       no overflow, 27.5% of resources; -65.45 ps before repair,
                            +10.04 ps setup and +8.70 ps hold after, 4,099 hold buffers
detailed route  42 min      0 violations, 719,860 um, peak 39.6 GB
ECO             73 min      -8.70 ps setup and -3.14 ps hold before any swap; 36 cells to
                            SLVT for setup, 5 drivers to SLVT for slew, 82 cells to a
                            slower twin and 18 hold buffers, 3 slew buffers; the route
                            stopped twice with DRT-1231 and routed in its third try,
                            0 violations, 719,982 um
ECO, report     1 min       func +8.87 ps setup at SS and +6.87 ps hold at FF
finish, views   8 min       fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

Cells are counted in each stage's database without taps. The tree placed 3,811
hold buffers in func, 1,137 fewer than the tenth run's 4,948, from a netlist 18
cells smaller. The cause of either figure was not read. The ECO's route stopped
with DRT-1231 on ``u_gj.gen_lane[0].u_lane.product[3]/SE`` and then on
``u_gram.gram_s2_sum[8][24]/D``, nets that no edit had touched. The retry took the
wires off each one's net and routed again, and each try took 20 to 30 minutes.

Own checks
----------

Every project check passes, and the ``signoff`` target ran sign-off after them:

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  pass     26 stages inside 685 to 913 ps; ``gj_recip_s3``
                                        841 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 31 loads
Vt mix, and its bad input      pass     0.7% SLVT
routed floorplan               pass     the frozen outline
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 5.99 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

The stage report is ``views/arklow_mdet_stages.txt`` and the fanout report
``views/arklow_mdet_fanout.txt``.

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record``, in ``make signoff`` at
``9c302dc``, failed on one check, and ``make signoff`` exited with an error::

    FAIL  clocks       13 of 16 items passed, 1440 s
            fail port_skew/func/SS/core_clk: 0.066946 ns (at most 0.04705), u_axis_in.rx_beat[0]$_SDFFE_PP0P_/CLK at 0.4713, mean 0.4044; 1 of 303 port registers over
            fail port_skew/func/TT/core_clk: 0.062615 ns (at most 0.04705), ...
            fail port_skew/func/FF/core_clk: 0.060474 ns (at most 0.04705), ...
    PASS  routing      6 of 6 items passed, 1871 s
    SIGNOFF FAIL arklow_mdet (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
    signoff: the sign-off run failed (exit 1)

``u_axis_in.rx_beat[0]`` is the last flop of scan chain 0 and drives
``scan_out[0]``, which the sign-off configuration times as a port in ``func``. Sign-off
counts 303 port registers of ``core_clk`` in ``func``, the flow's tree balancing and
the ECO's port-clock round only the 295 on ``s_axis_*`` and ``m_axis_*`` paths. The
chain ends fell inside the window in earlier runs by chance. This one came 66.9 ps
after the mean at SS, where the ECO's report of its 295 read +24.7 ps at most. The
miss stands in ``signoff/pending``. The mend is to give the flow's port-register
lists the scan ports as well, which changes the clock tree, and it was not run.

============================  ===================================================
Figure                        Eleventh run (tenth run)
============================  ===================================================
setup, func                   +8.9 ps at SS, +237.7 at TT, +283.2 at FF (+6.7,
                              +232.5, +274.9)
setup, shift                  +419.0 ps at SS (+460.0)
hold, both modes              +6.9 ps at FF, +14.5 at TT, +16.7 at SS (+6.2, +14.1,
                              +20.4)
port registers, ``core_clk``  **miss**, 66.9 ps at SS, 62.6 at TT, 60.5 at FF,
                              within 47.05 (18.6, 16.8, 15.4)
clock skew, clock slew        88.4 ps, 24.7 ps at TT (60.9, 26.3)
placed cells, cell area       135,227, 18,553.8 um2 (136,329, 18,647.2 um2)
utilization                   61.1% (61.4%)
power at TT, workload         48.1 mW, of which 19.1 mW in the register files and
                              9.8 mW in the clock (48.3 mW)
IR drop                       1.71% on VDD, 2.26% on VSS (1.51%, 2.25%)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,338 markers in those (40,934)
wire length                   719,982 um (734,802)
registers                     13,524 (13,524)
mutants, coverage             90% of 30, 100% of 20 in control; 99.9% of lines,
                              99.4% of branches
============================  ===================================================

``runs/signoff.csv`` is this run's.

Worst paths
-----------

``make worst-paths`` on the final database, in ``func``:

==========  ========  ====================================================================
Check       Slack     From, to
==========  ========  ====================================================================
setup, SS   8.9 ps    ``u_gj.pivot_copy[16]`` to ``u_gj.gen_lane[3].u_lane.gj_s0_im_tree_y_im[25]``
setup, SS   9.0 ps    ``u_gj.gen_entry[1].value[31]`` to ``u_gj.gen_lane[1].u_lane.gj_s1_re_rows[66]``
setup, SS   9.3 ps    ``u_gj.busy_reg`` to ``u_gj.gen_lane[0].u_lane.gj_s0_im_tree_y_re[7]``
setup, SS   10.0 ps   ``u_gj.gen_entry[1].value[31]`` to ``u_gj.gen_lane[1].u_lane.gj_s1_re_rows[16]``
setup, SS   10.9 ps   ``u_gj.gen_entry[1].value[31]`` to ``u_gj.gen_lane[1].u_lane.gj_s1_re_rows[29]``
hold, FF    6.9 ps    ``u_gj.gen_lane[0].u_lane.gj_s2_im[29]`` to ``u_interp.coef_data[27]`` (SI)
hold, FF    7.1 ps    ``u_gj.gen_lane[3].u_lane.product[5]`` to ``u_out.queue[69]`` (SI)
hold, FF    7.2 ps    ``u_out.gen_lane[1].u_lane.lane_s3_symbol[1]`` to ``u_out.m_axis_eq_tdata[97]``
hold, FF    7.5 ps    ``u_gj.gen_lane[3].u_lane.gj_s3_part_shift[22]`` to ``u_interp.coef_data[20]`` (SI)
hold, FF    7.5 ps    ``u_out.gen_lane[1].u_lane.lane_s3_symbol[0]`` to ``u_out.m_axis_eq_tdata[96]``
==========  ========  ====================================================================

The worst setup paths now start the array's first two stages (``gj_s0``,
``gj_s1``) where the tenth run's ended in ``gj_s8``. The worst hold paths are scan
links and output registers.

.. image:: 2026-12-23-eleventh-signoff-routed.png
   :alt: Routed layout of the eleventh sign-off run
   :width: 480

Not run
-------

This database was not built again by one ``make signoff`` from a clean checkout of
``9c302dc``, and ``signoff run --release`` was not run on it. Flat timing of a top
on it, the ECO-slack probe and ``make tree-figures`` were not run. The integration
notes' tables were not renewed for it. The testbench's write sweep cannot see a
write that was never made but answered with status 1, because the core reset
returns ``CTRL`` to its reset value.
