Stage-balance retiming trial
============================

The stage check at placement found seven stages under 75% of 913 ps and two a few
picoseconds over. Since RTL freeze no stage may be added or removed, we tried
moving logic between the registers of each unit instead. The trial is commit
``a45194a`` on branch ``stages``, made from ``9aef3e4`` (before the second fanout
change). It is not merged. The ten testbench runs pass on it with the frozen
latencies, and so do the unit benches, with no bench change.

Moves
-----

* Gauss-Jordan lane: the sign correction, the OR of the two parts and the first
  two spans of the leading-zero smear move from stage 3 into stage 2, the exponent
  subtraction and saturation from stage 4 into stage 3, and the exponent
  subtraction of stage 7 into stage 6.
* Reciprocal: stage 2 adds the 17 bits below the quotient for their carry, and
  stage 3 adds the top 18 bits with it.
* Interpolator: the SINR rounding and saturation and the last two SINR compressor
  levels move into stage 4, and the sort into larger and smaller anchor from stage
  1 into stage 2.
* Equalizer lane: the Booth encoding moves into stage 1, and the output registers
  are renamed ``lane_s3_*``, which the check did not see before.

Results at placement
--------------------

===============  ====================  ==================
Stage            9aef3e4 base (ps)     Trial (ps)
===============  ====================  ==================
gj_recip_s2      608 (67%)             782 (86%)
gj_s0            916 (100%)            917 (100%)
gj_s2            576 (63%)             765 (84%)
gj_s6            620 (68%)             768 (84%)
gj_s8            917 (100%)            916 (100%)
gram_s2          652 (71%)             640 (70%)
interp_s4        660 (72%)             731 (80%)
lane_s1          651 (71%)             664 (73%)
lane_s2          in the window         679 (74%)
lane_s3          403 (44%)             669 (73%)
stages outside   9 of 22               6 of 22
placed WNS, TNS  -3.8 ps, -51.5 ps     -3.8 ps, -63.4 ps
===============  ====================  ==================

Open points
-----------

* ``gram_s2`` is a one-cycle accumulator loop, a 29-bit addition between two
  multiplexers, and cannot take logic from its neighbours. Keeping the product in
  carry-save form above bit 11 cost 368 flops and gained nothing, so it was
  reverted.
* The equalizer lane's stages moved by up to 40 ps between placements with their
  logic unchanged, through differences in mapping. They need another round.
* Each RTL change moves untouched modules by 30 to 90 ps before placement, and
  changes which registers sit near 32 loads. The trial brings two new fanout
  misses in modules it did not touch (``u_fp.scale_exp[1]`` 35, ``u_gj.recip_high``
  50).
* The stage check finds registers by their names, and a register that only drives
  a module port takes the port's name. ``gj_recip_s3_r`` (named ``r``), the
  interpolator's stage 4 coefficients, the lane's stage 4 products and stage 7
  results and the Gram unit's outputs are therefore not checked. Renaming such
  ports, as the trial did for the equalizer lane, brings them into the check.

Not run on the trial: the clock tree, routing, the stage check on routed
parasitics, and sign-off.
