Stage-balance retiming, second trial
====================================

After the second sign-off run the stage check found six of 22 stages under 75%
of 913 ps on routed parasitics: ``gj_recip_s2`` 679 ps, ``gj_s2`` 582,
``gj_s6`` 641, ``gram_s2`` 651, ``lane_s1`` 649 and ``lane_s3`` 335. The first
trial (``2026-12-20-stage-retiming``, commit ``a45194a``) moved logic between the
registers of four units, but it came before the fanout copies and was not merged.
We ported it onto the current RTL on branch ``stages2`` and went on from there,
with the latencies and the number of stages unchanged. Every figure below is from
``make synth floorplan place THREADS=3`` and the stage and fanout checks on the
placed database, with placement parasitics.

Port of the first trial
-----------------------

Commit ``48a7453`` is ``a45194a`` cherry-picked onto ``6c3ab2b``. Two files
conflicted with the fanout copies. In ``gj_lane`` stage 6 now registers the
exponent, as in the trial, beside the three copies of the empty flag. In the
interpolator the sort of the anchors moved into stage 2, as in the trial, beside
the byte-wide SINR selects and enables. The port kept the trial's gains in the
Gauss-Jordan array and the reciprocal, but it left seven stages outside the window
at placement, three of them over::

    fp_s2                  918      101%  u_fp.fp_s2_im[28]$_DFF_P_  MISS
    gj_s0                  918      101%  u_gj.gen_lane[3].u_lane.gj_s0_im_tree_y_im[4]$_DFF_P_  MISS
    gj_s3                  916      100%  u_gj.gen_lane[1].u_lane.gj_s3_zero[1]$_DFF_P_  MISS
    MISS      35 loads  u_fp.scale_exp\[1\]$_SDFF_PN1_

It also failed the floorplan check. The frozen core is 34,737.8 um2, so the
synthesized area may reach 18,932 um2 before the starting utilization leaves
54 +- 0.5%. The port mapped to 18,934.2 um2 (54.51%), 159 um2 more than main,
mostly for its 177 new flops.

Moves
-----

* Equalizer lane: the lane takes the whole sample-buffer word and picks its
  sample in stage 1, which was a multiplexer in ``out_sched`` ahead of stage 0.
  The sample is Booth-encoded once for both trees, in place of four copies, and
  the overflow check of every new sum moves from stage 3 into stage 2. The half
  select has a copy for each six bits, because a copy for twelve bits reached
  32 loads in an earlier build.
* Gram unit: stage 2 ORs bits 27:9 of the four diagonal sums as they are formed,
  with the first two spans of the leading-one smear, into ``gram_s2_peak``. The
  rest of the smear and the shift still come in the cycle after the last sum.
  Our first version found the whole shift in stage 2 and reached 919 ps.
* Gauss-Jordan lane: stage 3 compares the late shift with bounds formed from the
  early exponent (``shift > exp + 127`` for a zero, ``shift < exp - 127`` for
  saturation), so that no 10-bit subtraction lies ahead of them. The third span of
  the smear moves into stage 2.
* Filter product: ``scale_exp`` has a copy for rows 2 and 3.
* Interpolator: the SINR tree and its rounding are back where main has them. On
  main ``interp_s4`` is at 759 ps, inside the window, so the trial's move only
  cost 45 flops.

Decoding the lane's output shift in stage 3 in place of stage 0, with four
restart copies in place of eight, saved 52 flops, but ABC mapped the block
48 um2 larger (18,911 against 18,862.6 um2), so that change was dropped.

Results at placement
--------------------

Main is the placement of ``6c3ab2b`` from the routed run of that commit. A star
marks a stage outside the window. ``lane_s3`` on main is measured on
``lane_s3_valid`` alone, because its symbol registers take the port's name there.

===========  =================  =================  ==================
Stage        Main 6c3ab2b (ps)  Port 48a7453 (ps)  Final f1ef09c (ps)
===========  =================  =================  ==================
fp_s1        746 (82%)          751 (82%)          768 (84%)
fp_s2        863 (95%)          918 (101%) *       792 (87%)
gj_recip_s1  744 (82%)          737 (81%)          738 (81%)
gj_recip_s2  604 (66%) *        791 (87%)          815 (89%)
gj_s0        917 (100%) *       918 (101%) *       914 (100%) *
gj_s1        903 (99%)          897 (98%)          904 (99%)
gj_s2        625 (68%) *        732 (80%)          818 (90%)
gj_s3        807 (88%)          916 (100%) *       743 (81%)
gj_s4        915 (100%) *       884 (97%)          862 (94%)
gj_s5        796 (87%)          747 (82%)          724 (79%)
gj_s6        628 (69%) *        765 (84%)          775 (85%)
gj_s8        913 (100%)         908 (99%)          912 (100%)
gj_s9        697 (76%)          711 (78%)          784 (86%)
gram_s1      795 (87%)          838 (92%)          825 (90%)
gram_s2      645 (71%) *        652 (71%) *        738 (81%)
interp_s1    814 (89%)          777 (85%)          773 (85%)
interp_s2    693 (76%)          721 (79%)          747 (82%)
interp_s3    795 (87%)          798 (87%)          801 (88%)
interp_s4    759 (83%)          747 (82%)          728 (80%)
lane_s1      644 (71%) *        658 (72%) *        867 (95%)
lane_s2      710 (78%)          673 (74%) *        740 (81%)
lane_s3      410 (45%) *        650 (71%) *        735 (81%)
===========  =================  =================  ==================

