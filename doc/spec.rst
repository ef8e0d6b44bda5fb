Arklow-MDET specification
=========================

Arklow-MDET is the MMSE-IRC detector of the uplink baseband. For each resource
block (RB) it receives a whitened 16x4 channel estimate for the RB's first
subcarrier (the anchor) and the RB's received samples. It inverts the
regularized Gram matrix of each anchor, forms a 4x16 MMSE filter, and equalizes
every subcarrier with a filter interpolated linearly between the RB's anchor and
the next one, as in *Interpolation-based MMSE detection for massive MIMO-OFDM*
(section on interpolation of regularized inverses). The block is flat, top module
``arklow_mdet``, closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C in ASAP7.

This document is the plan of record. Ports, stream timing, registers and resets
are in the *Arklow-MDET interface*. The Python reference model in ``model/``
implements the arithmetic below and is bit-exact to the RTL.

Rates
-----

The sizing parameter is ``LANES``, the number of equalizer lanes. The plan is
at four lanes. The block is built with two, the top's default, because two
lanes come nearest the planned size (see Size). A subcarrier takes
``64/LANES`` core cycles and an RB of 12 subcarriers ``768/LANES``.

The RTL works at two and four lanes, the only values in the accepted range 2 to
4 that divide the four layers evenly. Three lanes would need 21.3 cycles a
subcarrier. The RTL has no elaboration check on ``LANES``, so 3 still
elaborates, with width warnings, into a design that does not work. There
``4/LANES`` rounds down to one layer group, so three lanes run on the four-lane
schedule of 16 cycles a subcarrier, layer 3 has no lane and its symbol is zero,
and the input stage expects an RB every 256 cycles. The model and the testbench
take only 2 and 4.

========================  =================  =================  ==============
Figure                    ``LANES`` = 2      ``LANES`` = 4      Budget at plan
                          (as built)         (plan)
========================  =================  =================  ==============
cycles a subcarrier       32                 16
cycles an RB              384                192
subcarriers a second      1062.5 M / 32 =    1062.5 M / 16 =
                          33.2 M             66.4 M
anchor latency            250 cycles         250 cycles         640 cycles
output offset             1,792 cycles       896 cycles         928 cycles
========================  =================  =================  ==============

Both latencies are measured by the testbench's ``workload`` run on the RTL at
each lane count, which checks every one of its 1,284 output beats at the same
offset after the subcarrier's last sample beat. The anchor path does not depend
on ``LANES``. The output offset is 56 subcarrier times at both, against the 58
that the budget allows.

A 100 MHz carrier at 30 kHz spacing needs 273 x 12 x 28,000 = 91.7 M
subcarriers/s, which is 30.6 M for each of the three blocks on a carrier, so
two lanes carry the load with about 8% to spare. Each RB brings 32 estimate
beats and 96 sample beats and leaves 12 output beats, at the times the
interface specification gives.

At four lanes lane ``l`` serves layer ``l``, and each cycle of a subcarrier
handles one antenna. At two lanes a subcarrier takes two passes of 16 cycles.
The lanes serve layers 0 and 1 over antennas 0 to 15, then layers 2 and 3, so
every sample word and filter-bank word of the subcarrier is read twice. The
first pass's symbols are held until the second pass ends and the beat goes
out.

Size
----

The planned size is that of the first full synthesis, of commit ``e5f109b``
with the flow's delay-oriented mapping. It gave 132,655 cells at two lanes and
147,844 at four, against the requirements' estimate of about 52,000 placed
cells. The block is built at two lanes, the accepted value nearest the
estimate. Nothing was added to the design or taken out of it to meet either
figure.

The RTL of commit ``85de3eb`` (the frozen RTL with the fanout copies and the
stage-balance retiming) synthesized to 125,207 standard cells and the ten
register files, 18,859 um2 in all. After routing 139,268 cells were placed.
Counted by cell type, the back end added 12,000 buffers (the clock trees and
9,098 hold buffers among them), 1,126 inverters, 864 tie cells, because every
constant load gets a tie cell of its own, and 71 logic cells. The third
stage-balance retiming moved logic between the registers of four units, and that
RTL synthesized to 125,820 cells, 18,880 um2 in all. The flow's synthesis now
keeps the Gram unit's eight held copies of the peak's top bits as flops of their
own, where it had merged four of them with equal copies, so the same RTL
synthesizes to 125,837 cells (13,504 flops), 18,885 um2 in all. The reciprocal's
last add, a ripple-carry add since commit ``4d78c35``, brings that to 125,809
cells, 18,883 um2 in all. The table below is that netlist's. Commit ``cd28dac``
adds 20 flops, copies of exponent signs for the array's and the filter product's
compares, and synthesizes to 125,986 cells (13,524 flops), 18,891 um2 in all; the
table was not made again for it.

The table splits that netlist by unit. It is taken from the flow's own
synthesis, with one report added just before the design is flattened (``make
size-by-unit``), and the flat netlist of that run is the flow's. Each module is
mapped on its own before flattening, so the figures are those of the mapped
cells of each unit. Area is the SS Liberty area of the cells. The plan
estimates are those of the architecture at four lanes.

.. Generated by scripts/unit_size.py from the reports of scripts/unit_size.tcl (make size-by-unit)

====================================  ==============  =========  =======  ==========
Unit                                  Plan estimate   Cells      Flops    Area (um2)
====================================  ==============  =========  =======  ==========
input stage                           1,500           660        248      100
sample buffer                         800             625        81       69
Gram unit                             8,000           21,342     1,912    2,774
Gauss-Jordan array                    16,000          58,340     6,111    7,472
- four row lanes (``gj_lane``)                        40,932     3,728    5,347
- reciprocal (``gj_recip``)                           3,622      187      463
- the rest of the array                               13,786     2,196    1,663
filter product                        10,000          21,276     2,225    2,957
anchor control                        1,000           1,212      217      153
interpolator                          5,000           8,849      1,292    1,163
equalizer lanes, two                  2,000 each      9,801      572      1,211
output scheduler                      2,000           2,117      594      310
ring node and registers               1,200           1,268      248      173
reset synchronizers, top level                        13         4        2
standard cells, total                                 125,503    13,504   16,384
register files (ten macros)                           10         0        2,477
====================================  ==============  =========  =======  ==========

