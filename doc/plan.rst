Otoro-CGRA plan
===============

Otoro-CGRA is a 4x8 array of processing elements (PEs) for an edge signal-processing SoC. It is built with the ASAP7 PDK and closed at 937.5 MHz at the SS corner (0.63 V, 100 C). The array is cut into eight identical column slices of four PEs. Each PE has a 16x16 multiplier, a 16-bit ALU, a register file of ``RF_DEPTH`` entries, a double-buffered weight register and a link to each of its four neighbours.

Data enters on a 64-bit AXI4-Stream on the west edge and leaves on a 128-bit AXI4-Stream on the east edge. The host programs the array through AXI4-Lite registers. In matrix mode the array sustains 32 multiply-accumulates per cycle, and each result leaves 19 cycles after its input beat, within the specification's limit of 24. We deliver two revisions of the layout. The second gives a strip of our north edge to the vision DSP next to us.

The first estimates are kept below and marked as estimates. Where a placed run has replaced one, the figure from the run follows it, with the run's record named.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - role
     - instances
     - cells
     - macros
   * - ``otoro_slice``
     - hardened partition
     - 8 (``u_slice_0`` to ``u_slice_7``, west to east)
     - about 24,000 each (estimate), 21,609 in release run 2
     - 4 SRAMs each
   * - ``otoro_cgra``
     - top
     - 1
     - about 15,000 of its own (estimate), 18,102 in release run 2
     - 8 slices, 32 SRAMs in all

The whole block comes to about 207,000 placed cells (estimate). The cells column counts logic only, which is the synthesized netlist without macros, buffers and tie cells, so it reads lower than the synthesis counts under ``RF_DEPTH`` below. On that count release run 2 put the slice 10% under its estimate and the top's own logic 21% over. ``RF_DEPTH`` does not move the top's figure, because every register file sits in the slices. With the tie cells and the repair buffers, release run 2 placed 8 x 23,317 + 20,616 = 207,152 standard cells, and the clock trees and hold buffers took the routed design to 8 x 27,914 + 27,561 = 250,873 (run record "Target check on bad inputs", section "Size and die area").

The slice is instantiated with no parameter override, so its parameters live in the package ``otoro_pkg``.

A slice contains:

- four PEs, rows 0 to 3 from north to south
- the context memory, the context counter and a registered instruction path to each PE
- operand banks A and B, each with its address generator
- the accumulator bank and its read-modify-write pipeline
- the load port, which writes the banks and the context memory from the load bus

The top contains:

- the AXI4-Lite slave and its registers, on ``axil_clk``
- the loop sequencer
- the input path: the ``s_axis`` register, the skew crossbar into slice 0, the load bus to every slice, and the credit counter that drives ``s_axis_tready``
- the output path: the deskew crossbar, rounding and saturation to 16 bits, the output FIFO and ``m_axis``
- the reset synchronizers, and the wrappers for SRAMs, clock gates and synchronizers

``RF_DEPTH`` is the parameter that moves the slice's size most. It was planned at 8 and may lie anywhere from 4 to 16 without changing throughput. We set it once, after the first synthesis, to the value that brings the slice nearest 24,000 cells. The flow's slice synthesis (hierarchical, scan flops not yet swapped, macros counted as cells) gave these counts, recorded in the run record "Register-file depth":

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - slice cells
     - distance from 24,000
   * - 4
     - 22,900
     - 1,100
   * - 6
     - 23,689
     - 311
   * - 8
     - 25,053
     - 1,053

So ``RF_DEPTH`` is 6, and "Otoro-CGRA interface", section "Register file", gives six registers.

Array modes
-----------

Matrix mode follows the space-time mapping of "Lineage: from recurrence equations to SYSTARS", section "Space-time mapping: the schedule τ and the projection P". We take the schedule τ = (1, 1, 1) and project along i, the vector index, with j as the column *c* and k as the row *r*. This gives the weight-stationary array. PE(*r*, *c*) holds weight ``W[r][c]``, activations move east, 32-bit partial sums move south, every link has one register, and PE(*r*, *c*) fires vector *i* at cycle *i* + *r* + *c*.

