Arklow-MDET release notes
=========================

Release 1.1
-----------

Release 1.1 is the block at commit ``eb2cbf6``, tagged ``v1.1``. One ``make -j3
signoff THREADS=12`` built it from a clean checkout with an empty build folder,
and ``signoff run signoff/arklow_mdet.toml --release`` then ran on the same
database. The run is recorded in ``runs/release-1.1.rst``, with the stage times
and the checksums of every hand-off file. It repeated the eighth sign-off run
(``runs/2026-12-22-eighth-signoff.rst``) byte for byte, and that record has its
figures, worst paths and layout.

Changes from release 1.0:

* The RTL and the constraints are unchanged, the latencies with them (anchor 250
  cycles, output offset 1,792 cycles).
* Synthesis keeps the Gram unit's eight held copies of the peak's top bits as
  flops of their own, where it had merged four of them with equal copies. The
  netlist has 13,504 flops (13,500), and sign-off's ``rtl`` check proves every
  compare point, with no ``[[retimed]]`` entry.
* The ECO buffers a net that the SLVT twin of its driver leaves over the slew
  limit, and aims at 8 ps of hold at FF, by slower twins and hold buffers.
* The routed floorplan check holds the outline to the 561 rows frozen at RTL
  freeze and reports the present netlist's starting utilization (54.51%) as a note.
* Every pin, clock arrival, port budget and view differs from release 1.0's, since
  the block was placed and routed again. The integration notes have the new tables.

Status
~~~~~~

Both sign-off runs of the release give SIGNOFF PASS with the locked limits and the
frozen outline. Of the project's own checks every one passes but stage balance:
``gj_recip_s3`` is 491 ps, under the floor of 75% of the clock period, and it
stands in ``signoff/pending`` with its cause. By the specification's rule the
design is therefore not signed off as a whole.

Weaknesses
~~~~~~~~~~

These stand in 1.1 and are listed in the README as well.

* ``make signoff`` exits with success whatever the project's own checks give,
  so its exit status is sign-off's verdict alone. Read the own checks' lines in
  its log.
* A register access that the core makes just before a core reset acts can be
  answered with status 2 and the register's value, and the answer status can
  change while the ring node samples it.
* Hold at FF passes with 6.0 ps of margin (1.1 ps in 1.0). The ECO placed its
  hold buffers for 8 ps, and its own detailed route moved the port registers'
  capture clock 1.8 ps later by rerouting clock nets. A top that times the block
  flat and adds more than 6.0 ps of pessimism at FF reports hold misses inside the
  block.
* Setup at SS passes with 6.8 ps of margin, after 54 SLVT swaps in the ECO.
* The Liberty views fold each input's internal path into one setup and one hold
  arc, which no derate at the top reaches. The top should time port paths within
  40 ps of their limits flat.
* Stage balance misses at one of 26 stages (``gj_recip_s3``, 491 ps).
* Three mutants survive sign-off's mutant check, as in 1.0.
* The monitor keep-out is open in the abstract on M1 to M4, but no routing tracks
  lead to it.
* The register files have only the kit's typical timing view, and their power is
  the specification's figure, so power, IR drop and paths through them are
  estimates.
* An absent layer reports a SINR of ``2**(e-8) - 1`` rather than 0 when the Gram
  exponent ``e`` is 9 or more: 1.0 at ``e`` = 9, 3.0 at ``e`` = 10 and 7.0 at
  ``e`` = 11. The normalized identity then rounds below the pivot floor of one
  mantissa LSB. For example, three layers at -2048-2048j on every antenna with the
  fourth absent give ``e`` = 11 and a SINR of 7.0 (1792 in Q8.8) on the absent
  layer.
* The block places 135,811 cells against the requirements' estimate of about
  52,000. The specification's size table gives the causes.

Release 1.0
-----------

Release 1.0 is the block at commit ``636d2e6``, tagged ``v1.0``. It was built by
one ``make -j3 signoff THREADS=12`` from a clean checkout of that commit with an
empty build folder, and ``signoff run signoff/arklow_mdet.toml --release`` then
ran on the same database. The run is recorded in ``runs/release-1.0.rst``, with
the stage times, the figures, the layout and the checksums of every hand-off file.

