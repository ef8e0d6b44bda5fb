Hold margin for a flat top: ECO runs on a rebuilt routed database
===================================================================

Why
---

Release 1.0 ended with 1.1 ps of hold at FF in both modes. A top that times this
block flat reads hold inside a block 4 to 6 ps worse than the block alone, so the
release leaves a flat top with misses inside the block. A probe with OpenSTA on
the release's routed database and SPEF counted the hold endpoints under 4, 6, 8
and 10 ps at FF: 28, 96, 251 and 458 in ``func`` (28, 96, 252 and 458 in
``shift``). Most are plain register copies: ``u_gj`` ``v_mant`` (129 under 8 ps),
``u_gj`` ``sinr`` (48), ``u_out`` ``m_axis_eq_tdata`` (24), ``u_gram``
``peak_held`` (10) and the ``rx_in_data`` port registers (3 or 4).

What changed in the flow
------------------------

The ECO stage alone changed; every stage up to the routed database is as in the
release.

* Hold margin of 8 ps at FF on the routed block (``set hold_margin 8``).
* The ``func`` session first takes the slower twin (SLVT to LVT, LVT to RVT for
  registers) of the cell with the most setup slack on each path under the margin,
  with at least 40 ps of setup slack left, which keeps every wire.
* What the swaps leave under the margin gets hold buffers (``repair_timing -hold
  -hold_margin 8 -setup_margin 3``), placed with every other cell locked and global
  routed incrementally.
* The detailed router sweeps the whole block whenever it runs, so it runs once,
  in the ``shift`` session, for the buffers of both modes. A third session,
  ``report``, times ``func`` on the result.
* After the first run stopped with DRT-1231 (below), the ``shift`` session also
  takes the wires off every signal net on a cell within 2 um across and one row up
  or down of a new cell, clock nets apart, before the detailed route.

Runs
----

Both runs were made with ``make views THREADS=12`` in a worktree whose build
folder was first filled by ``make -j3 route THREADS=12`` from an empty folder
(commit ``2730452``; the flow up to the routed database is the release's).

First run, commit ``3520adb``. The ``func`` session found the release's figures
before any edit, to the last digit::

    func before the ECO
    worst slack max -14.86
    tns max -36.74
    worst slack min -2.10
    eco: 83 cells swapped to SLVT
    eco: 0 clock buffers swapped to SLVT for port registers
    eco: 4 drivers swapped to SLVT for slew
    hold vt swap round 0: 248 cells of 267 paths
    hold vt swap round 1: 6 cells of 25 paths
    eco: 254 cells swapped to a slower twin for hold
    eco: func 20 hold cells, 40 nets to route again

The ``shift`` session then read 7.47 ps of hold at FF and +429.26 ps of setup,
placed 2 hold buffers (4 nets), and started the one detailed route. Its first two
passes left 210 and 136 violations, 8 minutes each at 12 threads with a peak of
43.2 GB, and the third stopped with::

    [ERROR DRT-1231] Pin u_fp.fp_s1_im_rows\[1\]\[10\]$_DFF_P_/SE does not have access point

The SE net was not among the nets that the ECO touched.

In the session's own timing after the hold swaps, the worst setup slack read
-1,083.16 ps, as it did in the release's ECO log. Its cause was not found: it
does not appear after the setup, port and slew swaps alone, and the release's
sign-off of the same edits read +5.5 ps. The ``report`` session now times
``func`` in a fresh process, with the database and SPEF read anew.

Second run, commit ``dc83b95``. The ``func`` and ``shift`` sessions repeated the
first run's edits, and the ``shift`` session took the wires off 810 more nets
beside the 22 new cells. The detailed route's first two passes left 1,076 and 182
violations (9.0 and 8.5 minutes, peak 43.0 GB), and the third stopped with the
same message on the same pin::

    [ERROR DRT-1231] Pin u_fp.fp_s1_im_rows\[1\]\[10\]$_DFF_P_/SE does not have access point

Taking the wires off the nets beside the new cells did not reach this pin. Where
this flop stands against the new cells was not measured, and the pin's access
points were not examined. A next attempt should find the cell beside it first.

Outcome
-------

Neither run made a routed database with the margin. The flow change stays in the
history (``2730452``, ``3520adb``, ``dc83b95``), and ``561b565`` puts the ECO
stage back to the release's, so that the project's flow still rebuilds release
1.0.

What was not run
----------------

No sign-off run has been made on a database with the 8 ps margin, so the
release's figures and verdict stand, and the hold at FF stays at 1.1 ps. The
committed views are the release's. The routed database rebuilt here was not
compared with the release's byte for byte; only the ECO's figures before any
edit were compared, and they are equal.

Third try
---------

The third try, in ``2026-12-22-seventh-signoff``, took the wires off the SE pin's
net before the route and left out the neighbouring-net clearing. Its detailed route
passed the third pass and ended with no violation after four, and sign-off passed
on the result with 7.7 ps of hold at FF.
