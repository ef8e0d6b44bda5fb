Ninth sign-off run: a ripple-carry add in the reciprocal's last stage
======================================================================

Every sign-off run since the RTL freeze has missed the stage-balance floor at one
stage. ``gj_recip_s3``, the reciprocal's third stage, holds only the Newton step's
final 18-bit add and the rounding, and with the Kogge-Stone adder that every other
add uses it took 491 ps of the 913 ps window after routing in release 1.1, under
the 685 ps floor. Its neighbours cannot give it logic. The three stages of the
reciprocal held 741, 814 and 491 ps, 2,046 ps in all, less than the 2,055 ps that
three stages at the floor need, and moving carry-save levels across a register
costs a row of flops for each level (``2026-12-21-stage-retiming-3``). The stage
has a whole period for one 18-bit add, so this run gives it the smallest adder
there is: a ripple carry.

What changed
------------

``4d78c35`` replaces the stage's ``gj_add`` with a ripple-carry add. Each bit's
carry is an instance of ``gj_carry`` (``generate | propagate & carry``), and the
stage's sum is the propagate bits XOR the carries. Synthesis maps every module on
its own before flattening, so ABC sees one carry cell at a time and keeps the
chain. The stage count, the latencies and every other stage of the reciprocal are
unchanged. The unit bench runs all 65,536 reciprocals against the model and passes
(922,612 checks), and the seed-label proof, the model tests, the four-state reset
simulation and sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` checks pass at this commit. Mutants catch 27 of 30 and 20 of 20 in
control, and the three survivors are the ones listed since the fourth run.

Trials
------

Each trial was built with ``make synth floorplan place`` from main, with only
``gj_recip``'s last add changed, and checked with ``make check-stages`` on the
placed database (placement parasitics). Main's placement gave 498 ps.

========================================  ==========  ===================================
Last add of ``gj_recip``                  Placed      What synthesis made of it
========================================  ==========  ===================================
ripple carry in one always block          650 ps      ABC rebalanced the chain into 10 to
                                                      11 levels of AND-OR cells
the same, ``keep`` on the carries         552 ps      rebalanced as well
carries as a wire with ``keep``, in the   492 ps      a kept net becomes an output of
RTL, then also set in synthesis after     (both)      ABC's network, not a cut, so the
``proc``                                              chain was rebuilt as a tree
one module a carry of two bits            889 ps      nine blocks, each mapped alone
one module a carry of one bit             829 ps      17 ``AO21x2`` at 31 to 36 ps each
========================================  ==========  ===================================

The one-bit cell gives the plain ripple-carry adder and sits near the middle of
the window, so it was kept. In the run's own build the same chain read 882 ps at
placement, 97% of the window, because the clamp select that bit 17 drives to 17
gates came out slower there (175 ps after the last carry against 141 ps in the
trial).

How it ran
----------

The run used a worktree of ``4d78c35`` with ``build`` linked to an empty folder.
``make -j3 signoff THREADS=12`` ran every stage from 06:00 and had written the views
at 07:53. The views were committed (``983e662``, which adds them and the
specification's text to ``4d78c35``, no stage's input among them), the worktree
was moved to that commit, and ``make -j3 signoff THREADS=12`` ran the project's own
checks and ``signoff run --record`` on the same build folder. Stages rerun when
their inputs' content changes, so no stage ran again. A first start of that last
step was stopped by mistake in the own checks and started again.

Stages
------

Times are from the file times of the stamps, databases and logs.

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       4 min       125,809 cells with the ten register files, 13,504 flops,
                            18,882.6 um2
floorplan, PDN  1 min       561 rows, 54.5% starting utilization
placement       4 min       WNS -3.84 ps, hold -18.95 ps (ideal clocks), 127,987 cells
scan            3 min       9 chains
clock tree      13 min      +9.54 ps setup, +8.23 ps hold, 4,195 hold buffers
global route    6 min       no overflow, 26.95% of resources; -72.15 ps before repair,
                            +9.30 ps setup and +10.00 ps hold after, 4,392 hold buffers
detailed route  42 min      0 violations, 705,899 um, peak 39.0 GB; the router's own
                            time 37 min
ECO, func       3 min       +11.61 ps setup at SS and -0.54 ps hold at FF before any
                            swap; no SLVT swap for setup, slew or port clocks; 232 cells
                            to a slower twin for hold; 21 hold buffers
ECO, shift      2 min       +409.80 ps setup, +8.02 ps hold before; no edit
ECO, route      30 min      the first try stopped with DRT-1231 on the scan input of
                            ``u_gj.gen_lane[1].u_lane.gj_s3_re[20]``, whose net the second
                            try routed anew; 0 violations, 705,961 um, peak 39.5 GB
ECO, report     1 min       func +11.14 ps setup at SS and +7.43 ps hold at FF; no pin
                            over the slew limit
finish, views   8 min       fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

Compared with the eighth run, the clock tree and the global route placed 220 and 271
fewer hold buffers, the detailed route is 2.6% shorter, and the ECO needed no SLVT
cell for setup. Repair placed its hold buffers for +8.02 ps at FF, and the ECO's
route left +7.43 ps, a loss of 0.6 ps where the eighth run lost 2.0 ps.

Own checks
----------

``make -j3 signoff THREADS=12`` at ``983e662`` ran the project's own checks on the
final database and its SPEF. Stage balance passes for the first time. Register
fanout fails, on two registers that the new netlist loads beyond the limit:

=============================  ========  ===================================================
Check                          Result    Figure
=============================  ========  ===================================================
scan flush, and a cut link     pass      9 chains flush; the cut link fails, as it must
stage balance                  pass      26 stages from 713 ps (``gj_s3``, 78%) to 871 ps
                                         (``gj_s4``, 95%); ``gj_recip_s3`` 844 ps (92%)
stage check, bad input         pass      fails on its one-gate stage
register fanout                **miss**  ``u_gj.gen_entry[6].value[43]`` 38 loads and
                                         ``u_gj.gen_entry[7].value[43]`` 33, against 32
Vt mix, and its bad input      pass      832 of 134,699 cells SLVT (0.6%)
routed floorplan               pass      561 rows, the frozen outline; 61.2% placed
reset simulation, bad inputs   pass
Liberty against the netlist    pass      largest difference 5.74 ps, within 9.4 ps
views comparison, bad inputs   pass      both moved arcs are caught
=============================  ========  ===================================================

The reciprocal's stages now read 867, 819 and 844 ps, against 741, 814 and 491 ps in
the eighth run. The stage check on the global-route database, with placement
parasitics, had read 828 ps for ``gj_recip_s3`` and passed as well.

The fanout miss
---------------

Bit 43 of an array entry is the sign of its exponent. It feeds the operand selects
of its lane, the row select of operand y and the compares that find each row's
largest exponent, which lead to ``gj_s0_y_exp``, the block's most critical
endpoint. In the eighth run's placed database ``u_gj.gen_entry[6].value[43]`` had 9
loads. Here it has 37 at placement and 38 after the clock tree's repairs. The
gj_array RTL did not change, but ABC mapped it differently: outside its lanes and
the reciprocal the array grew by 73 cells (``make size-by-unit``), and 20 of the 37
loads are ``OA211`` and ``AO211`` gates. The bit's fanout cone ends in
``gj_s0_y_exp`` (32 endpoints), the lanes' stage 4 shifts (60) and the row
exponents for the output (``gj_s0_top``, 8), so the mapper spread the compares and
selects of the critical ``gj_s0_y_exp`` paths over more gates. Every module's
mapping depends on the order of its nets, which any change to the design's
elaboration moves, so an RTL edit in one unit can move another unit's fanout. The
largest other register had 31 loads in the eighth run and has 31 here.

A fix was tried on branch ``fanout-copy``, not merged, each step built to
placement and checked with ``make check-fanout`` and ``make check-stages``:

=====================================================  =================================
Change                                                 Placed database
=====================================================  =================================
each entry keeps a copy of its exponent sign for the   synthesis folded the entries' own
row compares, with a keep on the copies                bit 43 into the copies;
                                                       ``u_fp.scale_term[3][9]`` 35 loads
the same, with a keep on the entries' flops as well    13,520 registers;
                                                       ``u_fp.scale_term[3][9]`` 35 loads
and a copy of the filter product's scale-term signs    13,524 registers, no register
for its compares, kept the same way (``cd28dac``)      over 30 loads; ``gj_recip_s3``
                                                       913 ps, and ``gj_s0``, ``gj_s1``
                                                       and ``gj_s8`` at 914 ps, 1 ps
                                                       over, as such stages read before
                                                       the later repairs
=====================================================  =================================

``u_fp.scale_term[3][9]`` is the sign of a term that the filter product's
exponent compares read, the same pattern in a unit whose RTL had not changed. A
build of ``cd28dac`` from an empty build folder started at 08:42; it is not part
of this record.

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record``, in ``make signoff`` at
``983e662``, from 08:14 to 08:39::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 622 s
    PASS  electrical   13 of 13 items passed, 690 s
    PASS  slack        36 of 36 items passed, 692 s
    PASS  routing      6 of 6 items passed, 1483 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants catch 27 of 30 and 20 of 20 in control, with the same three survivors as
before, and ``rtl`` proves every compare point, as in the eighth run.

============================  ===================================================
Figure                        Ninth run (eighth run)
============================  ===================================================
setup, func                   +11.1 ps at SS, +228.8 at TT, +274.3 at FF (+6.8,
                              +253.3, +297.2)
setup, shift                  +409.8 ps at SS (+467.3)
hold, both modes              +7.4 ps at FF, +14.7 at TT, +26.2 at SS (+6.0, +13.4,
                              +20.3)
port registers, ``core_clk``  26.1 ps at SS, 24.8 at TT, 24.2 at FF, within 47.05
                              (21.6, 18.3, 17.4); no port clock swap
clock skew, clock slew        83.8 ps, 20.4 ps at TT (82.1, 25.6)
placed cells, cell area       135,565, 18,601.8 um2 (135,811, 18,606.2 um2)
utilization                   61.2% (61.3%)
hold buffers                  4,413, 321.7 um2, 0.47% of TT power at OpenSTA's
                              default activity (4,666, 340.2 um2)
power at TT, workload         47.9 mW, of which 19.1 mW in the register files and
                              9.5 mW in the clock (48.2 mW)
IR drop                       1.62% on VDD, 2.34% on VSS (16.3 mV) (1.61%, 2.57%)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,793 markers in those (40,875)
wire length                   705,961 um (724,788)
registers                     13,504 (13,504)
============================  ===================================================

``runs/signoff.csv`` is this run's. The hold-buffer count and power come from
``make tree-figures`` on the final database and SPEF. Sign-off's worst port
register at all three corners is ``u_sample_buffer.read_macro[2]``, which the
tree figures below leave out with the other registers of the register-file ports.
The port-register spread at each stage, from ``make tree-figures`` (the clock tree
and the global route with placement parasitics, the routed stages with their
SPEF), as the furthest of the 295 registers of the data ports from the mean:

================  ===============  ===============
Database          SS               FF
================  ===============  ===============
clock tree        +12.0 ps         +9.2 ps
global route      +12.1 ps         +9.4 ps
routed            +19.8 ps         +14.6 ps
final (ECO)       +19.7 ps         +14.6 ps
================  ===============  ===============

The ECO's port clock swap found nothing to do. The furthest port register is
``u_out.m_axis_eq_tdata[126]`` at the tree, ``u_out.m_axis_eq_tdata[179]`` at SS
after routing and ``u_axis_in.rx_in_last`` at FF.

Worst paths
-----------

``make worst-paths`` on the final database, in ``func``:

==========  ========  ====================================================================
Check       Slack     From, to
==========  ========  ====================================================================
setup, SS   11.1 ps   ``u_gram.gram_offd[165]`` to ``u_gj.gen_entry[13].value[33]``
setup, SS   12.0 ps   ``u_gj.gen_entry[0].value[25]`` to ``u_gj.gen_lane[0].u_lane.gj_s1_im_rows[16]``
setup, SS   12.3 ps   ``u_gram.gram_offd[165]`` to ``u_gj.gen_entry[13].value[30]``
setup, SS   12.4 ps   ``u_gram.gram_offd[165]`` to ``u_gj.gen_entry[13].value[28]``
setup, SS   14.1 ps   ``u_gram.gram_offd[165]`` to ``u_gj.gen_entry[13].value[22]``
hold, FF    7.4 ps    ``u_gj.gen_entry[11].value[7]`` to ``u_gj.v_mant[403]``
hold, FF    7.4 ps    ``u_gj.gen_entry[12].value[32]`` to ``u_gj.v_mant[464]``
hold, FF    7.4 ps    ``u_gj.gen_entry[6].value[9]`` to ``u_gj.v_mant[225]``
hold, FF    7.6 ps    ``u_gj.gen_entry[1].value[0]`` to ``u_gj.v_mant[36]``
hold, FF    7.6 ps    ``u_gj.gen_entry[9].value[10]`` to ``u_gj.v_mant[334]``
==========  ========  ====================================================================

Four of the setup paths load a Gram output into the array's entry 13, below the
diagonal, through the saturating negation that conjugates it. The entries are the
array's state and no pipeline stage. The fifth ends in the lanes' stage 1
(``gj_s1``). The hold paths are the copies of the
entries into the array's output registers (``v_mant``), which cross no stage.

.. image:: 2026-12-23-ninth-signoff-routed.png
   :alt: Routed layout of the ninth sign-off run
   :width: 480

The routed block, from the run's ``final.png``: register files at the north and
south edges, the monitor keep-out in the middle region.

Not run
-------

``signoff run --release`` was not run on this database, and this database was not
built again by one ``make signoff`` from a clean checkout of ``983e662``: a second
build from that commit was started and stopped once the fanout miss was found.
Flat timing of a top on it was not run.
