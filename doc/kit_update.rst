Kit update: before and after
============================

The kit update bans every xp33 cell and every AOI or OAI cell with a
three-input stack, and raises the wire capacitance of M1 to M4 by 10% (the
VDEC specification, section Kit update). ``make eco`` applies it to the
routed frozen database: it replaces each banned instance, times the result
with the raised capacitance at SS and FF in both modes, and repairs only what
misses the layout stage's aims of 15 ps of setup and hold slack.

Release 1.2.2
-------------

Release 1.2.2 applied the ECO to its frozen database in its record run,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``5bb2947`` (run record *Release 1.2.2*). Its frozen database is release
1.2.1's, and the ECO made the same changes with the same results: 47 banned
instances replaced by 94 allowed cells, 7 cells resized and 1 moved, and
every figure of the table below the same, with SIGNOFF PASS on both
databases.

Release 1.2.1
-------------

Release 1.2.1 applied the ECO to its frozen database in its record run,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``654f8ae`` (run record *Release 1.2.1*, section Record run). 47 banned
instances were replaced by 94 allowed cells, 7 cells were resized and 1
moved, because with the new kit the layout tool read +8.4 ps of setup at SS
before repair, under the stage's aim of 15 ps; after one round it read
+16.6 ps of setup at SS and +16.5 ps of hold at FF. ``make eco-check`` found
no banned instance, the macros, die, rows and pins equal to the frozen
database's, and all nine chains flushing; ``make eco-equiv`` proved the ECO
netlist equal to the RTL, and ``make eco-clock-check`` read 426.3 ps of
insertion, 36.2 ps of skew and 49.9 ps of slew at SS.

.. table:: Before and after the kit update, release 1.2.1 (sign-off)

   ============================== ================ ================
   figure                         frozen, old kit  ECO, new kit
   ============================== ================ ================
   setup at SS, func              +28.2 ps         +26.3 ps
   hold at SS                     +42.6 ps         +42.8 ps
   hold at FF                     +15.1 ps         +15.8 ps
   IR drop, VDD (estimate)        0.77% (5.37 mV)  0.77% (5.38 mV)
   IR drop, VSS (estimate)        0.89% (6.21 mV)  0.89% (6.22 mV)
   power at TT (estimate)         81.9 mW          82.2 mW
   cells of the netlist           109,816          109,859
   placed cells                   125,022          125,069
   banned instances               47               0
   clock tree insertion, SS       425.2 ps         426.3 ps
   clock tree skew, SS            36.0 ps          36.2 ps
   verdict                        SIGNOFF PASS     SIGNOFF PASS
   ============================== ================ ================

Release 1.2
-----------

Release 1.2 applied the ECO to its frozen database in its record run, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``e6c063f``
(run record *Release 1.2*, section Record run), in which every step passed.
46 banned instances were replaced by 92 allowed cells; no cell was resized
or moved, because with the new kit the layout tool read +50.0 ps of setup
at SS and +17.9 ps of hold at FF, above the stage's aims, before any
repair. ``make eco-check`` found no banned instance, the macros, die, rows
and pins equal to the frozen database's, and all nine chains flushing;
``make eco-equiv`` proved the ECO netlist equal to the RTL, and ``make
eco-clock-check`` read 436.7 ps of insertion, 45.8 ps of skew and 50.7 ps of
slew at SS.

.. table:: Before and after the kit update, release 1.2 (sign-off)

   ============================== ================ ================
   figure                         frozen, old kit  ECO, new kit
   ============================== ================ ================
   setup at SS, func              +59.0 ps         +56.2 ps
   hold at SS                     +42.3 ps         +42.3 ps
   hold at FF                     +10.5 ps         +11.0 ps
   IR drop, VDD (estimate)        0.78% (5.49 mV)  0.79% (5.50 mV)
   IR drop, VSS (estimate)        0.87% (6.08 mV)  0.87% (6.09 mV)
   power at TT (estimate)         80.1 mW          80.4 mW
   cells of the netlist           107,278          107,321
   placed cells                   122,559          122,605
   banned instances               46               0
   clock tree insertion, SS       435.5 ps         436.7 ps
   clock tree skew, SS            45.3 ps          45.8 ps
   verdict                        SIGNOFF PASS     SIGNOFF PASS
   ============================== ================ ================

