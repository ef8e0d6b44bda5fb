Tenth sign-off run: fanout copies for the signed compares
=========================================================

The ninth run (``2026-12-23-ninth-signoff``) closed stage balance with a
ripple-carry add in the reciprocal's last stage, but its netlist loaded bit 43 of
two array entries with 38 and 33 loads, against 32. This run builds ``cd28dac``,
which gives the row-exponent compares of the array a copy of each entry's exponent
sign and the filter product's exponent compares a copy of its scale terms' signs,
both kept apart from their originals in synthesis. The ninth run's record has the
trials at placement that led to it. The latencies are unchanged.

How it ran
----------

``make -j3 views THREADS=12`` ran at ``cd28dac`` from an empty build folder, from
08:42 to 10:20. The views were committed (``391dd88``, which also merges the ninth
run's records from ``main`` and empties ``signoff/pending``, no stage's input among
them), and ``make -j3 signoff THREADS=12`` ran the own checks and ``signoff run
--record`` at that commit on the same build folder, to 11:40. No stage ran again.
The unit benches, the seed-label proof, the reset simulation and sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks had passed at
``cd28dac`` beforehand (``make ci-function``), with the same three mutant
survivors.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       3 min       125,986 cells with the ten register files, 13,524 flops,
                            18,891.3 um2
placement       5 min       WNS -1.48 ps, hold -19.97 ps (ideal clocks), 128,152 cells;
                            largest register fanout 30
clock tree      10 min      +10.69 ps setup, +9.51 ps hold, 4,948 hold buffers
global route    5 min       no overflow, 28.1% of resources; -58.67 ps before repair,
                            +6.76 ps setup and +6.10 ps hold after, 5,043 hold buffers;
                            stage check 26 of 26 inside (``gj_recip_s3`` 841 ps)
detailed route  37 min      0 violations, 734,744 um, peak 39.1 GB
ECO             27 min      +6.99 ps setup and +0.94 ps hold before any swap; no SLVT
                            swap for setup or port clocks, 1 driver to SLVT for slew,
                            69 cells to a slower twin and 3 hold buffers; routed in one
                            try, 0 violations, 734,802 um
ECO, report     1 min       func +6.65 ps setup at SS and +7.88 ps hold at FF
finish, views   8 min       fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

The tree placed 4,948 hold buffers, 753 more than the ninth run's 4,195, with 20
more flops in the netlist. The cause was not read.

Own checks
----------

Every project check passes:

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  pass     26 stages inside 685 to 913 ps; ``gj_recip_s3``
                                        850 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 31 loads
Vt mix, and its bad input      pass     0.6% SLVT
routed floorplan               pass     561 rows, the frozen outline
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 5.86 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

The stage report is ``views/arklow_mdet_stages.txt`` and the fanout report
``views/arklow_mdet_fanout.txt``.

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record``, in ``make signoff`` at
``391dd88``::

    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 569 s
    PASS  rtl          6 of 6 items passed, 654 s
    PASS  slack        36 of 36 items passed, 760 s
    PASS  routing      6 of 6 items passed, 1534 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================  ===================================================
Figure                        Tenth run (ninth run)
============================  ===================================================
setup, func                   +6.7 ps at SS, +232.5 at TT, +274.9 at FF (+11.1,
                              +228.8, +274.3)
setup, shift                  +460.0 ps at SS (+409.8)
hold, both modes              +6.2 ps at FF, +14.1 at TT, +20.4 at SS (+7.4, +14.7,
                              +26.2)
port registers, ``core_clk``  18.6 ps at SS, 16.8 at TT, 15.4 at FF, within 47.05
                              (26.1, 24.8, 24.2); no port clock swap
clock skew, clock slew        60.9 ps, 26.3 ps at TT (83.8, 20.4)
placed cells, cell area       136,329, 18,647.2 um2 (135,565, 18,601.8 um2)
utilization                   61.4% (61.2%)
hold buffers                  5,046, 367.9 um2, 0.52% of TT power at OpenSTA's
                              default activity (4,413, 321.7 um2)
power at TT, workload         48.3 mW, of which 19.1 mW in the register files and
                              9.8 mW in the clock (47.9 mW)
IR drop                       1.51% on VDD, 2.25% on VSS (1.62%, 2.34%)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,934 markers in those (40,793)
wire length                   734,802 um (705,961)
registers                     13,524 (13,504)
============================  ===================================================

``runs/signoff.csv`` is this run's. Port-register spread from ``make
tree-figures``, the furthest of the 295 data-port registers from the mean:

================  ===============  ===============
Database          SS               FF
================  ===============  ===============
clock tree        +11.4 ps         +11.2 ps
global route      +11.6 ps         +11.4 ps
routed            +18.7 ps         +15.4 ps
final (ECO)       +18.6 ps         +15.4 ps
================  ===============  ===============

Worst paths
-----------

``make worst-paths`` on the final database, in ``func``:

==========  ========  ====================================================================
Check       Slack     From, to
==========  ========  ====================================================================
setup, SS   6.7 ps    ``u_gj.gen_entry[0].value[1]`` to ``u_gj.gj_s8_q[0]``
setup, SS   6.7 ps    ``u_gj.gen_entry[0].value[1]`` to ``u_gj.gj_s8_q_copy[0]``
setup, SS   8.1 ps    ``u_gj.gen_entry[0].value[1]`` to ``u_gj.gj_s8_seed_index[37]``
setup, SS   8.7 ps    ``u_gj.gen_entry[0].value[1]`` to ``u_gj.gj_s8_seed_index[45]``
setup, SS   9.1 ps    ``u_gj.gen_entry[0].value[1]`` to ``u_gj.gj_s8_seed_index[13]``
hold, FF    5.9 ps    ``s_axis_rx_tdata[3]`` to ``u_axis_in.rx_in_data[3]``
hold, FF    7.9 ps    ``u_gj.gj_s9_sinr[8]`` to ``u_gj.sinr[8]``
hold, FF    8.0 ps    ``u_fp.gen_products[1].v_re_im_tree[9]`` to ``u_fp.gen_products[0].im_rows_b[68]`` (SI)
hold, FF    8.1 ps    ``u_gj.gj_s9_sinr[12]`` to ``u_gj.sinr[12]``
hold, FF    8.2 ps    ``u_sample_buffer.sb_rdata[39]`` to ``u_gj.gj_s8_seed_index[138]`` (SI)
==========  ========  ====================================================================

The setup paths all cross ``gj_s8``, the normalization ahead of the reciprocal.
The worst hold path is an input port into its port register, 5.9 ps in this
report against sign-off's 6.2 ps for register paths; the others are register
copies and scan links that cross no stage.

.. image:: 2026-12-23-tenth-signoff-routed.png
   :alt: Routed layout of the tenth sign-off run
   :width: 480

Not run
-------

This database was not built again by one ``make signoff`` from a clean checkout of
``391dd88``, and ``signoff run --release`` was not run on it. Flat timing of a top
on it was not run. The integration notes' tables were not renewed for it.
