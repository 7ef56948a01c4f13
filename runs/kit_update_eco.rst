Kit-update ECO
==============

This run applied the kit update of the specification (section Kit update) to
a development copy of the frozen routed database with ``make eco``, and
judged the result with ``signoff run signoff/vdec_eco.toml``. The copy was
rebuilt by ``make`` from the frozen scripts of commit ``76d2dd0``, and a
sign-off subset on it gave the figures of the database of record to the
last digit. Every figure here is provisional and will be taken again on the
frozen database with the new supply grid.

Kit views
---------

``make kit-views`` read the 45 Liberty files of the three flavours and three
corners and banned 123 cells, 41 kinds in each flavour. It wrote 36 Liberty
files without them, linked the 9 that hold none, and scaled 1,048 rows of the
extraction rules and the four ``set_layer_rc`` values of M1 to M4 by 1.1.
Every kind has a replacement: 9 kinds are swapped for a cell of the same
function (``INVxp33`` for ``INVxp67``, ``AOI21xp33`` for ``AOI21xp5``), and 32
are rebuilt from two to five cells with at most two devices in series.
``make kit-views-selftest`` checks the class of nine known cells and saw the
generator's proof fail on an ``AOI211`` equivalent with a wrong last stage.

ECO stages
----------

The functional stage found 40 banned instances, 38 ``AOI211x1`` and 2
``AOI221x1`` in all three flavours, and no xp33 cell. It replaced each with
two cells, so 80 cells were added and 40 removed. With the raised
capacitance the routed design lost 7.8 ps of setup slack at SS before any
edit::

   eco: func input: slow setup wns 9.9 tns 0.0 hold wns 39.6 tns 0.0 ps
   eco: func input: fast setup wns 348.3 tns 0.0 hold wns 16.2 tns 0.0 ps
   eco: 40 banned instances
   eco: func round 1: slow setup wns 16.1 tns 0.0 hold wns 39.6 tns 0.0 ps
   eco: func round 1: fast setup wns 348.3 tns 0.0 hold wns 16.2 tns 0.0 ps
   eco: router violations 0
   eco: func cells added 80, removed 40, resized 25, moved 8, replaced 40

Setup repair took the 13 ends under the 15 ps aim back above it by resizing
25 cells (11 to a stronger drive, 14 to a faster flavour), with no buffer.
Hold was not repaired, because no corner missed 15 ps. The 80 new cells were
legalized with every standing cell locked, and 8 of the resized cells moved a
few sites. The router left no marker. The shift-mode stage found nothing to
repair (setup +7.7 ns at SS, hold as in the functional mode). One ECO run
takes about a minute.

Two earlier tries failed. The first stopped when the list of locked cells
held a banned instance that the replacement had just removed. The second ran
hold repair although no end missed its margin, and the layout tool padded
3,732 narrow ends with 652 hold buffers (``tools/logs/kit_update_eco.txt``),
then stopped on a buffer that its own setup repair had removed. The stage now
repairs only what misses and locks cells by name.

The own checks passed on the ECO database, and each was seen to fail:
``make eco-check-selftest`` ran them on the frozen database and on copies of
the ECO database with one fault planted::

   check_eco: FAIL banned: _102545_ is AOI211x1_ASAP7_75t_R
   eco-check-selftest: PASS, the frozen database failed the banned check
   check_eco: FAIL macros: macro g_lane\[0\].u_lane.u_ring.u_macro was ('fakeram_256x128', '+ FIXED ( 23328 12960 ) FN'), is ('fakeram_256x128', '+ FIXED ( 24408 12960 ) FN')
   eco-check-selftest: PASS, a moved macro failed the macros check
   eco-check-selftest: PASS, a moved pin failed the outline check
   eco-check-selftest: PASS, a wider die failed the outline check

``make eco-equiv`` proved the ECO netlist equivalent to the RTL, and ``make
eco-clock-check`` passed at every corner and mode (skew 34.7 ps at SS, worst
clock-pin slew 47.5 ps against 60 ps).

Sign-off rounds
---------------

The first whole sign-off of the ECO database (commit ``41f1410``) passed 25
checks and failed ``size``, ``equiv`` and ``gatesim`` (besides the IR drop and
the missing record row), because ``files.synth``
was the frozen synthesized netlist, whose banned cells the updated Liberty
lacks::

   fail mapped: 3 cell types with no Liberty and no [[macro]] entry: AOI211x1_ASAP7_75t_L, AOI211x1_ASAP7_75t_SL, AOI221x1_ASAP7_75t_SL

