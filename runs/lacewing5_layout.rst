Derivative layout, first runs
=============================

The five-band derivative ``lacewing5`` was laid out on its own outline
(2,500 x 3,500 um, ``flow/lacewing5.mk``) with the macro script
``flow/lacewing5/macros.tcl``. The front end (``u_nco``, ``u_mixer``,
``u_cic``, ``u_cordic``, ``u_loop``, ``u_bands``, 17,031 instances after the
scan swap) was given a placement region in the open core west of
``u_frame[3]`` (``flow/lacewing5/front_region.tcl``), so that its supply
current lands on the full mesh beside the west pads.

Both runs routed without a marker in the router's last pass, and the flow's
timing below comes from ``make timing-eco DESIGN=lacewing5`` on
``5_route.odb``, extracted as sign-off extracts.

Run 1: region kept through the flow
-----------------------------------

The region held the front end as placed, but it also kept every cell that is
not in its group outside its box. After the ECO the box held the 18,033
members and no other cell, so the buffers that the placement repair, the
clock tree and the repairs after it add on the front end's nets all stood
around the region. The pad reset into the front end became a chain of 53
buffers, and in shift mode, where ``rst_n`` drives every asynchronous reset
directly, the recovery of the CIC decimator's flops missed the 10 ns bound::

    Startpoint: rst_n (input port)
    Endpoint: u_core.u_front.u_cic.integrator_q_old[0][24]$_DFF_PN0_
              (recovery check against rising-edge clock adc_clk)
         4    0.142    0.132    0.194    9.776 ^ load_slew21915/X (sg13g2_buf_8)
                       0.156    0.045    9.821 ^ u_core.u_front.u_cic.integrator_q_old[0][24]$_DFF_PN0_/RESET_B
                                        -0.011   slack (VIOLATED)

The same path had +2.38 ns after the clock tree, on estimated wires. The
registers' clock arrivals spread from 3.47 to 6.76 ns at the slow corner,
because the leaf buffers of the front end's flops stood outside the region
too.

Run 2: region released after global placement
---------------------------------------------

The region now holds the front end during global placement only
(``flow/lacewing5/front_release.tcl`` as the global placement's last hook).
Legalization then keeps the front end where it was placed, and the later
buffers may stand among its cells. 17,126 instances were inside the region
when it was released.

.. list-table::
   :header-rows: 1

   * - Figure (flow, ``5_route``)
     - Run 1
     - Run 2
   * - setup, func, slow corner
     - +0.07 ns
     - +0.34 ns
   * - setup, shift, slow corner
     - -0.011 ns (``rst_n`` recovery)
     - +0.797 ns
   * - hold, slow and fast corner
     - +0.082 and +0.062 ns
     - +0.346 and +0.116 ns
   * - register clock arrivals, slow corner
     - 3.47 to 6.76 ns
     - 2.32 to 3.64 ns
   * - utilization, final
     - not finished
     - 52.3% (0.836 mm2 of cells)

Sign-off read run 2 at the final layout with ``--only
timing,logic,placement,routing,grid``: 17 checks passed, setup +0.368 ns and
hold +0.115 ns over both modes and all three corners.

Left as seen: in both runs the ECO's closing report read setup at -1.9 and
-2.1 ns, on the repair's working parasitics (``RCX-0910``, ``RCX-0911``),
while the fresh extraction of the same database read +0.07 and +0.34 ns and
sign-off +0.368 ns on run 2. The stage's own comment says that its closing
report rests on those working parasitics; the flow's timing reports and
sign-off extract afresh, and they agree.

Run 3: equivalence and the trunk's root
---------------------------------------

The project's own equivalence check of run 2 (``make equivalence-final
DESIGN=lacewing5``) ended inconclusive, with the transform's host read word
(``u_core.u_xform.u_host.hm_rdata``) among the suspects. At five bands the
read index has three bits, and an index past band 4 read beyond the frame
and accumulator words, an unknown in the RTL. Sign-off's own equivalence had
passed. The read now takes words padded to eight bands at five bands only
(commit ``c5366fa``), and the synthesized netlist was then proved equivalent
in about 2 minutes. The four-band netlist stayed byte for byte release
1.1's.

The new netlist was laid out again, and the trunk via stage stopped::

    [ERROR FLW-0536] no two-cut via at (365.28, 1683.78) on Via1 keeps the trunk rule's spacing:
    Via1_DC1L Metal2 landing 0.000 um from net u_core.u_front.u_cic._1731_

The front end's region reaches the core's west edge beside the ``adc_clk``
pad, where the tree puts the trunk's first three buffers, and the CIC
decimator's logic was packed round them. A soft placement blockage of
60 x 80 um at the pad now keeps global placement off that spot
(``flow/lacewing5/front_region.tcl``). The stage then gave all 10 trunk vias
a second cut with no router marker, and Metal2 kept over 5 um to any other
net.

.. list-table::
   :header-rows: 1

   * - Figure (flow, ``5_route``)
     - Run 2
     - Run 3
   * - setup, func and shift, slow corner
     - +0.34 and +0.797 ns
     - +0.822 and +2.671 ns
   * - hold, slow and fast corner
     - +0.346 and +0.116 ns
     - +0.353 and +0.112 ns
   * - trunk vias with two cuts
     - 13 of 13
     - 10 of 10
   * - utilization, final
     - 52.3%
     - 52.2% (0.830 mm2 of cells)
