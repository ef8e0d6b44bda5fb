Arklow-MDET interface
=====================

This page gives what is seen at the ports and registers of ``arklow_mdet``,
fully enough to verify the block from. Word formats and the arithmetic are in
the *Arklow-MDET specification* (Word formats). Cycle numbers count rising
edges of ``core_clk``, or of ``ring_clk`` on the ring, and "sampled at cycle t"
means the value at that edge.

Ports
-----

=========================  ====  ======  ==========  ==============================================
Port                       Dir   Width   Clock       Function
=========================  ====  ======  ==========  ==============================================
``core_clk``               in    1                   core clock, 941 ps
``rst_n``                  in    1       async       core reset, active low
``ring_clk``               in    1                   ring clock, 8 ns
``ring_rst_n``             in    1       async       ring reset, active low
``s_axis_est_tvalid``      in    1       core_clk    channel-estimate beat
``s_axis_est_tdata``       in    48      core_clk    two complex samples
``s_axis_est_tlast``       in    1       core_clk    beat 31 of the burst
``s_axis_est_tuser``       in    1       core_clk    the allocation's last RB, read on beat 31
``s_axis_rx_tvalid``       in    1       core_clk    received-sample beat
``s_axis_rx_tdata``        in    48      core_clk    two complex samples
``s_axis_rx_tlast``        in    1       core_clk    beat 95 of the RB
``m_axis_eq_tvalid``       out   1       core_clk    output beat
``m_axis_eq_tdata``        out   192     core_clk    four symbols, then four SINRs
``m_axis_eq_tlast``        out   1       core_clk    the allocation's last subcarrier
``ring_in_valid``          in    1       ring_clk    ring byte from upstream
``ring_in_data``           in    8       ring_clk
``ring_out_valid``         out   1       ring_clk    ring byte to downstream
``ring_out_data``          out   8       ring_clk
``scan_en``                in    1       static      scan shift enable, 0 in function
``scan_in``                in    9       shift       chain inputs; chain 8 is the ring domain's
``scan_out``               out   9       shift       chain outputs
=========================  ====  ======  ==========  ==============================================

No stream port has backpressure. All outputs are driven from registers. While
a ``tvalid`` is low, the ``tdata``, ``tlast`` and ``tuser`` beside it are
ignored.

Input streams
-------------

An RB starts when beat 0 of a channel-estimate burst and beat 0 of the RB's
received samples are sampled in the same cycle ``T0``. The estimate burst has
32 beats in cycles ``T0`` to ``T0+31``, with ``tlast`` on beat 31 only, and
``tuser`` is read on beat 31. The samples come as 96 beats, ``8/LANES`` cycles
apart, with ``tlast`` on beat 95 only, and ``s_axis_rx_tvalid`` is low between
them. Within an allocation the next RB starts exactly ``768/LANES`` cycles
after ``T0``. Between allocations any later start is allowed.

The block is built with ``LANES`` = 2, which the ``ID`` register reports. The
timing at both settings is:

===========================================  =========================  ====================  ====================
Figure                                       In general                 ``LANES`` = 2         ``LANES`` = 4
                                                                        (as built)            (plan)
===========================================  =========================  ====================  ====================
sample beat ``j`` sampled at                 ``T0 + (8/LANES)*j``       ``T0 + 4j``           ``T0 + 2j``
RB period within an allocation               ``768/LANES``              384                   192
last sample beat of subcarrier ``d``         ``T0 + (8/LANES)*(8d+7)``  ``T0 + 32d + 28``     ``T0 + 16d + 14``
output offset after that beat                ``896 * 4/LANES``          1,792                 896
output beat of subcarrier ``d`` sampled at   the sum of the two above   ``T0 + 32d + 1820``   ``T0 + 16d + 910``
===========================================  =========================  ====================  ====================

Both streams are checked. Every fault sets its framing flag, and most discard
the whole RB:

=============================================  =========================================
Fault                                          Result
=============================================  =========================================
estimate ``tvalid`` low before beat 31         estimate framing error, RB discarded
estimate ``tlast`` before beat 31 (short)      estimate framing error, RB discarded
beat 31 without ``tlast`` (long)               estimate framing error, RB discarded;
                                               beats are then ignored up to one with
                                               ``tlast`` or a gap
