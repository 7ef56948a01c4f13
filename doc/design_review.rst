Design review
=============

The plan of VDEC was reviewed twice, the DPCM store added after release
1.0 twice more, and the hold-buffer recovery of release 1.2 twice, by reviewers
who had no part in it and worked concrete cases through it. Each row below is
a case that broke the plan, how the design answers it, and the test or run
that shows it. Severity is the effect on a product that ships with the fault.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A DPCM block under a transform block reads the upper block's bottom row
       from the tile buffer before the inverse DCT has written it, and its
       writes meet the inverse DCT's on the single-port macro.
     - serious
     - DPCM rows leave staging when their slot reaches the tile-write stage,
       so the tile buffer has one writer stream in block order. Row 0 of the
       lower blocks reads a 16-sample register of the upper blocks' bottom
       rows. The back end never reads a tile buffer.
     - bench run ``dpcm`` (every pattern of DPCM and transform blocks in a
       component, compared with the model)
   * - R2
     - A toggle handshake between the AHB and core domains hangs or repeats
       an access when one domain is reset alone.
     - serious
     - Four-phase handshake, idle on both sides at reset; each reset
       synchronized into the other domain; ERROR while the core is in reset;
       holding registers without reset; minimum reset length of 40 ns.
     - bench runs ``reset_handshake`` (each reset at points of every cycle
       of an access), ``reset_core``, ``reset_ahb`` and ``reset_random``
   * - R3
     - The lane-count rule picks three lanes, which cannot reach the rate on
       dense content; five lanes starve the pool.
     - serious
     - Four lanes; the count is taken nearest 50,000 cells among the counts
       that meet the throughput goal on the densest content.
     - sizing record in runs/ (synthesis at 3, 4 and 5 lanes); bench run
       ``workload`` against the goal of 3,980
   * - R4
     - A core reset in mid-slice, with the stream source not reset, makes
       the next beat read as a header and outputs garbage macroblocks.
     - serious
     - ``s_axis_tready`` and ``pix_valid`` are low in reset; a start-of-slice
       bit in TUSER; after reset beats are dropped up to one with that bit,
       and the drop is flagged.
     - bench run ``reset_core`` (core reset in mid-slice, next slices
       decoded exactly)
   * - R5
     - Geometry held on ``ahb_clk`` and read by the header check on ``clk``
       can be seen half-changed.
     - serious
     - Every register lives in the core domain behind the handshake;
       geometry is checked per header; matrix and geometry writes while
       enabled or busy get ERROR and change nothing.
     - sign-off crossings check; bench run ``ahb``
   * - R6
     - A macroblock with DPCM blocks fills its lane's staging and the back
       end then runs at that lane's rate.
     - serious
     - None in the design: storage for DPCM lookahead would cost about
       27,000 cells. The specification states the rate for DPCM content.
     - bench run ``dpcm`` prints ``dpcm_samples_per_kcycle`` against the
       specification's floor
   * - R7
     - A slice that must land whole before decoding idles its lane for up to
       256 cycles, so four lanes cannot reach the rate.
     - serious
     - The slice buffer is a ring; the bit reader has priority and the next
       slice lands behind the read position.
     - bench run ``workload`` with slices up to 256 beats
   * - R8
     - At 50% utilization a 4:1 core can be lower than the 84 um slice
       buffers.
     - serious at three lanes, minor at four
     - The core height is checked at each synthesis; below 90 um the slice
       buffers lie turned along the long edges.
     - floorplan check in CI (macro fit and orientation)
   * - R9
     - The cell limit of 100,000 allows a netlist far above the planned
       50,000; the first throughput goal lay under the stated rate.
     - serious for cells, minor for the goal
     - The goal is 3,980 on the 64-code workload. The cell count is held to
       the plan by the lane rule and recorded at every synthesis.
     - runs/ table of cells per synthesis; sign-off size check
   * - R10
     - Wide halos cannot hold the hold buffers that the SRAM inputs need,
       and buses can cross the macros only on M6.
     - minor
     - 2 um halos, with the rows beside each pin edge kept for hold buffers;
       buses cross the macros on M6.
     - floorplan check (keep-outs, pin sides); congestion at global route

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Short slices leave a lane without a slice while a long slice waits
       to land behind another lane's ring; a strict round robin waits for the
       empty lane and the block hangs.
     - serious
     - The scheduler skips any lane that holds no accepted slice. The order
       between slices is free and the pixel beats carry full tags.
     - bench run ``slices``, case ``short_slices``; bench run ``lanes``
   * - S2
     - A damaged or over-long slice stalls every lane, or its lane reads on
       into the next slice.
     - serious
     - Each slice's end is kept in the ring. On a code error, exhausted bits
       or a truncated slice the lane completes the announced blocks with
       zeros, flags the error and resumes at the next slice.
     - bench runs ``errors`` and ``lanes`` (code errors in every lane)
   * - S3
     - DPCM content runs at about a third of the required rate.
     - serious
     - As R6, no fix: the requirements route DPCM blocks around the
       coefficient buffers. A lookahead in the slice buffers was designed,
       reviewed (seven faults, fixed in its text), built and measured, and
       not adopted: it reached full rate only for DPCM slices up to 136 beats
       and would fill the frozen core to 55%. The rate is stated and
       measured, and the miss stands in the open items; the run record "DPCM
       lookahead" gives the attempt and its review.
     - bench run ``dpcm`` (971 samples per 1,000 cycles)
   * - S4
     - Macroblocks of two frames interleave at the pixel port with nothing to
       tell them apart.
     - serious
     - The slice header carries a 4-bit frame number, output on
       ``pix_frame`` with every beat.
     - bench run ``slices``, case ``frames``
   * - S5
     - Matrix writes after the enable is cleared change slices still in
       flight.
     - serious
     - Matrix and geometry writes are refused while the enable is set or
       ``STATUS.busy`` is 1 (any accepted macroblock not yet delivered).
     - bench run ``ahb``
   * - S6
     - Resets asserted asynchronously reach the D inputs of running
       flip-flops inside their setup window.
     - serious
     - Assertion and release are both synchronized by two plain flip-flops
       in each domain; the minimum reset length includes them.
     - bench reset runs; four-state reset check; sign-off crossings check
       of the reset scheme

