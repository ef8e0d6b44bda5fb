Port registers against the mean clock arrival
=============================================

Sign-off holds every register on a port path to within 5% of the period (47.05 ps
at 941 ps) of the mean clock arrival of all registers of its clock. The placement
of record had the input stage 68.5 ps late after the tree. Three clock-tree runs on
the frozen netlist (RTL ``b87f0a5``, 8 threads, placement estimate after repair)
found the cause.

===  ============================================  =========================================  ===========================
Run  Register files' clock pins                    Worst port register                        Slow buffer
===  ============================================  =========================================  ===========================
1    on the nearest leaf net                       +82.8 ps, ``u_axis_in.hmem_wdata[56]``     ``clkbuf_leaf_5``, 107 ps
2    own buffer on the leaf's parent net, and      +72.4 ps, ``u_axis_in.rx_in_data[0]``      ``clkbuf_leaf_226``, 101 ps
     port registers over 20 ps moved up a level
3    own buffer on the nearest leaf net            +41.1 ps, ``u_axis_in.hmem_wdata[85]``     none
===  ============================================  =========================================  ===========================

In run 1 the two 25 fF clock pins of ``u_hmem0`` tripled the load of the leaf
that they joined, and every register on it came 80 ps late, the input stage's
registers among them. In run 2 the register files' buffers and the two moved
registers hung on ``clknet_5_0_0``, whose driver sits 50 to 80 um east of its
leaves. The longer wire slowed that net's slew, and each leaf below it took up to
101 ps. The moves were judged only at the moved registers, which did improve::

    clock: u_axis_in.est_in_user$_DFF_P_ moved up, +39.1 ps to +11.5 ps
    clock: u_axis_in.est_in_valid$_DFF_P_ moved up, +42.6 ps to +12.2 ps

Run 3 keeps the tree as built. Each register file has a buffer of its own fed from
the nearest leaf net, so it is clocked one buffer after the registers around it,
and the leaf sees one buffer input in place of two macro pins::

    port registers of core_clk: 295, mean arrival 443.9 ps, furthest +41.1 ps at u_axis_in.hmem_wdata[85]$_DFF_P_
    port registers of ring_clk: 79, mean arrival 86.3 ps, furthest +2.3 ps at u_ring.packet[40]$_DFFE_PP_

That is inside the window with 6 ps to spare, at the placement estimate. Timing
after run 3's repair was +10.1 ps setup and +4.8 ps hold in ``func`` (5,036 hold
buffers), and +455.9 ps and +5.0 ps in ``shift``. The west port registers are
still the latest, because the level-5 net that serves the south-west corner is
long. A tree built with that corner in mind is the next step if routing moves
them past the window.