Loop mode runs a modulo-scheduled program. Each PE executes one instruction of the current context per step. The loop sequencer starts the context counter of every slice on the same cycle and steps it modulo the initiation interval (1 to 64). A result reaches a neighbour's operand register in the next cycle.

Load mode writes the operand banks and the context memories from the input stream.

The port-level rules of the three modes, the registers and the effect of each reset are specified in "Otoro-CGRA interface", sections "Matrix mode", "Loop mode", "Load mode", "Commands" and "Resets". They are not repeated here.

Matrix pipeline
---------------

Weights are preloaded into an operand bank. Each slice prefetches the next tile's weight word (four 16-bit weights, one per row) into a queue of four words. The word moves down the column one row per cycle, in step with the tile tag, into the PEs' shadow registers, and each PE swaps shadow to active when the tag reaches it. No broadcast wire is needed, and a tile may be as short as one vector.

The table counts edges from the input handshake at edge 0.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
   * - input register, loaded at the ``s_axis`` handshake
     - 0
   * - skew, row *r* delayed *r* cycles, into the activation register of PE(*r*, 0)
     - 1 + *r*
   * - activation register of PE(*r*, *c*)
     - 1 + *r* + *c*
   * - multiplier stage 1 (Booth recoding, tree to carry-save)
     - 2 + *r* + *c*
   * - stage 2 (3:2 with the partial sum from the north, 32-bit add), partial-sum register
     - 3 + *r* + *c*
   * - partial sum of PE(3, *c*) leaves the array
     - 6 + *c*
   * - accumulator read, add and write, slice result register
     - 9 + *c*
   * - deskew along the south band, slice *c* delayed 7 - *c* cycles
     - 16
   * - rounding and saturation register
     - 17
   * - output FIFO head in the output register, ``m_axis_tvalid`` high
     - 18
   * - ``m_axis`` handshake, at the earliest
     - 19

The latency from handshake to handshake is therefore 19 cycles. The remaining 5 cycles up to the specification's limit of 24 are margin for stages that placement may call for. An added stage delays every vector alike, so the latency stays the same for all of them.

Each accumulator word holds two 32-bit sums (even and odd vector, written under the bit mask), so a pass holds up to 256 vectors. Pass 0 writes and later passes add, and only the last pass sends results out. K above 4 therefore runs as several passes through the same pipeline, and latency counts from the beat of the last pass. Because a pass may be one vector long, the read-modify-write compares every read with every write still in flight, for each 32-bit half, and forwards the newest sum.

The array never stalls. A cycle without a beat sends a bubble, which gives no output and leaves the latency of the other vectors unchanged.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - reaches
   * - ``clk``
     - 937.5 MHz
     - 1.0667 ns
     - slices, array, both streams
   * - ``axil_clk``
     - 468.75 MHz
     - 2.1333 ns
     - AXI4-Lite registers and ``irq``

``axil_clk`` is ``clk`` divided by two outside the block, with rising edges aligned. The constraints declare it as a generated clock of ``clk``, so all paths between the two domains are timed as synchronous. There is no asynchronous clock. Setup uncertainty is 32 ps and hold uncertainty 8 ps in every mode. On-chip variation is 5% early and late, and 10% on the SRAM macros because their Liberty is typical only.

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain. Both are active low and asserted asynchronously into a two-flop synchronizer in their own domain, which releases them on the second edge. All other flops reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronizer's output rises at any time in the cycle, so in the ``clk`` domain only one flop takes it. The control, stream and slice resets all come from flops behind that one. Every flop that decides an event from the reset, such as ``busy`` and the abort report, then sees the assertion on the same edge, and STA times every path from the reset flops. The ``clk`` domain reset is pipelined to the slices at equal depth, so all eight leave reset on the same edge, and the top's control and stream logic leave it with them. The ``axil_clk`` domain takes its synchronizer's output directly, since it reports nothing from inside its own reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - use
   * - ``func``
     - 0
     - 0
     - ``clk`` 937.5 MHz, ``axil_clk`` 468.75 MHz
     - matrix, loop and load
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz, edges aligned
     - scan shift

Clock gates are ICG cells behind a wrapper, with their test enable on ``test_mode``.

