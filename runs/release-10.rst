Release run 10
==============

``make signoff`` from a clean clone at commit b1faa5d, beside the working checkout (so that sign-off's ``lock`` check compared the locked limits), run as one command from 13:30:58 to 16:17:00 on this machine's 15 cores with the Makefile's thread counts (slice 8 threads, each top revision 7, the slice's sign-off 4): **2 h 46 min**, exit status 2. Every project check passed; the exit status comes from ``signoff-verdicts`` alone, which requires the verdict PASS, while both tops read SIGNOFF OPEN on the tool's pending row (M4.W.3). Against release run 7 (commit 52ce782) it brings:

- hold into the slices repaired on global-route parasitics with 40 ps more margin (commit ad40465, record "Hold at the slices' inputs");
- the slices' clock trunk on the tree builder's double-spacing rule, and the narrowed revision in the project's flat-timing and scan-shift checks (commit 1317579, the same record);
- slice views whose output arcs are timed at the port (commit b1faa5d, record "Slice views at the port");
- the narrowed back end without a second synthesis (90be388), ``signoff-verdicts`` on the report's verdict (050e936), and the hold-buffer round's route retry (3f1d4c6), which this run leaves out (``RELEASE_HOLD_ROUND = 0``).

The RTL is the frozen one (b9ad013). Release runs 8 (at ad40465) and 9 (at 1317579) were stopped in the slice's flow when the next cause was found, 24 and 7 minutes in.

Commands, as run
----------------

::

    make signoff                      # in the clone, build/ a link to a folder of its own
    signoff run signoff/otoro_slice.toml --release -j 2 --out build/signoff-release/otoro_slice
    signoff run signoff/otoro_cgra.toml --release -j 5 --out build/signoff-release/otoro_cgra
    signoff run signoff/otoro_cgra.toml --release -j 5 -D variant=narrow --out build/signoff-release/otoro_cgra-narrow
    OTORO_THREADS=2 make check-correlation
    make handoff HANDOFF_RUN="Release run 10" -j3

The last four ran side by side from 16:17, the hand-off after them.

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
     - to 13:31:56
     - to 14:08:49
     - from the base netlist, to 14:16:50
   * - floorplan and placement
     - to 13:36:27
     - to 14:14:23
     - to 14:21:36
   * - clock tree and post-tree repair
     - to 13:38:29
     - to 14:20:53
     - to 14:28:24
   * - global route with repair
     - to 13:43:12
     - to 14:26:56
     - to 14:34:45
   * - detailed routing
     - to 14:02:33 (19 min)
     - to 15:12:56 (46 min)
     - to 15:22:33 (48 min)
   * - final report, GDS, threshold-voltage ECO round
     - to 14:04
     - to 15:17:30
     - to 15:27:21
   * - sign-off
     - to 14:18:56 (4 threads)
     - to 16:08:48 (7 threads; drc 2,339 s)
     - to 16:08:58 (7 threads)

Flow figures of the tops
------------------------

