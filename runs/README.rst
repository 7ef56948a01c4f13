Runs
====

Each row is a run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold), with 5% OCV and 35 ps setup and 10 ps
hold uncertainty; a dash means the stage does not give the figure. Area is
the synthesis tool's Liberty area of the standard cells for synthesis rows,
and the layout's area of cells and macros by their LEF sizes from the
placement on (the floorplan starts at 20,285 um2, 50% of the core). The records beside this file give the
report lines, the cause and the fix of each.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - code loop, first RTL
     - --
     - synthesis
     - -161
     - --
     - --
     - --
     - --
     - --
     - code_loop.rst
   * - sizing, 3 lanes
     - 86b8fb2
     - synthesis
     - +2
     - 0
     - --
     - --
     - --
     - 16,981
     - sizing.rst
   * - sizing, 4 lanes
     - 86b8fb2
     - synthesis
     - +4
     - 0
     - --
     - --
     - --
     - 20,114
     - sizing.rst
   * - sizing, 5 lanes
     - 86b8fb2
     - synthesis
     - +3
     - 0
     - --
     - --
     - --
     - 23,219
     - sizing.rst
   * - equivalence proofs
     - 86b8fb2
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - equivalence.rst
   * - first placement
     - 5abecae
     - placement
     - +27
     - 0
     - --
     - --
     - --
     - 22,585
     - placement.rst
   * - clock tree
     - 602bc59
     - clock tree
     - +20.0
     - 0
     - +13.9
     - --
     - --
     - --
     - clock_tree.rst
   * - global route
     - 602bc59
     - global route
     - +15.5
     - 0
     - +15.0
     - 0
     - --
     - --
     - route.rst
   * - detailed route, ECO
     - 602bc59
     - routed
     - +18.0
     - 0
     - +16.3
     - 0
     - 0
     - 24,085
     - route.rst
   * - first full sign-off
     - 602bc59
     - sign-off
     - +25.6
     - 0
     - +15.5
     - 0
     - 70,805
     - 23,898
     - signoff_first.rst
   * - grid with M5 and M6 straps
     - 367cedb
     - routed, DRC
     - +42.2
     - 0
     - +15.5
     - 0
     - 0
     - --
     - signoff_second.rst
   * - second full sign-off
     - 6b1f578
     - sign-off
     - +29.1
     - 0
     - +15.3
     - 0
     - 0
     - 23,931
     - signoff_second.rst
   * - supply grid G2, M8 mesh, M9 at 10 um
     - --
     - routed
     - +59.9
     - 0
     - +15.7
     - 0
     - 0
     - 24,077
     - supply_grid.rst
   * - supply grid G3, M9 at 5 um
     - 4fde5e2
     - routed, IR
     - +59.6
     - 0
     - +15.4
     - 0
     - 0
     - 24,096
     - supply_grid.rst
   * - third full sign-off, supply mesh
     - 56baf0a
     - sign-off
     - +39.9
     - 0
     - +15.1
     - 0
     - 0
     - 23,894
     - signoff_third.rst
   * - DPCM lookahead (not adopted)
     - 36762f3
     - synthesis
     - +1
     - 0
     - --
     - --
     - --
     - 22,126
     - dpcm_lookahead.rst
   * - DPCM lookahead, placement (not adopted)
     - 08598a0
     - placement
     - +34.0
     - 0
     - --
     - --
     - --
     - 25,087
     - dpcm_lookahead.rst
   * - final frozen run, make signoff --record
     - 9ce7f56
     - sign-off
     - +39.9
     - 0
     - +15.1
     - 0
     - 0
     - 23,894
     - signoff_third.rst
   * - kit-update ECO, development copy, third sign-off
     - e3df057
     - sign-off
     - +27.5
     - 0
     - +15.6
     - 0
     - GDS broken
     - 23,932
     - kit_update_eco.rst
   * - kit-update ECO on the final frozen database
     - fc42674
     - sign-off
     - +37.3
     - 0
     - +15.3
     - 0
     - 0
     - 23,895
     - kit_update_eco.rst
   * - DPCM rate of the release 1.0 RTL on the 48-slice cases
     - b3d01b0
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - dpcm_store.rst
   * - 4:1 die, run 1
     - 33798dd
     - routed
     - +52.4
     - 0
     - +15.6
     - 0
     - 0
     - 24,073
     - outline.rst
   * - 4:1 die with the shift mode timed, run 2
     - e2c3f1b
     - routed, sign-off timing
     - +61.2 (sign-off +73.9)
     - 0
     - +15.1 (sign-off +14.9)
     - 0
     - 0
     - 24,100
     - outline.rst
   * - DPCM store, synthesis, gate per entry
     - 89bf457
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 28,423 (Liberty)
     - dpcm_store.rst
   * - DPCM store, store region west of the coefficient buffers
     - 55b38df
     - routed
     - +74.0
     - 0
     - +14.7
     - 0
     - 0
     - 41,051
     - dpcm_store.rst
   * - DPCM store, regions as placed, gate per residual
     - 44c991e
     - routed
     - +19.3
     - 0
     - +15.1
     - 0
     - 0
     - 38,095
     - dpcm_store.rst
   * - clock tree rebuilt after the gate buffers, taps drive the first level
     - e3c852a
     - routed
     - +20.0
     - 0
     - +15.2
     - 1 track
     - 0
     - 38,116
     - clock_tree.rst
   * - release 1.1.1 first run, make signoff --record, frozen database
     - b22eff9
     - sign-off
     - +31.0
     - 0
     - +14.3
     - 0
     - 0
     - 37,887
     - release_1_1_1.rst
   * - release 1.1.1 first run, ECO database sign-off (SIGNOFF FAIL: gatesim time-out, sdc entry)
     - b22eff9
     - sign-off
     - +28.7
     - 0
     - +14.5
     - 0
     - 0
     - 37,888
     - release_1_1_1.rst
   * - release 1.1.1 record run, make signoff --record, frozen database
     - fa8387d
     - sign-off
     - +31.0
     - 0
     - +14.3
     - 0
     - 0
     - 37,887
     - release_1_1_1.rst
   * - release 1.1.1 record run, ECO database sign-off (SIGNOFF PASS)
     - fa8387d
     - sign-off
     - +28.7
     - 0
     - +14.5
     - 0
     - 0
     - 37,888
     - release_1_1_1.rst
   * - store trial A, one gate per bit alone (42,872 hold buffers)
     - c88470e
     - global route
     - +22.1
     - 0
     - +15.0
     - 0
     - --
     - 37,168
     - hold_buffers.rst
   * - store trial B, A and chains ordered by leaf (38,619)
     - c88470e
     - global route
     - +22.6
     - 0
     - +15.0
     - 0
     - --
     - 36,776
     - hold_buffers.rst
   * - store trial C, B and RVT store flip-flops (11,992)
     - c88470e
     - global route
     - +50.2
     - 0
     - +15.0
     - 0
     - --
     - 34,941
     - hold_buffers.rst
   * - store trial E, A and RVT scan flip-flops by slack (6,586)
     - c88470e
     - global route
     - +18.7
     - 0
     - +15.0
     - 0
     - --
     - 34,466
     - hold_buffers.rst
   * - store trial D, B and E (2,087)
     - f3eb22a
     - global route
     - +15.4
     - 0
     - +15.0
     - 0
     - --
     - 34,118
     - hold_buffers.rst
   * - store trial D to the end (5,059)
     - f3eb22a
     - ECO rounds
     - +21.2
     - 0
     - +16.2
     - 0
     - 0
     - 34,336
     - hold_buffers.rst
   * - store trial F, gate flops together in a leaf (2,751; gate-level run failed)
     - 69f4629
     - ECO rounds
     - +30.7
     - 0
     - +17.8
     - 0
     - 0
     - 34,192
     - hold_buffers.rst
   * - store trial G, chains of equal length (2,861)
     - d02631f
     - ECO rounds
     - +21.0
     - 0
     - +17.9
     - 0
     - 0
     - 34,162
     - hold_buffers.rst
   * - store trial H, scan output fix (2,838)
     - 7138aee
     - ECO rounds
     - +18.2
     - 0
     - +17.7
     - 0
     - 0
     - 34,158
     - hold_buffers.rst
   * - release 1.2 candidate record run, frozen database (SIGNOFF PASS; 2,838 hold buffers; boundary moved)
     - ef45e28
     - sign-off
     - +27.8
     - 0
     - +15.0
     - 0
     - 0
     - 33,934
     - release_1_2.rst
   * - release 1.2 candidate record run, ECO database (SIGNOFF PASS)
     - ef45e28
     - sign-off
     - +25.4
     - 0
     - +16.8
     - 0
     - 0
     - 33,936
     - release_1_2.rst
   * - store trial P, release 1.1.1 boundary kept (2,889)
     - 9d3aae9
     - ECO rounds
     - +53.4
     - 0
     - +17.9
     - 0
     - 0
     - 34,062
     - release_1_2.rst
   * - release 1.2 record run, make signoff --record, frozen database (SIGNOFF PASS; 2,889 hold buffers)
     - e6c063f
     - sign-off
     - +59.0
     - 0
     - +10.5
     - 0
     - 0
     - 34,062
     - release_1_2.rst
   * - release 1.2 record run, ECO database sign-off (SIGNOFF PASS)
     - e6c063f
     - sign-off
     - +56.2
     - 0
     - +11.0
     - 0
     - 0
     - 34,064
     - release_1_2.rst
   * - release 1.2.1 first record run, stopped in sign-off (design check failed: 13 bench runs, at most 12)
     - f0461a1
     - sign-off (stopped)
     - --
     - --
     - --
     - 0
     - --
     - --
     - release_1_2_1.rst
   * - release 1.2.1 record run, make signoff --record, frozen database (SIGNOFF PASS; 3,047 hold buffers)
     - 654f8ae
     - sign-off
     - +28.2
     - 0
     - +15.1
     - 3
     - 0
     - 34,651
     - release_1_2_1.rst
   * - release 1.2.1 record run, ECO database sign-off (SIGNOFF PASS)
     - 654f8ae
     - sign-off
     - +26.3
     - 0
     - +15.8
     - 0
     - 0
     - 34,652
     - release_1_2_1.rst
   * - release 1.2.2 record run, make signoff --record, frozen database (SIGNOFF PASS, lock judged; DEF equal to release 1.2.1's)
     - 5bb2947
     - sign-off
     - +28.2
     - 0
     - +15.1
     - 3
     - 0
     - 34,651
     - release_1_2_2.rst
   * - release 1.2.2 release bars, signoff --release on the frozen database of the record run (SIGNOFF PASS)
     - 5bb2947
     - sign-off
     - +28.2
     - 0
     - +15.1
     - --
     - 0
     - 34,651
     - release_1_2_2.rst
   * - release 1.2.2 record run, ECO database sign-off (SIGNOFF PASS)
     - 5bb2947
     - sign-off
     - +26.3
     - 0
     - +15.8
     - 0
     - 0
     - 34,652
     - release_1_2_2.rst

Synthesis slack is the synthesis tool's own estimate of the layout. Slack
from the clock tree to the ECO is the layout tool's, with both corners loaded
in one session; detailed routing uses extracted parasitics. The sign-off rows
give the sign-off command's figures, one corner a session, and its cell
area plus the macros. The first global route
started with 69,633 tracks of overflow and cleared it in its own congestion
rounds; the figure in the table is the overflow at the end of global
routing.

Releases
--------

Each release stays buildable from its commit. The tags name the same
commits; a clone of main carries no tags.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - design and flow
     - tag
     - record
   * - 1.2.2
     - ``5bb2947``, recorded in the commit titled *Release 1.2.2*
     - ``v1.2.2``
     - release_1_2_2.rst
   * - 1.2.1 (top-level testbench not the locked copy)
     - ``654f8ae``, recorded in the commit titled *Release 1.2.1*
     - ``v1.2.1``
     - release_1_2_1.rst
   * - 1.2
     - ``e6c063f``
     - ``v1.2``
     - release_1_2.rst
   * - 1.1.1
     - ``fa8387d``
     - ``v1.1.1``
     - release_1_1_1.rst
   * - 1.1 (clock tree over the project's own limits, ECO database not
       signed off)
     - ``397bd3a``
     - ``v1.1``
     - release_1_1.rst
   * - 1.0
     - ``37c9c2b``
     - ``v1.0``
     - signoff_third.rst, kit_update_eco.rst

No ECO or metal patch was written for release 1.2's layout, so none is kept
for it: the flow's timing ECO stage and the kit-update ECO run on every
layout that the flow builds.
