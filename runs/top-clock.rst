Top clock tree
==============

The top's tree was built in trials on the placed top, each running the tree stage alone (``do-cts``) with the slice views of the stage named. Figures are at SS with placement parasitics and clock wires estimated on M5.

Stock tree
----------

On the views of the placed slice, the slice clock pins carried 1,059 fF, the slice's whole clock net without its tree, and the top's tree gave them 3 to 6.5 ns of latency. That view was useless for clocks. On the views of the slice after its tree (pin 18.7 fF, clock tree paths 247 to 370 ps), the tree builder put the eight slices and the output FIFO's 25 clock gates on one macro tree and delayed the registers to match it:

::

    Clock net "clk" for macros has 33 sinks.
    clock max: 6012 register clock pins, latency mean 818.7 min 125.0 max 921.7, skew 796.7 ps
    clock: macro pin u_slice_0/clk late 441.7 ps ... u_slice_1/clk late 396.5 ps

Neighbouring slice pins differed by 45 ps (plan: at most 15), and the registers arrived 820 ps late on average.

Trunk of our own
----------------

The slice pins now come off ``clk`` before the tree is built (``flow/otoro_cgra/cts.tcl``), and the tree builder sees only the top's registers and clock gates. After it, ``flow/otoro_cgra/clock_trunk.tcl`` builds an H-tree of BUFx12 in the north band: one buffer beside each slice pin, then pairs, quads and a root, each at the middle of what it drives and all at one height. The roots are then delayed, a BUFx12 at a time (about 23 ps at SS), until the mean arrival at the slices' registers (pin plus the mean of the view's clock tree paths), at the top's ``clk`` registers and at its ``axil_clk`` registers lie within 20 ps of each other.

.. list-table::
   :header-rows: 1

   * - step
     - slice pins (SS)
     - slew at pins
     - top registers, mean and spread (SS)
     - port registers from the mean (SS)
   * - trunk of three levels
     - 280.8 to 282.7 ps
     - 103 ps
     - 599 ps, 281 to 692 ps with the slice pins
     - -55 to +93 ps
   * - plus a buffer beside each pin, leaves split by ``repair_clock_nets -max_wire_length 60``
     - 313 ps, within 1 ps
     - 31 ps
     - 566 ps
     - -74 to +155 ps
   * - plus up to three buffers ahead of every leaf more than 25 ps early
     - within 1 ps
     - 35 ps (worst register pin)
     - 566 ps, 326 to 707 ps with the slice pins
     - -29 to +140 ps

The spread of the top's own tree is geographic: the input path, skew and matrix sequencer in the west column arrive at 600 to 700 ps, the rounding lanes and control at about 485 ps, and the FIFO's gated flops at 548 to 591 ps. Delaying the early leaves closed the early side. Moving late port registers onto earlier nets of the tree within 30 or 50 um was tried and dropped: it moved 222 registers, left the latest ones where they were, and raised the slew at the moved pins to 102 to 110 ps.

Routing the tree
----------------

The first global route with the clock on M2 to M7 read -355 ps of setup (``u_load_bus/beat_enable[7]``): the trunk, the root delays and the north band's branches are long, and the tree had been built and repaired with M5's resistance. The clock now routes on M5 to M7 (``MIN_CLK_ROUTING_LAYER``). The same route found 16 tracks of overflow on M6 and M7, each a single hop pin in the global cells that straddle slice 6's west and east edges, where the abstract's obstruction leaves no M6 capacity. Global routing now runs with ``-allow_congestion``, and the detailed router reaches those pins from the channel.

Open
----

- Port registers of the west column arrive up to 140 ps after the mean at SS (sign-off's bar: 5% of the period, 53.3 ps). Their leaves are late because the tree reaches the west column last. A tree with its own branch for each column is the next step.
- After the tree the repair inserted 1,079 hold buffers in the first trial, most on scan paths between early and late leaves.
