DPCM lookahead
==============

This change was built, reviewed and measured after RTL freeze, and was not
adopted: the design stays as frozen (see Outcome at the end). Its commits are
kept in the history behind the merge commit that records the decision; the
design commit is ``beb8108`` and its last RTL commit ``08598a0``.

Before the change, a DPCM block waited in its lane's staging until the back
end reached it, and the all-DPCM bench run gave 971 samples per 1,000 cycles
against 4,000. The change keeps decoded DPCM blocks in chunks of the lane's
slice buffer and records each lane's block order in the pool (specification,
sections Slice buffer, DPCM lookahead and Rates). This record covers the
bench, rate, synthesis and placement runs of that change.

Lookahead starved by slice data
-------------------------------

The first version reserved only the DPCM spare chunk against the landing.
On ``dpcm_heavy`` each lane's two slices of about 104 beats landed at once
and took 26 of the 32 chunks, so the lanes waited for the spare chunk in
most cycles and met their turns with a few finished blocks::

   LANE2 19000 idle 0 spare 820 room 0 stage 0 data 0 go 180 held 2 free 4
   LANE3 19000 idle 0 spare 778 room 0 stage 0 data 0 go 222 held 6 free 0

(a probe of cycles per 1,000: waiting for the spare, held at the cap,
decoding). The review of the design found the same case from the text.
Slice data is now held to a number of chunks while the lane's current or
previous slice has DPCM blocks. A first limit of 15 chunks came from an
over-counted lookahead of 16 chunks. Counting held and read blocks together
bounds the lookahead at 13 chunks, so the limit became 18.

.. table:: All-DPCM rate against the limit on slice data (samples per 1,000 cycles)

   ================ ========= ======= ======= ======= ======= =======
   slice data limit bench     101-104 138-141 167-170 209-214 253-256
   ================ ========= ======= ======= ======= ======= =======
   none (31 chunks) 3,531     2,314   2,353   2,427   2,504   2,164
   15 chunks        4,000     4,000   3,635   3,065   2,135   1,815
   18 chunks (kept) 4,000     4,000   4,000   3,445   2,768   2,161
   20 chunks        4,000     4,000   4,000   3,806   3,160   2,467
   ================ ========= ======= ======= ======= ======= =======

