Hold buffers of the store
=========================

Release 1.1.1 (commit ``fa8387d``) holds 52,967 hold buffers, 31% of its
172,028 placed instances. This record finds where they sit and why, and
follows the trials that removed them.

Counting
--------

``make hold-paths`` reads the clock tree's database before any repair
(``3_1_tree.odb``, written by the clock-tree stage since commit ``7e5c35b``),
times it as that stage does (propagated clocks, placement parasitics, both
modes with a scene for each corner) and lists every endpoint under the
flow's 15 ps hold margin at the fast corner, with its slack in ``func`` and
in ``shift``. ``make hold-buffers`` follows each hold buffer of a database
(``hold<N>``) back through buffers to the register, logic or port that
drives it and forward to the pins it serves, and counts it by place and pin.
A path's place is the store's stage-to-stage path (a store flip-flop's ``D``
from another store flip-flop), the store's scan link (an ``SI`` pin with a
store flip-flop at either end), an SRAM input, or the rest of the block. A
buffer's mode is that of its endpoints under the margin before repair, and
``later`` when none of them was: a repair after the clock tree's, or a pin
behind logic. ``make hold-selftest`` sees both scripts fail on a database
with no hold buffer, on a buffer cut off from its loads, on a table line that
does not parse and on a missing database.

For release 1.1.1 the clock-tree stage was run again on that commit's placed
database with the new stage script, which only adds the database write. Its
report lines before and after repair equal the record run's to the digit.
Timed again from the written database in a fresh session, the worst hold
slack before repair reads -24.6 ps at the fast corner, against -28.3 ps in
the stage's own session, and 61,151 endpoints lie under the margin against
the 61,140 that the stage's repair found. After repair both sessions read
+13.6 ps. The 3.7 ps difference before repair was not traced further.

Cause
-----

.. table:: Hold buffers of release 1.1.1 by place and endpoint pin (final database)

   ================================ ======= ======= ======= ======= ========
   place                            D       SI      D + SI  other   total
   ================================ ======= ======= ======= ======= ========
   store, stage to stage            6,736   --      22,676  --      29,412
   store, scan link                 --      6,493   --      11      6,504
   SRAM input                       --      --      --      553     553
   rest of the block                337     15,518  --      643     16,498
   total                            7,073   22,011  22,676  1,207   52,967
   ================================ ======= ======= ======= ======= ========

A ``D + SI`` buffer drives the next stage's ``D`` and, on the same net, the
``SI`` of the flip-flop that the location-ordered chain put next. ``other``
counts buffers into logic, output ports and SRAM pins. Of the 52,967,
47,286 serve endpoints that were under the margin before repair and 5,681
serve none.

Every one of the 61,151 endpoints under the margin before repair misses it
by the same amount in both modes. The functional mode's case analysis on
``scan_en`` leaves the ``SI`` hold checks in place, and the shift mode times
``D`` as well, so the split by mode separates nothing: each buffer is needed
in both. Under the margin before repair were 24,585 store stage-to-stage
``D`` pins, 22,893 store ``SI`` pins, 136 SRAM pins, and 13,537 pins in the
rest of the block, 13,076 of them ``SI``: 7,980 in the lanes' staging
buffers, the rest spread over the pool, the inverse DCT, the code loops and
the stream input.

The worst path of each kind at the fast corner before repair (scene ``fast``,
ps)::

   place           launch  clock to  arrival  capture  CRPR    uncert.  hold   slack
                   clock   output             clock
   store stage     247.2   29.4      276.7    295.2    -19.4   10.0     5.0    -14.2
   store scan      247.2   30.7      278.0    298.3    -19.4   10.0     5.7    -16.6
   SRAM input      252.8   30.6      301.6    296.9    -35.2   10.0     50.0   -20.1

In the worst stage-to-stage path launch and capture sit behind different
gates on leaves of different taps, with the common point at the trunk's
``clock_trunk_centre_east``. The capture clock arrives 48 ps after the
launch clock, of which the common-path pessimism removes 19.4 ps, and the
derates (0.95 early, 1.05 late) are inside these arrivals. The worst paths
of the rest of the block start at input ports (``scan_in``, stream data).

The plan's reading holds in part. Almost every stage-to-stage path and most
of the store's scan links took one buffer because their two ends sit behind
different gates on different leaves. Two things it did not count:

* The kit's scan flip-flop needs 5 to 6 ps of hold on a falling ``D`` or
  ``SI`` at the fast corner, not -5 ps. With the 10 ps uncertainty, a direct
  link with both ends behind one gate has 29.6 - 1.0 - 10.0 - 6.0 = 12.6 ps
  of slack (trial A below), 2.4 ps short of the flow's margin. The gate
  change alone therefore removes no stage-to-stage buffer.
* 16,498 buffers, a third, are outside the store, 15,518 of them on scan
  links that the location-ordered chains run across leaves.

Trials
------

Each trial is a build of its own in which the store's RTL has one gate for
each bit of an entry (commit ``c88470e``), with the flow's settings changed
only by a trial settings file. The counts are on the database after the
repair at global route (``4_1_global.odb``), at the fast corner with the
flow's 15 ps margin, ``make hold-buffers``:

* A, the gate change alone, each bit's 16 stages stitched in shift order,
* B, A with the chains ordered again by the clock tree's leaves once the tree
  is built,
* C, B with the store's flip-flops in the RVT flavour,
* E, A with every scan flip-flop that has 60 ps of setup slack at SS after
  the tree in the RVT flavour (48,392 of 48,676),
