Integration notes
=================

VDEC is delivered as one hardened block, ``vdec``, placed twice in the SoC
(playback and read-after-write confidence). This note gives what you need to
place it, connect it and time it at the top. The ports and registers are
described in the *VDEC interface*, and the function in the *VDEC
specification*.

Changes from release 1.2
------------------------

Release 1.2.2 is the release to take: the design and flow of commit
``5bb2947``, signed off on both databases in one record run (README,
Status), recorded in the commit titled *Release 1.2.2* (tag ``v1.2.2``).
Its RTL, constraints, flow and databases are those of release 1.2.1 (commit
``654f8ae``, tag ``v1.2.1``): its record run built the same DEF byte for byte
and gave the same figures, and only the verification changed. Against
release 1.2, it mends three faults that legal input reaches:

- A slice header that the port takes just before ``CTRL.enable`` falls is
  now accepted or dropped by its own checks, against the geometry of the
  cycle in which it was taken, and counts in ``STATUS.busy`` from the second
  cycle after its beat (*VDEC interface*, section *Registers*). Release 1.2
  could hold such a slice in mid-slice with ``STATUS.busy`` 0. If your
  software clears enable and then polls ``STATUS.busy`` before loading
  matrices, releases 1.2.1 and 1.2.2 are the ones for which that procedure
  holds.
- After back-pressure on ``pix_ready`` the block returns to one block per 16
  cycles. Release 1.2 fell to about 2,300 samples per 1,000 cycles after a
  single cycle of ``pix_ready`` low. The pixel output now queues up to 24 read
  words, and the back end enters the tile buffer being read only when the
  reader can leave it in time (*VDEC specification*, section *Back end and
  tile buffers*).
- A lane whose block is read from staging no longer loses the following
  back-end slot, so content with a quarter of its blocks DPCM and input
  with gaps run at 3,991 and 4,000 samples per 1,000 cycles (section
  *Rates*).

The ports, the register map and every decoded sample are unchanged. The
boundary is release 1.1.1's, as in release 1.2: the die (516.24 x 129.06
um), the signal pins and their shapes, and the macros and their placement,
which ``make check-boundary`` found equal to the database unit in the record
run.

Take again the netlist, the GDS, the Liberty timing models and the SPEF of
both databases, and the LEF abstract (new routing obstructions, unchanged
pins), because the synthesized netlist, the clock tree and the routing are
new. The mean clock arrival at the port registers moves from 419.9 to 416.1
ps at SS, with a port skew of 10.2 ps. The scan chains keep their ports
(eight on ``clk``, one of 92 flip-flops on ``ahb_clk``), but their lengths
and order are new (seven of 6,208 and one of 6,207 flip-flops on ``clk``),
so scan patterns must be generated again. The sign-off configurations now
hold the scan ports to their budgets in each mode: in ``func`` a fifth of
the chain's clock (0.235 ns on chains 0 to 7, 0.5 ns on chain 8), in
``shift`` a fifth of the 10 ns shift clock (2.0 ns), as section *Clocks and
resets* gives them.

Redo at the top: the GDS merge, the top's timing with the new Liberty and
SPEF views of the database you take, and the scan patterns.

Changes from release 1.1.1
--------------------------

Release 1.2 was the design and flow of commit ``e6c063f``, signed off on
both databases in one record run, recorded in the commit titled *Release
1.2* (tag ``v1.2``). It removes most of the hold buffers of release 1.1.1: each bit of a DPCM store
entry has one clock gate for its 16 stages, the scan chains are ordered
again by the clock tree's leaves once the tree is built, and scan
flip-flops with setup to spare take the RVT flavour (*VDEC specification*,
sections *DPCM store* and *Clocks and modes*). The ports, the registers,
every decoded sample and its rate are unchanged.

The boundary is release 1.1.1's: the die (516.24 x 129.06 um), the signal
pins and their shapes, and the macros and their placement. The floorplan
takes them from release 1.1.1's final layout, and ``make check-boundary``
found the final layout of the record run equal to them to the database
unit (die, 8 macros, 345 signal pins). Placement, pin routes and the supply
feeds of release 1.1.1 stay valid.

