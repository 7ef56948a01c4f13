Second full sign-off
====================

After the fixes of the first pass, the whole sign-off ran again with
``--record`` on the routed layout of commit ``6b1f578`` (via stacks kept to
seven cuts, the scan-enable tree repaired for slew, the two configuration
items fixed). It took 30 minutes at ``-j 8``, and 27 checks passed. Only the
static IR drop failed. ``runs/signoff.csv`` holds the figures it recorded.

.. table:: Changes between the two passes

   ====================== ============================ ============================
   check                  first pass (``602bc59``)     second pass (``6b1f578``)
   ====================== ============================ ============================
   structure              fail, ``htrans[0]`` unread   pass
   crossings              fail, shift entry unmatched  pass
   electrical             fail, 11 pins at 335 ps      pass
   drc                    fail, 70,805 grid markers    pass
   slack, setup at SS     +25.6 ps                     +29.1 ps
   slack, hold at FF      +15.5 ps                     +15.3 ps
   ir, VDD                12.0%                        14.5%
   ir, VSS                6.9%                         8.7%
   ====================== ============================ ============================

The IR drop rose because each via stack from a rail to an M9 strap now has
seven cuts in place of sixteen, to keep M6 and M7 under their 640 nm width
limit. The drop is still set by the strips between macro columns, the worst
east of the tile buffers::

   fail drop/VDD: 14.528 % (at most 3), 102 mV at _091718_ (394.47, 38.07)
   fail drop/VSS: 8.6553 % (at most 3), 60.6 mV at u_tile.g_buffer[0].u_sram.u_macro (383.768, 31.584)

A trial with M5 and M6 straps over the core, joined to M9, passed the DRC
deck on its own but left the drop at 11.4% and put supply straps below M8
across the core, against the rule that the mesh uses M8 and M9, so it was
not kept. The planned fix is an M8 mesh over the whole core, over the
macros too, with the macro grids joined to it; the item stays open.

The own checks on the same layout passed: clock skew 35 ps at SS and 23 ps
at FF, worst clock-tree slew 46 ps at SS, all nine scan chains flushed, and
the four-state reset check on the RTL and the synthesized netlist.
