Core clock tree
===============

The core clock ``clk`` reaches about 21,600 register and SRAM clock pins, of
which about 8,700 sit behind the 512 clock gates of the lane staging buffers
(one gate for each 16-bit level and its mask bit). The tree is built in three
parts by ``flow/cts.tcl``:

* a trunk of ``BUFx16f`` buffers along the core's centre line, placed by the
  script. It runs from the west ``clk`` pin to the middle of the core and then
  splits into halves three times, so that each of the eight taps is reached
  through the same number of buffers and the same length of wire,
* leaf trees below the eight tap nets and on ``ahb_clk``, built by the tree
  builder with ``-clk_nets``. The clock gates (``ICGx5``) are sinks of these
  trees, and a gate whose registers lie far apart drives them through a
  ``BUFx8`` at their centre,
* the eight SRAM clock pins, taken off the clock before the tree is built and
  then each driven by a ``BUFx12`` from the parent net of the leaf buffer
  nearest to the pin.

The trials below gave the tree builder a skew limit of 40 ps and a sink slew
aim of 55 ps, which are options of the tool alone. The flow passes them only
through the tool's hook in ``tools/``. Without them, on the last placement,
the tree had 44.7 ps of skew and 53.4 ps of worst slew, against 41.9 and 50.6
with them, so the last two rows of the table are built without them. A
leaf level of one tap then reached 68 ps once routed, so the flow sets a
clock-path slew limit of 45 ps in its own session, which the tree builder
takes as its slew aim.

Each figure below comes from ``scripts/check_clock_tree.tcl`` at the slow
corner in functional mode, on wires estimated from the placement, with each
arrival taken midway between its early and late value. The first four trials
share one placement and the last three a later placement of a newer netlist. The
limits are 60 ps of skew, 450 ps of insertion delay and 60 ps of slew at
every pin of the tree.

Trials
------

The first tree listed the 512 gate outputs as nets of their own. The tree
builder then balances the gated branches only within each gate, and the
gated registers came out far later than the others (the timer's own report,
early and late derates included)::

   Clock clk
     229.9         network latency g_lane[0].u_lane.mask[1][25]$_DFFE_PP_/CLK
             535.8 network latency g_lane[1].u_lane.g_buffer[1].g_entry[43].data[2]$_DFF_P_/CLK
             305.9 skew

With the gate outputs left out of the list, each gate is a sink of its tap's
tree and the builder counts its delay into the balance. Skew fell to 47 ps,
but an ``ICGx1`` or ``ICGx2`` cannot drive its 17 registers under 60 ps of
slew (117 ps with ``ICGx2``).

Two faults of the trunk came next. Its centre node lies inside the fourth slice
buffer and was moved 6.6 um east, so the west half of the first split was
longer than the east half and got one more repeater than the east half. The
taps then differed by 24 ps. Both halves of a split now take their repeater
count from the nominal length. The second fault was a single 108 um trunk piece
that reached 64.5 ps of slew, so pieces are now at most 100 um long.

``ICGx8DC`` gates met the gated registers' slew, but their 5.7 fF clock pins
loaded the leaf buffers, and a ``BUFx12`` leaf with ten of them gave 65.6 ps
once routed. ``ICGx5`` gates with ``BUFx16f`` and ``BUFx24`` allowed in the
leaves brought skew to 22 ps, but left a few gates whose registers are spread
over 40 um (lane 1, staging buffer 0, entry 15) at up to 63 ps. Upsizing those
gates to ``ICGx8DC`` did not help, because the slew comes from the wire.
These gates (27 of 512, found by the worst slew at their registers) now each
drive a ``BUFx8`` placed at the centre of their registers.

.. table:: Tree trials at the slow corner, estimated wires

   ========================================== ========= =========== =========== ==========
   trial                                      skew (ps) insert (ps) worst slew  pins over
   ========================================== ========= =========== =========== ==========
   gate outputs listed, ``ICGx1``             104       500         115         159
   gates as sinks, ``ICGx2``                  47        453         117         8,748
   ``ICGx8DC``, unequal trunk split           58        426         86          69
   ``ICGx8DC``, equal split, 100 um pieces    39        428         57          0
   same, newer netlist, routed and extracted  32        397         66          17
   ``ICGx5``, leaves up to ``BUFx24``         22        405         75          160
   ``ICGx5``, far registers buffered          42        425         51          0
   same, routed and extracted                 42        402         53          0
   clock-path slew aim 45 ps, routed          49        409         49          0
   ========================================== ========= =========== =========== ==========

