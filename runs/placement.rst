First placed timing
===================

The first placement of the four-lane netlist (73,676 cells, 21,679
registers) ran on the designed floorplan with the scan flip-flops swapped in
and stitched, timing-driven global placement, repair and detailed
placement. Timing is at the slow corner with ideal clocks, 5% OCV and 35 ps
of setup uncertainty.

.. table:: Placed design

   ============================== ========================================
   figure                         value
   ============================== ========================================
   core                           402.84 x 100.71 um, 4.000:1
   utilization at the floorplan   50.0% (cells 11,858 um2, macros 8,427 um2)
   utilization after repair       56% (22,585 um2 with the macros)
   worst setup slack              +26.9 ps
   total negative slack           0
   scan chains                    8 on clk of 2,705 to 2,706, 1 on ahb_clk of 91
   ============================== ========================================

The worst core paths lie in the inverse DCT, from a product register of the
column pass to its even sum (``u_idct.g_pass[1].product_word[0]`` to
``u_idct.g_pass[1].even[3][30]``, +27 to +33 ps), then in the dequantizer's
partial products (``u_dequant.partial_high``). The code loop, which was the
one path expected to be tight, no longer shows among the worst paths. No
RTL change was needed after placement.

A later placement of the same netlist with port buffers (commit ``602bc59``)
gave +29.0 ps and 56% utilization.

Not checked here: hold, which needs the clock tree, and congestion, which
the router judges (see the routing record).
