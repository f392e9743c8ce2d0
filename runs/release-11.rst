Release run 11
==============

We ran ``make signoff`` as one command from a clean clone at commit 10dab03, beside the working checkout (so that sign-off's ``lock`` check compared the locked limits). It ran from 18:49:59 to 21:58:50 on this machine's 15 cores with the Makefile's thread counts (slice 8 threads, each top revision 7, the slice's sign-off 4) and took **3 h 09 min**. Other work shared the machine for its first hour and a half, so detailed routing took about 10 minutes longer than in release run 10. The exit status was 2. Every project check passed. The exit status comes from ``signoff-verdicts`` alone, which requires the verdict PASS, while both tops read SIGNOFF OPEN on the tool's pending row (M4.W.3). Against release run 10 (commit b1faa5d) it adds:

- slew and capacitance repaired again on the routes that the top's incremental global route lays after the repairs (commit eba8cd6, record "Release run 10");
- slice views with the clock port at the trunk's slew, earliest arcs timed at the port and no output capacitance (commit 10dab03, record "Slice views: clock slew and output load").

The RTL is the frozen one (b9ad013). The slice's flow did not change, and the slice came out as in release run 10: the same sign-off figures, and the same GDS hash of the slice cell in both merged streams.

Commands, as run
----------------

::

    make signoff                      # in the clone at 10dab03, build/ a link to a folder of its own
    signoff run signoff/otoro_slice.toml --release -j 2 --out build/signoff-release/otoro_slice
    signoff run signoff/otoro_cgra.toml --release -j 5 --out build/signoff-release/otoro_cgra
    signoff run signoff/otoro_cgra.toml --release -j 5 -D variant=narrow --out build/signoff-release/otoro_cgra-narrow
    OTORO_THREADS=2 make check-correlation
    make handoff HANDOFF_FROM=<release run 11's build> HANDOFF_RUN="Release run 11" -j3   # in a clone at 792fdc5

The four checks ran side by side from 21:59, and the hand-off ran after them. The hand-off was built in a clone at commit 792fdc5, whose top views time every output at the port (record "Top views at the port"). Between 10dab03 and 792fdc5 the build changes only in the hand-off scripts and in a refactor of the slice views' script, whose views came out byte-identical in all three corners.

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
     - to 18:51:07
     - to 19:32:12
     - from the base netlist, to 19:32:57
   * - floorplan and placement
     - to 18:56:10
     - to 19:39:33
     - to 19:41:34
   * - clock tree and post-tree repair
     - to 18:58:20
     - to 19:48:12
     - to 19:58:19
   * - global route with repair
     - to 19:02:29
     - to 19:57:12
     - to 20:07:19
   * - detailed routing
     - to 19:24:39 (22 min)
     - to 20:54:42 (57 min)
     - to 21:01:33 (54 min)
   * - final report, GDS, threshold-voltage ECO round
     - to 19:29:38
     - to 21:03:10
     - to 21:09:39
   * - sign-off
     - to 19:45:20 (4 threads)
     - to 21:48:14 (7 threads, drc 2,314 s)
     - to 21:48:01 (7 threads)

Flow figures of the tops
------------------------

