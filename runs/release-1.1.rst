Release 1.1
===========

Release 1.1 is commit ``eb2cbf6``, tagged ``v1.1``. It is the block of the
eighth sign-off run (``2026-12-22-eighth-signoff``), built once more from a clean
checkout with an empty build folder so that one run of one commit stands behind
it. The contents and the weaknesses that stand are in the release notes
(*Arklow-MDET release notes*, section "Release 1.1").

How it ran
----------

A clean worktree of ``2bde14e`` sat beside the lock, with its ``build`` link
pointing at an empty folder. ``make -j3 signoff THREADS=12`` ran once in it, from
01:29 to MAKE_END. No stage was taken from another build. The run's ``signoff run
--record`` rewrote ``runs/signoff.csv``, and the file came out equal to the one
that ``eb2cbf6`` commits, which is the only file where ``eb2cbf6`` differs from
``2bde14e``. So when ``signoff run signoff/arklow_mdet.toml --release --out
build/signoff-release/arklow_mdet`` then ran on the same database, from
04:01 to 04:31, the worktree held exactly the tree of ``eb2cbf6``.

Two things shared the machine. The eighth run's own ``signoff run --record`` ran
until 02:07, and its detailed route would not have fitted in memory beside this
run's. A watcher therefore held this run's detailed-route process stopped (SIGSTOP)
from 02:00:32 to 02:07:29 and then let it go on. CI ran from 03:13 to 03:24 beside
this run's finish and own checks. Every stage runs at a fixed thread count, so
neither changes a result, and the comparison below shows that none did.

The run repeated the eighth run byte for byte: the synthesized and scanned
netlists, the routed and ECO databases, the final database, the netlist, the
SPEF and the GDS all have the eighth run's SHA-256, so the committed views needed
no change.

.. image:: 2026-12-22-eighth-signoff-routed.png
   :alt: Routed layout of release 1.1
   :width: 480

The routed block, from the eighth run's ``final.png``, which is this run's
database: register files at the north and south edges, the monitor keep-out in
the middle region.

Stages
------

Times are from the file times of the stage stamps and databases in the build
folder.

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       3 min       125,837 cells with the ten register files, 13,504 flops
floorplan, PDN  1 min       561 rows, 54.51% starting utilization
placement       3 min       127,968 cells
scan            3 min       9 chains
clock tree      15 min      +10.3 ps setup, +9.9 ps hold, 4,415 hold buffers
global route    6 min       no overflow; +9.95 ps setup and +9.45 ps hold after repair
detailed route  45 min      of which 7 min stopped; 0 violations, 724,761 um, peak
                            39.3 GB; the router's own time 34 min
ECO             27 min      -3.78 ps setup and -0.67 ps hold before; 54 SLVT swaps for
                            setup, 3 for slew, 85 slower twins, 1 slew buffer and 3
                            hold buffers; routed in the first try, peak 40.2 GB;
                            +6.83 ps setup and +6.00 ps hold after, no pin over the
                            slew limit
finish, views   3 min       fill, GDS, LEF, netlist, SPEF, SDC, late and early
                            Liberty at SS and FF
own checks      12 min      all pass but stage balance, below
sign-off        30 min      SIGNOFF PASS, 29 checks, lock compared
==============  ==========  ===============================================================

Own checks
----------

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  miss     1 of 26 stages under 685 ps: ``gj_recip_s3`` 491 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 32 loads
Vt mix, and its bad input      pass     816 of 134,945 cells SLVT (0.6%)
routed floorplan               pass     561 rows
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 6.00 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

Stage balance stands in ``signoff/pending`` after three retimings, with its cause.

Sign-off
--------

