Supply grid
===========

The second full sign-off (commit ``6b1f578``) failed only the static IR
drop: 14.5% (102 mV) on ``VDD`` and 8.7% on ``VSS`` against 3%. Its grid had
M9 straps 1.6 um wide at 10.8 um for each net, joined by via stacks to the M1
and M2 rails, and M8 straps over the SRAMs only. No supply layer crossed a
macro column along x, so the logic between two macro columns drew its current
over 18 nm rails from the M9 straps under the nearest bump. The worst point
was the strip east of the tile buffers, whose nearest ``VDD`` bump is 24 um
west of it, under the tile buffers.

Each trial below was judged first with the layout tool's own grid analysis
(``make ir-estimate``: the bump feed points, the specification's macro
powers on top of the instance powers of the second sign-off run), then by
routing it, and the last one by the sign-off command.

Splitting the drop
------------------

The estimate can feed the grid along the whole length of the M9 straps
under the bumps (``IR_DENSE`` with ``IR_DENSE_FED``), which removes the
drop from the bump along those straps, or along every M9 strap
(``IR_DENSE``), which leaves only the drop below the straps:

.. list-table:: Drop on ``VDD`` by part, routed design, layout tool's estimate
   :header-rows: 1

   * - grid
     - at the bumps
     - fed along the straps under bumps
     - fed along every M9 strap
   * - M9 only (second sign-off, 6b1f578)
     - 78.1 mV
     - 52.0 mV
     - 8.2 mV
   * - M8/M9 mesh, four-cut stacks (56baf0a)
     - 5.9 mV
     - 3.5 mV
     - 2.9 mV

On the old grid 26.1 mV lay between the bump and the straps under it, 43.8 mV
in getting current sideways from those straps to the strips between macro
columns over the rails, and 8.2 mV in the stacks and rails. The estimate read
11.2% where sign-off read 14.5% on the old grid, and 0.85% where sign-off read
0.69% on the final one, so it served to rank grids, not to sign off. The
final grid's rows use the instance powers of the third sign-off run, the old
grid's those of the second.

Trials
------

.. list-table:: Grid trials
   :header-rows: 1

   * - trial
     - grid
     - result
   * - G1
     - M8 straps of 0.2 um on every rail in the core grid, M9 as before
     - stopped in the grid generator (PDN-0179, channels on M2 over the whole
       core): it refuses the M2 to M9 via stacks through any M8 strap, so no
       rail is joined. With M8 every 5.4 um the channels followed each M8
       strap; adding an M2 to M8 connection left channels in the strips
       between macro columns. Not routed.
   * - G1b
     - the same straps from a second generator pass over the existing wires
     - the generator counted the existing via stacks as obstructions and kept
       79 of 374 straps, only beside the macros. Not routed.
   * - G2
     - M8 straps drawn by script over every rail and the macros, joined in a
       second pass to M9 and to the SRAMs' M5; M9 2.0 um at 10 um, placed
       from the bump pitch (two straps under every pad)
     - estimate 1.07% / 1.21% placed, 2.51% / 1.38% routed. The routed worst
       point is a rail that starts at a macro halo under the edge of an M9
       strap: no stack fits there, the next is 9.5 um away, and a clock buffer
       sits at the rail's end. Routed with setup +59.9 ps, hold +15.7 ps, no
       overflow.
   * - G3
     - as G2 with M9 1.4 um at 5 um (four ``VDD`` and three ``VSS`` straps
       under a pad, a stack every 5 um along each rail)
     - estimate 1.09% / 0.77% routed; sign-off 0.80% / 0.62%. Kept.

At 10 um the M9 width was also tried at 1.2, 1.6 and 3.0 um on the placed
design: 1.32%, 1.17% and 1.85% on ``VDD``. The 3.0 um straps read worse than
the 2.0 um ones in the estimate; the cause was not found, and the width was
not pursued.

The M5 and M6 core straps tried before the second sign-off (11.4%) are in
the second sign-off's record; they put supply straps below M8, which the
specification does not allow, and were removed.

Before and after
----------------

.. list-table:: Second sign-off grid against the final grid
   :header-rows: 1

   * - figure
     - M9 only (6b1f578)
     - M8/M9 mesh (G3)
   * - ``VDD`` drop, sign-off
     - 14.5% (102 mV)
     - 0.80% (5.58 mV)
   * - ``VSS`` drop, sign-off
     - 8.7% (61 mV)
     - 0.62% (4.33 mV)
   * - worst point
     - logic east of the tile buffers
     - clock buffers, at (394.8, 40.2) and (100.5, 96.7) um
   * - via stacks, each net
     - about 5,500
     - about 10,950
   * - first global-route overflow
     - 6,382 tracks
     - 16,104 tracks
   * - final global-route overflow
     - 0
     - 0
   * - setup, hold after the routed ECO (layout tool)
     - +29.1 ps, +15.3 ps (sign-off)
     - +59.6 ps, +15.4 ps
   * - router violations
     - 0
     - 0

The sign-off figures of the final grid come from ``signoff run
signoff/vdec.toml --only ir`` (run folder ``so-ir-g3``) on the layout built at
commit ``4fde5e2``. The same run failed only because the pending rows for the drop
no longer had anything under them; they were removed. The pictures of the
grid and of the drop map in the specification's floorplan section come from
that run.