The first candidate of release 1.2 (commit ``ef45e28``), whose boundary
moved, had replaced 51 banned instances by 102 cells, resized 15 and moved
one, and passed the same checks and the sign-off command on its ECO
database.

Release 1.1.1
-------------

Release 1.1.1 (release 1.1 with a rebuilt clock tree) applied the ECO to
its frozen database in one run: ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``fa8387d`` (tag ``v1.1.1``; run record
release_1_1_1.rst, section Record run), in which every step passed. An
earlier run of the same command at commit ``b22eff9`` gave the same figures.
42 banned instances were replaced by 84
allowed cells and 2 cells were resized; none was moved. No banned instance,
macro move, outline or pin change remains (``make eco-check``), the ECO
netlist is proved equal to the RTL, its 9 scan chains flush, and its clock
tree meets the project's own limits (``make eco-clock-check``: 427.9 ps of
insertion, 46.5 ps of skew at SS).

.. table:: Before and after the kit update, release 1.1.1 (sign-off)

   ============================== ================ ================
   figure                         frozen, old kit  ECO, new kit
   ============================== ================ ================
   setup at SS, func              +31.0 ps         +28.7 ps
   hold at SS                     +38.7 ps         +39.8 ps
   hold at FF                     +14.3 ps         +14.5 ps
   IR drop, VDD (estimate)        0.70% (4.92 mV)  0.70% (4.93 mV)
   IR drop, VSS (estimate)        0.92% (6.41 mV)  0.92% (6.44 mV)
   power at TT (estimate)         81.5 mW          81.8 mW
   cells of the netlist           106,791          106,829
   placed cells                   172,028          172,070
   banned instances               42               0
   clock tree insertion, SS       427.4 ps         427.9 ps
   clock tree skew, SS            46.8 ps          46.5 ps
   verdict                        SIGNOFF PASS     SIGNOFF PASS
   ============================== ================ ================

Both databases are signed off in the record run: 27 checks passed on the
frozen one and 28 on the ECO one. In the earlier run at commit ``b22eff9``
the ECO database's sign-off had failed two checks, neither on a figure of
the table: ``gatesim`` on one of 24 items (``reset_handshake`` gave no
verdict within 20 minutes while the machine was short of memory) and
``sdc`` on one of 21 (the ECO configuration lacked the shift-mode budget of
``scan_en``, added in commit ``16220ce``). Both passed in the record run.

The layout tool, with the new kit on both, read +12.2 ps of setup at SS on
the frozen database and +16.5 ps after the ECO, and +15.4 ps of hold at FF
and +40.4 ps at SS on both. IR drop and power rest on the SRAMs'
typical-only Liberty and the specification's macro powers, so they are
estimates.

Release 1.1
-----------

Release 1.1 (DPCM store, 4:1 die) applied the same ECO to its own frozen
database, in the release run of commit ``44c991e``: 41 banned instances
were replaced by 82 allowed cells, 19 cells were resized and 2 moved, and no
banned instance, macro move, outline or pin change remains (``make
eco-check``). The ECO netlist is proved equal to the RTL, and its 9 scan
chains flush.

