Eighth sign-off run: the held peak copies kept, and a slew buffer in the ECO
============================================================================

Sign-off's ``rtl`` check had listed ``u_gram.top_held[3]`` under ``[[retimed]]``
since the sixth run, because synthesis merged that copy of the held peak bit with
an equal copy, and 39 of its 42,745 compare points rested on random cycles. This
run keeps the copies apart in synthesis, so that the entry can go, and builds the
block again from an empty build folder. The RTL is release 1.0's.

What changed
------------

* Synthesis (``a2988d1``). The Gram unit holds bits 18:15 of its peak eight times
  over (``top_held``), beside the peak itself (``peak_held``). The keep attribute
  on the copies' always blocks does not reach their flops through ``read_slang``,
  and ``opt_merge`` had merged ``top_held[3]`` and ``top_held[30:28]`` with equal
  copies. ``top_held[27]``, ``top_held[31]`` and ``peak_held[18]`` had taken the
  names of the lead decode's wires (``lead_low[19]``, ``lead_high[19]``,
  ``lead[19]``), which sort first. ``flow/arklow_mdet/synth.tcl`` now puts a keep on
  the nine flop cells that drive the two registers, and on the registers' wires,
  right after ``proc``. It asserts nine such cells, and 32 and 19 flops of those
  names in the flat netlist, so synthesis fails if either count changes. The
  netlist has four more flops than before (13,504), 125,837 cells and
  18,885.2 um2, against 125,820 and 18,879.5. ``[[retimed]]`` is gone from the
  sign-off configuration.
* The floorplan check (``0108b58``). The outline was fixed at RTL freeze: the 3:2
  die that 54% starting utilization gives for the frozen netlist, as the limits'
  outline goal states it. The check held the present netlist's starting
  utilization to half a point around 54%. The seventh run's netlist met that at
  54.497%, and this one, in the same 561 rows, starts at 54.513%, so the routed
  floorplan check failed on it. The check now holds the core to the 561 rows of the
  frozen outline and prints the starting utilization as a note. Its bad input also
  loses the core's top row, and ``make check-bad`` requires that miss as well as the
  mirrored macro's. It fails there with 8 misses.
* The ECO (``54b2df9``, ``242d501``). The first ECO on this database left one net
  over the slew limit. Its driver, the scan flop
  ``u_gj.gen_lane[2].u_lane.result[8]`` (``SDFHx1``), drives a logic input and the
  scan input of ``result[3]``. After routing the net read 389.7 ps at SS, and
  339.3 ps once the flop took its SLVT twin, against 320 ps. The ECO's own report
  showed it, and sign-off's ``electrical`` check failed on it (three pins of that
  net, in both modes). The ECO now puts a ``BUFx4`` at the driver of any net that
  the twin leaves over the limit. The buffer is placed and routed with the hold
  buffers. In this build ``insert_buffer`` crashed in ``makeNewInstName`` when it
  was not given names for the buffer and its net, so the ECO names them.

How it ran
----------

The machine was the one of the seventh run. The run used a worktree beside the
lock, with ``build`` linked to an empty folder. ``make synth THREADS=12`` ran at
``a2988d1`` from 22:08 to 22:11. ``make -j3 views THREADS=12`` then ran the other
stages from 22:16 and wrote the views at 00:02. The views were committed
(``b029bcc``), and ``make -j2 signoff THREADS=4`` ran the project's own checks. The
routed floorplan check failed as described above. ``signoff run --record`` was
stopped after 28 of its checks had reported, to free memory for a second build.
``electrical`` had failed on the slew of one net, and the other 27 had passed,
``rtl`` among them, with no compare point left to the random cycles.

