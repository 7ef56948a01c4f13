VDEC verification
=================

The top-level testbench ``vdec_tb`` (``tb/vdec_tb.sv``) holds one instance of
``vdec`` and drives it only through its ports. It is written from the *VDEC
specification* and the *VDEC interface*, not from the RTL. The expected pixels
and register values come from the test cases that the reference model writes
into ``tests/cases`` (see *VDEC reference model*). The SRAM macros and the
clock gate cell are simulated from the behavioural models in ``tb/models``.

The extended testbench ``vdec_tb_more`` is the top-level testbench with the
changes of ``tb/more/vdec_tb_more.patch``: the ``enable_clear`` test (see
`Enable run`_) and the ``+valid_percent`` option of the stream master. Make
generates its source ``build/bench/more/vdec_tb_more.sv`` (target
``bench-more-source``) and stops if a hunk of the patch does not apply
exactly; the source is not committed. The sign-off command runs it as an
extra bench: its run counts for coverage and mutants, but not in the bench
and gate-level checks, nor at a release.

Every run starts from the state that the simulator gives the flip-flops and
memories, applies both resets together for their minimum length of 40 ns
(two runs hold one of them longer, see `Reset runs`_), programs the
weight matrices, ``GEOMETRY`` and ``CTRL`` over AHB, streams a case and checks
every output beat. A run passes when its last line is ``BENCH PASS``. Each
failure prints a line that starts with ``BENCH FAIL`` and names the beat or
register that differs. The run stops after 20 failures.

Running the bench
-----------------

The sign-off command builds the bench in Verilator and runs the list of runs
kept in ``design.json``:

::

   signoff run signoff/vdec.toml --only design,bench

Coverage and mutants also run the extended bench, whose source must be
generated first (``make bench-more-source``).

To run one case by hand, build once and start the binary from the repository
root, because the case files are read by relative path:

