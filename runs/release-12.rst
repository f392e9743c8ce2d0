Release run 12
==============

We ran ``make signoff`` as one command from a clean clone at commit ef6721c, beside the working checkout (so that sign-off's ``lock`` check compared the locked limits), and then, in the same clone and on its databases, the ``--release`` runs, ``make check-correlation``, ``make handoff`` and ``make compare``. ``make signoff`` ran from 23:58:48 to 02:49:58 on this machine's 15 cores with the Makefile's thread counts (slice 8 threads, each top revision 7, the slice's sign-off 4) and took **2 h 51 min**. The exit status was 2, from ``signoff-verdicts`` alone, which requires the verdict PASS while both tops read SIGNOFF OPEN on the tool's pending row (M4.W.3). Every project check passed.

Commit ef6721c builds what release run 11 built (commit 10dab03) and adds the top's hand-off views timed at the port (commit 792fdc5, record "Top views at the port"), so the sign-off databases and the hand-off now come from one commit and one clone. The RTL is the frozen one (b9ad013). The slice came out as in release runs 10 and 11: the same sign-off figures and the same GDS hash of the slice cell (``9ec545d9805393aa``). The tops did not come out bit-identical to release run 11's, although the build differs between the two commits only in the hand-off scripts and in a refactor of the slice views' script, which wrote byte-identical views on release run 10's databases. Global route inserted 468 hold buffers in the base top where release run 11 inserted 462, and every later figure of the tops moved by a few ps. Release run 11's build folder was not kept, so we could not compare the slice views or find the first step that differs.

This run also tried the ``tool:`` row again, with sign-off 1.6d as installed on this machine, and got the same result as in release runs 7, 10 and 11.

Commands, as run
----------------

::

    make signoff                      # in the clone at ef6721c, build/ a link to a folder of its own
    signoff run signoff/otoro_slice.toml --release -j 2 --out build/signoff-release/otoro_slice
    signoff run signoff/otoro_cgra.toml --release -j 5 --out build/signoff-release/otoro_cgra
    signoff run signoff/otoro_cgra.toml --release -j 5 -D variant=narrow --out build/signoff-release/otoro_cgra-narrow
    OTORO_THREADS=2 make check-correlation
    make handoff HANDOFF_RUN="Release run 12" -j3
    make compare

The four checks after ``make signoff`` ran side by side from 02:50, and the hand-off and the comparison ran after them.

Stage times
-----------

From the dates of each stage's database in the clone's build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - base top
     - narrowed top
   * - synthesis
     - to 00:00:05
     - to 00:39:04
     - to 00:47:53
   * - floorplan and placement
     - to 00:05:24
     - to 00:45:06
     - to 00:53:17
   * - clock tree and post-tree repair
     - to 00:07:27
     - to 00:52:21
     - to 01:01:47
   * - global route with repair
     - to 00:11:19
     - to 01:00:46
     - to 01:11:00
   * - detailed routing
     - to 00:31:21 (20 min)
     - to 01:55:38 (55 min)
     - to 02:00:42 (50 min)
   * - final report, GDS, threshold-voltage ECO round
     - to 00:36:12
     - to 02:02:44
     - to 02:08:02
   * - sign-off
     - to 00:49:59 (4 threads)
     - to 02:42:36 (7 threads, drc 2,073 s)
     - to 02:42:33 (7 threads, drc 2,070 s)

Flow figures of the tops
------------------------