Clock tree
----------

``clk`` enters at the middle of the north edge. The top carries it along a balanced trunk in the north band to the eight slice clock pins, one at the middle of each slice's north edge, with matched lengths. Skew between neighbouring slice clock pins is held within 15 ps, because the hop between neighbouring slices has both the longest setup path and the shortest hold path of the design. Slices that are not neighbours exchange no signals directly.

The branches to the top's own flops are delayed to match the slices' internal insertion delay, taken from the slice's routed run. Paths between the bands and the slices then see about the same clock arrival at both ends. ``axil_clk`` reaches only the register block in the north band, and its tree is balanced with the ``clk`` branches there because the paths between the two domains are timed as synchronous.

The trunk must lie in the part of the north band that the narrowed revision keeps.

As first built (run record "Top clock tree"), the slice pins are taken off ``clk`` before the tree builder runs, so that it builds only the top's own tree. The trunk is an H-tree of 15 BUFx12 at 6 um above the slice pins, one beside each pin, then pairs, quads and a root. The eight pins arrive within 1 ps of each other, with 31 ps of slew at SS. The tree builder's single tree for the top's registers had its root in the middle channel, and its east-west branches had to go round the slices through the bands, since the slices take M1 to M6 and M7 runs north-south: 260 to 290 um of wire for 62 um hops. That tree read about 280 ps later once routed than when it was built.