The bench column is the ``dpcm`` run (slices of 104 to 107 beats). The other
columns, headed by slice length in beats, come from
``scripts/dpcm_slice_rate.py`` (kept only in the change's commits) run on bench builds of commit 92f23a3 with
``SLICE_CHUNKS_DPCM`` in the lane set by hand. A limit of 20 chunks gave
4,000 on these cases too, but it leaves the lookahead fewer chunks than the
13 that it can need, so full rate would then depend on the phase of the
turns. 18 chunks is the largest limit that the arithmetic supports.

Mixed content and long slices
-----------------------------

The limit on slice data also holds while a lane decodes transform blocks
between DPCM blocks. Slices of dense transform blocks with every fourth block
DPCM are 178 to 193 beats long, longer than the 136 beats that the limit
allows at full rate, and the change's ``make dpcm-rate`` gives 3,449 and 3,315 samples per
1,000 cycles on them. The bench binary from before the change gives about
1,000 on such content. Full rate for them would need a limit that follows the
lane's share of DPCM blocks, which was not tried.

Cell count
----------

Synthesis of the first working version gave 97,713 cells, 24,045 more than
before and within 2.3% of the ceiling of 100,000. Synthesis of the lane
alone showed where they went: the per-block tags of the lookahead queue cost
about 1,700 cells a lane, the chunk map about 900, and the rest went to enable
multiplexers of the new registers. The fixes: tags only for DPCM blocks
that open a macroblock (the scheduler takes the other blocks' tags from
block 0), no tags shown for a DPCM block at the front, a residual stream
start recorded once a 16-cycle slot in the pool instead of a 35-stage line,
and clock gates instead of enable multiplexers on the chunk map, the row
collector, the lookahead entries and the residual registers.

.. table:: Synthesis at the slow corner, ``make synth``

   ====================================== ============ ============ ============
   figure                                 76d2dd0      9002c26      36762f3
   ====================================== ============ ============ ============
   cells                                  73,676       97,713       86,616
   registers                              21,679       27,324       25,557
   area, Liberty (um2)                    20,113.5     23,489.8     22,125.9
   standard cells by LEF size (um2)       11,858       --           13,870
   slack, synthesis estimate              +4 ps        +3 ps        +1 ps
   worst path in the path report          -71.7 ps     --           -87.1 ps
   ====================================== ============ ============ ============

The estimate is the one that synthesis builds against. Its path report times
the netlist again with longer wires and less repair. The worst path there was in
the dequantizer before the change and is now in lane 3's code loop, from the
bit offset to the load of the slice descriptor on a slice change::

   Endpoint g_lane[3].u_lane.u_loop.desc[23]$_DFFE_PP_/D, slack -87.1295
   Startpoint g_lane[3].u_lane.u_loop.offset[1]$_DFFE_PP_/CLK, rising edge of clk

The change adds only terms driven by flip-flops to the code loop's stage-free
input on that path. Before the change the path was not among the ten worst
of this report, the tenth of which was at -50.7 ps, and why it fell is not
known. After placement the code loop is at +39.0 ps (below).
The code loop is the timing risk of this change, and only a layout can
settle it.

``make equiv EQUIV_NETLIST=build/synth/vdec.v`` proved the synthesized netlist
of 36762f3 equal to the RTL (exit 0).

Placement
---------

``make place`` on commit 08598a0, after the pool's residual stream registers
were renamed so that the floorplan's grouping by lane number no longer met
a lane 6, gave the first layout timing of the change. The layout tool's
worst setup slack at the slow corner is +34.0 ps, in the inverse DCT, and the
code loop's worst endpoint is +39.0 ps::

   u_idct.g_pass[1].even[3][30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.85 1078.89   33.96 (MET)
   g_lane[3].u_lane.u_loop.mb[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1112.29 1073.30   38.99 (MET)

The floorplan sized the core at 50% and so grew the die to 436.32 x 118.80 um
(51,835 um2), against the locked goal of 47,264 um2. ``make check-floorplan``
and ``make flow-check`` pass, ``make equiv`` proved the placed netlist equal
to the RTL, and ``signoff run --early`` on the placed DEF passed its lock,
placement, exceptions, constrained and sdc groups.

Checks seen to fail
-------------------

- A residual stream started one cycle late in the pool (RESIDUAL_LEAD one
  larger) stopped the ``dpcm`` run at the DPCM rebuild's alignment assertion.
- ``make dpcm-rate`` on the bench binary from before the change reports 965
  and fails.
- Swapping the two halves of a residual word in the lane fails the lane unit
  bench, and starting a second residual stream or taking an unmarked block
  fails the pool unit bench.

Not run
-------

Clock tree, routing and sign-off were not run on this RTL. With the
floorplan's rule of 50% starting utilization the die grows to 51,835 um2,
against the locked goal of 47,264 um2. At the frozen outline the starting
utilization is 55.0%. One of the two must give way, and this record does not
choose. The scan shift simulation and the IR drop were not run. The
four-state reset check passed on the RTL and on the synthesized netlist.

Review
------

Before its RTL was written, the change was reviewed from the requirements
and the specification alone, working concrete cases through the text. Seven
faults were found and fixed in the change's specification before its RTL:

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - id
     - failing case
     - severity
     - fix in the change
   * - D1
     - ``dpcm_heavy``: a lane's next slice lands beside the current one and
       takes 28 of 32 chunks, so the lane meets its turn with 3 finished
       blocks instead of 10 and the rate is missed
     - serious
     - slice data held to 18 chunks while the lane sees DPCM blocks, 13 left
       to the lookahead
   * - D2
     - a code error in the first block of a 256-beat slice that is still
       landing keeps its chunks and stops the stream
     - serious
     - a code error frees the slice's data and its remaining beats as they
       land
   * - D3
     - the reset text empties the free list, so no chunk is handed out again
     - minor (text)
     - a core reset returns all 32 chunks to the free list
   * - D4
     - a 16-cycle window that fetches the next slice's first words leaves no
       landing cycle, against a stated minimum of 2
     - minor (text)
     - the landing share given over a turn and on average
   * - D5
     - residual read time and row latency to the tile buffer not given
     - minor (text)
     - row r read 38 + 2r cycles after the take, written 6 cycles later
   * - D6
     - a waiting residual row could be overwritten by the next one
     - minor (text)
     - a collector beside the write register
   * - D7
     - "beat 256 ends the slice" with beats counted from 0 keeps 257 beats
     - minor (text)
     - beat 255, the 256th, ends the slice

A top-level bench written from the changed specification by another engineer
than the RTL's author (branch commits ``1c21ae9`` to ``276f7cd``) reproduced
each case: on the change's RTL all twelve runs passed with the three DPCM
figures at 4,000, coverage 99.7% of lines and 99.8% of branches, and mutants
26 of 30 and 18 of 20. Two of the surviving mutants were new (the reset of
lane 0's ``look_active`` removed, and a constant bit in the inverse DCT's
``read_orient``) and had not yet received better tests when the change was
set aside. On the frozen RTL the same bench passed eleven of twelve runs, the
twelfth being the rate floor of 3,980.

Outcome
-------

The change was not adopted, because within the frozen outline it cannot
reach the specification's rate for every slice that the specification
accepts, and it costs a target:

- full rate holds for all-DPCM slices up to 136 beats only; slices of 256
  beats run at 2,161 samples per 1,000 cycles, because a lane's 256-word
  slice buffer cannot hold the 13-chunk lookahead beside its current and next
  slices, and no further SRAM is allowed;
- the added 3,878 registers and their logic take the standard cells from
  11,858 to 13,870 um2, so the frozen core would start at 55.0% against the
  specification's 50%, or the die would grow to 51,835 um2 against the locked
  47,264 um2;
- synthesis' own path report put lane 3's code loop at -87 ps, a path that
  only a routed layout could settle.

The design therefore keeps DPCM blocks in staging, the all-DPCM run stays at
971 samples per 1,000 cycles, and ``dpcm_rate`` stays in the pending list
with the attempt's figures.
