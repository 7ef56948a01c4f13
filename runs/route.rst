Clock tree to GDS
=================

This run took the placed design of the four-lane netlist through the clock
tree, routing and the timing ECO to GDS and the hand-off views, with
``make final gds views check-clock-tree``. The tree is the one described in
the clock tree record. Every timing figure is the layout tool's own, with both corners
loaded in one session: estimated wires after the tree and at global route,
extracted parasitics after detailed routing.

Results
-------

Global routing on M2 to M7 started with 69,633 tracks of overflow and
cleared it in its own congestion rounds, so no layer adjustment was needed.
The detailed router went from 10,164 markers in its first pass to none. The
antenna check found nothing, as expected, because the kit has no antenna
rules. Taps are kept and every row gap is filled with the ``FILLER`` cells of
each threshold voltage. The figures below are those of the last run, with the
port buffers described under the sign-off subset.

.. table:: Slack by stage (ps), setup and hold at each corner

   ================================ ========== ========= ========== =========
   stage                            slow setup slow hold fast setup fast hold
   ================================ ========== ========= ========== =========
   placement (slow corner only)     +29.0
   clock tree, before repair        -6.2       -22.0     +358.0     -24.4
   clock tree, repaired             +20.0      +38.9     +334.1     +13.9
   global route                     -7.8       +35.9     +327.2     +1.8
   global route, repaired           +15.5      +40.2     +370.1     +15.0
   detailed route, extracted        +18.1      +38.0     +372.1     +12.4
   ECO round 1                      +18.0      +40.7     +372.1     +16.3
   ================================ ========== ========= ========== =========

TNS is zero at every row after repair. The repairs keep a hold margin of
15 ps, and fast-corner hold ends just under it after detailed routing. The
ECO stage reads the routed database and its parasitics, and runs repair
rounds with incremental global and detailed routing while any corner misses
15 ps of setup or hold slack. One round of about 30 s lifted hold above the
target, and the router left no marker.

.. table:: Layout figures

   ============================= =========================================
   figure                        value
   ============================= =========================================
   core                          402.84 x 100.71 um
   cell area after routing       24,085 um2 (59% of the core with macros)
   clock tree buffers            1,171 from the tree builder, 20 in the trunk
   clock skew, slow / fast       49.1 / 32.3 ps (clk), about 1 ps (ahb_clk)
   insertion, slow / fast        409 / 258 ps (clk)
   worst clock-tree slew, slow   48.5 ps, limit 60 ps
   router markers                0
   antenna violations            0
   ============================= =========================================

The clock figures come from ``scripts/check_clock_tree.tcl`` on the final
layout with extracted parasitics, at the slow, typical and fast corners in
both modes. The shift mode gives the same figures as the functional mode,
because the tree has no mode mux.

Sign-off subset
---------------

The sign-off command ran ``--only slack,electrical,clocks`` on the layout
before the port buffers (the configuration's ``def`` pointed at
``build/layout/final.def``) in 33 minutes beside other jobs::

   FAIL  electrical   12 of 13 items passed, 941 s
           fail port_buffers: 57 ports meet logic with no buffer or pad between: ahb_rst_n, haddr[0], haddr[10], haddr[11], haddr[1] and 52 more
   PASS  slack        36 of 36 items passed, 944 s
   PASS  clocks       16 of 16 items passed, 2002 s
   figures: period_ns=1.176 setup_slack_ns=0.040115 hold_slack_ns=0.015234

Its own figures were 40.1 ps of setup slack at SS, 15.2 ps of hold slack at
FF, 47.8 ps of clock skew, 9.2 ps of skew at the port registers and 36.8 ps
of clock slew at the typical corner. These lie within a few picoseconds of
the layout tool's for that layout (+35.9 and +15.4 ps).

The placement script had put no buffer on the ports, and the AHB inputs and
resets went straight into logic. The placement now runs port buffering after
the scan chains are stitched, and buffers the inputs that port buffering
skips (``scan_en`` and ``test_mode``, held by case analysis) one at a time,
kept through timing repair. The clock ports are left alone, because the
tree starts at them: a first version that buffered them too left the taps
without sinks and hold at -53.8 ns, and the run was stopped.

With the port buffers, ``--only electrical`` passed (14 minutes)::

   PASS  electrical   13 of 13 items passed, 827 s

That run was made before the buffers on ``scan_en`` and ``test_mode`` were
kept through timing repair. Slack and clocks were not run again on the last
layout, whose figures from the layout tool are in the tables above.

Run times
---------

On four threads (eight for routing), with other jobs on the machine: clock
tree 85 s, routing 64 s, ECO round 30 s, GDS merge, views and the six clock
checks about a minute together. The whole flow from the floorplan to the
checks took 3 minutes with three make jobs.

Not checked
-----------

The M8 layer carries a mesh over the SRAMs only, and the core mesh is M9.
Straps of M8 over the rows, joined to the rails through M5 straps
(0.12 um, under each M9 strap, with the M6 and M7 cut pitch of the
settings), stopped the grid generator with ``PDN-0179`` (channels on M2 and
M8 that it could not repair), with and without the direct M2 to M9 vias, so
the grid is unchanged. The IR drop of the grid was not measured here: the
feed points for sign-off are written by ``make ir-feed-points``.