=================================  ======================  ======================  ======================
Figure                             Main ``6c3ab2b``        Port ``48a7453``        Final ``f1ef09c``
=================================  ======================  ======================  ======================
stages outside the window          8 of 22                 7 of 22                 1 of 22
synthesized area                   18,775.5 um2 (54.05%)   18,934.2 um2 (54.51%)   18,914.0 um2 (54.45%)
registers                          13,455                  13,632                  13,548
WNS, TNS at placement              -3.72 ps, -0.017 ns     -4.75 ps, -0.056 ns     -1.18 ps, -0.002 ns
hold at placement                  -19.4 ps                -18.7 ps                -18.1 ps
largest fanout, placed             30                      35 (miss)               53 (two misses)
=================================  ======================  ======================  ======================

Every short stage of main is now inside the window, and ``gj_s3``, ``fp_s2`` and
``gj_s4`` are under 100%. The one stage outside is ``gj_s0`` at 914 ps, one
picosecond over. Its path runs from the array's pass decode
(``u_gj.iteration``) through the row select of operand y and the Booth encoder,
which none of these changes touched, and it moves by about 40 ps between
placements (917 ps on main, 880 ps on an earlier build of this branch). On the
routed main it was 867 ps.

What failed or went unchecked
-----------------------------

The fanout check fails on the final placement::

    MISS      53 loads  u_interp.interp_s2_aligned\[35\]$_DFF_P_
    MISS      51 loads  u_interp.interp_s2_larger\[35\]$_DFF_P_
    fanout: 13548 registers, 2 exempt, largest other fanout within the limit 32 (u_out.gen_lane\[0\].u_lane.lane_s1_first\[1\]$_DFF_P_)

Bit 35 is the sign of the last part, which stage 3 should take from its own
copies (``interp_s2_larger_sign`` and ``interp_s2_aligned_sign``). The
interpolator's stage 2 is the same as on the port, where neither register came
near 32, so this mapping has most likely merged the copy of part 3 into the
register itself.
``lane_s1_first[1]`` is at 32 loads, which makes 33 once the scan chain is
stitched. Neither is fixed here. Writing ``interp_s2_larger`` and
``interp_s2_aligned`` in their own ``(* keep *)`` processes, as was done for
``gj_s2_row``, and a copy of the restart for every four bits are the likely
fixes, and each needs its own placement.

The floorplan check passes on the final placement (starting utilization 54.4%,
placed 58.6%). The synthesized area is 18 um2 under the frozen outline's limit. ABC's mapping
moved by up to 50 um2 between versions of this branch that differed by a few
dozen flops, so any later RTL change has to be checked against the floorplan
check again.

The ten testbench runs, the unit benches (``gj``, ``gramfp``, ``eqpath`` at two and
four lanes, ``ring``, ``ctrl`` at two and four lanes), the model tests and the
four-state reset simulation pass on the final RTL with no bench change. Sign-off's
``design``, ``bench`` and ``coverage`` pass (99.9% of lines, 99.4% of branches),
with the coverage exclusions of ``gj_lane`` following the renamed exponent lines.
Not run: the clock tree, routing, the stage check on routed parasitics, mutants,
gate simulation, equivalence, sign-off's ``rtl`` check on the renamed registers,
and the scan flush.

Fanout fix
----------

Commit ``85de3eb`` mends both fanout misses, with the latencies unchanged:

* In the synthesized netlist of ``f1ef09c`` each of the interpolator's sign
  copies (``interp_s2_larger_sign``, ``interp_s2_aligned_sign``) was a buffer on
  the anchor register's sign bit: synthesis merged the copy, whose process carries
  ``(* keep *)``, with the anchor register, whose process did not. The netlist of
  main at ``9325da5`` shows the same merge; its loads stayed under the limit there.
  ``interp_s2_larger`` and ``interp_s2_aligned`` are now written in a
  ``(* keep *)`` process of their own, and the copies stay apart.
* The lane's restart ``lane_s1_first`` has a copy for every four accumulator bits
  (14 a lane) in place of seven (8 a lane), since synthesis spreads it over the
  overflow check of stage 2 as well.

``make synth floorplan place THREADS=12`` in a clean clone of ``85de3eb`` (the
start of run ``2026-12-21-fourth-signoff``) gave, with placement parasitics:

=================================  ======================
Figure                             ``85de3eb``
=================================  ======================
synthesized area                   18,910.0 um2 (54.44%)
WNS, TNS at placement              -4.47 ps, -0.059 ns
hold at placement                  -19.3 ps
largest fanout, placed             30 (``gj_s2_handoff``), check passes
floorplan check                    passes
stages outside the window          2 of 22, both over: ``gj_s0`` and ``gj_s8`` at 917 ps
=================================  ======================

Since a stage's figure is 913 ps less its worst setup slack, a stage over the
window at placement is a setup miss, which the later repairs take up. On the
global-route database of the same run (after its setup and hold repair, placement
parasitics) every stage lies in the window, from ``lane_s2`` at 728 ps (80%) to
``fp_s2`` at 864 ps (95%). The routed figures are in that run's record.