The top's tree is now built by region (``flow/otoro_cgra/clock_regions.tcl``, run record "Top clock tree by region"). The top's registers sit in four regions around the slice row: the north band, the west and east columns, and the south band. Each region gets a net of its own, driven by a tap at its entry, and the tree builder builds one tree a region, and one for each clock gate's net. The taps hang on feeds of BUFx12 about every 55 um from the ``clk`` pin: along the north band to the north-west and north-east corners, and down the channel nearest the pin to the south band. No clock wire then crosses a slice. Delay buffers ahead of the taps, of the slices' trunk and of ``axil_clk``'s tree bring the mean arrivals at SS of the slices' registers (trunk plus the views' mean insertion delay), of each region's registers and of the ``axil_clk`` registers within 20 ps of each other; leaves more than 25 ps ahead of their clock's mean get up to three buffers, and the roots are balanced once more. Timing is then repaired after the tree and again on global-route parasitics.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - per slice
     - kit macro
     - size (um)
     - area (um2)
     - use
   * - operand banks A and B
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2 each
     - weights, loop data
   * - accumulator
     - 1
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 280.9
     - partial sums, two per word
   * - context memory
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 64 contexts of four instructions

There are 32 macros in all. Each sits behind a wrapper with our own behavioural model, because the kit ships none for these macros, or one with other ports. Their Liberty is typical only, so the timing and power figures that rest on it are estimates.

The banks and the context memory are single-port. The bank macro has no write mask, so a loop write is always a whole word from the slice's four PEs. SRAM outputs are registered before any logic other than a lane select.

Floorplan
---------

Utilization is the area of the standard cells (taps, buffers and the clock tree included, fill and decap excluded) plus the macros, over the core area, as ``report_design_area`` gives it. The slice target is 53%.

Slice
^^^^^

- The macros stand in one column along the west edge, flush with it. They are placed in MY orientation because their pins are on the west side of the kit's LEF and must face east into the PE column. The context memory is at the north, banks A and B below it, the accumulator at the south.
- PE rows 0 to 3 fill the east part, from north to south. Each row's link pins sit at the same height on the west and east edges, so each hop is a straight wire across the channel.
- Routing uses M1 to M6. West and east pins are on M6, because the macros block M4 along the west edge. North and south pins are on M5.
- Power uses M1 and M2 rails, M5 vertical and M6 horizontal straps, and supply pins on M6.

Top
^^^

- The slices stand in one row from west to east, ``u_slice_0`` at the west, with 10 um channels (at most 12).
- The north band, 25 um tall, holds the AXI4-Lite block, the loop sequencer, the load bus pipeline and the clock trunk.
- The south band, 12 um tall, holds the result bus and the deskew registers, one stage per slice pitch.
- The west column, 15 um wide, holds the input register, the skew and the credit logic. The east column, 20 um wide, holds rounding, saturation and the output FIFO.
- Routing uses M1 to M7. North and south pins are on M7, west and east pins on M6. M7 vertical straps cover the whole die, with supply pins on M7.

Narrowed revision
^^^^^^^^^^^^^^^^^

The second revision gives the DSP to our north a strip along the north edge of 5% of the block's height, about 13 um. Only the top changes, as the variant ``narrow`` of its configuration with the same limits. The slice layouts and the RTL stay frozen. North pins keep their order and horizontal positions and move south with the edge. West, east and south pins keep their exact coordinates, so no west or east pin is placed in the top 13 um of the first revision. The whole north band, logic and clock trunk, must fit in the 12 um that remain. Both revisions must meet every target.

Pins
^^^^

.. list-table:: Top
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - north
     - M7
     - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``, ``s_axil_*``, ``irq``
     - 103
   * - west
     - M6
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 67
   * - east
     - M6
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 131
   * - south
     - M7
     - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``
     - 42

.. list-table:: Slice
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - north
     - M5
     - ``clk``, ``rst``, ``cfg_*``, ``loop_start``, ``loop_run``, ``iter_valid``, ``load_*``
     - 90
   * - west
     - M6
     - ``west_act_in``, ``west_valid_in``, ``west_tag_in``, ``west_result_out``
     - 180, 45 per row
   * - east
     - M6
     - ``east_act_out``, ``east_valid_out``, ``east_tag_out``, ``east_result_in``
     - 180, 45 per row
   * - south
     - M5
     - ``result_*``, ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``, ``test_mode``
     - 40

Timing budgets
--------------

Port delays are given against the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - clock
     - design rule
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - 480 ps input delay
     - ``clk``
     - registered at once
   * - ``s_axis_tready``
     - 480 ps output delay
     - ``clk``
     - driven from a flop
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 425 ps output delay
     - ``clk``
     - driven from flops
   * - ``m_axis_tready``
     - 425 ps input delay
     - ``clk``
     -
   * - ``s_axil_*``, ``irq``
     - 1,000 ps each way
     - ``axil_clk``
     -
   * - ``scan_*`` in ``func``
     - 500 ps each way
     - ``clk``
     -
   * - every port in ``shift``
     - 2,500 ps each way
     - 100 MHz
     - a quarter of the shift period

The budgets above are the ones signed off. The top's flow repairs hold on its input paths against an arrival 30 ps before them, since on the first release run's routed top sign-off read these paths up to 31.5 ps worse than the flow had left them (record "Release run 1").

Inside the block three paths set the pace:

- The hop between neighbouring slices in loop mode, budgeted below.
- Stage 2 of the multiplier, where the partial-sum add and its select must complete in one cycle.
- The crossbars. The skew only feeds slice 0 from the west column, the deskew moves one slice pitch per stage along the south band, and the load bus is pipelined along the north band, so no single-cycle wire spans the eight slices.

Sizes and margins
-----------------

Slice outline
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, 24,000 at about 0.11 um2 each (estimate)
     - 2,700
   * - macros, 2 x 702.2 + 280.9 + 1,556.1 (kit LEF)
     - 3,241
   * - SRAM hold buffers (estimate)
     - 57
   * - total
     - 5,998

At 53% the core needs 5,998 / 0.53 = 11,318 um2. The macro column is 46.8 + 2 x 42.0 + 33.6 = 164.4 um tall, and a height of 220 um leaves 55.6 um for halos and the routing between the macros. At that height the width comes to 11,318 / 220 = 51.4 um. We take 51 x 220 um (11,220 um2) as the estimate, which gives 5,998 / 11,220 = 53.5% and lies within the error of the cell estimate. The width is therefore set from the first synthesis, with the hold buffers counted, and the outline is frozen before the narrowed revision. At 52 um the same figures give 52.4%. Every micron of slice width adds 8 um to the top.

The slice placed at ``RF_DEPTH`` 6 gave the real figures (run record "Slice width at depth 6"): 3,151.4 um2 of cells with scan and repair buffers, 58.5 um2 of taps and the 3,241.5 um2 of macros. With the hold buffers (57 um2) and a clock tree of about 30 um2 still estimated, the core needs 6,538.4 / 0.53 = 12,337 um2. The rows inside the core are 217.62 um tall, so the core is 56.69 um wide and the die 1,054 sites, 56.916 x 220 um. The placed slice reads 52.28%, and the tree and hold buffers should bring it to about 53%. The slice is wider than the first estimate because its cells take 3,151 um2 rather than 2,700.

Top outline
^^^^^^^^^^^

The width is 15 + 8 x 51 + 7 x 10 + 20 = 513 um, about 515 um (estimate). With channels at their limit of 12 um it would be 527 um. The height is 12 + 220 + 25 = 257 um, so the die is about 515 x 257 um, twice as wide as it is tall.

With the slice at 56.916 um the die is 15.024 + 8 x 56.916 + 7 x 10.008 + 20.04 = 560.688 um wide and 12.15 + 220 + 25.16 = 257.31 um tall, about 2.2 times as wide as it is tall (run record "Top placement"). The slices sit on the 0.048 um M5 grid in x and flush on a row in y, so the channels are 10.008 um.

The bands and columns are sized by wiring and pin access rather than by cell area. The top's 15,000 cells take about 1,700 um2 (estimate), about 6% of the 26,681 um2 in the bands and columns. The south band carries up to 8 x 34 result wires at its east end, about 8 um of M4 and M6 tracks (estimate), inside its 12 um.

Narrowed strip
^^^^^^^^^^^^^^

The placed top gives away 48 whole rows, 12.96 um or 5.04% of its 257.31 um, so the narrowed die is 244.35 um tall (run record "Top placement"). The first estimate follows. 5% of 257 um is 12.85 um, about 13 um, all taken from the north band. The band keeps 25 - 13 = 12 um and the die becomes about 515 x 244 um (estimate). The strip follows the frozen outline, so its exact width is fixed with the outline.

East-west hop
^^^^^^^^^^^^^

In loop mode a result goes from the operand register through the ALU and the result select, out of the slice, across the channel, and through the neighbour's routing select into its operand register, all in one cycle. The budget is counted from the mean clock arrival at the slices' registers.

.. list-table::
   :header-rows: 1

   * - segment
     - share of T
     - ps
   * - launching slice, operand register to east pin
     - 0.68
     - 725
   * - channel wire
     - 0.04
     - 43
   * - receiving slice, west pin across its macro column to the operand register, setup included
     - 0.22
     - 235
   * - left for clocking
     - 0.06
     - 64

The 64 ps left covers the 32 ps of setup uncertainty and the 15 ps of skew between neighbouring slice clock pins. The remaining 17 ps covers the derate on the clock branches that the two slices do not have in common. At 5% late on the launching branch and 5% early on the capturing one, that allows about 170 ps of separate branch on each side (estimate), which the slice's routed insertion delay must respect.

Each slice fixes hold at its west inputs for a path from the neighbour's flop with no wire, with the 8 ps of hold uncertainty and the 15 ps of skew counted. The input's hold budget is then the fastest clock-to-output at FF (about 20 ps) less the 15 ps, or +5 ps. The branch derate is not subtracted again: the slice's own analysis times each input against a reference register and gets no reconvergence credit, so it derates the slice's whole tree on both sides (about 18 ps at FF, seen on the first routed slices), which is the derate of the two slices' unshared trees. A first budget of -12 ps took the derate twice, and at the inputs of the south PE row it asked for more delay than the setup budget left. The matrix activation link, which is flop to flop through the channel, is the shortest path of this kind, and flat timing checks it with the real trees.

Westward hop
^^^^^^^^^^^^

A PE also reads its east neighbour's result (operand E). That path leaves the launching slice's PE column, crosses its macro column to the west pins, crosses the channel and enters the receiving slice at its east edge, next to the PE column. The same split applies with the sides swapped. The macro crossing falls in the launching slice's 0.68 T, and the receiving slice has a short path in its 0.22 T. Each slice fixes hold at its east inputs in the same way as at its west inputs. The slice constraints carry both splits as port delays, and flat timing at SS and FF checks both directions across all seven channels.

IR drop
^^^^^^^

The limit is 3% of the supply per rail for the whole block. The drop inside a slice adds to the drop in the top's grid that feeds it, so we split the limit into 2% for the slice and 1% for the top, each locked in its level's limits. The slice takes the larger share because it carries the macros and the dense logic, while the top's M7 straps span the whole die over sparse logic. The specification's macro powers give 2 x 5 + 7 + 4 = 21 mW of macro power per slice and 168 mW for the 32 macros.

SLVT share
^^^^^^^^^^

At most 25% of the cells are SLVT, at each level on its own, because each level is signed off alone. That allows about 6,000 SLVT cells per slice and about 3,750 in the top's own logic (estimates from the cell counts).

Credits and output FIFO
^^^^^^^^^^^^^^^^^^^^^^^

A credit returns two cycles after its output leaves. One edge registers the output handshake in the credit counter, and one loads ``s_axis_tready``, which comes from a flop. The credit count is therefore the latency plus 2. In matrix mode that is 19 + 2 = 21, which keeps the input at one beat per cycle while ``m_axis_tready`` is high. In loop mode it is the declared latency plus 2, at most 24 + 2 = 26. Every result that holds a credit can wait in the output FIFO, so the FIFO has 26 entries.

Loop timing constants
^^^^^^^^^^^^^^^^^^^^^

Take the input handshake of iteration *j* at edge *t*, the edge that ends step *j* x II.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - origin
   * - smallest age that enables a write
     - 4
     - ``iter_valid`` passes three stages (``ITER_VALID_DELAY``) to every slice port at equal depth and is registered once in the slice, so step *j* x II + 4 is the first that can use it
   * - first age that reads the west input
     - 2
     - the beat is registered at edge *t*, stands at slice 0's west port in the next cycle and is in PE(*r*, 0)'s operand register for step *j* x II + 2
   * - output offset
     - 4
     - the row 3 result of step *k* is registered at the slice's south port at the edge that ends step *k*, and the top takes 4 more edges to the output handshake, plus ``LANE_DELAY[c]`` for lane *c*, so an output leaves ``Lat`` cycles after its input handshake
   * - largest declared latency
     - 24
     - the specification's limit

Guard bands
-----------

A figure that sign-off judges moves between two builds of the same commit. Two pairs of builds have been measured: the release 1.3 flow (commit ef6721c, release run 12) against the same flow inputs built on a second machine (commit 6bf93df, record "Rebuild 1"), and the two clean rebuilds of the release 1.4 commit a3147f4 in two sessions (records "Rebuild 2" and "Rebuild 3"). Each level is given a guard at least as large as the largest difference seen at any level in either pair, and the flow's repair targets are set to leave it. A figure under its guard is listed with it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's corner)
     - largest difference, first pair
     - largest difference, rebuilds 2 and 3
     - guard at slice and top
     - how the flow leaves it, and the release 1.4 figures (rebuild 3)
   * - setup slack (SS)
     - 3.6 ps (base top, +12.6 and +9.0 ps); slice 0.7 ps
     - 6.3 ps (base top, +14.5 and +8.2 ps); narrowed 0.1 ps; slice 0
     - 7 ps (4 ps up to rebuild 3)
     - the threshold-voltage ECO round on the routed database repairs setup to 8 ps on the flow's extraction at both levels. Rebuild 3: base +8.2, narrowed +8.1 ps; the slice's **+6.7 ps is 0.3 ps under the guard** (the slice itself did not move between the two rebuilds)
   * - hold slack (FF)
     - 2.1 ps (narrowed top, +3.1 and +1.0 ps); slice 0.8 ps
     - 1.0 ps (narrowed top, +8.2 and +9.2 ps); slice 0
     - 2.5 ps
     - hold repair on the global routes to 14 ps (40 ps more at the slices' inputs), and the ECO round to 8 ps. Rebuild 3: slice +8.3, base +7.1, narrowed +9.2 ps
   * - signal slew (SS, TT, FF; limit 320 ps)
     - 62.4 ps (narrowed top's worst at SS, 251.2 and 313.6 ps)
     - 12.7 ps (narrowed top at SS, 253.2 and 240.5 ps); slice 0
     - 64 ps (20%)
     - ``repair_design`` keeps 20% under the limit at placement and on the slice's global routes, and 30% at the top's clock tree and global routes; the global-route repair, the last at each level, reads SS, TT and FF. Rebuild 3's worst: slice 245.5, base 230.0, narrowed 240.5 ps (all at SS), all at least 74 ps under the limit
   * - capacitance (SS, TT, FF; limit 23.04 fF at the worst pins)
     - not recorded by either build
     - 0.24 fF (base top, 13.52 and 13.76 fF at FF, 1% of the limit); slice 0
     - 20% of each pin's limit
     - ``repair_design`` keeps 20% under the limit at every repair (``CAP_MARGIN``). Rebuild 3's worst: slice 9.69, base 13.76, narrowed 13.20 fF (at FF), at most 60% of the limit
   * - clock-pin slew (TT; limit 60 ps)
     - 6.2 ps (narrowed top, 48.9 and 55.1 ps)
     - 1.3 ps (narrowed top, 35.4 and 34.1 ps); slice 0
     - 6.5 ps, so 53.5 ps
     - none: the top's trunk and the tree builder have no slew target. Rebuild 3: slice 47.95, base 41.8, narrowed 34.1 ps, all inside the guard, as in rebuild 2; the first pair's rebuild (55.1 ps) was not. Without a flow target, the guard is met by these builds, not held by the flow
   * - port-register offset (worst corner; bar 53.3 ps)
     - 8.9 ps (base top, 44.9 and 36.0 ps)
     - 0.6 ps (base top, 39.1 and 38.5 ps); slice 0
     - 9 ps, so 44.3 ps
     - none in the flow: the offset follows the top's tree. Rebuild 3: slice 29.3 (FF), base 38.5, narrowed 33.2 ps (SS), all inside the guard, as in rebuild 2; release run 12's base top (44.9 ps) was not. Met by these builds, not held by the flow

The second pair moved less than the first at every figure but setup. In the second pair the slice did not move at all, since it repeats as a layout ("Repeatability"), and every move is the tops', from their clock tree stage on. The setup guard grew from 4 to 7 ps with the second pair; the slice's ECO round was not set again to leave it, because release 1.4 is the commit that was rebuilt, and the slice's +6.7 ps under the 7 ps guard is an open item. Raising the release build's ``RELEASE_ECO_MARGIN`` (the slice's ECO setup margin in ``make signoff``) from 8 ps is the flow's way to leave it.

The tops' worst setup path and the narrowed top's worst slew in the rebuild lay on one net, the output shift amount fanned out to every lane's shifter (about 99 loads behind one buffer). The RTL now keeps one copy of ``run_out_shift`` for each lane (``otoro_control``), so that each lane's stages are driven from a register placed with them.

Repeatability
-------------

Every flow step runs at a fixed thread count (slice 8, each top revision 7, views 1), and ``make signoff`` ends by writing ``build/fingerprints.txt`` (``checks/fingerprints.py``, also ``make fingerprints``): the tools' binaries, the processor, the SHA-256 of every stage's results and the logs' key lines (global placement's last iteration, detailed placement's HPWL, routed vias, inserted buffers, the ECO rounds' swaps). Two builds are compared with ``diff`` on those files; the first stage whose line differs is where they part. What has been shown so far is in record "Repeatability 1".

What repeats and what does not, as found there and in records "Rebuild 2" and "Rebuild 3":

- The slice repeats as a layout: two processors (Intel and AMD), clones at other paths and two sessions gave the same synthesis, placement and clock tree databases byte for byte, and the same routed layout (the same cell digest of its GDS), netlist, SPEF and views. Its databases from the global route on may still differ in a list of ids of the router's pin access data, which nothing later reads.
- The top does not repeat from the clock tree stage on. Its synthesis (but for Yosys's ``src`` attributes, which hold the clone's path), floorplan and placement repeat byte for byte; in the clock tree stage every step repeats up to ``optimize_mirroring`` (``flow/otoro_cgra/post_cts.tcl``), which tries the cells in an order that follows the nets' addresses in memory (the tool's ``std::unordered_map`` of ``dbNet`` pointers, sorted by a sort that is not stable). Run in a fresh session on a read database, it repeats; at the end of the tree-building session, it did not in four runs out of four. The top's global route, from one tree, repeated in three runs. The tops' figures therefore move between builds by the spreads of "Guard bands", which the guards cover.
- Files that hold their write date or an unordered write differ even where the design is the same: GDS (the library header's date), SPEF (``*DATE``) and the SDC files that the flow writes (two pairs of SRAM derates in either order). Builds are compared by ``build/fingerprints.txt`` on the databases and by ``checks/compare.py``'s cell digest on GDS.

The project does not work round the tool's mirroring order. Moving ``optimize_mirroring`` into a session of its own, after the clock tree stage, would make the top's tree repeat as far as the probes show, but it changes the tops, and release 1.4 is the commit that was rebuilt twice; it is an open item.

RTL freeze
----------

The RTL was frozen at commit b9ad013 ("Shorten the slice's hop and prefetch paths in the RTL"), and both levels were built to GDS and signed off on it through release 1.3. A later RTL change must cite a report, a review finding or a failing test. One has been made since: the per-lane copies of the output shift amount in ``otoro_control``, which cite the narrowed top's sign-off electrical report in record "Rebuild 1" (21 pins over 320 ps at FF, the worst on that net) and its worst setup path, which starts at ``u_control/run_out_shift[2]``. The copies are taken on the same edges as the single register was, so the block's behaviour at its ports is unchanged; the bench, coverage and mutants were run again on it.

The second change (commit ff279aa) repairs three faults of the ``clk`` domain's control, each shown by a test that fails on the RTL before it:

- A stop whose edge is followed by a beat, with nothing else in flight, ended the drain at once, because the drain timer takes a beat only an edge after the input register does. The output and the loop writes of that beat were lost. The drain now also waits while the input register holds a beat. Failing tests: the stop-window segments of bench run ``axil_rst`` (matrix and loop, stop by a write and by ``axil_rst_n``, loop step 0 included) and the load segment of run ``load`` with ``rst_n`` after the last beat.
- A start accepted within a cycle of the fall of ``rst_n`` vanished with neither REFUSED nor ABORTED, because the register block sees the reset one edge after the ``clk`` domain does. The abort report now also counts a start that ENABLE holds and BUSY has not yet shown. Failing test: the start-near-fall sweep of bench run ``rst`` (STATUS 0x00 at the fall before the write's edge).
- ``busy`` and the abort event flops took the asynchronous assertion through different gates, so ABORTED could be lost. The ``clk`` domain's resets now come from flops behind one assertion stage. Failing test: ``make reset-skew``, which makes the abort event flops see a reset that changes between edges one edge late (9 of 9 trials without ABORTED before the change, 9 of 9 with it after).

The same commit moves the ``clk`` domain's reset edge two cycles later, which "Otoro-CGRA interface" gives as edge *R*. The changes made after the freeze are in the model, the cases and the bench, which gained runs from random initial memory contents, and in the constraints and flow.

Changes from the first plan
---------------------------

Where "Otoro-CGRA interface" departs from the first plan, this document follows the interface.

- Loop mode never holds the array. A missing beat or credit makes an empty iteration, whose writes and output are suppressed by the AGE fields. Loop-carried values live in the register file or a bank. This removes the stranded results and mixed lanes that a hold caused.
- Loads come through the input stream as a mode of their own and are refused while a run is enabled or draining, so a load never meets a running program.
- Credits are counted per mode as the latency plus 2, and lateness is defined at the output.
- The top's stream logic is held in reset until the last slice has left reset.
- The slice has a budget for the westward hop, with the macro crossing on the launching side, and fixes hold at its east inputs as well as its west inputs.
- ``rst_n`` alone aborts every mode, matrix mode included, so that a stream is always restarted at a job boundary. The first plan resumed matrix mode after the reset from copies taken again, which misframes every later job when the source still holds part of one. The registers still keep their values and the writes made during the reset, and the next start copies them.