The floorplan check and the ECO were then changed as above. The same build folder
ran the ECO and every stage after it again at ``242d501`` with ``make -j3 views
THREADS=12``, from 00:50 to 01:28. Stages rerun when their inputs' content
changes, so no stage before the ECO ran again. The views were committed
(``2bde14e``), and ``make -j2 signoff THREADS=4`` ran the own checks and
``signoff run --record`` at that commit. So the routed database comes from
``a2988d1`` and the ECO from ``242d501``. The commits in between change the
floorplan check, documents and views, none of them a stage's input.

Stages
------

Times are from the file times of the stamps, databases and logs.

==============  ==========  ===============================================================
Stage           Time        Result
==============  ==========  ===============================================================
synthesis       3 min       125,837 cells with the ten register files, 13,504 flops,
                            18,885.2 um2
floorplan, PDN  1 min       561 rows, 54.51% starting utilization
placement       3 min       WNS -5.1 ps, hold -19.4 ps (ideal clocks), 127,968 cells
scan            3 min       9 chains
clock tree      10 min      +10.3 ps setup, +9.9 ps hold, 4,415 hold buffers
global route    5 min       no overflow, 27.7% of resources; -34.7 ps before repair,
                            +9.95 ps setup and +9.45 ps hold after, 4,663 hold buffers
detailed route  39 min      0 violations, 724,761 um, peak 39.4 GB; the router's own
                            time 35 min
ECO, func       2 min       -3.78 ps setup at SS and -0.67 ps hold at FF before any
                            swap; 54 cells to SLVT for setup, 3 drivers to SLVT for
                            slew, no port clock swap; 85 cells to a slower twin for
                            hold; 1 slew buffer; 3 hold buffers (repair's own estimate
                            +8.02 ps)
ECO, shift      2 min       +467.30 ps setup, +8.02 ps hold before; no edit
ECO, route      24 min      first try; 0 violations after five passes, 724,787 um, peak
                            40.2 GB
ECO, report     3 min       func +6.83 ps setup at SS and +6.00 ps hold at FF; no pin
                            over the slew limit
finish, views   7 min       fill, GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
==============  ==========  ===============================================================

The first ECO, at ``a2988d1``, made the same edits but the slew buffer, and its
``report`` session read +6.83 ps setup and +5.95 ps hold.

Hold after the ECO's route
--------------------------

Repair placed its hold buffers for +8.02 ps at FF on the global routes of their
nets, and the ``shift`` session, a fresh process on the routed parasitics, read
+8.02 ps too. After the ECO's detailed route the ``report`` session reads
+6.00 ps, on endpoints that no edit touched: ``u_out.beat_symbols[15]`` (+6.00),
``u_interp.coef_data[85]`` (+6.19), ``u_axis_in.sb_wdata[46]`` (+6.30). An
OpenSTA probe of the first ECO's database, once with the routed stage's SPEF and
once with the ECO's, timed ``beat_symbols[15]`` at +8.10 ps and +5.95 ps. The
difference is in the capture clock. The net ``core_clk_regs``, at the root of the
port registers' sink group, went from 1.026 fF to 1.065 fF, and its buffer's delay
from 15.16 ps to 17.28 ps. The route session was asked to route the nets of four
new cells and one scan-enable net. Comparing the two SPEF files, 921 nets changed
capacitance in the first ECO, 78 of them clock nets, and 1,650 nets in this one,
106 of them clock nets. ``core_clk_regs`` went to 1.049 fF this time. The detailed
router rips up and reroutes the neighbours of what it repairs, clock nets among
them, so every ECO route moves clock arrival by a few picoseconds. The seventh
run's ECO lost 0.3 ps of its 8 ps to rerouted wires too (its clock nets were not
compared), and this one lost 2.0 ps. Keeping the clock nets out of the ECO's rip-up
might cure it. That was not tried.

The in-session setup figure
---------------------------

