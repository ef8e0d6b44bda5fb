Sixth sign-off run: the retimed RTL through the whole back end
==============================================================

This run took the third stage-balance retiming (``347e434``) from synthesis to GDS
for the first time. It was started as ``make -j3 build-views THREADS=12`` in a
clean worktree of ``f40361c`` with an empty build folder, at 18:44. Once the views
were built, the worktree was moved on to ``a975e87``, whose only change to a
stage's inputs is the Liberty writer of ``2026-12-21-early-views``, so
``make build-views`` reran the Liberty views alone and added the early ones. The
views were committed (``315aa4d``), and ``make -j3 signoff THREADS=12`` then ran
on the same build folder from that commit, which reran no stage, only the
project's own checks and ``signoff run --record``. The worktree sits beside the
lock, so the ``lock`` check compares.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       7 min       125,820 cells, 18,879.5 um2
placement       7 min       WNS -3.0 ps, hold -19.1 ps (ideal clocks), 127,983 cells
scan            6 min       9 chains
clock tree      24 min      port spread +12.3 ps at SS, +11.0 at FF; func +10.6 ps
                            setup, +9.8 ps hold (4,647 hold buffers, 338.8 um2); shift
                            +423.5 ps setup, +9.8 ps hold (16 hold buffers)
global route    11 min      no overflow, 27.6% of resources; -52.3 ps before repair,
                            +3.0 ps setup and +7.4 ps hold after (4,860 hold buffers);
                            port spread -19.0 ps at SS, -13.1 at FF
detailed route  1 h 21 min  0 violations, 720,613 um, peak 39.8 GB; the router's own
                            time 1 h 13 min
ECO             9 min       func -14.9 ps setup at SS and -2.1 ps hold at FF before any
                            swap; 83 cells to SLVT for setup, 4 drivers to SLVT for
                            slew, 18 cells to a slower twin for hold; +5.5 ps setup
                            and +1.1 ps hold after; no port clock swap
finish, views   11 min      fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

The clock-tree and global-route figures equal those of the trial in
``2026-12-21-stage-retiming-3`` to the last digit, since the RTL, the flow and the
thread count are the same. The ECO's port-register backstop found nothing to do::

    port registers of core_clk at slow: 295, mean arrival 421.5 ps, furthest +25.7 ps at u_axis_in.rx_in_data[47]$_DFF_P_
    port registers of core_clk at fast: 295, mean arrival 262.9 ps, furthest +19.6 ps at u_axis_in.rx_in_data[47]$_DFF_P_
    port clock round 0: 0 port registers of core_clk over +40.0 ps, 0 buffers to SLVT
    eco: 0 clock buffers swapped to SLVT for port registers

Setup before the ECO came out 17.9 ps below the global-route figure (-14.9 ps
against +3.0), where the fifth run lost 0.9 ps. We timed the worst routed path,
``u_gj.gen_lane[2].u_lane.product[4]`` to ``gj_s5_re[20]``, on the routed
database with its SPEF and on the global-route database with the flow's estimate
(28.0 ps of slack there):

=====================================  ==================  ==================
Path part                              Global route        Routed
=====================================  ==================  ==================
launch clock at the flop               481.6 ps            438.1 ps
capture clock at the flop              423.6 ps            379.9 ps
flop output load and slew              21.0 fF, 266.7 ps   26.9 fF, 344.0 ps
flop and first inverter                316.1 ps            366.3 ps
whole data path                        840.7 ps            880.4 ps
slack                                  +28.0 ps            -14.9 ps
=====================================  ==================  ==================

The clock tree comes out about 43 ps faster at both ends once routed, which
cancels. The loss is in the data path, and nearly all of it in its first two
cells: the launching flop is an ``SDFHx1``, the weakest scan flop, and its output
net loads it 28% more than the estimate did, so its slew rises from 267 to 344 ps and the inverter behind it slows too. Repair at global route does not size
flops, and a slew near the 320 ps limit makes the delay grow fast with the extra
wire. A flow that buffered or sized such flop outputs before routing, or held
them to a lower slew, should keep this margin. That was not tried in this run.

Own checks
----------

The project's own checks ran in ``make signoff`` on the final database and its SPEF.
All pass but stage balance, which stands in ``signoff/pending``:

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  miss     1 of 26 stages under 685 ps: ``gj_recip_s3`` 450 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 32 loads
Vt mix, and its bad input      pass     898 of 135,138 cells SLVT (0.7%)
routed floorplan               pass
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 5.96 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

The stage check's report is ``views/arklow_mdet_stages.txt``. The shortest stages
after ``gj_recip_s3`` are ``fp_s1`` (716 ps), ``gj_s9`` (725 ps) and
``gj_recip_s1`` (728 ps), and the longest is ``gj_s1`` (876 ps), so the third
retiming's moves held after routing.

Sign-off
--------

The first ``signoff run --record``, in ``make signoff`` at ``315aa4d``, failed on
``rtl`` alone, with the other 28 checks passing::

    FAIL  rtl          5 of 6 items passed, 1861 s
            fail registers: 36 of 13898 registers' next states differ from the RTL: u_gram.gram_offd[100], u_gram.gram_offd[101], u_gram.gram_offd[102], u_gram.gram_offd[103], u_gram.gram_offd[104] and 31 more
            note: 1 registers of the RTL have no partner: u_gram.top_held[3]

