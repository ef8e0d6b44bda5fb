RTL freeze
==========

RTL freeze is declared at commit ``b87f0a5``. From here the RTL's latencies are
final:

==========================================  ==================  ==========================
Latency                                     Value (two lanes)   Specification
==========================================  ==================  ==========================
anchor latency, beat 31 to last bank write  250 cycles          at most 640 cycles at plan
output offset after the last sample beat    1,792 cycles        fixed, at most 58
                                            (56 subcarriers)    subcarrier times
==========================================  ==================  ==========================

Both are measured by the testbench's ``workload`` run (``FIGURE
anchor_latency_cycles 250`` and ``FIGURE output_latency_cycles 1792``), which also
checks that every output beat leaves at that offset. An RTL change after freeze
needs a reason from a report, a review or a failing test, and may not add or remove
a pipeline stage.

The last changes before freeze were the fanout copies and the Gram operands
(``2026-12-20-rtl-fanout``). The stage-balance misses found at placement
(``2026-12-20-own-checks-placed``) were not fixed before freeze. They can be fixed
afterwards only by moving logic between the registers of a unit, because merging
two short stages would change a latency.

Outline for the frozen netlist
------------------------------

The floorplan derives the outline from the synthesized area at 54% starting
utilization and a 3:2 die. For the frozen netlist (123,732 cells)::

    outline: cells 16172.2 um2, macros 2528.1 um2, die 233.685 x 155.790 um, core 229.338 x 151.470 um

==========================  ==============================
Figure                      Value
==========================  ==============================
synthesized area            18,700.3 um2 (cells and macros)
core                        229.338 x 151.470 um, 34,738 um2
die                         233.685 x 155.790 um, 36,406 um2
==========================  ==============================

Function checks on the frozen RTL
---------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` passes on ``b87f0a5``,
with 99.9% of lines and 99.4% of branches covered and 27 of 30 mutants (20 of 20 in
control logic) caught. Three mutants survive: the anchor-latency maximum's bit 14 stuck at 0 and the
array's clock-gate test enable inverted, which no input reaches, and a case label
of the reciprocal seed table (``8'd154`` with bit 3 inverted, which leaves index
154 to the default seed). The testbench's cases do not show that difference, so it
needs a better test.