Since release 1.0, the ECO's own log read a worst setup slack near -1,000 ps right
after the hold swaps (-1,083.16 ps in the sixth and seventh runs, -1,053.67 ps
here), while the ``report`` session and sign-off read a few picoseconds of
positive slack. ``tests/eco_slack/run.sh`` writes a copy of the ECO script that
stops after the hold swaps and reports the worst setup paths of every path group
in the same session, then reads the routed SPEF again and reports once more. On
this run's routed database::

    worst slack max -1053.67
    probe: worst setup paths in the same session, after the hold swaps
    probe: after the routed parasitics are read anew
    worst slack max 6.94

The path report in the same session, right after the -1,053.67 ps figure, finds
+6.94 ps in ``core_clk`` (``u_gj.gen_lane[3].u_lane.gj_s0_y_exp[0]``), +467.30 ps
in the ring-to-core ``set_max_delay`` group and +3,656 ps in ``ring_clk``. No path
group has a negative path. The figure comes from ``report_worst_slack``'s
incrementally kept worst slack after ``swapMaster`` on the routed database, not
from any path. The edits do not use it: the swaps read each pin's own slack.

Own checks
----------

``make -j2 signoff THREADS=4`` at ``2bde14e`` ran the project's own checks on the
final database and its SPEF. All pass but stage balance, which stands in
``signoff/pending``:

=============================  =======  ===================================================
Check                          Result   Figure
=============================  =======  ===================================================
scan flush, and a cut link     pass     9 chains flush (8 of 1,672 flops, 1 of 128); the
                                        cut link fails, as it must
stage balance                  miss     1 of 26 stages under 685 ps: ``gj_recip_s3`` 491 ps
stage check, bad input         pass     fails on its one-gate stage
register fanout                pass     no register but the exempt ones over 32 loads
Vt mix, and its bad input      pass     816 of 134,945 cells SLVT (0.6%)
routed floorplan               pass     561 rows; this netlist starts at 54.51%
reset simulation, bad inputs   pass
Liberty against the netlist    pass     largest difference 6.00 ps, within 9.4 ps
views comparison, bad inputs   pass     both moved arcs are caught
=============================  =======  ===================================================

The stage check's report is ``views/arklow_mdet_stages.txt``. ``gj_recip_s3`` is
491 ps (450 ps in the seventh run), and the next shortest are ``gj_s9`` (743 ps),
``gj_recip_s1`` (741 ps) and ``fp_s1`` (762 ps).

Sign-off
--------

``signoff run signoff/arklow_mdet.toml --record``, in ``make signoff`` at
``2bde14e``, from 01:37 to 02:07::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 708 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  electrical   13 of 13 items passed, 795 s
    PASS  slack        36 of 36 items passed, 798 s
    PASS  routing      6 of 6 items passed, 1647 s
    SIGNOFF PASS arklow_mdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rtl`` check no longer notes any compare point resting on its random cycles:
every register, the 36 behind ``top_held[3]`` and the three overflow flags of the
output lanes among them, is proved against the RTL.

============================  ===================================================
Figure                        Eighth run (seventh run)
============================  ===================================================
setup, func                   +6.8 ps at SS, +253.3 at TT, +297.2 at FF (+4.9,
                              +241.7, +309.8)
setup, shift                  +467.3 ps at SS (+429.3)
hold, both modes              +6.0 ps at FF, +13.4 at TT, +20.3 at SS (+7.7, +14.5,
                              +18.4)
port registers, ``core_clk``  21.6 ps at SS, 18.3 at TT, 17.4 at FF, within 47.05
                              (25.4 at SS and 19.4 at FF); no port clock swap
clock skew, clock slew        82.1 ps, 25.6 ps at TT (61.6 ps skew)
placed cells, cell area       135,811, 18,606.2 um2 (136,026, 18,646.1 um2)
utilization                   61.3% (61.4%)
hold buffers                  4,666, 340.2 um2, 0.50% of TT power at OpenSTA's
                              default activity (4,882, 355.9 um2)
power at TT, workload         48.2 mW, of which 19.1 mW in the register files and
                              9.7 mW in the clock (48.3 mW)
