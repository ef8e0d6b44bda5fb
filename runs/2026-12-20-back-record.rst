Scan, clock tree and global route on the placement of record
============================================================

===========================================  =====================  ===================================
Figure                                       Before repair          After repair
===========================================  =====================  ===================================
func setup after the tree (ps)               -49.3 (440 endpoints)  +10.2
func hold after the tree (ps)                -119.4                 +4.9 (5,314 buffers)
shift setup and hold (ps)                    +431.8, -77.9          +431.8, +5.0 (9 buffers)
SLVT share                                                          0.6% (841 of 139,076)
core port registers, furthest from the mean                         +68.5 ps (``u_axis_in.rx_in_last``)
global route overflow                                               0 (24.2% of resources)
wire length (um)                                                    914,657
func on global-route parasitics (ps)                                setup -60.9, TNS -3,485, hold -10.0
===========================================  =====================  ===================================

Global route has no overflow, and M2 is the most used layer at 50.3%. On its
parasitics setup falls back to -60.9 ps, which is outside 5% of the period and is
left to the ECO on the routed database. The input stage's port registers are
68.5 ps after the mean arrival of all port registers, against sign-off's window
of 5% of the period or 30 ps, so that stays open as in the trial.

The project's scan flush (``tests/scan/run.sh`` on the stitched netlist
``scan.v``, Icarus with the kit's cell models) passes on all nine chains::

    chain 0..7: 1641 flops, 256 bits checked, 0 wrong
    chain 8: 128 flops, 1769 bits checked, 0 wrong
    SCAN-FLUSH PASS: 9 chains

Not run on this database: detailed routing, the ECO, fill, GDS, the hand-off views
and the whole sign-off run.
