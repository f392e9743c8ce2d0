Otoro-CGRA integration notes
============================

Otoro-CGRA is delivered as one hard block, ``otoro_cgra``, with the eight ``otoro_slice`` column slices merged into its GDS. We deliver two revisions of the layout on the same netlist. The base revision is 580.32 x 257.31 um. The narrowed revision gives a strip along the north edge to the vision DSP next to us and is 580.32 x 244.35 um. Both revisions have the same ports, the same slice placements and the same pins on the west, east and south edges. This note gives what the SoC team needs to place, power, clock and time the block. The port behaviour is in "Otoro-CGRA interface" and is not repeated here.

The IR drop, the clock arrivals, the power estimate, the scan chains and the hand-off's own figures below come from release run 12 (record "Release run 12", release 1.3) and the views that ``make handoff`` wrote from its databases in the same clone; the outline and pins from release run 2 (record "Release run 2"), which later runs repeat (release run 11's ``otoro_cgra_pins.csv`` of each revision was byte for byte release run 10's and release run 7's, whose counts on every edge and layer were compared with release run 2's), and which release run 12's layout comparison found equal between the revisions. Figures that rest on the SRAM macros' typical-only Liberty are marked as estimates.

Outline and placement
---------------------

.. list-table:: Outline, release run 2
   :header-rows: 1

   * - item
     - base
     - narrowed
   * - die (um)
     - 580.32 x 257.31
     - 580.32 x 244.35
   * - core (um)
     - (1.08, 1.08) to (579.204, 243.27)
     - the same
   * - slices
     - ``u_slice_0`` to ``u_slice_7`` at y 12.15 um, x 15.024 + 69.408 k um, R0
     - the same
   * - slice size (um)
     - 59.4 x 220
     - the same
   * - channels between slices (um)
     - 10.008
     - the same
   * - routing layers used
     - M1 to M7
     - M1 to M7

The strip is 5% of the base height rounded up to whole rows of 0.27 um, which gives 48 rows or 12.96 um (5.04%). It runs from y 244.35 um to 257.31 um in the base revision's coordinates. The narrowed revision has no cell, wire, via, pin or supply strap there, and its GDS ends at y 244.35 um. The DSP may therefore use every layer in the strip. ``make compare`` checks this on every release (see "Checks" below).

The LEF abstracts obstruct M1 to M7 over the whole outline. M8 and M9 are free over the block for the SoC's own routing and power.

Pins
----

Signal pins sit on the die edge with one shape each. The pin list of each revision is written by ``make handoff`` as a CSV file (name, direction, edge, layer, centre and size in um).

.. list-table:: Signal pins, both revisions of release run 2
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M7
     - 103
     - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``, ``s_axil_*``, ``irq``
   * - west
     - M6
     - 67
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
   * - east
     - M6
     - 131
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
   * - south
     - M7
     - 42
     - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``

Between the revisions the west, east and south pins keep their exact shapes and layers. North pins keep their layer, their x and their order from west to east, and move south by 12.96 um with the edge. An SoC floorplan can therefore switch revisions by moving only its north-edge connections.

Power
-----

The top layer of the block's grid is M7. ``VDD`` and ``VSS`` are pins on it, as vertical straps 0.544 um wide, alternating, one pair every 10.8 um across the die, in segments along its full height. The LEF of release run 2 gives 166 ``VDD`` and 164 ``VSS`` shapes in both revisions. The SoC connects to them from M8.

The specification allows 3% of the supply as static IR drop per rail for the whole block, measured from these pins. We split it into 2% for the slice and 1% for the top's grid. The SoC's own drop to the pins comes on top of this and must be budgeted by the SoC. Sign-off feeds each rail at the M7 pins and draws the power at TT on the workload (358.6 mW base, 359.2 mW narrowed, at 0.7 V in release run 12).

.. list-table:: Static IR drop, release run 12
   :header-rows: 1

   * - rail
     - slice
     - top, base
     - top, narrowed
     - block, base
     - block, narrowed
   * - ``VDD``
     - 1.195%
     - 0.540%
     - 0.575%
     - 1.734%
     - 1.770%
   * - ``VSS``
     - 0.742%
     - 0.489%
     - 0.500%
     - 1.231%
     - 1.241%