The units add up to 125,503 standard cells, and the flat netlist has 296 more
(21.6 um2). After flattening, ``insbuf`` puts a buffer wherever a named net is a bare copy
of another: 192 on ``m_axis_eq_tdata`` and 8 on ``ring_out_data``, whose ports
copy the output registers of their units, 9 on ``scan_out``, and 87 on constant
bits of kept stage registers in the interpolator and the lanes. ``opt_clean``
removes two inverters whose outputs drive nothing once the design is flat, and
``hilomap`` adds one TIEHI and one TIELO cell for the constants.

The arithmetic units are 1.7 to 3.6 times their estimates, for the causes that
the first synthesis showed. Every product is a full-width Booth multiplier with
its own carry-save tree, and at commit ``85de3eb`` the carry-save trees alone
were 25,318 cells, the separate adders 10,567. The floating-point normalizers of the array (leading-zero
count, shift and rounding) are pipelined for 941 ps, so the array holds 6,111 of
the 13,504 flops. The delay-oriented mapping keeps the prefix adders and costs
about 22% more cells than an area-oriented one, which mapped them to ripple
chains too slow for the clock.

Word formats
------------

All arithmetic is on two's-complement integers. These helpers define every
rounding in this section:

* ``rnd(v, s)`` divides ``v`` by ``2**s`` and rounds half to even. For
  ``s = 0`` it returns ``v``, and for ``s < 0`` it returns ``v << -s``.
* ``bitlen(v)`` is the number of magnitude bits of a signed value:
  ``v.bit_length()`` for ``v >= 0`` and ``(-v-1).bit_length()`` otherwise. A
  value with ``bitlen(v) <= n-1`` fits an n-bit signed field.
* ``satN(v)`` clamps to the n-bit signed range, ``satuN(v)`` to ``[0, 2**N-1]``.

Input samples
~~~~~~~~~~~~~

Both input streams carry two complex samples a beat, each 12-bit I then 12-bit
Q: sample k of a beat is I in ``tdata[24k+11:24k]`` and Q in
``tdata[24k+23:24k+12]``. Channel estimate beat ``b`` (0 to 31) holds antenna
``b >> 1``, layers ``2*(b & 1)`` and ``2*(b & 1) + 1``. Received-sample beat
``j`` (0 to 95) holds subcarrier ``j >> 3``, antennas ``2*(j & 7)`` and
``2*(j & 7) + 1``.

The estimate is whitened, so noise has unit variance. A code ``c`` stands for
the value ``c / 16``, on both streams. The regularization ``I`` of the Gram
matrix is therefore 256 in units of code products.

Gram unit
~~~~~~~~~

For the 16x4 estimate ``H[a][l]`` (antenna ``a``, layer ``l``) the unit forms,
exactly,

``G[k][l] = sum over a of conj(H[a][k]) * H[a][l]  +  256 if k == l``

Entries fit 30-bit signed fields. The shared exponent is
``e = bitlen(max over l of G[l][l]) - 17``, which lies between -8 (H = 0) and 11
(full scale). The normalized matrix has 18-bit mantissas::

    A[k][l].re = sat18(rnd(G[k][l].re, e))
    A[k][l].im = sat18(rnd(G[k][l].im, e))

so the largest diagonal entry lies in ``[2**16, 2**17)`` before rounding. The
real value of ``A`` is ``A * 2**-16``, and the real Gram matrix is that value
times ``2**(e + 8)``. Only the ten entries on and above the diagonal are passed
on (diagonal imaginary parts are zero).

Gauss-Jordan array
~~~~~~~~~~~~~~~~~~

The array inverts ``A`` in place, pivots in order, in a small floating-point
format: every entry is a complex mantissa (18-bit signed I and Q) with its own
signed exponent ``x`` (8 bits), standing for ``(re + j*im) * 2**x``. Zero is
``re = im = 0`` with ``x = -128``. The operations are:

``pack(wr, wi, x)``
    ``B = max(bitlen(wr), bitlen(wi))``. If ``B = 0`` the result is zero.
    Otherwise ``s = B - 17``, ``re = sat18(rnd(wr, s))``, ``im = sat18(rnd(wi, s))``
    and the exponent is ``x + s``. An exponent below -127 gives zero, and one
    above 127 is clamped to 127.
``fmul(a, b)``
    Zero if either is zero; else
    ``pack(ar*br - ai*bi, ar*bi + ai*br, ax + bx)``.
``fneg(a)``
    ``(sat18(-ar), sat18(-ai), ax)``.
``fsub(a, b)``
    ``a`` if ``b`` is zero, ``fneg(b)`` if ``a`` is zero. Otherwise with
    ``E = max(ax, bx)`` each operand is aligned with six guard bits by an
    arithmetic (floor) shift, ``ta = (am << 6) >> (E - ax)`` for each of I and Q
    and likewise ``tb``, and the result is ``pack(ta.re - tb.re, ta.im - tb.im, E - 6)``.

The array starts from ``M[k][l] = pack(A[k][l].re, A[k][l].im, -16)``, with the
lower triangle the conjugate of the upper. The pivot floor is the normalized
identity, never below one mantissa LSB: ``fe = max(-8 - e, -16)``, so the floor
value is ``2**fe``.