From the flow's logs, at SS for setup and FF for hold, with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - narrowed
   * - global route, with the slices' hold margin
     - 468 hold buffers; before repair -85.2 / +1.5 ps, after -10.7 / +4.6 ps
     - 466 hold buffers; before repair -57.3 / +7.1 ps, after -12.1 / +9.5 ps
   * - detailed routing
     - 10,701 violations after the first pass, 0 after the seventh
     - 10,011, 0 after the seventh
   * - ECO round on the routed top (flow's extraction)
     - before +4.3 / +4.3 ps; after +8.9 / +8.7 ps (6 cells swapped)
     - before -15.8 / -5.9 ps; after +8.2 / +2.4 ps (45 cells swapped)
   * - global-route overflow
     - 0, without ``-allow_congestion``
     - 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - base top
     - narrowed top
   * - verdict (``make signoff``, ``--record``)
     - **SIGNOFF PASS**, 28 checks passed
     - **SIGNOFF OPEN**, 28 checks passed; open: ``drc`` (M4.W.3, the tool's pending row); not signed off
     - **SIGNOFF OPEN**, 28 checks passed; open: ``drc`` (M4.W.3); not signed off
   * - ``--release``
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF FAIL**, 29 checks passed; failed: ``drc`` (M4.W.3 alone)
     - **SIGNOFF FAIL**, 29 checks passed; failed: ``drc`` (M4.W.3 alone)
   * - setup at SS, hold at FF
     - +1.6 ps, +8.3 ps
     - +12.6 ps, +8.7 ps (``u_output_fifo/g_entry[7].stored[56]`` to ``stored[71]``, a scan path)
     - +8.2 ps, +3.1 ps (``u_load_bus/data_stage[0][15]`` to ``[0][79]``)
   * - clocks
     - clock-pin slew 48.0 ps at TT; port-register skew 29.3 ps
     - slew 48.0 ps; port-register skew 44.9 ps (limit 53.3)
     - slew 48.9 ps; port-register skew 42.3 ps
   * - worst slew at SS (limit 320 ps)
     - 245.5 ps
     - 266.0 ps (``u_round_saturate/_4300_/A``)
     - 251.2 ps (``wire7582/A``)
   * - IR drop
     - VDD 1.195%, VSS 0.742% (limit 2%)
     - VDD 0.540%, VSS 0.489% (limit 1%)
     - VDD 0.575%, VSS 0.500%
   * - DRC
     - passes
     - M4.W.3: 3,860 markers, all over the slices' SRAMs
     - M4.W.3: 4,199 markers, the same
   * - power at TT on the workload
     - 42.95 mW (macros 34.16 mW)
     - 358.6 mW, 1,254.1 nJ
     - 359.2 mW, 1,256.2 nJ
   * - bench
     - 32 MACs per cycle, latency 19 cycles, spread 0
     - the same
     - the same

The deck names M4.W.3 "M4 vertical width may not be an even integer multiple of its minimum width". ``checks/drc_window_markers.py`` read 4,770 (base) and 5,022 (narrowed) marker edges of M4.W.3 and M4.W.5 and failed none, so every marker lies over an SRAM of a slice.

The narrowed top's hold margin is +3.1 ps (+2.5 in release run 11), on the same path in the load bus's first stage. Its slices' clock pins are now within 3.6 ps of their neighbours at SS in flat timing (7.0 ps between slices 3 and 4 in release run 11).

Project's checks (in ``make signoff``)
--------------------------------------

- targets: 6 of 6 pass (slice utilization 53.087%, IR per rail VDD 1.195% + 0.540% = 1.734% and VSS 0.742% + 0.489% = 1.231%, SLVT 0.58% in the slice and 1.99% in the top, die areas at the locked goals, 8 x 23,501 + 20,629 = 208,637 placed cells);
- flat timing, both revisions, both modes, SS and FF: **PASS** in all eight. Base: setup +12.6 ps at SS, hold +8.6 ps at FF, neighbouring slice clock pins within 1.4 ps at SS. Narrowed: setup +4.4 ps (``u_control/run_mode[1]`` into ``u_slice_0``), hold +3.1 ps, neighbours within 3.6 ps. All registers' late arrivals spread over 109.6 ps (base) and 100.2 ps (narrowed) at SS;
- scan shift: all 20 chains pass on the slice, the base top and the narrowed top;
- four-state simulation: passes;
- layout comparison: COMPARE PASS, 16 items, none failed (slice cell hash ``9ec545d9805393aa`` in both merged GDS files and the slice's own, XOR 0 differences on 39 layers, the 12.96 um strip empty).

The narrowed top's setup reads +8.2 ps at sign-off, which times the slices by their views, and +4.4 ps in flat timing, on a path into slice 0. This is the lumped clock pin of the views, which reads setup into a slice 3 to 4.5 ps kinder at SS (below, and record "Slice views: clock slew and output load").

Run after it, on its databases
------------------------------

``make check-correlation`` (2 threads, 02:50 to 03:09) passed at both corners on the base top. Each figure is how much kinder the views read than flat timing, in ps, at flat timing's worst pin of the group (a negative figure means harder; limit 5.0 ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - east hops
     - 0.6 to 1.2
     - 0.0 to 0.6
     - 0.9 to 1.6
     - -0.1 to 0.5
   * - west hops
     - 0.1 to 0.7
     - 0.7 to 1.4
     - -2.0 to -1.3
     - 1.0 to 1.8
   * - activation link
     - 3.9
     - -3.7
     - 1.4
     - -0.8
   * - north load bus
     - 4.0
     - -3.4
     - 1.8
     - -1.2
   * - north control
     - 4.4
     - -4.0
     - 2.0
     - -1.6
   * - south result bus
     - -3.9
     - 4.5 at 55.4 ps of slack
     - -1.6
     - 2.0 at 28.3 ps of slack
   * - scan in
     - 4.3
     - -3.4
     - 2.0
     - -1.7

``make check-correlation`` times the base revision. We ran its script on the narrowed top too, after the hand-off (``OTORO_THREADS=4 OTORO_TOP_ODB=build/otoro_cgra/narrow/final.odb OTORO_CORRELATION_OUT=build/correlation-narrow/func checks/correlation.sh``, 03:59 to 04:14). It passed at both corners:

.. list-table::
   :header-rows: 1

   * - group, narrowed
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - east hops
     - 0.3 to 1.1
     - 0.0 to 0.8
     - 0.6 to 1.5
     - -0.1 to 0.8
   * - west hops
     - 0.1 to 0.9
     - 0.4 to 1.3
     - -2.0 to -1.1
     - 0.8 to 1.7
   * - activation link
     - 4.3 at 4.4 ps of slack
     - -3.9
     - 1.8
     - -1.6
   * - north load bus
     - -0.9
     - -3.8
     - 0.5
     - -1.4
   * - north control
     - 4.3
     - -3.2
     - 1.9
     - -1.6
   * - south result bus
     - -3.8
     - 4.7 at 31.7 ps of slack
     - -1.5
     - 2.3 at 22.2 ps of slack
   * - scan in
     - 4.5
     - -3.6
     - 1.9
     - -1.7

``make check-correlation`` now runs both revisions (the narrowed one into ``build/correlation/narrow/``). Run so in release run 12's clone with that Makefile change (4 threads, 04:14 to 04:46), it passed at both corners in both revisions, with the same rows as above. The narrowed top's setup at sign-off (+8.2 ps) against flat timing (+4.4 ps) is the activation link's 4.3 ps in this table. Its result bus hold reads 4.7 ps kinder at SS, the closest row to the limit of 5.0 ps in either revision.

Hand-off and comparison
-----------------------

``make handoff`` ran from 03:34:48 to 03:38:15 on three threads, in the same clone on the same databases. It wrote 37 files of 708.6 MB with their SHA-256 in the manifest, which names release run 12 and commit ef6721c. The manifest marks the clone dirty with one tracked file changed, which is ``runs/signoff.csv``, written by sign-off's ``--record``. Each of the six top views (two revisions, three corners), written in a session of its own, has its 184 clocked output arcs timed at the port over 7 loads, each with an earliest arc; 9 outputs have no clocked path and get no arc. The clock arrivals of the views (``otoro_cgra_clocks.rst``) spread over 118.7 ps (base) and 105.8 ps (narrowed) at SS. Release run 11's pin lists were not kept, so this run's were not compared with them byte for byte; the layout comparison below checks the pins between the revisions.

``make compare`` then passed all 16 items (COMPARE PASS), as inside ``make signoff``.

The GDS, netlists, SPEF, views and logs stay in the build folder and are not committed; ``make handoff`` after ``make signoff`` builds them again from the committed files.

``report_lib_cell`` on the views
--------------------------------

The record "Top views at the port" left a crash of ``report_lib_cell`` on the top's views untraced. On this run's views it stops with a segmentation fault in both ``sta`` (3.1.0) and ``openroad`` (26Q2), on the slice's views as well as the top's, just after it prints "Timing arcs". We cut the base top's fast view down by halves: a copy that keeps only the ``min_clock_tree_path`` group of ``axil_clk`` crashes, and copies of the top's and the slice's fast views without their ``min_clock_tree_path`` and ``max_clock_tree_path`` groups (4 and 2 groups) report every arc (2,893 and 4,439 lines). Those groups have no ``related_pin``, as Liberty defines them, and ``write_timing_model`` writes them itself. So the crash lies in the report command's handling of a clock tree path arc, not in what the views hold. Reading the views and timing with them is not affected. The earlier record's line that the command works on the slice's views does not hold on these views.

Clock pin slew in the hand-off
------------------------------

The views time ``clk`` and ``axil_clk`` from an edge with no slew at their pins (record "Top views at the port"). A probe session on the base top at SS and FF, with the view script's set-up and sign-off's parasitics, timed the mean register arrival of each clock and the latest and earliest arrival at three outputs with 0 to 80 ps of slew at both clock pins:

::

    slew probe: corner slow slew   0 ps clk mean 524.54 axil_clk mean 549.94 m_axis_tvalid max 734.04 min 632.27 s_axis_tready max 997.91 irq max 752.09
    slew probe: corner slow slew  60 ps clk mean 533.77 axil_clk mean 565.96 m_axis_tvalid max 743.81 min 641.17 s_axis_tready max 1007.68 irq max 768.88
    slew probe: corner fast slew   0 ps clk mean 326.30 axil_clk mean 335.06 m_axis_tvalid max 437.31 min 380.69 s_axis_tready max 598.20 irq max 439.34
    slew probe: corner fast slew  60 ps clk mean 331.98 axil_clk mean 345.23 m_axis_tvalid max 443.32 min 386.16 s_axis_tready max 604.18 irq max 449.99

At 60 ps the outputs of each clock move within 1 ps of its mean arrival (``m_axis_tvalid`` 9.8 ps against 9.2 for ``clk`` at SS, ``irq`` 16.8 against 16.0 for ``axil_clk``), and ``axil_clk`` moves 6.8 ps more than ``clk``. The same session with sign-off's driver on the pins (``BUFx4_ASAP7_75t_R``) read 26.1 ps (``clk``) and 27.5 ps (``axil_clk``) of slew at SS, and 13.1 and 13.4 ps at FF.

Commit a274c9a puts the mean arrivals at 0 to 80 ps into each top view's session and the hand-off (``otoro_cgra_clock_slews.csv``, and a second table in ``otoro_cgra_clocks.rst``), and sets the pins back to no slew before the view is written. ``make handoff HANDOFF_FROM=<release run 12's build> HANDOFF_RUN="Release run 12" -j3`` in a clean clone at a274c9a ran from 03:54:03 to 03:58:09 and wrote 38 files. The six views, both LEF files, both pin lists and the clock table are byte-identical to those that the run above wrote at ef6721c. The slew table is in the integration notes. The probe session itself is not part of the repository; the committed table repeats its mean arrivals to 0.1 ps.

