Seventh sign-off run: 8 ps of hold at FF for a flat top
=======================================================

Release 1.0 ended with 1.1 ps of hold at FF. A top that times this block flat reads
hold inside it 4 to 6 ps worse than the block alone, so this run adds an ECO that
aims at 8 ps of hold at FF, by slower twins and then hold buffers, with one
detailed route for both modes. Its two earlier tries stopped in that detailed route
with DRT-1231 (``2026-12-22-hold-margin``). The RTL and every stage up to the
routed database are the release's.

How it ran
----------

The machine was new, so the run started from an empty build folder. ``make -j3
route THREADS=12`` ran in a clean worktree of ``0b2c386`` (whose flow is the
release's) from 17:15 to 18:27. The worktree was then moved on to ``2b5d244``,
which changes only the ECO stage (``flow/arklow_mdet/eco.tcl``,
``flow/arklow_mdet/eco_route.sh`` and the ECO recipe in ``flow/backend.mk``), and
``make -j3 signoff THREADS=12`` ran the ECO and everything after it from 19:03.
Stages rerun when their inputs' content changes, so no stage before the ECO ran
again. The own checks then failed on ``check-views`` alone, beside the known
stage-balance miss, because the committed views were still the release's. The
sign-off run that ``make`` had started was stopped, ``make views`` renewed the
committed views (``beb93a6``), and ``make -j3 signoff THREADS=12`` ran again on
the same build folder from 20:03, which reran only the own checks and ``signoff
run --record``. The worktree sits beside the lock, so the ``lock`` check compares.

What changed in the ECO
-----------------------

* The hold edits are those of the earlier tries: paths under 8 ps at FF take the
  slower twin of the cell with the most setup slack on each path (with at least
  40 ps of setup left), and what the twins leave gets hold buffers
  (``repair_timing -hold -hold_margin 8 -setup_margin 3``), placed with every
  other cell locked and global-routed incrementally.
* The detailed route runs in a session of its own (``ECO_MODE=route``), on the
  database that the ``shift`` session writes, and a ``report`` session times
  ``func`` afresh on the result.
* Before routing, the net on the SE pin of ``u_fp.fp_s1_im_rows[1][10]`` loses its
  wires and is routed again from its guides. That pin stopped both earlier routes
  in their third pass. DRT-1231 there means that a net in a router window touches a
  pin whose access points all lie outside that window, and ``signoff help
  closing`` gives the same cure for it.
* Should the route stop with DRT-1231 again, ``flow/arklow_mdet/eco_route.sh`` adds
  the named pin to ``eco_route_pins.txt`` and runs the route session again from
  the ``shift`` session's database, up to four tries. Any other failure, a stop that
  names no pin, or a pin named a second time fails the stage. Its branches were run
  once against a stand-in ``openroad`` that stops on two pins in turn (routed in
  the third try), on the same pin twice (fails), and with another error (fails).
  In this run it was not needed: the first try routed.
* The neighbouring-net clearing of the second try (810 nets) is gone. It did not
  reach the pin and raised the first pass's violations from 210 to 1,076.

Stages
------

Times are from the file times of the stamps, databases and logs.

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       4 min       125,810 cells
floorplan, PDN  1 min
placement       3 min
scan            2 min       9 chains
clock tree      14 min
global route    6 min       no overflow
detailed route  38 min      0 violations, 720,613 um, peak 39.3 GB; the router's own
                            time 35 min
ECO, func       3 min       -14.86 ps setup at SS and -2.10 ps hold at FF before any
                            swap; 83 cells to SLVT for setup, 4 drivers to SLVT for
                            slew, no port clock swap; 254 cells to a slower twin for
                            hold, then 20 hold buffers (repair's own estimate +8.0 ps)
ECO, shift      2 min       +429.26 ps setup, +7.47 ps hold before; 2 hold buffers
ECO, route      24 min      first try; 22 hold buffers' nets and the SE net routed,
                            0 violations after four passes, 720,703 um, peak 39.7 GB;
                            the router's own time 20 min
ECO, report     3 min       func +4.88 ps setup at SS and +7.70 ps hold at FF
finish, views   7 min       fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

The ECO's figures before any edit, and the routed wire length, equal those of the
sixth run and of both earlier tries to the last digit, so the routed database
before the ECO is the release's. The clock tree and global route were not compared
figure by figure. The in-session setup figure of -1,083.16 ps after the hold swaps,
noted in ``2026-12-22-hold-margin``, came up again. The ``report`` session, which
reads the database and SPEF afresh, reads +4.88 ps, and so does sign-off, so it is
an artefact of the session's incremental timing. Two probe sessions on the routed
database and its SPEF did not reproduce it: one that ran the setup swaps and a
round of hold swaps, and one that also ran the port-register report, the port
clock swaps and, after the hold swaps, the slew swaps. Both read +5.46 ps after
every step. The ECO runs the slew swaps before the hold swaps and writes its
reports in between, and that order was not probed.

Own checks
----------

The second ``make signoff`` ran the project's own checks on the final database and
its SPEF. All pass but stage balance, which stands in ``signoff/pending``:

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  miss     1 of 26 stages under 685 ps: ``gj_recip_s3`` 450 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 32 loads
Vt mix, and its bad input      pass     898 of 135,160 cells SLVT (0.7%)
routed floorplan               pass
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 5.97 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record``, in ``make signoff`` at
``beb93a6``, from 20:11 to 20:37::

    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rtl`` check's notes are the sixth run's: 39 of 42,745 compare points rest on
its random cycles, 18 of them behind the ``[[retimed]]`` entry and never changed
there.

============================  ===================================================
Figure                        Seventh run (sixth run, release 1.0)
============================  ===================================================
setup, func                   +4.9 ps at SS, +241.7 at TT, +309.8 at FF (+5.5,
                              +241.9, +309.6)
setup, shift                  +429.3 ps at SS (+429.3)
hold, both modes              +7.7 ps at FF, +14.5 at TT, +18.4 at SS (+1.1, +10.9,
                              +18.1)
port registers, ``core_clk``  25.4 ps at SS, 19.4 at FF after the ECO; 25.7 and
                              19.6 before it, as in the sixth run
clock skew                    61.6 ps (61.8)
placed cells, cell area       136,026, 18,646.1 um2 (136,004, 18,644.5)
utilization                   61.4% (61.4%)
hold buffers                  4,882, 355.9 um2, 0.51% of TT power at OpenSTA's
                              default activity (4,860, 354.3 um2)
power at TT, workload         48.3 mW, of which 19.1 mW in the register files and
                              9.8 mW in the clock (48.3 mW)
IR drop                       1.58% on VDD, 2.41% on VSS (16.9 mV) (the same)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,462 markers in those (40,460)
wire length                   720,704 um (720,614)
============================  ===================================================

``runs/signoff.csv`` is this run's. The port-register spread after the ECO, the
hold-buffer count and their power come from ``make tree-figures`` with
``TREE_ODB`` and ``TREE_SPEF`` naming the final database and SPEF. Before the ECO
the spread is the ECO log's.

``signoff run signoff/arklow_mdet.toml --release --out
build/signoff-release/arklow_mdet`` then ran on the same database at ``5fe2aa8``
(which adds only this record and documents), from 21:09 to 21:35::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS arklow_mdet: 30 passed; not applicable: frozen, antenna, levels, faults

Hold at FF ends at 7.7 ps, 0.3 ps short of the 8 ps the ECO aimed at. Repair's
estimate on the global routes of the new nets read +8.0 ps; the worst path after
routing, ``u_gram.gram_s2_sum[12][3]`` to ``u_gram.gram_offd[147]``, carries no
new cell and lost its margin to the rerouted neighbour wires. Setup lost 0.6 ps
at SS to the same wires, and 0.1 ps of TT power.

.. image:: 2026-12-22-seventh-signoff-routed.png
   :alt: Routed layout of the seventh sign-off run
   :width: 480

The routed block, from the run's ``final.png``: register files at the north and
south edges, the monitor keep-out in the middle region. The 22 new cells do not
show at this scale.

Worst paths
-----------

From ``make worst-paths`` on the final database and SPEF (func, 5% derates). The
stage is the one whose register ends the path.

=====  ======  ==============================================  ==========================================  =============================
Check  Slack   Start                                            End                                         Stage
=====  ======  ==============================================  ==========================================  =============================
setup  4.9     ``u_gj.phase[2]``                                ``gj_lane[2]...gj_s0_re_tree_y_im[4]``      ``gj_s0`` (array control)
setup  7.7     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[20]``             array load (Gram to matrix)
setup  7.8     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[21]``             array load
setup  8.6     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[24]``             array load
setup  8.7     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[23]``             array load
hold   7.7     ``u_gram.gram_s2_sum[12][3]``                    ``u_gram.gram_offd[147]``                   ``gram_s3`` (Gram output)
hold   7.9     ``u_out...lane_s3_symbol[13]``                   ``u_out.m_axis_eq_tdata[109]``              output register
hold   8.0     ``u_out.record_held[32]``                        ``u_out.queue[164]``                        output queue
hold   8.0     ``u_fp.re_digits[21]``                           ``u_fp...v_re_im_tree[10]`` (SI)            scan link
hold   8.1     ``u_gj.u_recip.gj_recip_s2_tie[0]``              ``u_gj...gj_s5_re[17]`` (SI)                scan link
=====  ======  ==============================================  ==========================================  =============================

Setup is at SS and hold at FF, in ps. The five worst setup paths are the sixth
run's, each within 0.6 ps.

Not run or not met
------------------

* Stage balance: ``gj_recip_s3`` is 450 ps, under the 685 ps floor, for the
  structural reason in ``2026-12-21-stage-retiming-3``.
* Sign-off's ``rtl`` check proves 42,706 of 42,745 points, as in the sixth run.
* Hold at FF is 7.7 ps, not the 8 ps aimed at.
* This database was not built by one ``make signoff`` from a clean checkout of one
  commit: the stages up to the routed database ran at ``0b2c386``, the ECO and the
  rest at ``2b5d244``, and the own checks and sign-off at ``beb93a6``. The stage
  inputs of the routed database are the same at all three commits, so release
  1.0 stays the tagged release.
* The flat hold of a top was not timed on this database; the 4 to 6 ps comes from
  ``signoff help closing``.