sample beat off its ``8/LANES`` spacing,       sample framing error, RB discarded
``tlast`` off beat 95, or beat 95 without it
sample beat 0 without estimate beat 0          sample framing error, no RB starts, and
                                               an RB in progress is kept
estimate beat 0 without sample beat 0          estimate framing error, no RB starts,
                                               and an RB in progress is kept
RB starting less than ``768/LANES`` cycles     both framing errors, RB discarded
after the previous paired start
=============================================  =========================================

A discarded RB produces no output. Its samples still occupy the sample buffer.
The early-RB check compares the starts of paired RBs only (estimate beat 0 and
sample beat 0 in one cycle), and an early RB still counts as the previous start
for the next one. An estimate burst ends at ``tlast`` or at a gap, and a sample
stream at ``tlast``, at beat 95 or at a missing beat. The stream's next beat is
then its beat 0 (for the samples, the next beat that keeps the ``8/LANES``
spacing), so beats delayed by a fault can pair as an RB start. An estimate beat
in the cycle after a short burst's ``tlast`` is such a beat 0. The only beats
that never start an RB are a sample beat off its spacing, the estimate beats
ignored after a long burst, and those that a core reset's release ignores
(Resets). For example, at ``LANES`` = 2 with an RB starting at ``T0``,
estimate beat 4 two cycles late and sample beat 1 missing at ``T0+4``, both
streams resume at ``T0+6`` with what the block takes as beat 0. It counts an
early RB there and sets both flags, and a well-formed allocation that starts at
``T0+389``, 383 cycles after ``T0+6``, is then early and discarded.

An RB interpolates toward the next anchor when its own ``tuser`` was 0 and a
well-formed estimate burst starts together with a sample beat 0 exactly
``768/LANES`` cycles after its own, and that next RB is neither early nor
refused. Otherwise it holds its own anchor. An RB with ``tuser`` 0 that holds
also sets the late-RB flag, and a discarded RB never does. Faults in the next
RB's sample stream do not change this.

A sample beat that comes less than ``8/LANES`` cycles after the previous one is
a fault and is neither written nor counted, and a missing beat ends the RB at
once, so the buffer is never written faster than one word every ``8/LANES``
cycles. A beat less than ``8/LANES`` cycles after beat 95 sets the sample
framing flag and discards no RB. Framing goes on after pairing and early faults.

An RB is accepted when it is neither refused nor discarded. An RB continues an
allocation when the RB before it was accepted with ``tuser`` 0 and this RB is a
paired start exactly ``768/LANES`` cycles after it. Every other paired start
that is not early is an allocation's first RB. ``CTRL.enable`` is read when an
allocation's first RB starts, and the RB is refused if it is 0. A continuing RB
is accepted whatever the enable is. Clearing the enable therefore takes effect
at the allocation's end. Every RB through the one with ``tuser`` 1 is accepted
and gives all its outputs, ``m_axis_eq_tlast`` included, and later RBs are
refused. For example, at ``LANES`` = 2 with an allocation of five RBs starting
at cycle 0 and the enable cleared at cycle 500, all five RBs are accepted and
the last output beat, with ``tlast``, is sampled at cycle 3,708.

If a continuing RB is itself discarded, the allocation is broken by the rules
above. After an estimate fault the RB before it holds its own anchor and sets
the late-RB flag, and after a sample fault it still interpolates toward the
discarded RB's anchor. The RB after the discarded one is an allocation's first
again and reads the enable. Setting the enable needs no rule of its own,
because framing runs while the enable is 0. An RB in progress was refused at
its start, and the next RB is accepted as an allocation's first.

An RB makes an anchor when it is paired, neither early nor refused, and its
estimate burst is well formed, whatever its samples. A refused RB is still
framed. Its faults set the framing flags, its samples are written to the sample
buffer, and it counts as a start for the early check. It writes no channel
estimate and makes no anchor, so ``ANCHOR_COUNT`` does not advance, and it
gives no output and never sets the late-RB flag itself. A refused RB never
continues an allocation. An accepted RB just before it therefore holds its own
anchor, and if its ``tuser`` was 0 the refused RB came late and the late-RB flag
is set.