IR drop                       1.61% on VDD, 2.57% on VSS (18.0 mV) (1.58%, 2.41%)
DRC                           0 in the kit's deck outside the rules that stock
                              blocks break, 40,875 markers in those (40,462)
wire length                   724,788 um (720,704)
registers                     13,504 (13,500)
============================  ===================================================

``runs/signoff.csv`` is this run's. The hold-buffer count and power come from
``make tree-figures`` on the final database and SPEF. The port-register spread at
each stage, from ``make tree-figures`` (the clock tree and the global route with
placement parasitics, the routed stages with their SPEF), as the furthest register
from the mean. It counts the 295 registers of the data ports, where sign-off counts
303:

================  ===============  ===============
Database          SS               FF
================  ===============  ===============
clock tree        -9.7 ps          +8.3 ps
global route      -9.6 ps          +8.5 ps
routed            +21.7 ps         +16.5 ps
final (ECO)       +21.6 ps         +16.4 ps
================  ===============  ===============

The ECO's port clock swap found nothing to do. At the tree and the global route
the furthest port register at SS was the east-edge output
``m_axis_eq_tdata[105]``, early; after routing it is the west-edge input
``u_axis_in.rx_in_data[46]``, late, at both corners.
Every figure stays within sign-off's 47.05 ps.

Worst paths
-----------

``make worst-paths`` on the final database, in ``func``:

==========  ========  ====================================================================
Check       Slack     From, to
==========  ========  ====================================================================
setup, SS   6.8 ps    ``u_gj.gen_entry[15].value[42]`` to ``u_gj.gen_lane[3].u_lane.gj_s0_y_exp[0]``
setup, SS   8.9 ps    ``u_gj.phase[2]`` to ``u_gj.gen_lane[2].u_lane.gj_s0_im_tree_y_im[10]``
setup, SS   9.9 ps    ``u_gj.issue_x_row[16]`` to ``u_gj.gen_lane[1].u_lane.gj_s1_im_rows[53]``
setup, SS   10.2 ps   ``u_gj.gen_entry[15].value[42]`` to ``u_gj.gen_lane[1].u_lane.gj_s0_y_exp[0]``
setup, SS   10.4 ps   ``u_gj.gen_entry[15].value[42]`` to ``u_gj.gen_lane[2].u_lane.gj_s0_y_exp[0]``
hold, FF    6.0 ps    ``u_out.gen_lane[0].u_lane.lane_s3_symbol[15]`` to ``u_out.beat_symbols[15]``
hold, FF    6.2 ps    ``u_out.gen_lane[1].u_lane.lane_s1_sum[10]`` to ``u_interp.coef_data[85]`` (SI)
hold, FF    6.3 ps    ``u_gj.gen_lane[1].u_lane.gj_s3_re[13]`` to ``u_axis_in.sb_wdata[46]`` (SI)
hold, FF    6.4 ps    ``u_out.gen_lane[1].u_lane.lane_s3_symbol[3]`` to ``u_interp.interp_s3_sum[36]`` (SI)
hold, FF    6.5 ps    ``u_out.gen_lane[1].u_lane.lane_s3_symbol[30]`` to ``u_out.beat_symbols[52]`` (SI)
==========  ========  ====================================================================

The setup paths all end in the first two stages of the Gauss-Jordan lanes
(``gj_s0``, ``gj_s1``). The hold paths are register copies and scan links into
port registers, whose capture clock the ECO's route made later.

.. image:: 2026-12-22-eighth-signoff-routed.png
   :alt: Routed layout of the eighth sign-off run
   :width: 480

The routed block, from the run's ``final.png``: register files at the north and
south edges, the monitor keep-out in the middle region.

Not run
-------

``signoff run --release`` was not run on this database, and it was not built by
one ``make signoff`` from a clean checkout of one commit. Flat timing of a top on
it was not run.
