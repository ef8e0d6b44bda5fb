Twelfth sign-off run: every port register that sign-off counts balanced
=======================================================================

The eleventh run failed sign-off's ``clocks`` check on one register.
``u_axis_in.rx_beat[0]``, the last flop of scan chain 0, drives ``scan_out[0]``, and
it was clocked 66.9 ps after the mean at SS, against 47.05. The clock-tree stage and
the ECO's port-clock round took the port registers from the ``s_axis_*`` and
``m_axis_*`` paths alone, 295 of the 303 that sign-off counts in ``func``. Sign-off
also counts the first flop of each ``core_clk`` chain in ``shift``, 311 in all.

``flow/lib/clocks.tcl`` now holds one list of port registers for each clock, and the
clock tree, the ECO and the reports all read it. For ``core_clk`` the list holds the
data ports, the eight ``scan_out`` ports of the ``core_clk`` chains (``1a38a7d``)
and their eight ``scan_in`` ports (``c64b957``). For ``ring_clk`` it holds the ring
ports and that chain's ``scan_in[8]`` and ``scan_out[8]``. On the eleventh run's
routed database the ``core_clk`` list found 303 registers before the scan inputs
were added and 311 after, the same counts that sign-off gives in ``func`` and
``shift``. The RTL, the constraints and the latencies are unchanged.

How it ran
----------

``make -j3 views THREADS=12`` ran at ``c64b957`` from an empty build folder, from
01:44 to 03:52. The views were committed (``78bf5e1``), and ``make -j3 signoff
THREADS=12`` ran at that commit on the same build folder, from 03:52 to 04:43. It
gave SIGNOFF FAIL with two causes:

* ``clocks`` passed every port-skew item and failed only on the pending row of the
  eleventh run's miss, since nothing failed under it any more::

      fail pending/port_skew/func/*/core_clk: nothing fails under the pending row arklow_mdet:clocks:port_skew/func/*/core_clk: remove the row

* The scan flush failed on chain 7, with the other eight chains passing::

      chain 7 cycle 1676: scan_out 0, expected 1
      chain 7: 1675 flops, 256 bits checked, 136 wrong
      SCAN-FLUSH FAIL: 1 chains wrong

Traced through the final netlist from ``scan_in[7]``, chain 7 has 1,675 flops in
the order of the stitching listing, with no inverter on a link, so the chain is
built as listed. The kit's cell models have no delays. In Icarus a clock edge
therefore ripples down the tree in zero time, one gate after another, and a flop
on a deeper branch than the flop before it in its chain can take that flop's new
output at the same edge. A chain that loses one stage that way reads about half
of its bits wrong, as chain 7 did. With 50 ps of clock-to-output delay on the
simulated scan flops, the same flush passes on all nine chains. Sign-off times
the links' hold in ``shift``, which passes by 7.5 ps at FF. ``tests/scan/run.sh``
now simulates a copy of the kit's sequential models with that delay, and the
flush with one link cut still fails on the cut chain (``7329987``). The same commit
removed the pending row. ``make -j3 signoff THREADS=12`` then ran again at
``7329987`` on the same build folder, and no stage ran again.

Stages
------

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       3 min       125,958 cells with the ten register files, 13,524 flops,
                            18,887.9 um2
placement       5 min       WNS -3.25 ps, hold -19.81 ps (ideal clocks), 127,985 cells
scan            2 min       9 chains, 13,524 scan inputs connected
clock tree      10 min      +10.83 ps setup, +8.34 ps hold, 3,939 hold buffers in func
                            and 8 in shift; all 311 port registers within 12.8 ps of
                            the mean; 135,023 cells
global route    6 min       no overflow, 27.6% of resources; -56.54 ps before repair,
                            +10.64 ps setup and +8.25 ps hold after; 311 port registers
                            within 19.5 ps; 135,461 cells
detailed route  37 min      0 violations, 721,915 um, peak 39.1 GB
ECO             56 min      -6.13 ps setup and -0.68 ps hold before any swap; 52 cells to
                            SLVT for setup, 7 drivers to SLVT for slew, 103 cells to a
                            slower twin, 9 hold buffers and 2 slew buffers; no port
                            register over the ECO's 40 ps mark; the route stopped once
                            with DRT-1231 and routed in its second try, 0 violations,
                            721,959 um
ECO, report     2 min       func +4.72 ps setup at SS and +7.46 ps hold at FF
finish, views   10 min      fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

Cells are counted in each stage's database without taps. The ECO's route stopped
with DRT-1231 on ``u_fp.rotated_rows[430]/D``, a net that no edit had touched. The
retry took the wires off that net and routed again. The abstract came out byte
for byte as the eleventh run's.

Port registers
--------------

Sign-off's ``clocks`` check, the test that failed in the eleventh run, passes in
both modes. The furthest register is that of ``m_axis_eq_tdata[8]``, late, at every
corner:

======  ==================  ==============================  =====================
Corner  Mean arrival        303 registers in ``func``       Furthest, sign-off
======  ==================  ==============================  =====================
SS      405.6 ps            -17.4 to +32.6 ps of the mean   32.6 ps (limit 47.05)
TT      307.5 ps            -14.0 to +29.3 ps of the mean   29.3 ps
FF      252.4 ps            -12.5 to +26.9 ps of the mean   26.9 ps
======  ==================  ==============================  =====================