Take again the netlist, the GDS, the Liberty timing models and the SPEF of
both databases, because the synthesized netlist, the scan chain order, the
clock tree and the routing are new, and the LEF abstract, whose pins are
unchanged but whose routing obstructions change. The mean clock arrival at
the port registers moves from 414.6 to 419.9 ps at SS, with a port skew of
25.3 ps. The scan chains keep their ports and lengths (eight of 6,073
flip-flops on ``clk``, one of 92 on ``ahb_clk``), but the order of the
flip-flops along them is new, so scan patterns must be generated again.

Redo at the top: the GDS merge, the top's timing with the new Liberty and
SPEF views of the database you take, and the scan patterns.

Changes from release 1.1
------------------------

Release 1.1.1 rebuilds the clock tree of release 1.1 so that it meets the
project's own limits (insertion delay, skew and slew), and runs both
databases through sign-off from one checkout (commit ``fa8387d``, tag
``v1.1.1``). Both the frozen and the ECO database are signed off (run
record *Release 1.1.1*). The RTL, the synthesized netlist, the die, the core,
the pins and the constraints are release 1.1's: the floorplan is the same,
and the LEF abstract is equal to release 1.1's line for line. The routed
netlist, the GDS, and the Liberty and SPEF views change, because the
layout from the clock tree on is new: the mean clock arrival at the port
registers moves from 444.6 to 414.6 ps at SS.

Redo at the top: the GDS merge, and the top's timing with the new Liberty
and SPEF views of both databases. Placement, pin routes and the supply
feeds of release 1.1 stay valid.

Changes from release 1.0
------------------------

Release 1.1 adds the DPCM store, which lifts DPCM content from about 1,000 to
about 4,000 samples per 1,000 cycles, makes the die itself 4:1, and times
``scan_en`` in shift mode. The ports, registers and their behaviour are those
of release 1.0, and so is every decoded sample; only the rate on DPCM content
and the order in which slices of different lanes leave can differ, which the
*VDEC interface* leaves free.

.. table:: What changed at the boundary

   ======================== ================================ ================================
   item                     release 1.0                      release 1.1
   ======================== ================================ ================================
   die                      415.80 x 113.67 um               516.24 x 129.06 um
   core                     402.84 x 100.71 um               503.28 x 116.10 um
   pins                     groups at fixed shares of the    the same shares of the taller
                            core height                      core, so every pin moved
   M9 supply straps         bump-aligned over the die        the same rule over the new die
   ``scan_en`` in shift     held at 1                        timed, 0 to 2 ns after an edge
   ======================== ================================ ================================

.. table:: Pin groups of release 1.1, height above the die's south edge

   ====== ============================================= ====================
   edge   group                                         span (um)
   ====== ============================================= ====================
   west   ``s_axis_*``                                  9.963 to 58.725
   west   ``scan_in``, ``scan_out``, ``scan_en``,       58.725 to 64.530
          ``test_mode``
   west   ``clk``, ``rst_n``, ``ahb_clk``,              64.530 to 70.335
          ``ahb_rst_n``
   west   AHB-Lite ``h*``                               70.335 to 119.097
   east   ``pix_*``                                     35.505 to 93.555
   ====== ============================================= ====================

The spans are those that the floorplan gives each group (``make
floorplan``); the pins inside a group are placed by the layout tool, and the
LEF view gives each pin's exact place.

Redo at the top: the block's placement and the abutment of its long edges,
the routes to its pins, the bumps or straps that feed its M9 mesh, the top's
timing with the new Liberty and SPEF views (both databases), the drive of
``scan_en`` against its budget in shift mode, and the top's IR-drop analysis.

Outline and pins
----------------

The die is a 4:1 rectangle, and its core is sized from the synthesized
netlist at 50% starting utilization (standard cells and macros over the
core).

.. table:: Outline

   ======== ============ ============= ===========
   item     width (um)   height (um)   area (um2)
   ======== ============ ============= ===========
   die      516.24       129.06        66,626
   core     503.28       116.10        58,431
   ======== ============ ============= ===========