All columns are sign-off's ``ir`` figures of release run 12 (worst node against 0.7 V); the check passed on both rails at every level. The block columns add the two. The drop rests on the power estimate below and is an estimate too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - source at the SoC
   * - ``clk``
     - ``func``
     - 1,066.66 ps (937.5 MHz)
     - SoC clock
   * - ``axil_clk``
     - ``func``
     - 2,133.32 ps
     - ``clk`` divided by two outside the block, rising edges aligned with ``clk``
   * - ``clk``, ``axil_clk``
     - ``shift``
     - 10 ns (100 MHz)
     - tester, edges aligned

Because ``axil_clk`` is timed as a clock generated from ``clk``, every path between the two domains is synchronous. The divider and the two clock roots must therefore be balanced at the SoC level, so that both pins see aligned rising edges. Setup uncertainty is 32 ps and hold uncertainty 8 ps in the block's own constraints.

Each clock enters at its pin on the north edge. The earliest and latest arrivals below are the timing views' ``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge, without on-chip variation), taken over every register of the block, the slices' registers included through their own views. The mean is the mean arrival at the top's own registers (half-way between early and late, with the block's derates), which the port budgets refer to. All are counted from the edge at the clock pin, with no driving cell, as in the views; sign-off's constraints put ``BUFx4_ASAP7_75t_R`` on the pin, which made its mean 13.0 ps later at SS on release run 5's base top (the reference register's late arrival 572.1 ps against 559.1 ps without the driver).

``write_timing_model`` picks each clock's latest sink by its latency, which at a slice's clock pin counts the slice view's own tree, but writes the arrival at that pin alone: release run 5's views as written gave ``clk`` a latest path below its earliest at FF in the base revision and at every corner in the narrowed one (205.8 against 298.3 ps, base, FF). The hand-off's top-view script computes both bounds again, over the top's registers and the slices' clock pins plus the slice view's tree, and writes them into the view; where the tool's sink was a top register, its figure and the script's are equal to 0.01 ps. ``otoro_cgra_clocks.csv`` in the hand-off holds the table below.

.. list-table:: Clock arrivals, Release run 12
   :header-rows: 1

   * - revision
     - corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``clk`` mean (ps)
     - ``axil_clk`` earliest to latest (ps)
     - ``axil_clk`` mean (ps)
   * - base
     - SS
     - 481.0
     - 599.7
     - 524.5
     - 543.8 to 556.3
     - 549.9
   * - base
     - TT
     - 365.6
     - 453.1
     - 398.2
     - 407.9 to 417.4
     - 412.5
   * - base
     - FF
     - 297.4
     - 370.5
     - 326.3
     - 331.3 to 339.2
     - 335.1
   * - narrowed
     - SS
     - 438.6
     - 544.4
     - 485.2
     - 566.6 to 579.7
     - 573.3
   * - narrowed
     - TT
     - 332.8
     - 419.8
     - 369.1
     - 424.8 to 434.7
     - 429.9
   * - narrowed
     - FF
     - 272.0
     - 355.1
     - 302.9
     - 345.0 to 353.1
     - 349.1

The spread of ``clk`` in release run 12 is 118.7 ps (base) and 105.8 ps (narrowed) at SS, and 73.1 and 83.1 ps at FF. An SoC analysis with the timing views needs no more than the arrivals above, because every arc of the views was computed with the block's propagated clocks. The spread matters only to an analysis that times the block flat.

The views time both clocks from an edge with no slew at their pins. A slower edge at a pin delays every register behind it, and the two clocks do not move together. The view sessions of ``make handoff`` (commit a274c9a, on release run 12's databases) also timed each clock's mean register arrival with 20 to 80 ps of slew at both pins. The SoC adds the figure for its own slew to that clock's arrivals and arcs in the views. The clock-to-output arcs run through the same tree and move by about as much (within 1 ps at ``m_axis_tvalid`` and ``irq`` in a probe on the base top, record "Release run 12"). ``otoro_cgra_clock_slews.csv`` in the hand-off holds the table below.

.. list-table:: Mean register arrival against the slew at the clock pin, ps later than with none, Release run 12
   :header-rows: 1

   * - revision
     - corner
     - clock
     - slew 20 ps
     - slew 40 ps
     - slew 60 ps
     - slew 80 ps
   * - base
     - SS
     - ``clk``
     - 4.2
     - 7.3
     - 9.2
     - 11.1
   * - base
     - SS
     - ``axil_clk``
     - 5.9
     - 11.8
     - 16.0
     - 20.0
   * - base
     - TT
     - ``clk``
     - 3.5
     - 5.6
     - 7.0
     - 8.3
   * - base
     - TT
     - ``axil_clk``
     - 5.4
     - 9.8
     - 12.8
     - 15.7
   * - base
     - FF
     - ``clk``
     - 2.8
     - 4.6
     - 5.7
     - 6.7
   * - base
     - FF
     - ``axil_clk``
     - 4.6
     - 7.9
     - 10.2
     - 12.3
   * - narrowed
     - SS
     - ``clk``
     - 6.1
     - 11.2
     - 15.4
     - 18.9
   * - narrowed
     - SS
     - ``axil_clk``
     - 5.9
     - 11.9
     - 16.1
     - 20.1
   * - narrowed
     - TT
     - ``clk``
     - 5.1
     - 8.9
     - 12.0
     - 14.4
   * - narrowed
     - TT
     - ``axil_clk``
     - 5.4
     - 9.9
     - 13.0
     - 15.9
   * - narrowed
     - FF
     - ``clk``
     - 4.1
     - 6.9
     - 9.2
     - 11.0
   * - narrowed
     - FF
     - ``axil_clk``
     - 4.6
     - 8.0
     - 10.3
     - 12.5

At 60 ps in the base revision at SS, ``axil_clk`` moves 6.8 ps more than ``clk``. The block's own paths between the two clocks were signed off with both pins driven by ``BUFx4_ASAP7_75t_R`` (the ``func`` constraints), so the SoC should give both pins about the same edge.

Port budgets
------------

Port delays are given against the mean clock arrival at the block's registers. An input delay of 480 ps means that the data may arrive at the pin up to 480 ps after the clock edge arrives, on average, at the registers inside the block. For the SoC this is the clock edge at the block's clock pin plus the mean insertion delay of the table above.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - ``clk``
     - 480 ps
     - 480 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_in``, ``scan_en``, ``scan_out`` in ``func``
     - ``clk``
     - 500 ps
     - 500 ps
   * - every port in ``shift``
     - both
     - 2,500 ps
     - 2,500 ps

The minimum input and output delays are 0 against the same mean. The hold budget at every input is therefore the clock edge at the mean arrival. The block's inputs were signed off with this budget (the flow repaired hold against 30 ps more). The driving cell in the block's constraints is ``BUFx4_ASAP7_75t_R`` on every input, and the load is 10 fF on every output.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain. Both are active low and may be asserted at any time, with no clock relation. Each enters a two-flop synchronizer of its own domain inside the block, and the SoC may assert and release them from any clock. A reset must be held low for at least two cycles of its own clock. The wire from each reset pin to its synchronizer is bounded at 1,000 ps, and hold is not checked on it. The effect of each reset on the ports is given in "Otoro-CGRA interface", sections "Clocks and resets" and "Resets".

Scan
----

The block has 20 scan chains between ``scan_in[19:0]`` and ``scan_out[19:0]``. ``scan_en`` high shifts every chain, and ``test_mode`` high enables the clock gates for test. Both must be 0 in functional mode, where ``scan_out`` reads 0. In the ``shift`` mode both clocks run at 100 MHz with aligned edges.

.. list-table:: Scan chains, release run 12
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops per chain
   * - ``scan_in[2s]``, ``scan_in[2s+1]``, s = 0 to 7
     - slice ``u_slice_s``
     - ``clk``
     - 1,427 and 1,426
   * - ``scan_in[16]``
     - top
     - ``axil_clk``
     - 138
   * - ``scan_in[17]`` to ``scan_in[19]``
     - top
     - ``clk``
     - 1,954 each

The chain lengths are those of release run 12 (``scan_chains.txt`` of both levels, shifted through every chain of both revisions by ``make signoff``), the same as release run 2's, and are the same in both revisions. Every scan flop inverts (SI to QN), so a chain of odd length (the slices' chain 0, 1,427 flops) delivers its input inverted at ``scan_out``. ``scan_out`` is the last flop's output gated by ``scan_en``. A full load takes 1,954 shift cycles, 19.5 us at 100 MHz.

Power estimate
--------------

Sign-off's power at TT on the testbench's workload run (3,497 ns) gives the following (the ``power`` figures of release run 12's three sign-off runs). The slice figures come from the slice's own run and enter the top as its eight slices.

.. list-table:: Power at TT on the workload, release run 12
   :header-rows: 1

   * - figure
     - base
     - narrowed
   * - whole block (mW)
     - 358.6 (estimate)
     - 359.2 (estimate)
   * - eight slices (mW)
     - 8 x 42.95 = 343.6 (estimate)
     - the same
   * - SRAM macros within the slices (mW)
     - 8 x 34.16 = 273.3 (estimate)
     - the same
   * - top's own cells (mW)
     - 15.0
     - 15.6
   * - energy over the workload (nJ)
     - 1,254.1 (estimate)
     - 1,256.2 (estimate)

What rests on typical-only views
--------------------------------

The kit gives the SRAM macros at TT only. That view is used at every corner, with 10% on-chip variation on the macros instead of 5%. Note that the following are therefore estimates:

- the macro power, hence the slice and block power and the IR drop computed from it
- every path to or from an SRAM pin inside the slices at SS and FF
- the slices' timing views at SS and FF, hence the block's views at SS and FF wherever a path passes through a slice

The top's own logic and the slices' logic away from the SRAMs are timed with the kit's Liberty at each corner.

Using the views
---------------

``make handoff`` writes every view of both revisions into ``build/handoff/`` from the final databases of ``make signoff``. ``HANDOFF_FROM`` points it at another clone's build folder, and each input folder has a variable of its own in ``flow/handoff.mk``. On release run 12's databases it took about 4 minutes on three threads (38 files, 708.6 MB, at commit a274c9a), most of it in the top's views, which time every output at its pin.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``base/``, ``narrow/``
     - one folder for each revision
   * - ``otoro_cgra.gds``
     - merged GDS with the eight slices
   * - ``otoro_cgra.lef``
     - abstract with signal and supply pins, M1 to M7 obstructed
   * - ``otoro_cgra_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, ``func`` mode
   * - ``otoro_cgra_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - sign-off's parasitics at each corner
   * - ``otoro_cgra.v``, ``otoro_slice.v``
     - netlists of the top and of the slice
   * - ``otoro_cgra.func.sdc``, ``otoro_cgra.shift.sdc``
     - the constraints of each mode as sign-off read them
   * - ``otoro_cgra_pins.csv``
     - pin list
   * - ``otoro_cgra_clocks.csv``
     - both revisions' clock arrivals at each corner (the table under "Clocks"), one level up
   * - ``otoro_cgra_clock_slews.csv``
     - both revisions' mean register arrivals against the slew at the clock pins (the second table under "Clocks"), one level up
   * - ``otoro_slice/``
     - the slice's LEF, timing views at each corner, GDS, netlist and SPEF at each corner
   * - ``MANIFEST.csv``
     - size and SHA-256 of every file, the commit, the run, and which files sign-off read as they are

Each timing view is written in an OpenROAD session of its own with only its corner loaded, from the ``func`` constraints without ``set_driving_cell``, with the slices bound to their view of the same corner and with sign-off's parasitics. With ``scan_en`` and ``test_mode`` held at 0, the scan ports have no timing arcs in these views, and the shift mode must be timed from the netlist and the ``shift`` constraints. The views include no on-chip variation, and the SoC applies its own derates. Every clock-to-output arc is timed again at its pin with the SPEF at each load of its table, and carries a second, earliest arc for hold (``sdf_cond "earliest"``). Outputs have no capacitance of their own in the views, because the arcs already drive the block's wire to the pin. On release run 10's tops each output edge of the views came within 0.65 ps of the routed top timed at its pin (record "Top views at the port").

OpenSTA's ``report_lib_cell`` (``sta`` 3.1.0 and ``openroad`` 26Q2) stops with a segmentation fault on every view of the hand-off, the slice's included. It fails on the ``min_clock_tree_path`` and ``max_clock_tree_path`` groups, which have no related pin (record "Release run 12"). Reading the views and timing with them is not affected.

The constraints source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which finds the register nearest the mean arrival once the clock tree is propagated. A reader without that helper can take the budgets from the table above against the mean of the clock table.

The SPEF files come from sign-off's extraction, which uses the kit's single RC model, and the three corners' files are the same. They use ``|`` as the hierarchy divider, because some clock-net names contain a literal slash (``clknet_4_7_0_u_output_fifo/g_entry[7].entry_clock``). OpenSTA reads ``otoro_cgra.v`` with the typical SPEF as they are. With the slashes made plain and ``|`` as the divider, the view sessions on release run 5's base top leave 572 drivers unannotated, all of them without loads (13 unread inputs, 365 dummy loads of the clock tree, and the slices' unused outputs).

The merged GDS holds the shapes of every standard cell twice, once from the top's library and once from the slice's GDS. The geometry is the same, as the layout comparison shows, but a count of shapes reads twice the real number.

Checks
------

``make compare`` reads both revisions' databases and GDS and fails unless all of the following hold:

- the slice cell has the same content hash in both merged GDS files and in the slice's own GDS, and a KLayout XOR of it between the two streams is empty on every layer
- the eight slices have the same origins and orientations in both revisions, in the databases and in the GDS
- the west, east and south pins are identical, and the north pins keep their layer, x and order
- the narrowed die is shorter by at least 5% of the base height rounded up to whole rows, and nothing of the narrowed revision lies above its north edge

It passed all 16 items on release run 2 in 136 s on three threads (record "Layout comparison on bad inputs"), and again on release runs 5, 7, 10, 11 and 12.

Open items
----------

In release run 12 (release 1.3) the slice is signed off (SIGNOFF PASS, also at ``--release``); the tops are not. The views above were written from its databases by ``make handoff``. The open items, each with its figure in ``signoff/pending`` or the record "Release run 12", are:

- the deck's rule M4.W.3 at the tops' sign-off (3,860 markers base, 4,199 narrowed in release run 12), all inside the slices over their SRAMs, on the slice's SRAM grid via pads that sit on the SRAMs' supply bars, which the top's sign-off does not draw. It is listed as the tool's, with the project's own check standing in. The SoC's own DRC, with the SRAMs' layout in place, sees these pads on the bars. Both tops fail sign-off's ``--release`` on this rule alone, and every other sign-off check passes in both revisions
- the slice views see the slice's clock pin as one lumped capacitance, so the block's timing through them reads the paths between the top and a slice 3 to 4.7 ps kinder at SS than flat timing (setup into the slices, hold out of them), and at most 2.3 ps at FF, in release run 12's two revisions (record "Slice views: clock slew and output load")
- the block's own views time ``clk`` and ``axil_clk`` from an ideal edge with no slew at the pins (record "Top views at the port"), and the SoC corrects for its slew by the table under "Clocks"
- the narrowed revision's hold margin at sign-off is +3.1 ps (a path inside the top's load bus), and its setup margin +8.2 ps at sign-off and +4.4 ps in flat timing
- the per-revision percentages of the power and the IR drop rest on the SRAMs' typical-only view (above)

A change to close any of these items can move the clock insertion, the port timing and the power given here, and the views must then be written again.
