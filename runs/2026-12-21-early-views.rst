Early Liberty views for hold at the outputs
===========================================

The fifth sign-off run's views read hold at the outputs up to 25.2 ps more
optimistic than the netlist did at SS (``scan_out[7]``) and 15.0 ps at FF, against
the comparison's 9.4 ps, so ``make check-views`` failed with 353 misses. The
views were already written one corner a session and without ``set_driving_cell``
or ``set_load``. Taking the SDC's derates off before ``write_timing_model``
changed no byte of either view, so the derates were not the cause either.

Cause
-----

We timed ``m_axis_eq_tdata[0]`` through the netlist and SPEF at SS with the
derates off. The early and late paths run through the same cells, yet every
capacitance differs between them, and the clock reaches the port register 11.3 ps
earlier on the early path:

::

   early   8.7   37.4   18.9   18.9 ^ core_clk (in)
           ...                 400.8 ^ u_out.m_axis_eq_tdata[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   late    9.2   39.1   19.9   19.9 ^ core_clk (in)
           ...                 412.1 ^ u_out.m_axis_eq_tdata[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The kit's cell views give every input pin a ``rise_capacitance_range`` and a
``fall_capacitance_range`` (``BUFx12_ASAP7_75t_L/A``: 0.869 to 1.162 fF), and
OpenSTA times early paths with the low end. ``write_timing_model`` writes the
late path alone, and a Liberty arc has one table for both, so a hold check at the
top reads the late clock-to-output.

Fix
---

``flow/arklow_mdet/liberty.tcl`` now writes a second view at each corner,
``arklow_mdet_SS_early.lib`` and ``arklow_mdet_FF_early.lib``, for the top to
read with ``read_liberty -min``. It is written from copies of the cell views in
the build folder with every range closed at its low end, and only its 212
clock-to-output arcs are kept. Its setup and hold arcs, and the insertion at the
clock pins, are the late view's, because a trial that kept the early view whole
held the inputs to an early clock at the capture flops and read their hold up to
12.1 ps optimistic at SS (34 misses). ``make check-views`` reads both views, and
``check-views-bad`` now also fails on a copy of the early SS view with the
clock-to-output arc of ``m_axis_eq_tvalid`` moved 20 ps earlier::

   MISS hold m_axis_eq_tvalid: Liberty 113.0, netlist 135.9 ps, difference -22.9 ps
   PORT TIMING FAIL: 1 misses, largest difference 22.90 ps against 9.4 ps

Result
------

On the fifth run's final database (``final.odb`` SHA-256 ``cf5c68d4...``), with
the late views rewritten at ``4fb6c14`` (their comment line alone changed) and the
early views added, ``make check-views`` passes::

   PORT TIMING PASS: largest difference 6.05 ps, within 9.4 ps

================================  ==============  ==============  ==============  ==============
Liberty less netlist, ps          SS before       SS after        FF before       FF after
================================  ==============  ==============  ==============  ==============
setup, inputs                     -0.8 to +4.1    -1.8 to +3.4    +0.0 to +3.1    -0.5 to +2.8
setup, outputs                    +2.6 to +6.1    +2.6 to +6.1    -0.3 to +2.4    -0.3 to +2.4
hold, inputs                      -2.9 to +2.3    -3.1 to +2.1    -3.0 to +0.2    -3.1 to +0.1
hold, ``m_axis_*``                +12.3 to +16.3  -3.7 to -2.9    +8.5 to +10.8   -0.5 to +0.2
hold, ``ring_out_*``              +3.3 to +3.7    -5.8 to -5.6    +2.4 to +2.7    -2.4 to -2.2
hold, ``scan_out``                +3.7 to +25.2   -5.8 to -2.9    +3.2 to +15.0   -2.5 to +0.1
clock insertion                   -5.4 to -1.8    -5.4 to -2.2    -2.0 to +0.9    -2.1 to +0.7
================================  ==============  ==============  ==============  ==============

A positive figure means that the views promise more slack than the netlist has.
No output hold figure now promises more than 0.2 ps beyond the netlist's. We did not trace why the
``ring_out_*`` hold became 5.8 ps pessimistic at SS. The input rows moved by up
to 1 ps, since the early view's pin capacitances are the low ends too. The views
still fold the internal path into one figure that no derate at the top reaches,
as ``doc/integration.rst`` says.