The third retiming holds bits 18:15 of the Gram unit's peak eight times over
(``top_held``), one copy for each half of each rounding unit's quotient, with a
keep attribute on each copy's always block. The attribute does not reach the
flops, and synthesis merged ``top_held[3]`` (copy 0's bit 18) with an equal copy,
so the check found no partner for it and could not prove the 36 registers it
feeds. The merge changes no function, so the sign-off configuration now lists the
register under ``[[retimed]]``, as the check's own note advises. A run of the
``rtl`` check alone with that entry passed, and ``signoff run --record`` was run
again whole at ``3dbf156`` on the same build folder (not through ``make``, whose
own checks had already run on the same database)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1651 s
    PASS  clocks       16 of 16 items passed, 2030 s
    PASS  rtl          7 of 7 items passed, 2518 s
            note: behind [[retimed]], and never changed in the random cycles: u_gram.gram_offd[100], u_gram.gram_offd[101], u_gram.gram_offd[102], u_gram.gram_offd[103], u_gram.gram_offd[104] and 13 more
            note: not a full proof: 39 of 42745 compare points rest on 20000 random cycles (u_gram.gram_offd[100], u_gram.gram_offd[101], u_gram.gram_offd[102] and 36 more)
    PASS  routing      6 of 6 items passed, 2695 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of the second run equals the first's. The table below is theirs.

The price of the entry is proof. Of 42,745 compare points, 39 rest on the
check's 20,000 random cycles: the 36 registers behind ``top_held[3]`` and three
overflow flags of the output lanes (``u_out.gen_lane[*].u_lane.gen_scale[*].overflow``)
that the prover left undecided. The check notes that 18 of them,
``u_gram.gram_offd[107:90]``, never changed in those cycles, so their next state
is neither proved nor exercised by sign-off. A keep on the copies' flops
themselves, in the RTL or in synthesis, would remove the entry, but it changes the
netlist and needs a new back-end run.

============================  ===================================================
Figure                        Sixth run (fifth run)
============================  ===================================================
setup, func                   +5.5 ps at SS, +241.9 at TT, +309.6 at FF (+10.2 at SS)
setup, shift                  +429.3 ps at SS (+439.8)
hold, both modes              +1.1 ps at FF, +10.9 at TT, +18.1 at SS (+3.1, +12.4,
                              +21.3)
port registers, ``core_clk``  25.7 ps at SS, 21.7 at TT, 19.6 at FF (25.1, 21.5, 19.6)
mean clock arrival            421.5 ps at SS, 319.8 at TT, 262.9 at FF (389.7, 294.0,
                              240.4)
clock skew, clock slew        61.8 ps, 28.3 ps at TT (85.1, 23.5)
placed cells, cell area       136,004, 18,644.5 um2 (135,180, 18,583.8)
utilization                   61.4% (61.2%)
hold buffers                  4,860, 354.3 um2, 0.51% of TT power at OpenSTA's
                              default activity (4,790)
power at TT, workload         48.3 mW, of which 19.1 mW in the register files and
                              9.8 mW in the clock (48.3 mW)
IR drop                       1.58% on VDD, 2.41% on VSS (16.9 mV) (1.67%, 2.41%)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,460 markers in those
mutants, coverage             27 of 30 and 20 of 20 in control; 99.9% lines,
                              99.4% branches
============================  ===================================================

``runs/signoff.csv`` is this run's. The hold-buffer count and power come from
``make tree-figures`` on the final database and SPEF.

Worst paths
-----------

From ``make worst-paths`` on the final database and SPEF (func, 5% derates). The
stage is the one whose register ends the path.

=====  ======  ==============================================  ==========================================  =============================
Check  Slack   Start                                            End                                         Stage
=====  ======  ==============================================  ==========================================  =============================
setup  5.5     ``u_gj.phase[2]``                                ``gj_lane[2]...gj_s0_re_tree_y_im[4]``      ``gj_s0`` (array control)
setup  7.7     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[20]``             array load (Gram to matrix)
setup  7.9     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[21]``             array load
setup  8.7     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[24]``             array load
setup  8.7     ``u_gram.gram_offd[54]``                         ``u_gj.gen_entry[8].value[23]``             array load
hold   1.1     ``u_gj.gen_entry[12].value[24]``                 ``u_gj.v_mant[456]``                        array output register
hold   2.2     ``u_gj.gen_entry[8].value[29]``                  ``u_gj.v_mant[317]``                        array output register
hold   2.4     ``u_gj.gen_entry[8].value[27]``                  ``u_gj.v_mant[315]``                        array output register
hold   2.5     ``u_gj.gen_entry[8].value[25]``                  ``u_gj.v_mant[313]``                        array output register
hold   3.0     ``u_gj.gen_entry[8].value[28]``                  ``u_gj.v_mant[316]``                        array output register
=====  ======  ==============================================  ==========================================  =============================

Setup is at SS and hold at FF, in ps. The five worst hold paths run from the
Gauss-Jordan array's matrix entries to its output register, where the fifth run's
ran to the east output registers.

Not run or not met
------------------

* Stage balance: ``gj_recip_s3`` is 450 ps, under the 685 ps floor, for the
  structural reason in ``2026-12-21-stage-retiming-3``.
* Sign-off's ``rtl`` check proves 42,706 of 42,745 points. The merged peak-bit copy
  is listed under ``[[retimed]]``, and 39 points rest on random cycles, 18 of them
  never exercised there.
* Setup before the ECO was 17.9 ps below the global-route figure and took 83 SLVT
  swaps. The worst path's cause is above. The other paths were not read.
* Hold at FF has 1.1 ps of margin, after the ECO's 18 slower twins.
* This is not the release run. The views were committed after the run, and
  sign-off ran twice on the same build, so the run is not one ``make signoff``
  from a clean checkout of one commit.