Reciprocal. The input ``q`` lies in ``[2**16, 2**17)``. With the 256-entry seed table
``SEED[i] = 2**25 / (2**16 + 256*i + 128)`` rounded half to even to an integer
(values 256 to 511, 9 bits), one Newton step gives::

    y0 = SEED[(q >> 8) & 255]
    d  = 2**26 - q * y0
    r  = min(rnd(y0 * d, 17), 2**17 - 1)          # r is about 2**33 / q

Pivot step ``k`` (``k`` = 0 to 3):

1. ``p = M[k][k]``. If ``p.re <= 0`` the pivot is ``(q, qe) = (2**16, fe - 16)``.
   Otherwise ``z = 17 - bitlen(p.re)``, ``q = p.re << z``, ``qe = p.x - z``, and
   if ``qe < fe - 16`` the pivot is floored to ``(2**16, fe - 16)``.
2. ``R = pack(r(q), 0, -33 - qe)``.
3. Pivot row: ``M[k][j] = fmul(M[k][j], R)`` for ``j != k``, then ``M[k][k] = R``.
4. Every other row ``i``: with ``f = M[i][k]`` taken before the update,
   ``M[i][j] = fsub(M[i][j], fmul(f, M[k][j]))`` for ``j != k`` (using the new
   pivot row), and ``M[i][k] = fneg(fmul(f, R))``.

After step 3, ``M`` holds the inverse of ``A * 2**-16``. It leaves the array in
block floating point with one exponent a row. For row ``l``, ``ev[l]`` is the
largest exponent of the row's nonzero entries, each entry is
``Vm = sat18(rnd(m, ev[l] - x))`` for I and Q (zero entries give 0), and the
row's hand-off exponent is ``v_exp[l] = ev[l] - e - 8`` clamped to 8 bits, so
that row ``l`` of the inverse of the real Gram matrix is ``Vm * 2**v_exp[l]``.
A shared exponent is not enough here. With two collinear layers at full scale
their rows of the inverse are about ``2**15`` times larger than the others, and
a shared exponent would leave the other layers' rows one or two bits.

SINR. For each layer ``l`` with ``d = M[l][l]``: if ``d.re <= 0`` the SINR is 0.
Otherwise ``z = 17 - bitlen(d.re)``, ``q = d.re << z``, ``qe = d.x - z``, ``r``
is the reciprocal of ``q`` as above, and::

    sinr[l] = satu16(rnd(r, 17 + qe - e) - 256)

which is ``1/V[l][l] - 1`` in unsigned Q8.8, saturated at zero and at 255.996.

Filter product
~~~~~~~~~~~~~~

``W[l][a] = sum over k of Vm[l][k] * conj(H[a][k])``, exactly, for the 4x16
filter. Row ``l`` stands for ``W * 2**(v_exp[l] - 4)``. The first pass finds
``B[l]``, the largest ``bitlen`` of the I and Q parts in each row. The anchor's
exponent is ``ew = max over l of (v_exp[l] - 4 + B[l] - 11)``, clamped to 8
bits, and the second pass writes
``Wm[l][a] = sat12(rnd(W[l][a], ew - v_exp[l] + 4))`` for I and Q, so that the
real filter is ``Wm * 2**ew``. The rows of W are of similar size even when the
rows of V are not, because the large entries of V cancel in the product.

Interpolator
~~~~~~~~~~~~

Subcarrier ``d`` (0 to 11) of RB n uses anchors n and n+1 with the weight
``wd = 4096*d / 12`` rounded half to even: 0, 341, 683, 1024, 1365,
1707, 2048, 2389, 2731, 3072, 3413, 3755. With ``ec = max(ew0, ew1)``,
``a0 = rnd(Wm0, ec - ew0)`` and ``a1 = rnd(Wm1, ec - ew1)``::

    c[l][a] = sat12(rnd((a0 << 12) + wd * (a1 - a0), 12))
    sinr[l] = satu16(rnd((s0 << 12) + wd * (s1 - s0), 12))

for I and Q separately. An RB that holds its own anchor (an allocation's last
RB, or one whose next anchor is late) uses ``c = Wm0``, ``ec = ew0`` and
``sinr = s0``.

Equalizer lanes
~~~~~~~~~~~~~~~

Lane ``l`` forms ``acc = sum over a of c[l][a] * y[a]`` exactly, where ``y[a]``
is the received sample of antenna ``a``, and outputs the symbol
``x[l] = sat16(rnd(acc, -(ec + 8)))`` for I and Q, in Q3.12 (value ``x / 4096``).

Output beat
~~~~~~~~~~~

``tdata[32l+15:32l]`` is ``x[l]`` I and ``tdata[32l+31:32l+16]`` its Q, for
``l`` = 0 to 3; ``tdata[128+16l+15:128+16l]`` is ``sinr[l]``.

Memories
--------

All ten memories are 1R1W register files, ``fakeregfile_128x64`` and
``fakeregfile_64x64``, read and written on ``core_clk`` through the wrappers
``mem_1r1w_128x64`` and ``mem_1r1w_64x64``. Read data appears one cycle after
the read enable. A read of the word written in the same cycle returns the old
word; the schedule below never does this.

==============================  ======  ==========================================================
Instances                       Macro   Contents
==============================  ======  ==========================================================
``u_sbuf0`` to ``u_sbuf3``      128x64  received samples: one input beat (48 bits, bits 63:48
                                        zero) a word, word ``w`` = count of sample beats
                                        written, mod 512, in macro ``w[8:7]``
``u_hmem0``, ``u_hmem1``        64x64   channel estimates: one 128-bit word (bits 63:0 in
                                        ``u_hmem0``) a row, word ``16*slot + a`` holds
                                        ``{beat 2a+1, beat 2a}`` in bits 95:0
``u_fbank_e0/e1/o0/o1``         64x64   filters by anchor parity (``e`` even, ``o`` odd), one
                                        128-bit word ``16*slot + a`` holds ``W[0..3][a]``
