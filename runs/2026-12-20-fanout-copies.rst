Register fanout copies after RTL freeze
=======================================

The routed sign-off run (``2026-12-20-signoff-run``) failed the fanout check with
31 registers at 33 loads. Each has 32 functional loads and one more from scan
stitching, which ties its output to the SI pin of the next flop of its chain. So
every register other than the exempt ones may drive at most 31 functional loads.
The fanout check on a placed database cannot show this, because the chains are
not yet stitched and a register at 32 loads passes there. We therefore listed the
loads of every register, counted as the check counts them (through buffers and
inverters), on a placement of the frozen RTL (``b87f0a5``) built with ``make synth
place THREADS=2``. Exactly 31 registers were at 32 loads and none at 31, which
matches the routed result.

Changes
-------

Every register below is a select or an enable that reaches many bits. Once
mapped it takes about two loads a bit, and the low bit of a 4-to-1 row select
takes four. Each new copy is written in its own process with ``(* keep *)``, as
the earlier copies are, and takes the same value in the same cycle, so no latency
changes.

===========================================  =============================  ======  =====  =============================================
Register                                     Steers                         Before  After  Change
===========================================  =============================  ======  =====  =============================================
``u_gj.issue_x_row``,                        row select of one part of a    32      28     seven parts a lane in place of six, so no
``u_gj.gj_s3_row_copy`` (8 bits each)        lane's x or a operand                         part is wider than 7 bits (28 copies of each)
``u_gj.issue_index[6]``                      the diagonal's exponent        32      16     a fifth copy, one for each exponent half
``u_interp.word_parity[1]``, ``[2]``         one anchor's SINR, 16 bits     32      16     a copy for each byte
``u_interp.sinr_shift``,                     16 bits of the SINR            32      16     a copy for each byte, eight of each
``u_interp.sinr_handover`` (4 bits each)     collection and of its output
``u_fp.capture_side[0]``, ``[1]``            two row exponents, 16 bits     32      16     a copy for each row exponent
``u_fp.fp_s2_sign[0]``, ``[1]``              the first pass's magnitudes,   32      16     two copies of each sign, one for each half
                                             32 bits
===========================================  =============================  ======  =====  =============================================

Two registers that were not on the list needed a change too. With 28 row-select
copies, ``u_gj.gj_s2_row`` would have driven 33 loads, so lanes 2 and 3 now take
their copies from a second register, ``gj_s2_row_copy`` (19 and 14 loads). In the
first placed build the two stage 2 registers had been merged back into one,
because ``gj_s2_row`` was written in the shared process. It has its own
``(* keep *)`` process now, as ``gj_s3_row`` already had. The same build also showed a register
whose RTL had not changed::

    MISS      38 loads  u_gj.gen_lane\[0\].u_lane.gj_s6_empty$_DFF_P_
    MISS      33 loads  u_gj.gj_s2_row\[0\]$_DFF_P_
    FANOUT FAIL: 6 registers drive more than 32 loads

ABC had mapped the lane again and folded the empty flag into every result bit of
stage 7, where the frozen netlist had one gate. Each lane now has a copy of the
flag for the I part, the Q part and the exponent (18 loads at most).

The floorplan derives the outline from the synthesized area, and the frozen core
has 561 rows with about 60 um2 to spare. The first version wrote the SINR byte
copies as a loop of eight and synthesized to 124,431 cells (18,727.6 um2, 79 um2
more), most of it in the interpolator, which ABC mapped 533 cells larger for 10
new flops. That would have added a row and changed the die. Writing both byte
copies of a SINR in one pass of the existing loop gave a smaller mapping. The
block now synthesizes to 18,657.5 um2, and the die is unchanged.

Results
-------

Both columns come from ``make synth place THREADS=2`` in one build folder and the
fanout and stage checks on the placed database, with placement parasitics.

=====================================  ==========================  ========================================
Figure                                 Before (RTL ``b87f0a5``)    After
=====================================  ==========================  ========================================
registers at 32 loads, placed          31                          0
largest other fanout                   32 (``u_fp.capture_side``)  30 (``u_gj.u_recip.error_rows[603]``)
registers                              13,430                      13,472
synthesized cells                      123,732                     123,741
synthesized area                       18,648.9 um2                18,657.5 um2
die                                    233.685 x 155.790 um        233.685 x 155.790 um
placed cells                           125,874                     125,908
WNS, TNS at placement                  -4.7 ps, -0.047 ns          -8.6 ps, -0.127 ns
hold at placement                      -19.4 ps                    -19.5 ps
stages outside the window, placed      7 of 22                     8 of 22
anchor latency                         250 cycles                  250 cycles
output offset                          1,792 cycles                1,792 cycles
=====================================  ==========================  ========================================

::

    fanout: 13472 registers, 2 exempt, largest other fanout within the limit 30 (u_gj.u_recip.error_rows\[603\]$_DFF_P_)
    FANOUT PASS: no register but the exempt ones drives more than 32 loads

The worst setup path moved from the array's stage 8 (``u_gj.issue_index[2]`` to
``gj_s8_q[13]``) to its schedule into the stage 0 Booth digits (``u_gj.phase[2]``
to ``gj_s0_im_tree_y_im[12]``), which was also the worst path after routing. The
stage check differs only in the stages that were already at the edge of the
window. ``gj_s0`` is at 922 ps and ``gj_s4`` at 915 ps, both over 913 ps, while
``gj_s8`` (918 ps before) is now inside. The six short stages are as before.

The ten testbench runs pass on the final RTL (``tb/run.sh``), with ``FIGURE
anchor_latency_cycles 250``, ``FIGURE output_latency_cycles 1792`` and 32 cycles
a subcarrier. The unit benches pass: the array (922,481 checks), the Gram unit
(261) and filter product (187), the equalization path (276), the ring (1,458) and
the input and anchor control at two and four lanes (104 each). The model's 49
tests pass.

With register arrays mapped ahead of synthesis
-----------------------------------------------

The synthesis script gained ``memory_map`` in ``62c8a29``, after these builds were
started. We built this RTL once more with that script, to ``make place``. The
fanout check still passes, with the largest other fanout at 30
(``u_fp.scale_exp[1]``) and WNS -3.1 ps at placement, but the outline does not
hold:

=================================  ==========================  ==========================
Figure, ``memory_map`` script      RTL ``b87f0a5``             This RTL
=================================  ==========================  ==========================
synthesized cells                  124,270                     124,397
cell area in the floorplan         16,220.7 um2                16,247.4 um2
die                                233.685 x 155.790 um        234.090 x 156.060 um
=================================  ==========================  ==========================

With that script the frozen RTL leaves only 12 um2 (about 40 flops) before the
core needs a 562nd row, and the copies here take 27 um2. The outline is fixed at
RTL freeze, so either the floorplan must hold the frozen die rather than derive it
from the synthesized area, or the copies must shrink. The floorplan now holds the
frozen outline of 561 rows (``a8619b6``). In that outline this RTL starts at 54.05%
utilization, inside the floorplan check's half point around 54%.

Not run
-------

Scan stitching, the clock tree, routing and the routed fanout check, which is the
one that counts, were not run on this RTL. Nor were ``signoff run`` (bench on
netlists, coverage, mutants, equivalence), the four-state reset simulation and
the scan flush.