From the flow's logs, at SS for setup and FF for hold, with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - narrowed
   * - clock tree
     - trunk rule on 15 nets
     - trunk rule on 15 nets; after repair +3.6 / +11.2 ps, 245 + 3 hold buffers
   * - global route, with the slices' hold margin
     - 434 hold buffers; after repair **-74.5** / +5.3 ps, 569.7 ps of slew at ``place5597/A`` (see below)
     - 474 hold buffers; after repair -13.1 / +10.4 ps
   * - ECO round on the routed top (flow's extraction)
     - before -24.9 / +4.9 ps; after +8.4 / +8.3 ps
     - before -46.8 / -4.6 ps; after +2.5 / +3.6 ps
   * - global-route overflow
     - 0, without ``-allow_congestion``
     - 0

The base top's -74.5 ps after global route came from the incremental route that follows the repairs: it laid the output FIFO's write-data nets again, and one of them (``wire7600`` to ``place5597``, 43.3 fF) read 569.7 ps of slew and 190 ps of wire delay, where the repair had left +0.1 ps and no slew violation. Detailed routing and the ECO round recovered it (sign-off +8.5 ps, worst slew within the limit). Commit eba8cd6, after this run, repairs slew again on the new routes until none is left; on this run's clock-tree database the same stage then found 1 violation, repaired it in one round and ended at -4.0 / +5.3 ps. It is not in a release run.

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
     - +8.5 ps, +8.3 ps
     - +8.7 ps, +3.8 ps (``u_load_bus/data_stage[0][1]`` to ``[0][65]``, a scan path)
   * - clocks
     - clock-pin slew 48.0 ps at TT; port-register skew 29.3 ps
     - slew 46.6 ps; port-register skew 47.9 ps (limit 53.3)
     - slew 41.0 ps; port-register skew 34.1 ps
   * - IR drop
     - VDD 1.195%, VSS 0.742% (limit 2%)
     - VDD 0.556%, VSS 0.466% (limit 1%)
     - VDD 0.698%, VSS 0.509%
   * - DRC
     - passes
     - M4.W.3: 3,922 markers, all over the slices' SRAMs
     - M4.W.3: 4,208 markers, the same
   * - power at TT on the workload
     - 42.95 mW (macros 34.16 mW)
     - 358.5 mW, 1,253.8 nJ
     - 359.2 mW, 1,256.0 nJ
   * - bench
     - 32 MACs per cycle, latency 19 cycles, spread 0
     - the same
     - the same

The narrowed top's hold miss of release run 7 (-1.4 ps at ``u_slice_0/west_tag_in[32]``) is gone, and the base top's hold margin went from +0.3 to +8.3 ps. The ``tool:`` row of M4.W.3 was tried again with this sign-off (version 1.6d): the same result as in release run 7, and ``checks/drc_window_markers.py`` read 4,864 (base) and 5,034 (narrowed) marker edges of M4.W.3 and M4.W.5 and failed none.

Project's checks (in ``make signoff``)
--------------------------------------

- targets: 6 of 6 pass (slice utilization 53.087%, IR per rail VDD 1.195% + 0.556% = 1.751% and VSS 0.742% + 0.466% = 1.208%, die areas at the locked goals);
- flat timing, both revisions, both modes, SS and FF: **PASS** in all eight. Base: setup +8.5 ps at SS, hold +8.3 ps at FF; neighbouring slice clock pins within 2.3 ps at SS. Narrowed: setup +8.7 ps, hold +3.8 ps; slices 3 and 4 now 0.3 ps apart at SS (16.5 ps in release run 7's narrowed top, timed afterwards); all registers' arrivals spread over 110.1 ps (base) and 73.0 ps (narrowed) at SS;
- scan shift: all 20 chains pass on the slice, the base top and the narrowed top;
- four-state simulation: passes;
- layout comparison: COMPARE PASS, no item failed (slice cell hash ``9ec545d9805393aa`` in both merged GDS files and the slice's own, XOR 0 differences on 39 layers, 343 signal pins, the 12.96 um strip empty).

Run after it, on its databases
------------------------------

- ``make check-correlation`` (2 threads, 16:17 to about 16:50), with the views written at the port: at FF the east hops' setup reads 9.4 to 10.3 ps harder than flat timing (release run 7: 14.7 to 15.8 ps kinder), the west hops' 2.8 to 3.6 ps harder, and one MISS row, the south result bus's hold at flat timing's worst pin ``u_slice_0/result_data[31]``, 7.0 ps kinder (3.3 ps on the group's worst path) at 26.9 ps of slack. At SS 8 MISS rows: the west hops' hold, 4.9 to 5.9 ps kinder at 254 ps of slack or more (7 rows, as in the record "Slice views at the port"), and the result bus's hold at ``u_slice_0/result_data[31]``, 8.5 ps kinder at 41.5 ps of slack. Not traced further; listed as open.
- ``make handoff HANDOFF_RUN="Release run 10"``: the views of both revisions and of the slice from this run's final databases, 37 files, 707.1 MB, with the manifest.