==============================  ======  ==========================================================

A filter-bank word holds layer ``l`` of antenna ``a`` with I in bits
``24l+11:24l`` and Q in ``24l+23:24l+12``, ``sinr[a]`` in bits 111:96 for
``a < 4`` (zero otherwise) and ``ew`` in bits 119:112 of every word; bits
127:120 are zero.

Anchors are numbered in arrival order. Anchor ``n`` uses the channel-estimate
slot ``n mod 4``, filter parity ``n mod 2`` and filter slot ``(n >> 1) mod 4``.

Pipeline and latency
--------------------

Cycle ``T0`` is the edge that samples beat 0 of RB n at both input ports. The
table gives the design values of the RTL, each result at the edge where the
next unit samples it. Figures in parentheses are at four lanes, and the anchor
path is the same at both.

==============================================  ======================  ====================  ===================
Step                                            Takes                   Edge after ``T0``     Budget
==============================================  ======================  ====================  ===================
estimate beat 31 at the port                                            31
``est_last`` into the Gram unit                                         33
Gram rounding and exponent (``gram_valid``)     9 after ``est_last``    42
Gauss-Jordan inversion and SINR (``done``)      101 after start         143                   128 an anchor
filter product, both passes, last bank write    138 after load          281                   160 an RB at plan
anchor latency, beat 31 to last bank write      250                                           640
RB record into the output scheduler                                     418 (226)
first filter-bank read for the RB                                       1,779 (885)
first sample read of subcarrier ``d``           39 (23) before its
                                                output beat
output offset after the last sample beat        1,792 (896)                                   1,856 (928)
==============================================  ======================  ====================  ===================

These latencies are final since RTL freeze (commit ``b87f0a5``). The anchor
latency of 250 cycles and the output offset of 1,792 cycles at two lanes hold for
every later RTL change, which may move logic between the registers of a unit but
never adds or removes a stage.

The array and the filter product each finish an anchor well inside one RB
period, so every anchor has the same latency. At two lanes both units spend most
of each RB behind a closed clock gate.

The Gauss-Jordan array runs a fixed schedule of 19-cycle iterations. The first
normalizes the input and each of the next four runs one pivot, and the last
also forms the four SINRs and hands V off. In a lane of the processing element
fmul takes 4 stages and fsub 3 more, and the reciprocal takes 3. The next
pivot's row is eliminated first, so that its reciprocal can start while the
other two rows are still in the lanes, and a pivot costs exactly one
iteration. The filter product makes two passes of 64 entries, one entry
``W[l][a]`` a cycle with 4 idle cycles between the passes, and reads each
channel-estimate word once a pass.

Each arithmetic stage is meant to use 75% to 100% of the period less the setup
uncertainty. The stages whose contents were moved between neighbouring
registers, or whose adder was chosen for the period, hold the following, the
latencies staying as above.

===============  ==================================================================
Stage            Contents
===============  ==================================================================
``gram_s3``      the end of the leading-one smear of the held peak and its lead
                 decode, then the rounding of four sums
``gj_recip_s3``  the Newton step's final 18-bit add, its carry rippling through
                 one ``gj_carry`` cell a bit, then the rounding and the clamp
``gj_s6``        leading-one smear of the difference, its count and the exponent
``gj_s7``        the count again from the registered smear, normalizing shift,
                 rounding and saturation
``fp_s2``        second carry-save tree, and the add of the low 30 bits of each part
``fp_s3``        the top three bits of each part, which give its sign, then the
                 rounding into the bank word
``interp_s4``    coefficient add and rounding, and the SINR add, rounding and
                 saturation
===============  ==================================================================

The interpolator's SINR collection and the register that hands it to the
output scheduler take one stage register's bits at a time under their enables.
They are copies and no stage of their own.

The reciprocal's third stage has only the final add and the rounding of the
Newton step. With a Kogge-Stone adder it used about half of the period (491 ps
after routing in release 1.1), and none of the reciprocal's three stages has
logic to spare, because together they hold less than three stages' floor. Its
add is therefore a ripple-carry add, which also takes fewer cells. Each bit's
carry is a ``gj_carry`` instance, and synthesis maps every module on its own,
so ABC cannot rebuild the chain as a tree, as it did in a trial build that gave
it the whole chain.

An RB's record reaches the output scheduler once the next RB's estimate has
shown whether it brings an anchor, at ``T0 + 768/LANES + 34``. When the cycle
counter reaches the record's start, the scheduler requests the coefficients antenna by antenna, one request
a cycle, and reads the matching sample word three cycles behind. The
interpolator returns a request's coefficients 7 cycles after it, and the beat
of subcarrier ``d`` is sampled at the port 27 cycles after the request for
antenna 0 of its last layer group. Anchor n+1 is in its bank by
``T0 + 768/LANES + 281``, and by ``T0 + 768/LANES + 31 + 640`` = 1,055 (863)
even at the full anchor budget, so it is always there before the first bank
read.

A subcarrier's samples are last read within ``3640/LANES`` cycles of its first
beat (1,820, or 910 at four lanes), inside the 512 sample beats (2,048 or
1,024 cycles) after which the buffer overwrites them. Anchor n is written by
``T0 + 281`` and read until RB n's last output at ``T0 + 2,172`` (1,086), so at
most five anchors are live at once, three of one parity, and each parity has
four slots. The channel estimate of anchor n is read until ``T0 + 281``, or
``T0 + 671`` at the full anchor budget, and its slot is next written by anchor
n+4 at ``T0 + 4*768/LANES`` at the earliest, so four slots suffice.

Unit interfaces
---------------