The spread is from ``make tree-figures`` on the final database, with its SPEF, at
SS and FF, and from the same target with ``TREE_CORNER=TT``, which reads the
kit's typical cell views, at TT. It also counts all 311, and the eight first flops
of the chains, which only ``shift`` counts, widen the early end by 0.1 ps at TT and
FF and leave SS unchanged. Sign-off reads the same means and the same furthest
register at each corner, and the TT session's worst setup and hold (+244.76 and
+13.65 ps) equal sign-off's at TT. In
``shift``, with 311 registers, the furthest figures are the same against a limit of
250 ps. The ``ring_clk`` port registers (80 in ``func``, 81 in ``shift``) lie within
1.0 ps of their mean.

At the clock tree all 311 lay within 12.8 ps of the mean, and at global route
within 19.5 ps. After detailed routing the latest read +32.7 ps at SS, and the ECO
left it there, under its 40 ps mark for a faster clock buffer.

Own checks
----------

In the second ``make signoff``, every project check passes, and the ``signoff``
target ran sign-off after them:

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush; the cut link fails, as it must
stage balance                  pass     26 stages inside 685 to 913 ps; ``gj_recip_s3``
                                        840 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 31 loads
Vt mix, and its bad input      pass     0.7% SLVT
routed floorplan               pass     the frozen outline
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 6.00 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record``, in the second ``make signoff``,
at ``7329987``, passed, and ``make signoff`` exited with success::

    PASS  clocks       16 of 16 items passed, 1471 s
    PASS  routing      6 of 6 items passed, 2063 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal the first run's on the same database. With ``signoff/pending``
empty, the block is signed off.

============================  ===================================================
Figure                        Twelfth run (eleventh run)
============================  ===================================================
setup, func                   +4.7 ps at SS, +244.8 at TT, +339.5 at FF (+8.9,
                              +237.7, +283.2)
setup, shift                  +423.6 ps at SS (+419.0)
hold, both modes              +7.5 ps at FF, +13.7 at TT, +24.0 at SS (+6.9, +14.5,
                              +16.7)
port registers, ``core_clk``  32.6 ps at SS, 29.3 at TT, 26.9 at FF, within 47.05
                              (**miss**, 66.9, 62.6, 60.5)
clock skew, clock slew        90.9 ps, 23.9 ps at TT (88.4, 24.7)
placed cells, cell area       135,462, 18,581.6 um2 (135,227, 18,553.8 um2)
utilization                   61.2% (61.1%)
power at TT, workload         48.4 mW, of which 19.1 mW in the register files and
                              10.0 mW in the clock (48.1 mW)
IR drop                       1.53% on VDD, 2.28% on VSS (1.71%, 2.26%)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,361 markers in those (40,338)
wire length                   721,960 um (719,982)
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
setup, SS   4.7 ps    ``u_gram.gram_offd[56]`` to ``u_gj.gen_entry[8].value[27]``
setup, SS   7.6 ps    ``u_gram.gram_offd[56]`` to ``u_gj.gen_entry[8].value[29]``
setup, SS   8.5 ps    ``u_gj.issue_x_row[47]`` to ``u_gj.gen_lane[3].u_lane.gj_s1_re_rows[16]``
setup, SS   9.9 ps    ``u_gj.gen_entry[0].value[5]`` to ``u_gj.gj_s8_seed_index[28]``
setup, SS   10.0 ps   ``u_gj.gen_entry[0].value[5]`` to ``u_gj.gj_s8_seed_index[44]``
hold, FF    7.5 ps    ``u_out.gen_lane[0].u_lane.lane_s3_symbol[3]`` to ``u_out.m_axis_eq_tdata[67]``
hold, FF    7.6 ps    ``u_interp.sinr_data[36]`` to ``u_out.m_axis_eq_tdata[164]``
hold, FF    7.6 ps    ``u_interp.sinr_data[37]`` to ``u_out.m_axis_eq_tdata[165]``
hold, FF    7.7 ps    ``u_interp.sinr_data[34]`` to ``u_out.m_axis_eq_tdata[162]``
hold, FF    7.8 ps    ``u_interp.sinr_data[38]`` to ``u_out.m_axis_eq_tdata[166]``
==========  ========  ====================================================================

The worst setup path runs from the Gram unit's off-diagonal register into the
array's entry load, where the eleventh run's started the array's first two
stages. The worst hold paths end on the output registers of ``m_axis_eq_tdata``.

.. image:: 2026-12-24-twelfth-signoff-routed.png
   :alt: Routed layout of the twelfth sign-off run
   :width: 480

ECO-slack probe
---------------

``tests/eco_slack/run.sh`` ran on this database after sign-off. After the ECO's
hold swaps, where ``report_worst_slack`` read -1,033.22 ps, a path report in the
same session found +4.67 ps at worst in ``core_clk``, and so did the same query
with the parasitics read anew.

Not run
-------

This database was not built again by one ``make signoff`` from an empty build
folder, and ``signoff run --release`` was not run on it. Flat timing of a top on
it was not run. An earlier run's ECO route stopped on a pin
without access, ``u_fp.fp_s1_im_rows[1][10]/SE``, and the ECO stage takes the wires
off that pin's net before every route. Whether this layout needs that was not
tried. The link of chain 7 that lost its stage in the zero-delay
simulation was not singled out.