Output stream
-------------

Every subcarrier ``d`` (0 to 11) of an accepted RB gives one beat, sampled at
the east port exactly in the cycle given in the timing table above, which is
56 subcarrier times after its last sample beat. ``m_axis_eq_tlast`` is high on
subcarrier 11 of an RB whose estimate had ``tuser`` set. ``m_axis_eq_tvalid``
is low in every other cycle, and ``tdata`` and ``tlast`` are then zero.

Register ring
-------------

The ring runs on ``ring_clk`` at 125 MHz. A packet is exactly 8 bytes in one
unbroken burst of ``ring_in_valid``:

====  ===========================================================================
Byte  Contents
====  ===========================================================================
0     hop count
1     command: bit 0 is 1 for a write, 0 for a read; bits 7:1 are 0
2     register address
3     status, 0 from the master; filled by the target (table below)
4-7   data, least significant byte first: write data, or read data from the target
====  ===========================================================================

A node stores a whole packet before it acts. A packet arriving with hop count
1 is for this node. One with hop count 0 is a response on its way back to the
master and is forwarded unchanged. Any other is forwarded with its hop count
decremented. A forwarded packet leaves as one 8-byte burst, whose first byte is
sampled downstream exactly 3 edges after the edge that sampled the last byte
in.

The target performs the access in the core domain, then sends the packet on
with hop count 0 and the status, and for a read the data. Counting the ring edge
that samples a packet's last byte as n, the node hands the request to the core
at ring edge n+2, the core makes the access at the third ``core_clk`` edge after
that, and the node copies the answer at ring edge n+5. The answer's first byte
is sampled downstream at ring edge n+7.

The handshake works at any ratio of the two clocks. The 7-edge answer and the
ring reset's rule for an access in flight (Resets) need both clocks at their
nominal periods, because both rely on the core making the access within one
ring period.

================  ==============================================================
Status            Meaning
================  ==============================================================
1                 done; a write's answer carries its data bytes unchanged
2                 core in reset; no access was made, data unchanged
3                 no such register; no access was made, data unchanged
================  ==============================================================

A burst shorter or longer than 8 bytes is dropped whole. The master keeps one
transaction on the ring at a time, and a packet that arrives while the node
still holds one is dropped.

Registers
---------

All registers are 32 bits, in the core domain.

=======  ==================  ======  ==============  ==========================================
Address  Name                Access  Reset           Contents
=======  ==================  ======  ==============  ==========================================
0        ``ID``              RO      ``0xA7D30102``  bits 31:16 ``0xA7D3``, 15:8 version 1,
                                                     7:0 ``LANES``
1        ``CTRL``            RW      1               bit 0 enable, read when an allocation's
                                                     first RB starts (Input streams); other
                                                     bits read 0
2        ``STATUS``          W1C     0x8             sticky flags (below)
3        ``SC_COUNT``        RO      0               output beats sent, wrapping
4        ``ANCHOR_COUNT``    RO      0               anchors written to the filter banks,
                                                     wrapping
5        ``ANCHOR_LAT``      RW      0               largest anchor latency seen, in cycles.
                                                     A write of any value clears it, and a
                                                     read leaves it unchanged.
=======  ==================  ======  ==============  ==========================================

Addresses 6 to 255 hold no register. A write to a read-only register is
answered with status 1 and changes nothing.

``STATUS`` bits: 0 estimate framing error, 1 sample framing error, 2 late RB,
3 core reset seen. Writing 1 to a bit clears it. The anchor latency of an
anchor is the number of cycles from its estimate's beat 31 to the cycle of its
last filter-bank write. Every anchor has the same latency (*Arklow-MDET
specification*, Pipeline and latency), so ``ANCHOR_LAT`` reads either 0 or that
latency.

With each access counted at the core edge that makes it (Register ring), a
framing flag is seen by an access made 3 or more edges after the edge that
sampled the faulty beat (or at which a missing beat was due), the late-RB flag
of an RB that starts at ``T0`` from ``T0 + 768/LANES + 35``, ``ANCHOR_COUNT``
and ``ANCHOR_LAT`` from 2 edges after the anchor's last filter-bank write
(``T0 + 283``), and ``SC_COUNT`` from the edge after the output beat's.