Sign-off now reads a copy of the synthesized netlist with the same
replacements (``eco/patch_netlist.py``, 38 instances). The ``rtl`` check
still compares the ECO netlist with the RTL itself. The second run
(``b6c2262``) passed those three, but ``drc`` and ``lvs`` could not run,
because a rerun of the ECO had removed the GDS and it was not written again.

The third run (``e3df057``) failed ``lvs`` and ``drc`` on a GDS that was not
the database's::

   fail gds/wires: 1993306 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 626710 cells differ between the GDS and the database

The GDS of the ECO database had been merged with the platform given as a
relative path. The merge finds the LEF files from the DEF's folder, missed
every one of them, wrote empty cells and still printed ``gds: PASSED``, with
only ``Macro not found in LEF`` warnings in its log. The ECO now passes the
platform as an absolute path, and ``make eco-gds`` fails when the log holds
that warning. The same weakness is in the frozen design's GDS step, which is
safe only because its platform path is absolute.

A rerun of the ECO from commit ``821ec59`` wrote the development database
again with a GDS merged with the absolute path. A fourth run (``87270f8``)
was killed after 12 minutes, when the machine ran out of memory with other
runs on it. The figures of the third run on the development copy, against
the sign-off subset F1 on its frozen database (``b6c2262``), were:

.. table:: Development copy, before and after the kit update

   ============================ ===================== =====================
   figure                       frozen, old kit (F1)  ECO, new kit (E3)
   ============================ ===================== =====================
   setup WNS, func, SS          +29.1 ps              +27.5 ps
   hold WNS, SS                 +38.4 ps              +38.8 ps
   hold WNS, FF                 +15.3 ps              +15.6 ps
   IR drop VDD (estimate)       14.53% (102 mV)       14.58% (102 mV)
   IR drop VSS (estimate)       8.66% (61 mV)         8.67% (61 mV)
   placed cells                 99,936                99,976
   banned instances             40                    0
   ============================ ===================== =====================

Final database
--------------

``make eco`` ran on the frozen database of the final frozen run (``make
signoff`` on a clean checkout of ``9ce7f56``, with the M8/M9 mesh) at commit
``9311401``::

   eco: mode func, 123 banned cells, input build/layout/5_final.odb
   eco: func input: slow setup wns 32.2 tns 0.0 hold wns 40.6 tns 0.0 ps
   eco: func input: fast setup wns 354.4 tns 0.0 hold wns 15.8 tns 0.0 ps
   eco: 40 banned instances
   eco: func final: slow setup wns 32.2 tns 0.0 hold wns 40.6 tns 0.0 ps
   eco: func cells added 80, removed 40, resized 1, moved 0, replaced 40
   eco: shift cells added 0, removed 0, resized 0, moved 0, replaced 0

``make eco-check``, ``eco-check-selftest``, ``eco-equiv`` and
``eco-clock-check`` passed. Its first whole sign-off failed ``lvs``, because
this database's GDS had also been merged with the relative platform path; it
was stopped, the GDS merged again with no warning (``118b24a``), and the run
was killed twice more by the machine running out of memory. ``signoff run
signoff/vdec_eco.toml --record`` at ``fc42674`` then passed::

   figures: synth_cells=73706 cell_area_um2=15468 power_mw=75.679
     setup_slack_ns=0.037293 hold_slack_ns=0.015259 eco_added_share=0.0008081 eco_moved_share=0
   SIGNOFF PASS vdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. table:: Final databases, before and after the kit update

   ============================ ===================== =====================
   figure                       frozen, old kit       ECO, new kit
   ============================ ===================== =====================
   setup WNS, func, SS          +39.9 ps              +37.3 ps
   hold WNS, SS                 +40.2 ps              +40.4 ps
   hold WNS, FF                 +15.1 ps              +15.3 ps
   IR drop VDD (estimate)       0.69% (4.85 mV)       0.70% (4.88 mV)
   IR drop VSS (estimate)       0.75% (5.23 mV)       0.75% (5.25 mV)
   placed cells                 98,958                98,998
   cell area                    15,467 um2            15,468 um2
   DRC, LVS                     pass                  pass
   banned instances             40                    0
   ============================ ===================== =====================

The rows of ``vdec_eco`` in ``runs/signoff.csv`` are this run's figures.
``signoff run signoff/vdec_eco.toml --release`` on the same database at the
same commit then compared them with the record and passed::

   SIGNOFF PASS vdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not checked: the ECO's hand-off views against a top level, and a scan flush
of the ECO netlist (the ECO touched no flip-flop and no chain, and the
equivalence proof covers the replaced gates with ``scan_en`` at 0). The
hand-off SDC views were read by hand for paths into a tool's installation
and held none.