Every unit except the ring node runs on ``core_clk`` with the synchronized
active-high reset ``core_rst``, on ports ``clk`` and ``rst`` (``core_rst`` in
``csr``). The Gram unit, the Gauss-Jordan array, the filter product and the
equalizer lanes also have ``scan_en`` for their clock gate. These ports are
left out of the tables. Buses pack element ``i`` at ``[W*i +: W]`` and complex
values as ``{im, re}``. A kept RB is one that is paired and not early, and that
either continues an allocation or starts one while ``CTRL.enable`` is 1.

The input stage follows the allocation and reset rules of the *Arklow-MDET
interface* (Input streams, Resets). Its chain flag is set by the well-formed
samples of a kept RB whose estimate ended with ``tuser`` 0. It is cleared by
the next paired start, or once the cycle exactly one RB period after that RB's
start has passed. A paired start while the flag is set is kept whatever the
enable is, so anchor control sees every RB of an allocation whose enable was
cleared and closes it with ``rb_last`` as usual.
After a core reset the estimate stream is ignored until its valid has been
sampled low, and the sample stream until the next estimate beat. The port
register of ``s_axis_est_tvalid`` has no reset, so that the first edge out of
reset sees the valid sampled at edge 2 after the release.

``axis_in`` (parameter ``LANES``)

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``ctrl_enable``          in    1      ``CTRL.enable``, read when an allocation's first RB starts
``s_axis_est_tvalid``    in    1      block port, registered on entry
``s_axis_est_tdata``     in    48     block port, registered on entry
``s_axis_est_tlast``     in    1      block port, registered on entry
``s_axis_est_tuser``     in    1      block port, registered on entry
``s_axis_rx_tvalid``     in    1      block port, registered on entry
``s_axis_rx_tdata``      in    48     block port, registered on entry
``s_axis_rx_tlast``      in    1      block port, registered on entry
``anchor_next``          in    3      number of the next anchor, mod 8
``est_valid``            out   1      an estimate beat of a kept RB
``est_data``             out   48     the beat
``est_first``            out   1      with beat 0
``est_last``             out   1      with beat 31 of a well-formed burst only
``est_user``             out   1      ``tuser`` of the beat, read with ``est_last``
``est_tag``              out   3      anchor number mod 8, valid from ``est_first``
``hmem_wen``             out   1      writes one antenna row, every second beat
``hmem_waddr``           out   6      ``16*slot + a``
``hmem_wdata``           out   128    ``{beat 2a+1, beat 2a}`` in bits 95:0, the rest zero
``sb_wen``               out   1      every sample beat that keeps its spacing, kept RB or not
``sb_wdata``             out   48     the beat
``rx_ok``                out   1      with beat 95 of a well-formed sample stream of a kept RB
``est_frame_err``        out   1      pulse, estimate framing error
``rx_frame_err``         out   1      pulse, sample framing error
=======================  ====  =====  ==========================================================