The core is 6.48 um inside the die on every side, which holds the supply
ring. The long edges (north and south) abut the tape-channel and audio blocks
and carry no signal pins. Every signal pin is on M4 or M6 on a short edge,
and the supply pins are the M9 straps.

.. table:: Pin sides

   ====== ===================================================================
   edge   pins, south to north in groups
   ====== ===================================================================
   west   ``s_axis_*``; AHB-Lite ``h*``; ``clk``, ``rst_n``, ``ahb_clk``,
          ``ahb_rst_n``; ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   east   ``pix_*``
   ====== ===================================================================

Clocks and resets
-----------------

``clk`` runs at 1.176 ns and ``ahb_clk`` at 2.5 ns, asynchronous to each
other, and both at 10 ns in scan shift. Inside the block every crossing is a
two-stage synchronizer or data held under the four-phase AHB handshake, so
you need no relation between the two clocks at the top. The crossings and
the reset inputs are bounded to one ``clk`` period and carry no hold check.
Every exception of the delivered constraints is listed with its endpoints
and its reason in the *VDEC specification*, section *Timing exceptions*.

``rst_n`` and ``ahb_rst_n`` are asynchronous, active low, and each must stay
low for at least 40 ns with both clocks running. The block synchronizes
assertion and release, so a reset edge may come at any time. Hold
``scan_en`` and ``test_mode`` at 0 in functional mode. In shift mode
``test_mode`` is 1 and holds both internal resets released, and ``scan_en``
is 1 while the chains shift. The block times ``scan_en`` in shift mode like
the scan data inputs, so a change may reach its pin from 0 to 2 ns after an
edge of either clock, counted from the mean clock arrival at the block's
registers. In functional mode each ``scan_out`` follows the last flip-flop
of its chain, which is a data flip-flop without reset, so it is unknown
after reset until data moves through it. Do not use ``scan_out`` outside
scan test.

The core clock enters at the west pin and runs as a trunk along the centre
of the core, with the leaves and the SRAM clock pins on one register tree.
In the release 1.2.1 record run (commit ``654f8ae``) the insertion delay
of ``clk`` is 389.2 to 425.2 ps at SS, a skew of 36.0 ps, with 47.9 ps of
worst slew at a clock pin (``make check-clock-tree``, extracted parasitics),
within the project's own limits of 450, 60 and 60 ps; at TT it is 299.9 to
327.8 ps and at FF 249.0 to 274.7 ps. The sign-off command puts the mean
arrival at the port registers at 416.1 ps at SS, with a port skew of
10.2 ps. The worst hold path at FF enters at ``pix_ready`` (+15.1 ps, into
``u_pixel_out.pix_valid``). Use the Liberty views below for the exact arcs.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port
registers, as the specification's limits state: 530 ps in and out on the
stream port, 470 ps on the pixel port and 1,250 ps on the AHB port, with
``BUFx4_ASAP7_75t_L`` as the driver and 5 fF of load (10 fF on AHB). Every
input and output goes through a buffer at the port, and every data port is
registered inside, so the block's own share of each budget is one flip-flop
and one buffer.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The grid is a mesh of
M9 straps (1.4 um at a 5 um pitch for each net) and M8 straps (0.2 um over
every rail) across the whole core, macros included, joined by via stacks to
the cell rails on M1 and M2, with an M8/M9 ring. The specification's
floorplan section derives it. You feed it from the SoC bumps on M9. The
static IR-drop analysis of the sign-off run assumes bumps on a 50 um pitch
for each rail, the ``VSS`` bumps offset by half a pitch, with pads 16 um
wide, and takes as feed points the M9 straps of each net that lie under a
pad. On the 516.24 um die that is 10 x 2 = 20 bumps a rail, ten columns in
two rows (``VDD`` feed points from x = 13.12 to 478.12 um), about 5.7 mA a
bump on the workload. The M9 straps are placed from the bump pitch, so if your bumps sit
elsewhere, change ``bump_pitch`` and the bump settings in the flow's
settings and rebuild. ``make ir-feed-points`` writes the feed points from
the layout, and ``make signoff`` fails when those in the sign-off
configuration differ. The SRAMs are counted at 3 mW for
each 256x128 and 2 mW for each 256x64 macro. The limit is a 3% drop on each
rail, and it is the block's share: the drop of the SoC grid down to the
bumps comes on top.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/layout/views``, and ``make gds`` the merged GDS.