The release contains:

* the RTL of the detector at two lanes (``LANES`` = 2), frozen since the RTL
  freeze record, with the stage retimings that followed it and the latencies
  unchanged (anchor 250 cycles, output offset 1,792 cycles);
* the bit-exact Python model, the self-checking testbench with its workload, the
  unit benches, the reset simulation and the scan flush;
* the constraints of the ``func`` and ``shift`` modes and the Tcl flow from
  synthesis to GDS, with the ECO stage;
* the hand-off views in ``views/``: the LEF abstract, late and early Liberty views
  at SS and FF, the SDC of each mode at SS and FF, and the stage-balance and
  register-fanout reports, with a manifest naming the generator of each;
* the GDS with fill, the final netlist with scan and the SPEF, which are not
  committed and are rebuilt by ``make signoff``, with their sizes and SHA-256 in
  the release record;
* the specification, the interface, the integration notes and the sign-off
  configuration.

Status
------

Both sign-off runs of the release give SIGNOFF PASS with the locked limits and the
frozen outline. Of the project's own checks every one passes but stage balance:
after three retimings ``gj_recip_s3`` is 450 ps, under the floor of 75% of the
clock period, and it stands in ``signoff/pending`` with its cause. By the
specification's rule the design is therefore not signed off as a whole, and 1.0
is released from the best routed database with that miss listed.

Weaknesses
----------

These stand in 1.0 and are listed in the README as well.

* ``make signoff`` exits with success whatever the project's own checks give,
  so its exit status is sign-off's verdict alone. Read the own checks' lines in
  its log.
* A register access that the core makes just before a core reset acts can be
  answered with status 2 and the register's value, and the answer status can
  change while the ring node samples it.
* An absent layer reports a SINR of ``2**(e-8) - 1`` rather than 0 when the Gram
  exponent ``e`` is 9 or more: 1.0 at ``e`` = 9, 3.0 at ``e`` = 10 and 7.0 at
  ``e`` = 11. The normalized identity then rounds below the pivot floor of one
  mantissa LSB. For example, three layers at -2048-2048j on every antenna with the
  fourth absent give ``e`` = 11 and a SINR of 7.0 (1792 in Q8.8) on the absent
  layer.
* Hold at FF passes with 1.1 ps of margin, after the ECO's slower twins. A top
  that times the block flat and adds more than that in pessimism at FF reports
  hold misses inside the block (see the integration notes, section "Hold with the
  block timed flat").
* Setup at SS passes with 5.5 ps of margin, after 83 cells were swapped to SLVT in
  the ECO. The worst routed path's launching scan flop drives 28% more load than
  the estimate at global route.
* The port registers of ``core_clk`` lie within 25.7 ps of the mean clock arrival
  at SS, 21.7 at TT and 19.6 at FF, before any ECO, against 47.05 ps.
* The Liberty views fold each input's internal path into one setup and one hold
  arc, which no derate at the top reaches, so with the block's 5% derates the
  inputs read up to 39 ps optimistic. The top should time port paths within 40 ps
  of their limits flat.
* Stage balance misses at one of 26 stages (``gj_recip_s3``, 450 ps).
* Synthesis merges the peak-bit copy ``u_gram.top_held[3]`` with an equal copy,
  so it is listed under ``[[retimed]]``, and 39 of 42,745 compare points of the
  ``rtl`` check rest on random cycles. 18 of them (``u_gram.gram_offd[107:90]``)
  never changed there. After the release, synthesis keeps the copies apart
  (``a2988d1``), and the eighth sign-off run proves every compare point.
* Three mutants survive sign-off's mutant check: the seed-table label (proved
  equivalent by ``make seed-label``), the array's clock-gate test enable (caught by
  the unit bench and the scan flush, which the check does not count), and bit 14 of
  the anchor-latency maximum, which no input reaches.
* The monitor keep-out is open in the abstract on M1 to M4, but no routing tracks
  lead to it.
* The register files have only the kit's typical timing view, and their power is
  the specification's figure, so power, IR drop and paths through them are
  estimates.
* The block places 136,004 cells against the requirements' estimate of about
  52,000. The specification's size table gives the causes.