DPCM store
----------

The store of decoded DPCM residuals was first reviewed as a plan against its
budgets (rows B1 to B4), and then as written in the specification, before its
RTL, by a reviewer given only the requirements and the specification, who
worked full-rate, mixed, full-store, reset, error and back-pressure cases
through it (rows DS1 to DS9).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The store's area left out its read multiplexer, so the planned die
       bound fitted only the smallest store with almost no control.
     - serious
     - Store sized with its multiplexer, clock gates and control
       (specification, DPCM store); die bound 68,000 um2; store written with
       clock gates.
     - synthesis of the store; outline derived at 50% from the synthesized
       netlist (specification, Floorplan)
   * - B2
     - The ``dpcm`` run timed 8 slices of 104 to 107 beats, which a design
       that fails on long slices passes, and 8 slices of 256 beats fail even
       a perfect store on the start-up loss.
     - serious
     - The ``dpcm_heavy`` case is 48 all-DPCM slices of 250 to 256 beats;
       mixed content and other slice lengths are timed by ``make dpcm-rate``
       with the same floor.
     - bench run ``dpcm`` and ``make dpcm-rate``, both seen to fail on the
       release 1.0 RTL
   * - B3
     - The cell ceiling of 150,000 passes a store built with enable
       multiplexers.
     - minor
     - Kept at twice release 1.0's size as the rule for ceilings; the die
       bound catches such a store first, and the store is written with clock
       gates.
     - cell count at every synthesis
   * - B4
     - The change overstated release 1.0 and gave one of the first DPCM
       attempt's three reasons.
     - minor
     - Release 1.0's status and all three reasons stated.
     - --
   * - DS1
     - The store adds about 8,300 um2 of standard cells, so the released core
       would be at 70% and the cell count far above the planned 50,000.
     - serious
     - The outline is derived again at 50% from the synthesized netlist
       within the die bound, and the cell count is held to the ceiling.
     - floorplan check in CI; cell count against the ceiling at sign-off
   * - DS2
     - An inverter between every two shift stages (QN-only flip-flops) costs
       21,632 cells that the store does not need.
     - minor
     - Odd stages hold their word inverted, so the flip-flops chain directly.
     - unit bench of the store (16 random words in and out of every entry);
       cell count after synthesis
   * - DS3
     - Residuals stay in the store for hundreds of cycles, against the rule
       that a DPCM row reaches the tile buffer within 8 cycles of leaving its
       lane.
     - serious
     - The rule protects the next row's prediction, which reads rebuilt
       samples. Those exist only in the DPCM rebuild, which keeps the row
       above in its own register and writes each row to the tile buffer 2
       cycles after its residuals arrive. The store holds residuals, which
       nothing reads back.
     - back-end unit bench: each rebuilt row written within 8 cycles of its
       residual word's arrival
   * - DS4
     - A DPCM head issued from staging stays there until its residuals are
       read 56 cycles later, and if an entry frees meanwhile the copy
       sequencer copies it too, so the block is issued twice.
     - serious
     - A head issued from staging stays claimed until its last read, so the
       copy sequencer skips it. Measurement then showed that such heads, one
       a round, stalled their lane for 40 cycles each, so a DPCM head issued
       from staging now passes through a free store entry and leaves staging
       after 16 reads; it is read from staging at the offset only with the
       store full.
     - pool unit bench: pass-throughs, refused pass-throughs and, with 3
       entries, reads from staging at the offset, no marker made while a head
       is claimed; bench run ``random_a`` (pass-throughs under long stalls,
       compared with the model)
   * - DS5
     - What the scheduler does with a head whose copy is under way was not
       stated: issued from staging and from its marker, it would go twice.
     - minor
     - The head is claimed from the copy decision and joins the list when the
       copy starts.
     - pool unit bench: issue decided in every cycle of a copy
   * - DS6
     - At 26 entries the store holds all-DPCM content only near the minimum
       lookahead, since the reserve at a turn's start is 3, not 1.
     - serious
     - The entry count is a parameter, measured from 20 to 32 entries. The
       rate is not monotonic in it (28 entries failed 104-beat slices), and
       32 entries, one for each pool slot, meet the goal on every case
       measured.
     - bench run ``dpcm``, ``make dpcm-rate``; run record of the store
   * - DS7
     - If the oldest waiting head gets no room, a strict oldest-first copy
       idles and holds up heads that have room.
     - minor
     - The copy takes the oldest head that has room.
     - pool unit bench: no copy slot idle while a head with room waits;
       ``make dpcm-rate`` mixed rows
   * - DS8
     - A marker's tags were not specified, though a macroblock's first block
       can be a DPCM block.
     - minor
     - A marker is a pool slot like any other, with the block index and, for
       block 0, the macroblock's tags.
     - bench run ``dpcm`` (macroblocks that open with DPCM blocks, tags and
       row-0 prediction compared with the model)
   * - DS9
     - The cost table left out the clock tree below the store's gates and the
       hold buffers of its stage-to-stage paths.
     - minor
     - Added; the hold buffers are marked as unknown until the layout.
     - synthesis and layout cell counts in the store's run record