From the flow's logs, at SS for setup and FF for hold, with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - narrowed
   * - global route, with the slices' hold margin
     - 462 hold buffers; after repair -10.9 / +4.6 ps; slew repair on the new routes: none needed
     - 467 hold buffers; after repair -8.4 / +8.9 ps; slew repair on the new routes: 2 violations in the first round, 0 in the second
   * - detailed routing
     - 10,696 violations after the first pass, 0 after the seventh
     - 10,271, 0 after the seventh
   * - ECO round on the routed top (flow's extraction)
     - before -2.1 / +4.6 ps; after +12.0 / +8.1 ps (4 cells swapped)
     - before -20.3 / -4.5 ps; after +8.2 / +2.5 ps (63 cells swapped)
   * - global-route overflow
     - 0, without ``-allow_congestion``
     - 0

With commit eba8cd6 the base top's global-route stage ended at -10.9 ps, where release run 10's read -74.5 ps with 569.7 ps of slew at ``place5597/A``. The worst slew at sign-off went from 304.3 to 268.6 ps.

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
     - +13.5 ps, +8.1 ps (``u_deskew/g_lane[3].low_stage[0][6]`` to ``[0][22]``)
     - +9.3 ps, +2.5 ps (``u_load_bus/data_stage[0][15]`` to ``[0][79]``, a scan path)
   * - clocks
     - clock-pin slew 48.0 ps at TT; port-register skew 29.3 ps
     - slew 53.0 ps; port-register skew 48.2 ps (limit 53.3)
     - slew 50.4 ps; port-register skew 40.5 ps
   * - worst slew at SS (limit 320 ps)
     - 245.5 ps
     - 268.6 ps (``u_round_saturate/_4300_/A``)
     - 251.2 ps (``wire7582/A``)
   * - IR drop
     - VDD 1.195%, VSS 0.742% (limit 2%)
     - VDD 0.539%, VSS 0.495% (limit 1%)
     - VDD 0.576%, VSS 0.499%
   * - DRC
     - passes
     - M4.W.3: 3,828 markers, all over the slices' SRAMs
     - M4.W.3: 4,246 markers, the same
   * - power at TT on the workload
     - 42.95 mW (macros 34.16 mW)
     - 358.6 mW, 1,254.2 nJ
     - 359.2 mW, 1,256.2 nJ
   * - bench
     - 32 MACs per cycle, latency 19 cycles, spread 0
     - the same
     - the same

We tried the ``tool:`` row of M4.W.3 again with this sign-off (version 1.6d) and got the same result as in release runs 7 and 10. ``checks/drc_window_markers.py`` read 4,738 (base) and 5,092 (narrowed) marker edges of M4.W.3 and M4.W.5 and failed none.

The narrowed top's hold margin fell from +3.8 to +2.5 ps, again on a scan path inside the load bus's first stage. Its slices 3 and 4 are now 7.0 ps apart at SS in flat timing (0.3 ps in release run 10; the limit between neighbours is 15 ps).

Project's checks (in ``make signoff``)
--------------------------------------

- targets: 6 of 6 pass (slice utilization 53.087%, IR per rail VDD 1.195% + 0.539% = 1.733% and VSS 0.742% + 0.495% = 1.237%, SLVT 0.58% in the slice and 1.98% in the top, die areas at the locked goals, 8 x 23,501 + 20,629 = 208,637 placed cells);
- flat timing, both revisions, both modes, SS and FF: **PASS** in all eight. Base: setup +13.5 ps at SS, hold +8.1 ps at FF, neighbouring slice clock pins within 2.0 ps at SS. Narrowed: setup +9.3 ps, hold +2.5 ps, neighbours within 7.0 ps (slices 3 and 4). All registers' late arrivals spread over 109.9 ps (base) and 99.1 ps (narrowed) at SS;
- scan shift: all 20 chains pass on the slice, the base top and the narrowed top;
- four-state simulation: passes;
- layout comparison: COMPARE PASS, no item failed (slice cell hash ``9ec545d9805393aa`` in both merged GDS files and the slice's own, XOR 0 differences on 39 layers, 343 signal pins, the 12.96 um strip empty).

Run after it, on its databases
------------------------------

``make check-correlation`` (2 threads, 21:59 to 22:22) passed at both corners, on views written with the fixes of the record "Slice views: clock slew and output load" and on a top built and repaired against them. Each figure is how much kinder the views read than flat timing, in ps, the worst of the group's slack and the slack at flat timing's worst pin (a negative figure means harder; limit 5.0 ps):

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
     - 2.0 to 2.7 (release run 10: 4.9 to 5.9, MISS)
     - -2.0 to -1.3
     - 1.1 to 1.8
   * - activation link
     - 3.9
     - -3.7
     - 1.4
     - -0.8
   * - north load bus
     - 4.0
     - -2.9
     - 1.8
     - 0.2
   * - north control
     - 4.4
     - -3.9
     - 2.0
     - -1.6
   * - south result bus
     - -3.9
     - 4.5 at 57.1 ps of slack (release run 10: 8.5, MISS)
     - -1.6
     - 2.0 at 29.4 ps of slack (release run 10: 7.0, MISS)
   * - scan in
     - 4.4
     - -3.4
     - 2.1
     - -1.7

The rows between the top and a slice keep the 3 to 4.5 ps at SS that the record above traces to the lumped capacitance of the slice's clock pin in the views.

Hand-off
--------

``make handoff HANDOFF_FROM=<release run 11's build> HANDOFF_RUN="Release run 11" -j3`` ran in a clone at commit 792fdc5 from 22:47 to 22:51 on release run 11's databases and sign-off folders. It wrote 37 files of 708.8 MB with their SHA-256 in the manifest, which names release run 11 and the scripts' commit 792fdc5. Each of the six top views (two revisions, three corners), written in a session of its own, has its 184 clocked output arcs timed at the port; 9 outputs have no clocked path and get no arc. The pin lists of both revisions are byte-identical to release run 10's. The GDS, netlists, SPEF, views and logs stay in the build folder and are not committed; ``make handoff`` after ``make signoff`` builds them again from the committed files.