* D, B and E together,
* F, D with each clock gate's flops kept together within a leaf and the
  leaf's own flops last (commit ``69f4629``).

.. table:: Hold buffers at global route by trial

   ======== ========= ========= ========= ========= ======== ========= ===========
   trial    store     store     SRAM      rest      total    setup SS  hold FF
            stages    scan                                   (ps)      (ps)
   ======== ========= ========= ========= ========= ======== ========= ===========
   A        24,794    2,400     506       15,172    42,872   +22.1     +15.0
   B        24,798    2,220     489       11,112    38,619   +22.6     +15.0
   C        0         252       329       11,411    11,992   +50.2     +15.0
   E        0         727       307       5,552     6,586    +18.7     +15.0
   D        0         226       295       1,566     2,087    +15.4     +15.0
   F        0         229       291       898       1,418    +23.3     +15.0
   ======== ========= ========= ========= ========= ======== ========= ===========

Slack is the layout tool's at global route after its repair, on estimated
parasitics. In trial A the worst stage-to-stage path before repair has
+12.6 ps with both ends on one gate::

   u_gate.u_cell/GCLK  254.35 (launch)    293.59 (capture, late)
   stage[5]/CLK        256.09             296.38
   stage[5]/QN          29.62 -> 285.75 data arrival
   clock uncertainty    10.00
   clock reconvergence pessimism  -39.24
   library hold time     5.98
   slack                12.64

With RVT flip-flops the same link has about 7 ps more clock-to-output and 2
to 3 ps less hold time, and no stage-to-stage path of the store is under the
margin in C, E or D. Ordering the chains by leaf takes the rest of the block
from about 4,900 scan-link buffers (E) to about 940 (D): chain 0 runs over
157 leaves, and the nine chains cross from one leaf to another 1,617 times.
Trial D has 120,925 instances at global route, where release 1.1.1 ends
with 172,028.

Trial D taken to the end of the flow held 5,059 hold buffers: the ECO
rounds on extracted parasitics added about 3,000, 2,623 of them on scan
links in the rest of the block. Of the buffers on single scan links, 3,388
joined two RVT flip-flops on one leaf but behind different clock nets: the
chain ran to and fro between the flops of two gates, or from a leaf's own
flop into a gated one, whose clock comes about 20 ps later. Trial F keeps
each gate's flops together and ends each leaf with its own flops, so that
such a link runs at most once per gate and only from gated to ungated.

.. table:: Hold buffers of the final database (``5_final.odb``)

   ================================ ======== ======== ======== ======== ========
   place                            D        SI       SE       other    total
   ================================ ======== ======== ======== ======== ========
   store, stage to stage            0        0        --       --       0
   store, scan link                 --       1,051    --       --       1,051
   SRAM input                       --       --       --       308      308
   rest of the block                121      637      2        632      1,392
   total, trial D                                                       5,059
   total, trial F (release 1.2)     121      1,688    2        940      2,751
   ================================ ======== ======== ======== ======== ========

Trial F's layout, built by ``make final`` at commit ``69f4629``, had
121,812 instances and, in the layout tool's final report, +30.7 ps of setup
at SS and +17.8 ps of hold at FF. Its clock tree at SS had 427.6 ps of
insertion, 45.7 ps of skew and 48.0 ps of slew, within the limits of 450, 60
and 60 ps (``make check-clock-tree``, every corner and mode passed). A
partial sign-off run on it (``--only slack,electrical,placement,power,clocks,ir``)
passed setup (+35.7 ps), hold (+15.6 ps), slew and the clocks, with 25,541
um2 of standard cells, but its gate-level workload run failed: the AHB read
back bit 16 of the matrix words with address bit 1 set from another
flip-flop. When a chain's end changed, the ordering after the tree had moved
the first cell off the old end toward the scan output, an inverter that also
drove the read path of ``u_regs.rdata[16]``. A comparison of every
``u_ahb`` and ``u_regs`` flip-flop's fan-in between the placed and the final
database of trial F shows that one change. The project's own equivalence
proof covered only the placed netlist, so it could not see it.

Two changes followed. Commit ``d02631f`` splits a shift register at a band's
edge, so that the eight core chains keep 6,073 flip-flops each (trial G:
2,861 hold buffers). Commit ``7138aee`` moves only cells that serve the scan
output alone, and ``make signoff`` now proves the routed netlist equal as
well (``make equiv-final``). Trial H, at that commit, ends with 2,838 hold
buffers (store scan links 1,097, SRAM inputs 241, rest 1,500, no
stage-to-stage path), 120,834 instances with the macros and 25,507 um2 of
standard cells, and +18.2 ps of setup at SS and +17.7 ps of hold at FF in
the layout tool's final report. The candidate run of release 1.2 at commit
``ef45e28`` rebuilt this layout to the same counts (run record *Release
1.2*). Trial P, the layout of commit ``9d3aae9``, which keeps release
1.1.1's die, macro places and pins, ends with 2,889 hold buffers (store
scan links 1,124, SRAM inputs 330, rest 1,435), 122,559 placed instances and
25,636 um2 of standard cells.
The record run of release 1.2 at commit ``e6c063f`` rebuilt trial P's
layout from a clean checkout to the same counts, and ``make hold-buffers``
on its final database reads them by pin as well: store scan links 1,124 on
``SI``; SRAM inputs 330; the rest 1,435 (``D`` 85, ``SI`` 724, into logic
612, at ports 14); no stage-to-stage path. 755 of the 2,889 serve endpoints
that were under the margin before repair in both modes, 2 in ``func`` only,
and 2,132 none (run record *Release 1.2*, section Record run).
