Release 1.0
===========

Release 1.0 is commit ``636d2e6``, tagged ``v1.0``. We checked it out into a
clean worktree beside the lock, pointed its ``build`` link at an empty folder and
ran ``make -j3 signoff THREADS=12`` once, from 00:02 to 04:00. No stage was
taken from another build. ``signoff run signoff/arklow_mdet.toml --release`` then
ran on the same database, from 04:00 to 05:05. The contents and
the weaknesses that stand are in the release notes (*Arklow-MDET release notes*,
section "Release 1.0").

The RTL and the flow are those of the sixth sign-off run
(``2026-12-21-sixth-signoff``), and this run repeated it exactly: the synthesized
and scanned netlists, the final database, the GDS, the netlist, the SPEF and every
committed view came out equal byte for byte to that run's, so the committed views
and ``runs/signoff.csv`` needed no change.

.. image:: release-1.0-routed.png
   :alt: Routed layout of release 1.0
   :width: 480

The routed block, from the run's ``final.png``: register files at the north and
south edges, the monitor keep-out in the middle region.

Stages
------

Times are from the file times of the stage stamps and databases in the build
folder. Nothing else ran on the machine until 02:40. CI then ran from 02:40 to
03:04, beside the last views and the own checks, and ``make worst-paths`` and
``make tree-figures`` ran beside the ``--release`` sign-off. Neither changes a
stage's result, since every stage runs at a fixed thread count.

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       6 min       125,820 cells, 18,879.5 um2 (Yosys's count)
floorplan, PDN  1 min
placement       5 min       127,983 cells
scan            5 min       9 chains
clock tree      24 min      port spread +12.3 ps at SS, +11.0 at FF; func +10.6 ps
                            setup, +9.8 ps hold (4,647 hold buffers)
global route    12 min      no overflow; +3.0 ps setup and +7.4 ps hold after repair
                            (4,860 hold buffers)
detailed route  1 h 27 min  0 violations, 720,613 um, peak 39.5 GB; the router's own
                            time 1 h 19 min
ECO             10 min      func -14.9 ps setup at SS and -2.1 ps hold at FF before any
                            swap; +5.5 ps setup and +1.1 ps hold after; no port clock
                            swap
finish, views   16 min      fill, GDS, LEF, netlist, SPEF, SDC, late and early
                            Liberty at SS and FF
own checks      15 min      all pass but stage balance, below
sign-off        57 min      SIGNOFF PASS, 29 checks, lock compared
==============  ==========  ===============================================================

Own checks
----------

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  miss     1 of 26 stages under 685 ps: ``gj_recip_s3`` 450 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     largest 31 loads, two reset synchronizers exempt
Vt mix, and its bad input      pass     898 of 135,138 cells SLVT (0.7%)
routed floorplan               pass
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 5.96 ps, within 9.4 ps
views comparison, bad inputs   pass     the moved late and early arcs are both caught
=============================  =======  ===================================================

Stage balance stands in ``signoff/pending`` after three retimings, with its cause.

Sign-off
--------

``make signoff`` ran the project's own checks and then ``signoff run --record``.
The lines of its summary for the first checks, the slowest ones and the verdict
were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1333 s
    PASS  ir           2 of 2 items passed, 1617 s
    PASS  clocks       16 of 16 items passed, 2172 s
    PASS  rtl          7 of 7 items passed, 3079 s
            note: not a full proof: 39 of 42745 compare points rest on 20000 random cycles (u_gram.gram_offd[100], u_gram.gram_offd[101], u_gram.gram_offd[102] and 36 more)
    PASS  routing      6 of 6 items passed, 3365 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` check found the eleven committed views equal to the rebuilt ones,
and ``--record`` left ``runs/signoff.csv`` as committed, since every recorded
figure equals the sixth run's. Of the report's 104 figures only the RTL
simulation's time differs from that run's.

``signoff run signoff/arklow_mdet.toml --release --out
build/signoff-release/arklow_mdet`` then ran on the same build folder, with
``runs/signoff.csv`` as committed, so its ``record`` check held the run's figures
to the sixth run's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 3445 s
            note: not a full proof: 39 of 42745 compare points rest on 20000 random cycles (u_gram.gram_offd[100], u_gram.gram_offd[101], u_gram.gram_offd[102] and 36 more)
    PASS  routing      6 of 6 items passed, 3792 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS arklow_mdet: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. The ``goals``
check holds the die to the frozen outline (36,405.8 um2, within 36,400 to
36,410). The project lists no ``[[fault]]``, so sign-off plants none. Its 104 figures equal the first
run's, again but for the RTL simulation's time.

Figures
-------

=============================  ====================================================
Figure                         Release run
=============================  ====================================================
setup, func                    +5.5 ps at SS, +241.9 at TT, +309.6 at FF
setup, shift                   +429.3 ps at SS
hold, both modes               +1.1 ps at FF, +10.9 at TT, +18.1 at SS
port registers, ``core_clk``   25.7 ps at SS, 21.7 at TT, 19.6 at FF, within 47.05
mean clock arrival             421.5 ps at SS, 319.8 at TT, 262.9 at FF
clock skew, clock slew         61.8 ps, 28.3 ps at TT
placed cells, cell area        136,004, 18,644.5 um2, 61.4% of the core
hold buffers                   4,860, 354.3 um2, 0.51% of TT power at OpenSTA's
                               default activity
power at TT, workload          48.3 mW, of which 19.1 mW in the register files and
                               9.8 mW in the clock
IR drop                        1.58% on VDD, 2.41% on VSS (16.9 mV)
routing                        0 router violations, 720,614 um
DRC                            0 in the kit's deck outside the 17 rules that stock
                               blocks break, 40,460 markers in those
mutants, coverage              27 of 30 and 20 of 20 in control; 99.9% lines,
                               99.4% branches
=============================  ====================================================

The port registers of ``core_clk`` were inside the limit at every stage, and the
ECO's backstop swapped nothing::

    clock tree    furthest +12.3 ps at SS, +11.0 ps at FF (u_axis_in.hmem_wdata[79])
    global route  furthest -19.0 ps at SS, -13.1 ps at FF (u_out.m_axis_eq_tdata[146])
    routed        furthest +25.7 ps at SS, +19.6 ps at FF (u_axis_in.rx_in_data[47])
    port clock round 0: 0 port registers of core_clk over +40.0 ps, 0 buffers to SLVT

The hold-buffer count, area and power come from ``make tree-figures`` on the final
database and SPEF, which also reports no setup or hold miss there::

    hold buffers: 4860, 354.3 um2
    hold*: 4860 of 591437 instances, 354.3 um2, 3.630 mW of 713.711 mW at TT (0.51%)
    worst slack min 1.05
    worst slack max 5.46

Worst paths
-----------

From ``make worst-paths`` on the final database and SPEF (func, 5% derates). The
stage is the one whose register ends the path.

=====  =====  ================================  ======================================  ===========================
Check  Slack  Start                             End                                     Stage
=====  =====  ================================  ======================================  ===========================
setup  5.5    ``u_gj.phase[2]``                 ``gj_lane[2]...gj_s0_re_tree_y_im[4]``  ``gj_s0`` (array control)
setup  7.7    ``u_gram.gram_offd[54]``          ``u_gj.gen_entry[8].value[20]``         array load (Gram to matrix)
setup  7.9    ``u_gram.gram_offd[54]``          ``u_gj.gen_entry[8].value[21]``         array load
setup  8.7    ``u_gram.gram_offd[54]``          ``u_gj.gen_entry[8].value[24]``         array load
setup  8.7    ``u_gram.gram_offd[54]``          ``u_gj.gen_entry[8].value[23]``         array load
hold   1.1    ``u_gj.gen_entry[12].value[24]``  ``u_gj.v_mant[456]``                    array output register
hold   2.2    ``u_gj.gen_entry[8].value[29]``   ``u_gj.v_mant[317]``                    array output register
hold   2.4    ``u_gj.gen_entry[8].value[27]``   ``u_gj.v_mant[315]``                    array output register
hold   2.5    ``u_gj.gen_entry[8].value[25]``   ``u_gj.v_mant[313]``                    array output register
hold   3.0    ``u_gj.gen_entry[8].value[28]``   ``u_gj.v_mant[316]``                    array output register
=====  =====  ================================  ======================================  ===========================

Setup is at SS and hold at FF, in ps. They are the sixth run's paths, as the
database is the same.

Hand-off files
--------------

Every file below came out equal byte for byte to the sixth run's, whose hashes
``views/manifest.txt`` holds (its commit line names ``a975e87``, where those views
were written). The netlist, SPEF and GDS are not committed, and ``make signoff``
rebuilds them, as this run shows. The views are listed under their committed
names, and the build folder's copies were compared with them. The database is
listed for reference.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``views/arklow_mdet.lef``           60,507       452a986e40d01086a44b908b3a8a776a663222715184087c2eccfdba01532d15
``views/arklow_mdet_SS.lib``        304,773      10cf39ba2e38614698cbbf8d0139c5b0bcccb4a679b4a66f43e0817d33e85f24
``views/arklow_mdet_FF.lib``        303,912      da274e0e9b5de95bd1dac5e76aff2074481d3d3878458a9917086b7f92009659
``views/arklow_mdet_SS_early.lib``  304,780      fe0a965103ab649b1264b0c1c3a59ba343e0d6b037812036e072a391c3ce2a26
``views/arklow_mdet_FF_early.lib``  303,916      c3e90362e682689613d3947f0f01b4a3d372a04511733614558e47b0d134d5ab
``views/arklow_mdet_func_SS.sdc``   101,655      dcab9d810ab26d1245f856dbbe8cd86edb3c02cd0df5a3ce1ba6fd24e6bd740a
``views/arklow_mdet_func_FF.sdc``   101,655      bdfe360fad4cfaba6cf539be6a85161b1e9653f645a03ac9fe853e315e2bced0
``views/arklow_mdet_shift_SS.sdc``  102,916      69d99cee3adb32b17a7826c170d6a6015747d5673055a59222e99af95661e872
``views/arklow_mdet_shift_FF.sdc``  102,916      552b11143b41bf53e2cdc74fe525f7cb3fa63d15614a717574cf42e29e6dce7a
``views/arklow_mdet_stages.txt``    2,677        11e06381e2841a56ec4246e1cf483c6ea114c4792e7d0855fb0ec4cfe15db8e2
``views/arklow_mdet_fanout.txt``    405          fee55650f4ef88ea3faf354622a5f8eaef50700c2bcd9f088876cb4d0769501c
``build/arklow_mdet/final.v``       18,209,790   cff10e45698c00fa6b30e77bc357dbf2de07b8cca71f937e42b866467ede6cd8
``build/arklow_mdet/final.spef``    207,772,025  e1a0eed0f853b5e0e37c5daeb733562792a5f4f763a9e3abfee253c65545ff82
``build/arklow_mdet/final.gds``     192,475,202  1f5d04c8066884cd539b20be79d78150e40533dc3462a9fc38aca3f2adb6abbc
``build/arklow_mdet/final.odb``     296,631,247  a0b7cff2314650762d07ea0ed829969d483b786c4a03dd517ba1ef34eb1c3de7
==================================  ===========  ================================================================

Not run or not met
------------------

* Stage balance: ``gj_recip_s3`` is 450 ps, under the 685 ps floor, so by the
  specification's rule the design is not signed off as a whole, although both
  sign-off runs pass.
* Sign-off's ``rtl`` check proves 42,706 of 42,745 points. The merged peak-bit copy
  ``u_gram.top_held[3]`` is listed under ``[[retimed]]``, and 39 points rest on
  random cycles, 18 of them never exercised there.
* Hold at FF has 1.1 ps of margin and setup at SS 5.5 ps, both after the ECO.
* ``make views`` was not run, since the rebuilt views equal the committed ones, so
  the manifest's commit line still names ``a975e87`` and not the release commit.