.. table:: Hand-off views

   ====================== =========================================================
   file                   content
   ====================== =========================================================
   final.gds              merged layout, kit cells and SRAMs kept as instances
   final.v                routed netlist with scan
   vdec.lef               abstract: outline, pins, obstructions
   vdec_slow.lib          timing model at SS, 0.63 V, 100 C
   vdec_typical.lib       timing model at TT
   vdec_fast.lib          timing model at FF
   vdec_slow.spef etc.    parasitics of each corner
   vdec_func.sdc          constraints of the functional mode
   vdec_shift.sdc         constraints of the shift mode
   ====================== =========================================================

Each Liberty view is written in a session with that corner alone, from the
functional constraints without their ``set_driving_cell`` lines, because a
driving cell on the clock port would be counted into every arc. The SRAMs
have a typical view only, so every figure that passes through them is an
estimate.

Kit-update ECO database
-----------------------

After sign-off a kit release banned every xp33 cell and every AOI or OAI cell
with a three-input stack, and raised the capacitance of M1 to M4 by 10% (the
*VDEC specification*, section Kit update). ``make eco`` applies both to the
frozen routed database and writes the ECO database into ``build/eco/layout``.
Take the ECO database for any SoC built with the updated kit, and the frozen
database only where the SoC still uses the old kit.

The two databases have the same die, core rows, pins, macro places and clock
tree, so the outline, the pin sides and the supply feed points above hold for
both. They differ in these ways:

* Each banned instance is rebuilt from allowed cells (``AOI211`` as ``OR2``
  into ``AOI21``, ``AOI221`` as ``AO21`` into ``AOI21``). The new cells are
  named ``kit_eco_N_M``.
* Cells on paths that missed the ECO's setup aim at the higher capacitance
  are resized in place or moved a few sites. No clock-tree cell, macro or
  pin is touched.
* Its timing views are computed with the updated Liberty, which lacks the
  banned cells, and with extraction rules whose M1 to M4 capacitance is 10%
  higher. Use these views only with the updated kit at the top.

``make handoff`` writes the views of both databases:

.. list-table:: Hand-off views of each database
   :header-rows: 1

   * - view
     - frozen database
     - ECO database
   * - GDS
     - ``build/layout/final.gds``
     - ``build/eco/layout/final.gds``
   * - netlist
     - ``build/layout/final.v``
     - ``build/eco/layout/final.v``
   * - LEF abstract
     - ``build/layout/views/vdec.lef``
     - ``build/eco/layout/views/vdec.lef``
   * - Liberty per corner
     - ``build/layout/views/vdec_slow.lib``, ``_typical``, ``_fast``
     - the same names under ``build/eco/layout/views``
   * - SPEF per corner
     - ``build/layout/views/vdec_slow.spef``, ``_typical``, ``_fast``
     - the same names under ``build/eco/layout/views``
   * - SDC per mode
     - ``build/layout/views/vdec_func.sdc``, ``vdec_shift.sdc``
     - the same names under ``build/eco/layout/views``

The views of both databases are written by the same scripts, one layout-tool
session per corner. The SDC views are written by the layout tool from the
mode's constraints after the clocks are propagated, so they hold the port
delays as numbers and need no file of any tool's installation. The file
``vdec_func_model.sdc`` beside them is only the input of the Liberty views and
is not handed off.

On the ECO database the clock tree is the frozen one. With the raised
capacitance ``make eco-clock-check`` reads an insertion delay of 426.3 ps, a
skew of 36.2 ps and a worst clock-pin slew of 49.9 ps at SS, within the
project's own limits of 450, 60 and 60 ps, in the release 1.2.1 record run
of commit ``654f8ae``. The figures before and after the kit update are in the
note *Kit update: before and after*.