.. table:: Before and after the kit update, release 1.1 (layout tool's timing)

   ============================== ================ ================
   figure                         frozen, new kit  ECO, new kit
   ============================== ================ ================
   setup WNS at SS, func          +11.7 ps         +15.3 ps
   hold WNS at SS                 +37.3 ps         +37.3 ps
   hold WNS at FF                 +15.2 ps         +15.2 ps
   banned instances               41               0
   ============================== ================ ================

The frozen database with the old kit passed sign-off with +28.3 ps of setup
at SS, +14.3 ps of hold at FF, and IR drop of 0.67% on VDD and 0.93% on VSS
(release run of ``44c991e``). The ECO database's sign-off run did not finish
in this release (run record release_1_1.rst), so its sign-off timing, IR
drop and power are not measured, and the table gives the layout tool's
figures, which read setup about 9 ps lower than sign-off on the frozen
database.

Results of release 1.0
----------------------


Both columns come from whole sign-off runs on a clean checkout:

* frozen database, old kit: ``make signoff SIGNOFF_FLAGS=--record`` at commit
  ``9ce7f56`` (``signoff run signoff/vdec.toml``), repeated under
  ``--release`` at commit ``118b24a`` with the same figures;
* ECO database, new kit: ``make eco`` on that frozen database at commit
  ``9311401``, its GDS merged again at ``118b24a``, and ``signoff run
  signoff/vdec_eco.toml --record`` at commit ``fc42674``.

.. table:: Before and after the kit update

   ============================== ================ ================
   figure                         frozen, old kit  ECO, new kit
   ============================== ================ ================
   setup WNS at SS, func          +39.9 ps         +37.3 ps
   setup TNS at SS                0                0
   hold WNS at SS                 +40.2 ps         +40.4 ps
   hold WNS at FF                 +15.1 ps         +15.3 ps
   IR drop, VDD (estimate)        0.69% (4.85 mV)  0.70% (4.88 mV)
   IR drop, VSS (estimate)        0.75% (5.23 mV)  0.75% (5.25 mV)
   power at TT (estimate)         75.4 mW          75.7 mW
   wire capacitance, extracted    91.3 pF          98.0 pF
   placed cells                   98,958           98,998
   logic cells (synthesis count)  73,493           73,531
   cell area                      15,467 um2       15,468 um2
   banned instances               40               0
   verdict                        SIGNOFF PASS     SIGNOFF PASS
   ============================== ================ ================

Both databases also passed ``signoff run --release`` (commits ``118b24a``
and ``fc42674``). Setup slack is positive at every corner and mode, so TNS is
zero. The IR drop
and the power rest on the SRAMs' typical-only Liberty and the specification's
macro powers, so they are estimates. The banned instances are counted by
``make eco-check-selftest`` on the frozen database and ``make eco-check`` on
the ECO database.

The raised capacitance alone took 3.1 ps of setup slack at SS in the layout
tool's timing (35.3 ps before, 32.2 ps on the frozen database with the new
rules), and sign-off reads 2.6 ps less. Every path still met the 15 ps aim
after the banned cells were replaced, so the ECO resized one cell and added
no buffer.

.. table:: Cells changed by the ECO (sign-off ``frozen`` check)

   ================================= ======
   change                            cells
   ================================= ======
   banned instances removed          40
   cells added (two for each)        80
   start cells resized               1
   start cells moved                 0
   ================================= ======

The die, core rows, pins, macro places and clock tree are unchanged, which
``make eco-check`` and the sign-off ``frozen`` check both confirm. The ECO's
own targets, at most 1% of the placed cells added and 1% of the start cells
moved, read 0.08% and 0.

Banned cells
------------

``eco/kit_views.py`` derives the list from the installed kit's Liberty and
writes it to ``build/eco/platform/banned_cells.txt``. These 41 kinds are
banned in each of the LVT, RVT and SLVT flavours:

* drive xp33 (9 kinds): ``AOI21xp33``, ``AOI22xp33``, ``INVxp33``,
  ``NAND2xp33``, ``NAND3xp33``, ``NOR2xp33``, ``NOR3xp33``, ``OAI21xp33``,
  ``OAI22xp33``, swapped for the same function at drive xp5 or xp67 (at x1
  for ``NAND3`` and ``NOR3``);
* AOI and OAI cells with a three-input stack (32 kinds): ``A2O1A1Ixp33``,
  ``A2O1A1O1Ixp25``, ``AOI211x1``, ``AOI211xp5``, ``AOI221x1``,
  ``AOI221xp5``, ``AOI222xp33``, ``AOI311xp33``, ``AOI31xp33``,
  ``AOI31xp67``, ``AOI321xp33``, ``AOI322xp5``, ``AOI32xp33``,
  ``AOI331xp33``, ``AOI332xp33``, ``AOI333xp33``, ``AOI33xp33``,
  ``O2A1O1Ixp33``, ``O2A1O1Ixp5``, ``OAI211xp5``, ``OAI221xp5``,
  ``OAI222xp33``, ``OAI311xp33``, ``OAI31xp33``, ``OAI31xp67``,
  ``OAI321xp33``, ``OAI322xp33``, ``OAI32xp33``, ``OAI331xp33``,
  ``OAI332xp33``, ``OAI333xp33``, ``OAI33xp33``, rebuilt from allowed cells.

Of these, the frozen design holds only ``AOI211x1`` (38 instances) and
``AOI221x1`` (2).