When an event sets a flag in the same cycle as a write clears it, the flag
stays set. A counter that advances in the same cycle as it is read gives the
value before the advance. A write to ``ANCHOR_LAT`` in the same cycle as a new
latency is recorded leaves the new latency.

Resets
------

================  ===============================================================
Reset             Effect
================  ===============================================================
``rst_n`` low     The core stops. In-flight RBs, anchors and outputs are
                  discarded, registers return to their reset values, the input
                  streams are ignored and the output stream is idle. The ring
                  keeps running, and a core register access is answered with
                  status 2.
``ring_rst_n``    The ring node drops any packet it holds or is receiving and
low               sends nothing. The core keeps running. An access is handed
                  to the core, and made but not answered, when the first
                  ``ring_clk`` edge that samples ``ring_rst_n`` low comes after
                  the edge that sampled the packet's last byte. A packet whose
                  last byte is sampled at or after that edge is dropped. The
                  reset may make the core read ``ID`` once, which has no side
                  effect.
================  ===============================================================

Each reset is synchronized by two flops, so it acts from the third edge.
Counting the first ``core_clk`` edge that samples ``rst_n`` low as edge 1,
input beats sampled at edges 1 and 2 may or may not be taken, which has no
effect after the reset, and from edge 3 the input streams are ignored. An
output beat due at edge 2 or 3 may or may not be sent, and from edge 4 the
output stream is idle. An access that the core makes from edge 3 until the
reset ends is answered with status 2 and the request's own data. One made
before edge 3 is answered as usual (status 1 with the register's value or the
write's data), and the reset then returns the registers to their reset values.

Counting the first ``core_clk`` edge that samples ``rst_n`` high as edge 1, an
input beat can be accepted from edge 3 on, once ``s_axis_est_tvalid`` has been
sampled low at edge 2 or later, so an estimate burst that runs through the
release is ignored whole. Sample beats are then ignored until the next
estimate beat. They are not written, not counted and set no flag. From that
estimate beat both streams are framed as usual, so it starts an RB only if
sample beat 0 comes with it, and that RB is an allocation's first. When the
estimate stream is idle at the release, an RB can start at edge 3 and no RB is
lost. A release in the middle of an RB drops the rest of it instead of pairing
its samples with the next RB's estimate. For example, at ``LANES`` = 2 with RB
n starting at cycle 0 and edge 3 at cycle 197, sample beats 50 to 95 of RB n
are ignored, and RB n+1 starts an allocation at cycle 384 with both streams.
A register access that the core makes at edge 3 or later is made as usual.

Counting the first ``ring_clk`` edge that samples ``ring_rst_n`` low as edge 1,
``ring_out_valid`` is low and ``ring_out_data`` zero from edge 4 on. Counting the first ``ring_clk`` edge
that samples ``ring_rst_n`` high as edge 1, a byte is taken from edge 3 on,
once ``ring_in_valid`` has been low for one cycle (sampled low at edge 2 or
later), so a burst that runs through the release is ignored whole.

At power-up, ``rst_n`` must be released only after ``ring_rst_n`` has been
sampled low by three ``ring_clk`` edges. Until its reset acts, the ring node
runs on its power-up state and can hand the core a request made of that
state, which must meet a core in reset. The request that the reset itself
makes is the read of ``ID`` above.

Shared resources
----------------

=========================================  ==================================================
Requests that meet                         Outcome
=========================================  ==================================================
a ring access and a counter update         the read returns the value before the update
a sticky flag set and its W1C clear        the flag stays set
a filter-bank slot written and read        never: a slot is rewritten 8 anchors later, after
                                           its last read (*Arklow-MDET specification*,
                                           Pipeline and latency)
a sample word written and read             never: a word is rewritten 512 sample beats later
a channel-estimate slot written and read   never: a slot is rewritten 4 anchors later
``CTRL.enable`` written at an RB start     an allocation's first RB reads the enable from
                                           before the write, so the RB is accepted or
                                           refused whole, and a continuing RB does not
                                           read it. A first RB that starts after the
                                           write's answer has left the node reads the new
                                           value.
=========================================  ==================================================
