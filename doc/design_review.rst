Design review
=============

The plan of VDEC was reviewed twice, by reviewers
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