::

   verilator --binary --timing -Wno-fatal -Irtl <files of design.json> \
       tb/models/*.sv tb/vdec_tb.sv --top-module vdec_tb -Mdir build/bench -o vdec_tb
   build/bench/vdec_tb +test=random +case=random_a +seed=11

The build takes about 70 s on four cores. ``+period_ns`` sets the ``clk``
period (1.176 ns by default), ``+seed`` reseeds the bench's own random
generators and ``+timeout_us`` moves the watchdog from its default of 1,500 us
of simulated time.

Bench structure
---------------

``clk`` runs at ``+period_ns``. ``ahb_clk`` runs at 2.5 ns and starts 0.371 ns
late, so that its edges never line up with those of ``clk``. The bench drives
every input 10 ps after a falling edge and samples every output 20 ps after it.
Inputs are therefore stable at the rising edge, and the result does not depend
on the order in which the simulator runs the processes of one time step.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

.. table:: Bench components

   ================== ==========================================================================
   component          function
   ================== ==========================================================================
   stream master      offers the beats of ``stream.hex`` in order under AXI4-Stream rules, with
                      optional gaps (1 to 4 cycles on 15% of beats, 100 to 1,000 cycles on 0.2%)
   pixel sink         drives ``pix_ready`` high, random (70% high), or random with stalls of
                      200 to 2,000 cycles starting on one cycle in 6,000
   AHB-Lite master    single and pipelined NONSEQ transfers of 32 bits, with ``hready`` taken
                      from ``hreadyout``; IDLE, BUSY and unselected transfers for the protocol
                      checks; random ``hwdata`` outside write data phases, inverted ``hwdata``
                      once it sees ``ahb_rst_n`` asserted
   pixel checker      matches each macroblock by its tags and checks all of its beats
   protocol checkers  AXI4-Stream rules on the pixel port, AHB-Lite response rules, quiet ports
                      while the core is in reset
   watchdogs          no stream beat, pixel beat or AHB response for 40,000 cycles, an AHB
                      transfer waiting over 200 cycles, or the run's time limit
   ================== ==========================================================================

Checks in every run
-------------------

The pixel checker takes a macroblock at its ``pix_first`` beat and finds the
oldest expected macroblock of ``expect.hex`` with the same frame, ``mb_y`` and
``mb_x``. It then compares each of the 192 beats with the expected beat of the
same index. Because the order between slices is free, no other order is
assumed. Where every slice of a case is decoded whole, the checker also knows
which slice each macroblock belongs to and requires the macroblocks of one
slice to leave in order.

.. table:: Checks

   ========================= ===================================================================
   check                     fails when
   ========================= ===================================================================
   pixel data                a beat differs from the expected beat of the same tags and index
   beat marks                ``pix_first`` is not exactly on beat 0, or ``pix_last`` not exactly
                             on beat 191
   tags                      the tags change inside a macroblock
   accounting                a macroblock arrives that is not expected or arrives twice, or an
                             expected one is missing at the end
   order in a slice          a macroblock leaves before an earlier one of its slice
   pixel handshake           ``pix_valid`` falls, or the beat, tags or marks change, before the
                             beat is taken
   quiet in core reset       ``s_axis_tready`` or ``pix_valid`` is 1 four or more cycles into a
                             core reset
   AHB responses             an ERROR is not exactly two cycles (``hresp`` 1 with ``hreadyout``
                             0, then both 1), or ``hreadyout`` is 0 or ``hresp`` 1 with no
                             transfer in its data phase
   unknown values            a control output is X after reset (four-state simulators only)
   registers at the end      ``ERR``, ``DROP_COUNT``, ``CODE_ERRORS``, ``SLICE_COUNT`` and
                             ``MB_COUNT`` differ from ``meta.hex``, or ``STATUS`` is not 0
   ========================= ===================================================================

The registers are read once ``STATUS.busy`` has fallen, and a further 500
cycles are allowed for extra beats to show.

Runs
----

The sign-off command runs each line below once, with ``+period_ns=1.176``
added. It notes when the runs take over 40 s of processor time in all,
because the gate-level simulation and the mutants repeat them many times.
Verilator simulates 15 to 25 us of this design per second. On the release
1.0 RTL the first twelve runs below simulate 884 us and took 39 s on an idle
machine and 47 to 53 s beside other jobs. The DPCM run is the longest there
(17 to 23 s), because that RTL decodes ``dpcm_heavy`` at a quarter of the
full rate. At the full rate the case takes about 87 us and the runs about
610 us, so the case keeps its 48 slices.
``+pressure=random`` replaces the long stalls on ``pix_ready`` and the long
gaps on ``s_axis_tvalid`` with random back-pressure and short gaps alone.

.. table:: Runs

   ========================================================= ================================ ====================================== =========
   plusargs                                                  cases                            traffic                                simulated
   ========================================================= ================================ ====================================== =========
   ``+test=workload``                                        workload                         no gaps, ``pix_ready`` 1               89 us 
   ``+test=random +case=random_a +seed=11``                  random_a                         all gaps, stalls                       86 us
   ``+test=random +case=random_b +seed=12 +pressure=random`` random_b                         short gaps, random ready               74 us
   ``+test=dpcm``                                            dpcm_patterns, dpcm_heavy        short gaps and random ready, then none 390 us
   ``+test=errors``                                          errors                           short gaps                             26 us
   ``+test=slices``                                          short_slices, frames             none, then short gaps                  48 us
   ``+test=lanes``                                           lanes                            see `Lane run`_                        33 us
   ``+test=ahb``                                             built in the bench, short_slices see `Register run`_                    24 us
   ``+test=reset_core +seed=3``                              frames                           short gaps, stalls                     23 us
   ``+test=reset_ahb +seed=4``                               frames                           short gaps, random ready               40 us
   ``+test=reset_handshake``                                 none                             AHB only                               25 us
   ``+test=reset_random +seed=5``                            random_b                         short gaps, stalls                     35 us
   ========================================================= ================================ ====================================== =========

The extended bench has one run, ``+test=enable_clear +case=random_a
+seed=11``, on the slices of 3 to 12 beats of ``random_a`` (see `Enable
run`_), 50 us simulated.

Throughput
~~~~~~~~~~

The workload run prints ``FIGURE samples_per_kcycle N``: four samples for each
beat taken, per 1,000 ``clk`` cycles from the first beat to the last, both
included. The goal of 3,980 is judged by the sign-off command from this line,
and the run does not fail on it. The same run gives the switching activity for
the power analysis.

The DPCM run decodes ``dpcm_heavy`` with no gaps and ``pix_ready`` high after
``dpcm_patterns`` and prints ``FIGURE dpcm_samples_per_kcycle N`` in the same
way. ``dpcm_heavy`` is the longest legal all-DPCM content: 48 slices of eight
macroblocks, every block a DPCM block and every slice 256 beats long, with its
payload ending in the last beat. The stream input deals the slices to the
lanes in turn, so each lane decodes 12 of them. The run loses about 192 cycles
once, while the first macroblock turn fills. That is 0.26% of the 73,728
cycles that the case takes at the full rate, within the goal's allowance of
0.5%, which 25 slices would only just meet. The run fails when the figure is
under the bench's floor of 900, and the sign-off command judges the goal of
3,980 from the same line.

.. table:: Figures measured on the release 1.0 RTL by the runs ``+test=workload`` and ``+test=dpcm``

   ============================== ======= ================================
   figure                         value   bar
   ============================== ======= ================================
   samples_per_kcycle             3,990   3,980
   dpcm_samples_per_kcycle        961     3,980 (the bench's own floor 900)
   ============================== ======= ================================

DPCM rate script
~~~~~~~~~~~~~~~~

``make dpcm-rate`` times twelve more cases against the same goal of 3,980
samples per 1,000 cycles. It builds the extended bench's binary, writes each case into
its own folder under ``build/dpcm_rate`` as the case ``workload``, and runs
the binary there with ``+test=workload``, which times its case with
``pix_ready`` high. Every case has 48 slices of eight macroblocks. In the
first five cases the input has no gaps, transform blocks carry 64 coded
coefficients, and 0.2% of the residuals are random values up to 4095. The
other seven draw low levels (residuals of -3 to 3, levels of 1 to 3): three
drawings with a quarter of the blocks DPCM and no gaps, and four with 48 coded
coefficients a block and ``s_axis_tvalid`` high at random in 50% or 40% of the
cycles (``+valid_percent``), timed from macroblock 64 to 320 because such a
stream fills the lanes slowly.

.. table:: Cases of the DPCM rate script

   ==================================================================== =================== ==================== =====================
   content                                                              slice length, beats ``s_axis_tvalid``    timed span
   ==================================================================== =================== ==================== =====================
   every fourth block DPCM                                              179 to 193          always               whole run
   every second block DPCM                                              256                 always               whole run
   all DPCM                                                             136                 always               whole run
   all DPCM                                                             192                 always               whole run
   all DPCM                                                             256                 always               whole run
   a quarter of blocks DPCM at random, residuals -3 to 3, levels 1 to 3 224 to 242          always               whole run
   no DPCM, 48 coded coefficients a block, levels 1 to 3                186 to 188          50% or 40% of cycles macroblocks 64 to 320
   ==================================================================== =================== ==================== =====================

Four cases run at a time. The script prints one line for each case as it
ends and then ``dpcm_rate: PASS`` or ``dpcm_rate: FAIL``. A case fails when
its figure is under 3,980, when its run does not pass, or when it prints no
figure. ``make signoff`` runs the script after its other own checks. The
figures on the release 1.0 RTL are in the run record *DPCM store*.

Register run
~~~~~~~~~~~~

The ``ahb`` run checks the interface's register map as you see it from the
bus:

- the reset value of every register and of all 32 matrix words;
- IDLE and BUSY transfers with a zero-wait OKAY, and a NONSEQ write with
  ``hsel`` 0 that changes nothing;
- writes and reads of ``CTRL``, ``GEOMETRY`` and every matrix word, with unused
  bits reading 0, and four pipelined transfers whose address phases overlap the
  previous data phase;
- writes to every read-only register, answered OKAY with no change;
- ERROR for unmapped and unaligned addresses and for every ``hsize`` but 2,
  with no change;
- ERROR with no change for geometry and matrix writes while ``CTRL.enable`` is
  1, and while ``STATUS.busy`` is 1 with enable cleared;
- all five ``ERR`` flags, raised by slices that the bench builds (a beat
  without sos, a qscale of 0, the reserved bit, a slice outside the geometry
  at each edge, and a 300-beat slice whose zero payload is a code error), with
  ``DROP_COUNT`` 4, ``CODE_ERRORS`` 1 and one macroblock of samples 2048, then
  cleared one group at a time by write-1-to-clear;
- ``CTRL.enable`` cleared in mid-slice: the slice is taken to its end and the
  stream then holds at the next slice start for 2,000 cycles;
- ``short_slices`` decoded with random back-pressure while about 200 refused
  geometry and matrix writes hit the bus, followed by a read-back of the
  matrices and the geometry.

Enable run
~~~~~~~~~~

The ``enable_clear`` run of the extended bench clears ``CTRL.enable`` while a
slice start reaches the stream port. It loads the case's matrices and a geometry of 256 x 256
macroblocks, sets enable and holds the stream at the first beat of a slice of
3 to 12 beats, taking the four such slices of ``random_a`` in turn. The bench
then writes 0 to ``CTRL`` and offers the slice with no gaps, its first beat
from 0 to 14 ``clk`` cycles after the write's address phase (cycle A), twice
at each offset. ``pix_ready`` stays at 1.

When the port takes the header, the slice must be taken to its TLAST beat and
leave the pixel port whole within 20,000 cycles with enable still 0, and its
pixels must match the reference. Every ``STATUS`` read that starts after the
header was taken and ends before the slice's last macroblock has left must
read busy 1, and ``SLICE_COUNT`` must count the slice once it has left. When
busy reads 0, the bench does what software does before a new sequence: it
loads other matrices, which must be answered OKAY, and sets enable again. A
slice that comes out only then is decoded with the wrong matrices and fails.
When the port does not take the header, the slice waits at its start and is
decoded once enable is set again. The counters at the end must count every
slice. Pixel mismatches in this run are reported once for each macroblock,
with the number of beats that differ.

Lane run
~~~~~~~~

The ``lanes`` run streams the ``lanes`` case with no gaps and ``pix_ready``
high, except that a slice whose frame number differs from the previous
slice's is held at its first beat until every earlier macroblock has left
the pixel port. The case is built in three groups:

- four frames of one 3-macroblock slice each, so that every lane in turn is
  the only one that holds a slice, and the scheduler must come back to the
  same lane for its next macroblock;
- two frames that give every lane a long slice of 16 beats and 96 blocks,
  then a filler slice and then a slice of 2^b + 1 beats whose end, counted in
  beats landed in that lane since reset, has bit b set (b = 4 in every lane
  in the first frame, b = 3, 5, 2 and 6 in lanes 0 to 3 in the second). The
  last slice has landed whole before the slice ahead of it starts, so the
  lane reads its first two words from a complete slice;
- eight 2-macroblock slices, two in each lane, with a code error of each kind
  away from the last block (DC prefix, first and later residual prefix,
  position past 63, position 63 without ``last``, a slice cut inside its
  payload) and one in the last block, then a good slice in every lane.

Reset runs
~~~~~~~~~~

Every reset in these runs is held for exactly 40 ns, the specification's
minimum. The bench takes the bus while a reset is asserted and starts an
access in the first ``ahb_clk`` cycle after it ends. After an AHB reset alone
that access must be an OKAY read of ``ID``. After a core reset it may end with
ERROR, because the AHB side can still see the core in reset, and the bench
then reprograms the matrices, ``GEOMETRY`` and ``CTRL``, repeating each write
until it gets OKAY.

When the core is reset in the middle of traffic, the bench drops every
macroblock of a slice whose first beat was taken before the reset ended, so a
macroblock cut on the pixel port is not counted. Every slice that starts after
the reset must then decode exactly. ``ERR.resync`` must be set when the reset
ended inside a slice and clear when it ended at a slice start, and the final
counters must count only what followed the last core reset.

.. table:: Reset runs

   ================= =========================================================================
   run               what it does
   ================= =========================================================================
   reset_core        a core reset with the stream held in mid-slice and a macroblock half out
                     of the pixel port, then a second one with the stream held at a slice start
   reset_ahb         six AHB resets at random times into traffic, with a background loop of
                     register reads and refused writes; decoding goes on and the final
                     registers match ``meta.hex``
   reset_handshake   an AHB reset of 40 ns from the random start state while the core is held
                     in reset for 80 ns, then a write cut by an AHB reset, a core reset and both
                     together, at five points of every ``ahb_clk`` cycle of its handshake and two
                     beyond, with ``hwdata`` inverted from the first falling edge of ``ahb_clk``
                     after an AHB reset asserts; the write must end with
                     OKAY or ERROR (or be cut off by the AHB reset), never hang, and leave the
                     old or the new value whole (the reset value or the new value after a core
                     reset) with no late change; four accesses during a 100 ns core reset must
                     each end with ERROR within 4 cycles of their address phase
   reset_random      a core reset of 40 ns from the random start state while the AHB side is
                     held in reset for 80 ns, then six resets (core, AHB and both together,
                     twice each) at random times into traffic with the background register
                     loop
   ================= =========================================================================

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command measures the runs above, and the extended bench's run,
on the RTL. The one line and branch left uncovered is the default arm of the
AHB slave's state machine, which no input reaches. The figures below are
those of the frozen database's sign-off in the record run of release 1.2.2
(run record *Release 1.2.2*); ``make signoff-quick`` on the same RTL gave the
same. The top-level bench alone, which is what binds at a release, gives the
same coverage and 28 of 30 and 18 of 20 mutants.

.. table:: Sign-off results on the RTL

   ============================== ============== ==========
   check                          result         bar
   ============================== ============== ==========
   line coverage                  99.7%          90%
   branch coverage                99.7%          90%
   mutants caught, all modules    28 of 30       26 of 30
   mutants caught, control logic  18 of 20       14 of 20
   ============================== ============== ==========

Four mutants of the sign-off draw are caught by the targeted runs below; the
run named is the one that the sign-off command's mutant report gives for
each, in the frozen database's sign-off of the release 1.2.2 record run.

.. table:: Mutants caught by targeted stimulus

   ==================================================== ==================== ===========================================
   mutant (number in the draw)                          run that catches it  how it shows at the ports
   ==================================================== ==================== ===========================================
   AHB slave takes ``hwdata`` in its wait state as well reset_handshake      an AHB reset during a write, with the
   (5)                                                                       master's ``hwdata`` changed, leaves a
                                                                             value that is neither the old nor the new
   scheduler finds no lane when only the served lane    lanes                the lane alone never gets its second
   (lane 1) holds a slice (104)                                              macroblock, and the run stops for lack of
                                                                             progress
   lane 3 ring limit with bit 4 of a slice end lost     lanes                a 17-beat slice that ends at a position
   (19)                                                                      with bit 4 set never starts
   lane 2 code loop enters an unused state after a      lanes                the lane stops after a code error that is
   code error (91)                                                           not in the last block of its slice
   ==================================================== ==================== ===========================================

Four survivors remain. Two are caught by unit benches, which the sign-off
command does not run:

- ``job_lane`` bit 0 stuck at 0 in the pool (``vdec_coef_pool``), which
  gives a DPCM block read from staging the wrong lane's store entry. With 32
  entries the store is practically never full in the top-level runs, so that
  path is not taken there. The pool bench's fallback test, with 3 entries,
  catches it.
- ``push`` inverted in the write of ``skid_start`` in the stream input, so
  that a beat's slice-start flag is written in the cycles when the port takes
  no beat. A header taken in the cycle right after a TLAST beat then inherits
  the flag of the beat two places before it, and ``header_pending`` stays 0.
  At the ports ``STATUS.busy`` then reads 0 in one cycle where it should
  read 1, and only for a header right after a dropped slice while no accepted
  slice is in the block. The specification gives no cycle at which a register
  read samples ``STATUS``, so no port-level test can aim at that cycle. The
  stream input bench's ``header_pending`` check catches it.

The other two are in the scheduler and change no output in any state that the
block can reach from reset, so no test can catch them.

- ``turn_tag`` loaded when any block of the turn is accepted instead of only
  block 0. A block of a turn after block 0 is issued with ``turn_tag`` as its
  tag, and that tag comes back unchanged as ``commit_tag`` when the back end
  accepts the block. Issue decisions are 16 cycles apart and a block is
  accepted or cancelled within 5 cycles of its decision, so no other block is
  accepted in between and ``turn_tag`` cannot change. Every extra load
  therefore writes the value that the register already holds.
- ``turn_open`` taken as 1 in the issue condition. The scheduler counts a
  lane as eligible while it holds an accepted slice or any block, in staging
  or in the pool. ``turn_open`` is 0 only after reset, after a turn closes
  with no eligible lane, and after a turn is given up because its lane is no
  longer eligible, so in each case the turn's lane holds no block. While no
  turn is open the scheduler opens one in the cycle after any lane becomes
  eligible, and a lane becomes eligible when its slice's first beat lands,
  many cycles before its first block is decoded. The issue condition's other
  term, a block of the turn's lane in the pool or at its head, is therefore 0
  whenever ``turn_open`` is 0.

Both rest on invariants that span several cycles. The sign-off command's
proof did not settle either of them within its time limit, so both stay
listed as survivors. All four are survivor numbers 6, 30, 98 and 107 of the
sign-off command's draw.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Every check of the bench has failed at least once on a bad input, either on a
mutant of the sign-off run or on a copy of the bench, kept outside the
repository, whose own expectation is corrupted by a plusarg. The three checks
below are those that no ordinary mutant had reached.

.. table:: Failures shown on purpose

   ====================== ======================================= =================================================
   check                  bad input                               first failure line
   ====================== ======================================= =================================================
   order in a slice       copy of the bench expecting the second  ``macroblock frame 0 mb_y 0 mb_x 0 leaves out of
                          macroblock of each slice first,         order within slice 0``
                          ``+test=slices``
   tags                   copy of the bench inverting bit 0 of    ``tags change from frame 0 mb_y 0 mb_x 1 to frame
                          the tag taken at ``pix_first``,         0 mb_y 0 mb_x 0 at beat 1``
                          ``+test=slices``
   tags                   mutant inverting ``pix_frame[1]`` at    ``tags change from frame 12 mb_y 0 mb_x 0 to
                          the output register,                    frame 14 mb_y 0 mb_x 0 at beat 2``
                          ``+test=reset_core +seed=3``
   AHB hang watchdog      copy of the bench with a limit of 3     ``AHB access to 0x000 hangs with hreadyout 0``
                          wait cycles, ``+test=ahb``
   AHB hang watchdog      mutant inverting the core reset         ``AHB access to 0x440 hangs with hreadyout 0``
                          synchronizer's output,
                          ``+test=reset_handshake``
   ====================== ======================================= =================================================

The same copy with no ``+corrupt`` plusarg passes ``+test=slices``.

Unit benches
------------

Each bench in ``tb/unit`` drives one unit through its own ports from a model
of its neighbours: the lane and the stream input, the coefficient pool with
the scheduler and the DPCM store, the DPCM store alone, the back end from the
dequantizer to the pixel port, and the register file with the AHB slave. You
run them all with ``make unit``, which fails when any of them fails, or one
with its ``run.sh``. The pool, store and back-end benches also force a fault
for each of their checks (``+fault=NAME``) and fail unless that check reports
it. The store bench models each entry as a 16-word shift register that
returns the last 16 words written, and checks the store's 52 clock gates an
entry one by one. At the start each entry is written alone once, which must
open exactly 52 gates that open for no other entry, and every gate must then
pass the clock on each shift of its own entry and on no other cycle. Words
must survive 256 cycles or more without a shift, stale words left by a
refused pass-through or a cut copy must be shifted out by the next block,
and a one- to three-cycle pulse of ``scan_en`` must open every gate for
exactly one edge a cycle. The bench checks no contents while ``scan_en`` is
high, because the entries then hold scan data, and it cannot see which
flip-flops a gate drives: a gate that clocked another bit's stages of its
own entry would pass it. ``make check-store-gates`` checks that on the final
layout.

The stream input bench also clears ``enable`` in each cycle around the one
in which the port is offered a slice's first beat, for a good header, a
qscale of 0 and a slice outside the geometry. It does so from two cycles
before to four after with every lane ready, and from one before to 14 after
while the header waits behind a one-beat slice whose lane takes no beat until
cycle 12. A third group clears enable and then moves the geometry, in the same
cycle or up to six cycles later, so that the slice crosses the edge of the
width or the height. A header that the port takes must land in its lane or be
dropped through its TLAST beat by the rules of its header and the geometry of
the cycle in which it was taken. The rest of its slice must be taken within
40 cycles with enable 0, and the next slice's header must not be taken later
than the cycle after enable falls. In every phase, ``header_pending`` must be 1
from the second cycle after the edge that takes a good header until the cycle
after its accept event, so that ``STATUS.busy`` covers the header before the
register block counts its macroblocks.

The back-end bench also times the pixel port after back-pressure. A block is
offered in every slot that the back end takes, eight coded coefficients a
block, and 64 macroblocks leave the port. In ``resume_1``, ``resume_5``,
``resume_100`` and ``resume_2000`` ``pix_ready`` is low for that many cycles
after the sixth macroblock, and the 30 macroblocks after the stall must reach
3,980 samples per 1,000 cycles. In ``ready_99`` ``pix_ready`` is high in 99% of
the cycles at random, and the run must reach 3,920, against the 3,960 that
the port can take.

The pool bench's ``staged`` test lets one lane decode a block every 16 cycles,
so every head is issued from staging while the lane's next block finishes in
its other staging buffer. A slot of the served macroblock that passes without
a block while that block has been finished for 8 cycles or more fails it.

The pool bench follows every word that enters the store through either write
port. A DPCM head issued from staging must take a free entry at its issue,
write exactly its staging words into it in consecutive cycles, and leave
staging within 2 cycles of its 16th read. A pass that stops short must belong
to a block that the back end refused, and its entry must be free for the next
copy. No word of a refused pass may land in its entry after the next block's
first word (check ``stray``). A head read from staging at the offset is an error while three or more
entries were free in the 16 cycles before its acceptance, because a copy and a
pass can each hold an entry that no word has reached yet. In the fallback
test, where that path is taken only with the store full, every cycle of the
claim from the first one that sees a free entry must see one, and that first
cycle must come within one block slot.

The pool bench runs the DPCM offset at 41, 17 and 100. Below 17 a pass
through the store cannot finish its 16 writes before the first residual read,
so the RTL reads the entry early.

Where the stimulus is held back
-------------------------------

Payload beats of the cases carry random ``s_axis_tuser`` values, which the
specification says are ignored. After a core reset, however, the stream input
takes the next beat with ``tuser`` bit 0 set as a slice header, and a payload
beat of the slice cut by the reset can be such a beat. Its outcome is a stray
slice that no expected result can describe. In the reset runs the bench
therefore clears ``tuser`` bit 0 on every beat that does not start a slice.
Every other run sends the files unchanged.

What is not checked
-------------------

- Scan shift and the ``test_mode`` reset override. They belong to the scan
  shift simulation.
- The set-wins rule when an ``ERR`` write and a new flag meet in one cycle,
  and a counter read in the cycle that the counter moves, beyond reads never
  going back and never running ahead of the macroblocks seen.
- The exact ``DROP_COUNT`` and flags of the cases' error mixes, which are taken
  from ``meta.hex`` as the model computes them.
- The random tags of a slice that a core reset leaves to start on a payload
  beat, as described above.
- Throughput under back-pressure, and the latency of any path.
- A run of the RTL from a random start state. The assertions inside the RTL
  are disabled by the synchronized reset only, which is itself random for
  the first two cycles, so such a run can stop at the first clock edge
  (seen with ``+verilator+rand+reset+2``). Random starts are made on the
  netlists, which carry no assertions, in the sign-off gate simulation.