Hold-buffer recovery
--------------------

Release 1.2 removes the hold buffers of release 1.1.1's store. Its plan was
reviewed before the change against its targets, and the specification of
the change afterwards by a reviewer with no part in it, who worked the cases
below through the specification, the store's RTL and the trial databases.
Rows C1 to C5 are the plan review's, rows H1 to H16 the specification
review's. A severity of none marks a case worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Addressed rows (16 words an entry in one row, read through a word
       multiplexer) cannot meet the release's targets even with no hold buffer:
       132,500 to 137,500 instances against 125,000, and 27,100 to 27,300 um2
       against 27,000.
     - serious
     - Addressed rows set aside. The fix keeps the shift organization and
       changes the gates.
     - the instance count and cell area of the candidate run and of the
       release 1.2 record run (``e6c063f``) against the targets
   * - C2
     - A gate for a residual (208 registers), an entry (832) or a row needs a
       buffer level or a tree under every store gate, about 33 ps, where the
       tree had 22.6 ps of insertion and 13.2 ps of skew to spare.
     - serious
     - One gate for each bit's 16 stages (1,664 gates), which drives them
       directly. The tree's own check at SS is a pass condition.
     - ``make check-clock-tree`` on the trials, in the candidate run and in
       the release 1.2 record run
   * - C3
     - Row pointers of addressed rows have no reset and no word index in the
       store's interface: unknown after power-up, a block rotated after a reset
       in mid-read, a counter moved by a cancelled pass-through's stray words.
     - serious (addressed rows only)
     - A further reason to set addressed rows aside. The store's interface
       stays.
     - pool unit bench ``reset_store`` and ``dpcm_mix`` (refused issues) on the
       new RTL
   * - C4
     - The cause double-counted: 24,960 stage-to-stage paths and 26,624 scan
       links against 52,967 buffers, so up to half may sit on scan links that a
       gate change alone leaves.
     - serious
     - Buffers counted by place, pin and mode before the choice. A third were
       outside the store, on scan links, and the chains are now ordered by the
       clock tree's leaves.
     - ``make hold-paths`` and ``make hold-buffers``; run record of the hold
       buffers
   * - C5
     - A count after the clock tree's repair is a lower bound: the flow repairs
       hold again at global route and in the ECO rounds.
     - serious
     - Trials counted at global route, and the release on its final database.
       Trial D's 2,087 at global route became 5,059 after the ECO rounds, which
       led to keeping each gate's flops together in the chain order.
     - ``make hold-buffers`` on ``4_1_global.odb`` (trials) and ``5_final.odb``
       (release)

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Hold at FF in ``func`` and ``shift`` with ``scan_en`` timed: stage links
       behind one gate, links between bits and leaves, chain ends, and
       ``scan_en`` to 48,676 flip-flops and 2,176 gates.
     - none
     - Stage links read +21.3 ps and store scan links +11.9 ps after routing in
       trial D, which the final stage repairs. ``scan_en`` hold is +154.8 ps or
       more. The ``scan_en`` net is a repair-built chain of up to 28 stages
       with about 5.4 ns to spare at 100 MHz.
     - ``make hold-paths``, ``make hold-buffers``, sign-off timing of the
       candidate run (``ef45e28``) and of the release 1.2 record run
       (``e6c063f``)
   * - H2
     - Gate enable setup at SS, with one entry's enable driving 52 gates spread
       over 140 x 64 um, and the gates' test enable in ``shift``.
     - none
     - +281.2 ps of enable setup, the worst of the block, and +5,482 ps on the
       test enable.
     - sign-off timing (clock-gating checks)
   * - H3
     - A gate's 16 registers against the register tree, and paths between store
       and ungated registers.
     - none
     - Gate delay 17 to 20 ps at FF, slew under 18 ps at the gate output. Tree
       at SS within 450/60/60 ps. Store to ungated paths +55 ps or more of
       hold.
     - ``make check-clock-tree``, ``make eco-clock-check``
   * - H4
     - A full store.
     - none
     - Unchanged fallback through staging. The room flags are registered a
       cycle early, which can only be pessimistic.
     - pool unit bench ``fallback`` (3 entries), bench run ``dpcm``
   * - H5
     - A core reset in mid-block, the residual registers having no reset.
     - none
     - The enables and pipelines reset, so every gate closes. An entry is read
       only after 16 writes.
     - pool unit bench ``reset_store``, bench run ``reset_core``, ``make reset-
       xcheck``
   * - H6
     - A cancelled pass-through whose stray words land in a freed entry.
     - minor
     - Holds with one cycle to spare: the last stray word lands 3 cycles after
       the entry is freed, the earliest new owner's first word 5 cycles after.
       The condition is now stated in the specification, and the pool unit
       bench checks it.
     - pool unit bench ``stray`` check, a monitor on every test of the bench,
       run in full by ``make unit`` in the release 1.2 record run and failed
       once by its fault ``stray``
   * - H7
     - The kit-update ECO on the new database: banned cells next to RVT flip-
       flops, which no repair may swap back, and the restitched chains.
     - none
     - 46 banned instances in trial D, none in the store, the worst path
       through one at +25.1 ps. The ECO locks flip-flops and scan buffers, and
       its scan flush traces the chains from the netlist.
     - ``make eco eco-check eco-equiv eco-clock-check eco-signoff`` in the
       candidate run (``ef45e28``) and in the release 1.2 record run
       (``e6c063f``: 46 banned instances replaced)
   * - H8
     - The store's unit bench still expected 64 gates an entry and failed on
       every access of the new RTL.
     - serious
     - The bench was brought to 52 gates an entry and extended by an engineer
       other than the RTL's author.
     - ``make unit`` (store bench and its faults)
   * - H9
     - The RVT hold time was said to be 3 ps shorter, true on ``D`` but not on
       ``SI``, and the setup cost at SS was not stated.
     - minor
     - Stated: about the same on ``SI``, and up to about 35 ps of setup at SS,
       which the 60 ps rule leaves room for.
     - specification, sections DPCM store and Clocks and modes
   * - H10
     - "The store's flip-flops are RVT" is not a rule of the flow, which swaps
       by slack.
     - minor
     - The text gives the rule by slack, more than 60 ps as the flow reads it.
     - specification, section Clocks and modes
   * - H11
     - Gates were said to drive their stages with no buffer, but the tree
       buffers a gate whose flops lie far apart (5 of 1,664 in trial D).
     - minor
     - Stated.
     - ``flow/cts.tcl`` log line of buffered gates
   * - H12
     - The cost table priced the gates as ``ICGx1``, though the tree stage
       sizes them to ``ICGx5``.
     - minor
     - Priced as ``ICGx5`` (534 um2).
     - specification, section DPCM store
   * - H13
     - The timing exceptions' endpoint counts were still those of 2,560 gates.
     - minor
     - Taken again from the release 1.2 record run (commit ``e6c063f``).
     - ``make exception-endpoints`` against the sign-off report
   * - H14
     - The release's figures came from trial D at global route, before the
       final stage.
     - minor
     - The specification takes them from the final database of the release
       1.2 record run (commit ``e6c063f``).
     - ``make hold-buffers``, ``make signoff``
   * - H15
     - The chains' order after the tree costs setup before repair and wire, the
       layout's checks see the chains only as stitched after placement, and a
       shift register's flop can be moved to a chain's end by the synchronizer
       rule.
     - minor
     - Cost and checks stated in the specification. No store flop sits at a
       chain's end today, and a moved one would cost a hold buffer, not
       function.
     - ``make dft-check-final`` (scan flush of the routed netlist)
   * - H16
     - The SLVT share was measured only before the flavour swap and the
       repairs.
     - none
     - 3.05% in trial D against 35%. Now also measured on the routed netlist.
     - ``make slvt-final`` in ``make signoff``