``sample_buffer``

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``sb_wen``               in    1      write the next word
``sb_wdata``             in    48     sample beat
``sb_wptr``              out   9      word the next beat goes to
``sb_ren``               in    1      read
``sb_raddr``             in    9      word address
``sb_rdata``             out   48     the word, registered, two cycles after ``sb_ren``
``sbuf_wen``             out   4      write enable of each macro
``sbuf_waddr``           out   7      word in the macro
``sbuf_wdata``           out   64     ``{16'b0, sb_wdata}``
``sbuf_ren``             out   4      read enable of each macro
``sbuf_raddr``           out   7      word in the macro
``sbuf_rdata0`` to       in    64     macro read data
``sbuf_rdata3``
=======================  ====  =====  ==========================================================

``anchor_ctrl`` (parameter ``LANES``)

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``est_first``            in    1      opens a record for the kept RB
``est_last``             in    1      numbers an anchor; decides the previous RB
``est_user``             in    1      the RB's ``tuser``
``rx_ok``                in    1      the RB's samples were well formed
``sb_wptr``              in    9      sample word of the RB's beat 0, taken with ``est_first``
``anchor_next``          out   3      number of the next anchor, mod 8
``gram_valid``           in    1      Gram result ready
``gj_start``             out   1      starts the array, ``gram_valid`` itself
``gj_busy``              in    1      for an assertion only
``fp_load``              in    1      the array's ``done``
``fp_busy``              in    1      for an assertion only
``fp_done``              in    1      last bank write of an anchor
``done_tag``             in    3      that anchor's tag, bits 1:0 used
``cycle_count``          out   16     free-running cycle count, wrapping
``rb_valid``             out   1      record of an accepted RB, sampled at
                                      ``T0 + 768/LANES + 34``
``rb_t0``                out   16     the RB's ``T0`` on ``cycle_count``
``rb_sbuf_base``         out   9      sample word of beat 0
``rb_tag0``              out   3      the RB's anchor
``rb_tag1``              out   3      the next anchor, or ``rb_tag0`` when holding
``rb_hold``              out   1      the RB holds its own anchor
``rb_last``              out   1      the allocation's last RB
``late_rb``              out   1      pulse, late RB
``anchor_done``          out   1      pulse, one cycle after an anchor's last bank write
``anchor_lat``           out   16     that anchor's latency, valid with ``anchor_done``
=======================  ====  =====  ==========================================================

``gram_unit``

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``est_valid``            in    1      an estimate beat
``est_data``             in    48     the beat
``est_first``            in    1      with beat 0; clears the sums
``est_last``             in    1      with beat 31 of a well-formed burst only
``est_tag``              in    3      anchor number mod 8, valid with ``est_first``
``gram_valid``           out   1      pulse, 9 cycles after ``est_last``
``gram_tag``             out   3      the anchor's tag
``gram_exp``             out   6      ``e``, signed
``gram_diag``            out   72     ``A[l][l].re``, 18 bits each
``gram_offd``            out   216    ``A[k][l]`` for (0,1) (0,2) (0,3) (1,2) (1,3) (2,3),
                                      36 bits each
=======================  ====  =====  ==========================================================

The outputs hold from ``gram_valid`` until the next one. A burst that starts
within four cycles of the previous ``est_last`` is ignored, because its first
sums would overwrite the accumulators while they are being rounded. A kept RB
never starts that early.

``gj_array``

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``start``                in    1      pulse; the ``a_*`` inputs are copied one cycle later
``a_tag``                in    3      anchor tag
``a_exp``                in    6      ``e``, signed
``a_diag``               in    72     as ``gram_diag``
``a_offd``               in    216    as ``gram_offd``
``busy``                 out   1      from the cycle after ``start`` through ``done``
``done``                 out   1      pulse, 101 cycles after ``start``
``v_tag``                out   3      anchor tag
``v_exp``                out   32     ``v_exp[l]`` at ``[8l +: 8]``, one exponent a row
``v_mant``               out   576    ``Vm[l][k]`` at index ``4l + k``, 36 bits each
``sinr``                 out   64     ``sinr[l]``, unsigned Q8.8
=======================  ====  =====  ==========================================================

The ``v_*`` and ``sinr`` outputs hold from ``done`` until the next one, and a
``start`` in the cycle of ``done`` is taken. The array is built from
``gj_lane`` (one column of the processing element, fmul then fsub),
``gj_cmul``, ``gj_booth`` and ``gj_csa_tree`` (the complex product),
``gj_add`` (a Kogge-Stone adder), ``gj_carry`` (one bit's carry of a
ripple-carry add), ``gj_smear``, ``gj_lzc`` and ``gj_round`` (normalization and
rounding), and ``gj_recip``:

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``clk``                  in    1      core clock; no reset
``q``                    in    17     pivot mantissa in ``[2**16, 2**17)``
``q_copy``               in    17     a register copy of ``q`` for the Newton step
``seed_index``           in    72     nine register copies of ``q[15:8]``, one for each
                                      seed bit's table
``r``                    out   17     ``r(q)``, three cycles after ``q``
=======================  ====  =====  ==========================================================

``filter_product``

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``load``                 in    1      the array's ``done``; ``v_*`` and ``sinr`` are copied
                                      over the next two cycles
``v_tag``                in    3      as ``gj_array``
``v_exp``                in    32     as ``gj_array``
``v_mant``               in    576    as ``gj_array``
``sinr``                 in    64     as ``gj_array``
``hmem_ren``             out   1      channel-estimate read, once an antenna a pass
``hmem_raddr``           out   6      ``16*slot + a``
``hmem_rdata``           in    128    one cycle after ``hmem_ren``
``fbank_wen``            out   1      filter-bank write
``fbank_parity``         out   1      anchor parity, picks the bank pair
``fbank_waddr``          out   6      ``16*slot + a``
``fbank_wdata``          out   128    the bank word
``done``                 out   1      pulse, 138 cycles after ``load``, with the last write
``done_tag``             out   3      the anchor's tag
``busy``                 out   1      from the cycle after ``load`` through ``done``
=======================  ====  =====  ==========================================================

``interpolator`` (parameter ``LANES``)

=======================  ====  =========  ======================================================
Port                     Dir   Width      Meaning
=======================  ====  =========  ======================================================
``interp_valid``         in    1          request: one antenna of one layer group
``interp_antenna``       in    4          antenna ``a``
``interp_offset``        in    4          subcarrier ``d``, which picks ``wd``
``interp_group``         in    1          layers 2 and 3 at two lanes; 0 at four
``interp_tag0``          in    3          the RB's anchor
``interp_tag1``          in    3          the next anchor
``interp_hold``          in    1          pass anchor 0 through
``fbank_e_ren``          out   1          even-bank read
``fbank_e_raddr``        out   6          ``16*slot + a``
``fbank_e_rdata``        in    128        one cycle after ``fbank_e_ren``
``fbank_o_ren``          out   1          odd-bank read
``fbank_o_raddr``        out   6          ``16*slot + a``
``fbank_o_rdata``        in    128        one cycle after ``fbank_o_ren``
``coef_valid``           out   1          7 cycles after its request
``coef_first``           out   1          with antenna 0
``coef_last``            out   1          with antenna 15
``coef_exp``             out   8          ``ec``
``coef_data``            out   LANES*48   lane ``i`` at ``[48i +: 48]``, its coefficient twice,
                                          one copy for each multiplier tree
``sinr_data``            out   64         the subcarrier's four SINRs, updated with the last
                                          coefficient of its first layer group
=======================  ====  =========  ======================================================

``out_sched`` (parameter ``LANES``)

=======================  ====  =========  ======================================================
Port                     Dir   Width      Meaning
=======================  ====  =========  ======================================================
``cycle_count``          in    16         from anchor control
``rb_valid``             in    1          record of an accepted RB
``rb_t0``                in    16         as anchor control
``rb_sbuf_base``         in    9          as anchor control
``rb_tag0``              in    3          as anchor control
``rb_tag1``              in    3          as anchor control
``rb_hold``              in    1          as anchor control
``rb_last``              in    1          as anchor control
``sb_ren``               out   1          sample read, one word for two antennas
``sb_raddr``             out   9          sample word
``sb_rdata``             in    48         from the sample buffer
``interp_valid``         out   1          request, one a cycle
``interp_antenna``       out   4          antenna
``interp_offset``        out   4          subcarrier
``interp_group``         out   1          layer group
``interp_tag0``          out   3          the RB's anchor
``interp_tag1``          out   3          the next anchor
``interp_hold``          out   1          the RB holds its anchor
``coef_valid``           in    1          from the interpolator
``coef_first``           in    1          from the interpolator
``coef_last``            in    1          from the interpolator
``coef_exp``             in    8          from the interpolator
``coef_data``            in    LANES*48   from the interpolator, to the lanes
``sinr_data``            in    64         from the interpolator
``m_axis_eq_tvalid``     out   1          output port
``m_axis_eq_tdata``      out   192        output port
``m_axis_eq_tlast``      out   1          output port
``sc_done``              out   1          with every output beat
=======================  ====  =========  ======================================================

The record queue holds five RBs. The lanes are the instances
``gen_lane[i].u_lane`` inside ``out_sched``.

``eq_lane``

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``sample_valid``         in    1      a sample for this cycle
``sample_pair``          in    48     ``y[a]`` and ``y[a+1]``, one sample-buffer word
``sample_high``          in    1      ``y[a+1]`` is this cycle's sample
``coef_valid``           in    1      from the interpolator
``coef_first``           in    1      restarts the sum
``coef_last``            in    1      ends the sum
``coef_exp``             in    8      ``ec``, taken with ``coef_last``
``coef``                 in    48     ``c[l][a]`` twice
``lane_s3_valid``        out   1      pulse, 3 cycles after ``coef_last``
``lane_s3_symbol``       out   32     ``x[l]``, valid with ``lane_s3_valid``
=======================  ====  =====  ==========================================================

``csr`` (parameter ``LANES``)

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``req_toggle_ring``      in    1      request toggle from the ring domain, synchronized here
``req_write``            in    1      stable while a request is pending
``req_addr``             in    8      stable while a request is pending
``req_wdata``            in    32     stable while a request is pending
``ack_toggle``           out   1      follows the synchronized toggle, one cycle after
                                      the access
``resp_status``          out   2      1 done, 2 core in reset, 3 no such register
``resp_rdata``           out   32     read data, or the request's own data for a write or a
                                      refused access
``est_frame_err``        in    1      sets ``STATUS`` bit 0
``rx_frame_err``         in    1      sets ``STATUS`` bit 1
``late_rb``              in    1      sets ``STATUS`` bit 2
``sc_done``              in    1      advances ``SC_COUNT``
``anchor_done``          in    1      advances ``ANCHOR_COUNT``
``anchor_lat_valid``     in    1      a new anchor latency
``anchor_lat``           in    16     the latency
``ctrl_enable``          out   1      ``CTRL.enable``
=======================  ====  =====  ==========================================================

``ring_node`` (on ``ring_clk``, reset ``ring_rst``)

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``ring_in_valid``        in    1      ring port
``ring_in_data``         in    8      ring port
``ring_out_valid``       out   1      ring port
``ring_out_data``        out   8      ring port
``req_toggle``           out   1      toggles once for each access
``req_write``            out   1      held with the toggle
``req_addr``             out   8      held with the toggle
``req_wdata``            out   32     held with the toggle
``ack_toggle_core``      in    1      from the core domain, synchronized here
``resp_status``          in    2      stable once the acknowledge toggles
``resp_rdata``           in    32     stable once the acknowledge toggles
=======================  ====  =====  ==========================================================

Wrappers

=======================  ==================================================  ========================================
Module                   Ports                                               Function
=======================  ==================================================  ========================================
``clk_gate``             in ``clk``, ``enable``, ``scan_en``, ``rst``;       the kit's integrated clock gate, open
                         out ``gclk``                                        while ``rst`` is asserted
``sync_2ff``             in ``clk``, ``d[WIDTH-1:0]``;                       two flops, no reset
                         out ``q[WIDTH-1:0]``
``reset_sync``           in ``clk``, ``rst_n_in``; out ``rst``               ``sync_2ff`` on the active-low reset,
                                                                             giving the active-high ``rst``
``mem_1r1w_64x64``       in ``clk``, ``ren``, ``raddr[5:0]``, ``wen``,       ``fakeregfile_64x64``, both clocks on
                         ``waddr[5:0]``, ``wdata[63:0]``;                    ``clk``, mask all ones
                         out ``rdata[63:0]``
``mem_1r1w_128x64``      as above with 7-bit addresses                       ``fakeregfile_128x64``
=======================  ==================================================  ========================================

RTL conventions
---------------

Registers in arithmetic pipelines are named ``<unit>_s<N>_<name>``, with the
prefixes ``gram``, ``gj``, ``gj_recip``, ``fp``, ``interp`` and ``lane``, so that
the stage-balance script can group them. In the interpolator and the lanes they
carry ``(* keep *)``, so that the flat netlist names them after themselves
rather than after a port they drive. That holds only for a register that is
also read inside its module. Synthesis names a register that drives nothing but
a port after the port, so the lane's stage 3 registers are its output ports.
The stage-balance script puts such registers back into their stages by their
connections. A register fed by fewer than two stage registers is a copy (a hold,
delay or collecting register) and joins no stage.

A variable-base part-select is never written on the left of an assignment. A
slot chosen by a signal is written through a decoded enable for each slot
instead, because Yosys writes such an assignment as a select with a negative
base, which simulations of the Yosys netlist evaluate wrongly.

A register that steers many partial-product rows (a received sample, a
coefficient, an alignment shift, the anchor parity) is duplicated to cut its
fanout. Each copy is written in its own process and carries
``(* keep *)``, so that synthesis does not merge the copies.

Clocks, resets and modes
------------------------

=============  ===========  =============================================
Clock          Period       Domain
=============  ===========  =============================================
``core_clk``   941 ps       all datapath logic and all ten macros
``ring_clk``   8 ns         ring node; asynchronous to ``core_clk``
both (shift)   5 ns         every scan chain
=============  ===========  =============================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in both
modes. In ``func`` the scan enable is 0, in ``shift`` it is 1. Each domain has
its own active-low reset (``rst_n``, ``ring_rst_n``), synchronized by two flops
and used synchronously, because ASAP7's scan flops have no asynchronous reset.

The Gram unit, the Gauss-Jordan array, the filter product and the lanes sit
behind clock gates (``clk_gate``, the kit's integrated clock gate with its test
enable on ``scan_en``). Besides the gate of each unit, the Gram unit has gates
for its sums, its shift and its outputs, the array for its output registers, and
the filter product for its Booth digits and its copy of V. Every gate is fed from
the root clock, and its enable is a register or the OR of two. A gate is held open while the synchronized reset is
asserted, so every gated register sees the reset.

The clock tree stage builds both trees from ``BUFx12`` buffers under a ``BUFx16f``
root and then evens out three kinds of sinks that the tree builder leaves uneven.
A clock gate whose registers come early gets buffers in series at its clock pin.
The ten register files are taken off before the tree is built and each gets a
buffer of its own on the register tree afterwards. The port registers of
``core_clk`` are regrouped, at most 16 nearby registers of one edge to a buffer
placed beside them. They are every register behind a port that either mode times
against the clock: those of ``s_axis_*`` and ``m_axis_*``, and the first and last
flop of each ``core_clk`` scan chain, which take ``scan_in`` and drive
``scan_out`` (311 registers). The port groups and the register files' buffers are then
trimmed to within 10 ps of the registers' mean latency at SS and FF. The port
budgets count from that mean, and the register files need 50 ps of hold at their
inputs, so neither may sit far from it.

Scan uses the kit's mux scan flop (``SDFH``), which has only an inverted output,
so every chain stage inverts. There are eight chains on ``core_clk`` and one on
``ring_clk`` (``scan_in[8]``, ``scan_out[8]``), stitched by location after
placement. Once the clock tree is built, each chain is reordered so that
consecutive flops share a clock leaf where they can, keeping its first and last
flop. A link between two leaves sees the derate on both branches below their
common buffer, and before the reorder such links took about half of the hold
buffers. No chain mixes the clocks, so no lockup latch is needed, and no chain
ends on a synchronizer's first flop.

Floorplan
---------

The outline is sized from synthesis. The cells and macros of the frozen netlist
take 16,172 um2 and 2,528 um2, so at 54% the core needs 34,630 um2. With a 3:2
die, a 2.16 um margin (eight rows) and a whole number of rows, this gives a die of
233.685 x 155.790 um and a core of 229.338 x 151.470 um. Data flows west to
east, and the core is cut into three regions by the width of their units rather
than in thirds:

=========  =============  ==================================================
Region     Core width     Contents
=========  =============  ==================================================
west       0.18           input stage, Gram unit, channel-estimate memory
middle     0.40           Gauss-Jordan array (south), filter product (north-east)
east       0.42           filter banks, sample buffer, interpolator, lanes,
                          output scheduler
=========  =============  ==================================================

The register files have their signal pins on one vertical edge on M4 and their
supply pins as horizontal M4 stripes, so each is placed R0 or MY. They stand in
pairs, the west one mirrored, with the pin edges facing across one vertical
channel. A channel is as wide as the pins in use need, counting half of the M3,
M5 and M7 tracks as free for them, and never less than 10 um. As built the
channels are 12.0 um (``u_hmem``) to 12.75 um (``u_fbank``):

===============================  ====================================================
Macros                           Place
===============================  ====================================================
``u_hmem0``, ``u_hmem1``         south-west corner of the core, in the west region
``u_fbank_e0``, ``u_fbank_e1``   north edge, on the east region's west boundary
``u_fbank_o0``, ``u_fbank_o1``   north edge, flush with the core's east edge
``u_sbuf0``, ``u_sbuf1``         south edge, on the east region's west boundary
``u_sbuf2``, ``u_sbuf3``         south edge, flush with the core's east edge
===============================  ====================================================

The channels open toward the band between the two east rows, where the
interpolator and the lanes sit. Every macro origin is on the site grid, and a
north macro's origin is a whole number of M4 pitches from the core edge, so its
pins land on M4 tracks.

The keep-out for the process and thermal monitor is 15 x 15 um, centred at 40% of
the die width and 60% of its height (85.97 to 100.97 um in both axes). It carries a
hard placement blockage and routing obstructions on M1 to M4. Rows that cross it,
or come within half a row of it, are split at its edges, so the M1 and M2 rails
stop there.

Pins follow the port table of the interface specification: the streams and
``rst_n`` on the west edge, the output stream on the east, the ring, ``ring_clk``
and ``ring_rst_n`` on the north, and ``core_clk`` and the scan ports on the south.
Pins are on M4 on the east and west edges and M5 on the north and south, and none
sits behind a macro.

Signals route on M2 to M7, clocks on M4 to M7. The power grid has M1 and M2 rails
along the rows, M5 and M6 straps at a 5.4 um pitch, M7 straps 0.544 um wide at a
10.8 um pitch, and M8 and M9 straps 1.6 um wide at a 20 um pitch, which are the
block's supply pins, so a bump pitch of 40 um falls on every strap pair. The register
files get M5 straps at a 2.7 um pitch across their M4 supply pins, tied to the core
grid's M6. Taps are at most 25 um apart.

The M7 straps were added after the first routed run. Without them the M6 straps
reached M8 only through via stacks from M5, and because the M6 pitch does not divide
the M8 pitch, an M6 strap of the other net lay under about half of the M8 straps and
the stacks there were dropped. The north band of the block then had no VDD path from
M8 down, and VDD dropped 50%. The stacks' narrow M6 and M7 landings also broke the
deck's width and enclosure rules (M6.W.2, V7.M7.EN.1). With M7 straps every M8 strap
reaches M6 through full-width vias.

Sign-off counts each register file at the specification's power alone (2.5 mW for
a 128x64 and 1.5 mW for a 64x64). The kit's fakeregfile Liberty carries placeholder
power (1.345 pJ a clock edge, about 6 mW a macro at our clock), so sign-off reads a
copy made at build time without its power tables (``scripts/macro_liberty.py``,
``make macro-views``), with timing unchanged.