``make signoff`` ran the project's own checks and then ``signoff run --record``,
from 03:30 to 04:01. The lines of its summary for the first checks, the slowest
ones and the verdict were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  rtl          6 of 6 items passed, 740 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  electrical   13 of 13 items passed, 888 s
    PASS  slack        36 of 36 items passed, 896 s
    PASS  routing      6 of 6 items passed, 1820 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` check found the eleven committed views equal to the rebuilt ones.
Of the report's 104 figures only the RTL simulation's time differs from the
eighth run's.

``signoff run signoff/arklow_mdet.toml --release --out
build/signoff-release/arklow_mdet`` then ran on the same build folder, with
``runs/signoff.csv`` as ``eb2cbf6`` has it, so its ``record`` check held the run's
figures to the eighth run's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  rtl          6 of 6 items passed, 806 s
    PASS  routing      6 of 6 items passed, 1747 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS arklow_mdet: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. The ``goals``
check holds the die to the frozen outline (36,405.8 um2, within 36,400 to
36,410). The project lists no ``[[fault]]``, so sign-off plants none.

Figures
-------

Every figure that sign-off reports equals the eighth run's, so the figures of
``runs/2026-12-22-eighth-signoff.rst`` are this release's: setup +6.8 ps at SS,
+253.3 at TT and +297.2 at FF in ``func`` and +467.3 ps at SS in ``shift``; hold
+6.0 ps at FF, +13.4 at TT and +20.3 at SS; port registers of ``core_clk`` within
21.6 ps (SS), 18.3 (TT) and 17.4 (FF) of the mean; 135,811 placed cells,
18,606.2 um2; 4,666 hold buffers; 48.2 mW at TT on the workload; IR drop 1.61% on
VDD and 2.57% on VSS; 0 router violations and 724,788 um of wire; DRC and LVS
passing. The worst setup and hold paths are in that record.

Hand-off files
--------------

The views are listed under their committed names, and the build folder's copies
were compared with them. The netlist, SPEF and GDS are not committed, and ``make
signoff`` rebuilds them. The database is listed for reference.

====================================  ===========  ================================================================
File                                  Bytes        SHA-256
====================================  ===========  ================================================================
``views/arklow_mdet.lef``             60,503       a82973a6db77d9d33b07a3ed8926d55c1a807a39625a9313359fd2629066bb52
``views/arklow_mdet_SS.lib``          304,774      4285456b5803bd85fde5a3a11ae3dcd853eb8c05e5ef3f1f3ac399741894810e
``views/arklow_mdet_FF.lib``          303,914      0915f2af3132f1dc4f4384ea57794648ed87ebd6c0aee9797731bd9ccba33c54
``views/arklow_mdet_SS_early.lib``    304,781      329d1778f93d8ae26419c22fa38d1c8fc7c05c3b0946825e00024d65a8ae34d0
``views/arklow_mdet_FF_early.lib``    303,921      9a5ce3b8b4c60ab6ac37501c6b6bfbcad8038bf6d24bb50f7a77177519cf2702
``views/arklow_mdet_func_SS.sdc``     101,453      3e69ae50501da6ce720ee18d054375e3b9da9b01c65315c6b163c8c105cb84a2
``views/arklow_mdet_func_FF.sdc``     101,655      06782c707c23eb4e248c941c364e3f4a1a8f8908dc781254196cbff8bbcc2d62
``views/arklow_mdet_shift_SS.sdc``    102,722      4142a31b543779381f2aefee353be7d7ef2b202461d3ab6aa0a4a05c5c2a7e4a
``views/arklow_mdet_shift_FF.sdc``    102,916      c2155ad3a49b52e8a5fcc47f627ff68b419ffa30437f8fc3627aab82a731f775
``views/arklow_mdet_stages.txt``      2,656        ce3cfb895061eefd117b40a5d09fc5de81b310ebc7e0373679b61c3c95d56221
``views/arklow_mdet_fanout.txt``      405          ce3aa47ae814785c5488005ba54440c0efdbec5bc6834565fc4c0d394ac661f4
``build/arklow_mdet/final.v``         18,209,550   74ef39b8abb0e7d63d702df6025f1ad2e5c3adcf84184d053f4bd635dbd9b1b1
``build/arklow_mdet/final.spef``      208,893,513  2220d024290238ab80b536012f485247f829848b5bb98a6ce514ea517df72fd7
``build/arklow_mdet/final.gds``       193,228,274  76eced39a83425e63f5803f69fbef176b0366ef6c1d700f1c4ca1a5a8994be8f
``build/arklow_mdet/final.odb``       297,272,184  ce7064125a71ba3d1962e7e39492429dff2316cf7363a1727e6784bfebbfe628
====================================  ===========  ================================================================

Not run or not met
------------------

* Stage balance: ``gj_recip_s3`` is 491 ps, under the 685 ps floor, so by the
  specification's rule the design is not signed off as a whole, although both
  sign-off runs pass.
* Hold at FF has 6.0 ps of margin, 2.0 ps short of the ECO's aim for a top that
  times the block flat; flat timing of a top on this database was not run.
* ``make views`` was not run, since the rebuilt views equal the committed ones, so
  the manifest's commit line names ``242d501``, whose scripts wrote them.