The insertion delay is large because the trunk must run to the core's middle
and back out, about 375 um of wire through six trunk buffers, before the leaf
trees add four more levels. With 5% derate each way, the part of the tree
that two registers do not share costs at most 2 x 5% of 425 ps, about 43 ps
on a setup check, which stays within the timing of the placement.

Release 1.1 die
---------------

On the 516.24 um die of release 1.1 (commit ``44c991e``) the same tree missed
the limits once routed: 476.1 ps of insertion and 67.7 ps of skew at SS. The
store had taken the core clock to 48,592 sinks, 34,816 of them behind 2,560
clock gates. Reading the clock paths of the routed layout at SS with its
extracted parasitics showed three causes:

* the 383 registers behind the 26 buffered gates were the latest sinks
  (452 to 476 ps). The buffers were put in after the tree was built, so the
  tree builder never counted their 33 ps, while it did count the gates'
  own delay: the other gated registers arrived at 408 to 459 ps;
* the trunk reached its taps at 272 to 281 ps, through 465 um of wire and
  eight buffers on the way to the farthest tap, which is the straight way
  from the west pin to the east end of the core;
* below each tap the tree builder put a root buffer of its own (29 ps)
  ahead of the tree's first level, which a trunk buffer can drive itself.

The trials below each start from the release 1.1 placement and run the tree
stage alone; the figures are ``scripts/check_clock_tree.tcl``'s way of
counting (registers and SRAM clock pins, arrival midway between early and
late), at SS in functional mode on wires estimated from the placement, taken
by a probe script over the register clock pins. On the release layout that
estimate read 485.2 and 417.7 ps, against 476.1 and 408.4 ps once routed and
extracted.

.. table:: Tree trials on the release 1.1 placement, SS, estimated wires

   ================================================ ========== ========= =====
   trial                                            insertion  earliest  skew
   ================================================ ========== ========= =====
   release 1.1 tree                                 485.2 ps   417.7 ps  67.5
   A: tree built again after the gate buffers       463.7 ps   417.5 ps  46.2
   A and trunk pieces up to 130 um                  445.8 ps   398.8 ps  47.0
   A, 130 um pieces and 16 taps                     461.5 ps   415.0 ps  46.5
   A, 130 um pieces and a ``BUFx24`` trunk          464.8 ps   434.9 ps  29.9
   A and 4 taps                                     460.6 ps   436.4 ps  24.2
   A, 4 taps and clusters of 30                     465.3 ps   428.0 ps  37.3
   A and no root buffer behind the taps (kept)      436.1 ps   392.2 ps  43.9
   ================================================ ========== ========= =====

Three of them were routed and checked by ``make check-clock-tree``:

.. table:: Routed trials, ``make check-clock-tree`` at SS

   ================================================ ========== ======= ===============
   trial                                            insertion  skew    worst slew
   ================================================ ========== ======= ===============
   A                                                459.3 ps   47.1    56.6 ps
   A and trunk pieces up to 130 um                  451.6 ps   58.0    89.8 ps, 4 pins
                                                                       of the trunk
   A and no root buffer behind the taps (kept)      427.4 ps   46.8    55.1 ps
   ================================================ ========== ======= ===============

Longer trunk pieces saved only 10 ps once routed and broke the slew limit at
four trunk inputs, so the trunk keeps its 100 um pieces. The number of taps
moved the insertion delay by 3 ps at most either way: fewer taps save a
trunk level and give deeper leaf trees. The kept tree, in the layout of the
clock tree commit, passes the check in both modes at every corner: insertion
427.4 ps, skew 46.8 ps and worst slew 55.1 ps at SS; 329.5 ps, 34.4 ps and
43.1 ps at TT; 275.4 ps, 28.5 ps and 39.6 ps at FF. Its latest sink is a
tile buffer's SRAM clock pin and its earliest a lane 1 staging register.
The layout's own timing after the ECO rounds is +20.0 ps of setup at SS and
+15.2 ps of hold at FF (+19.3 and +15.1 ps on the release 1.1 tree).

Not checked
-----------

The 60 ps slew limit is the sign-off figure for ASAP7 clock pins at the
typical corner. The constraints set no ``set_max_transition -clock_path``,
so the check holds every corner to that figure, which is stricter than
sign-off at the slow corner. The useful-skew and clock-gate cloning options of
the tree builder were not tried.
