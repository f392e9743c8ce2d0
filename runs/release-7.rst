Release run 7
=============

``make signoff`` from a clean clone at commit 52ce782, beside the working checkout (so that sign-off's ``lock`` check compared the locked limits), run as one command from 06:38:33 to 09:26:35 on this machine's 15 cores with the Makefile's thread counts (slice 8 threads, each top revision 7, the slice's sign-off 4): **2 h 48 min**, exit status 2 (``signoff-verdicts``: slice 0, base top 0, narrowed top 1). This is the run that release 1.0 names. Against release run 5 it brings the top flow's input setup margin of 30 ps (commit 20c6c1b) and leaves the hold-buffer round out of the release (commit 52ce782, ``RELEASE_HOLD_ROUND = 0``); the RTL is the frozen one (b9ad013). Release run 6, the same command at 20c6c1b, was stopped by the machine's replacement (record "Release run 6").

Commands, as run
----------------

::

    make signoff                      # in the clone, build/ a link to a folder of its own
    signoff run signoff/otoro_slice.toml --release -j 2 --out build/signoff-release/otoro_slice
    signoff run signoff/otoro_cgra.toml --release -j 6 --out build/signoff-release/otoro_cgra
    OTORO_THREADS=2 make check-correlation
    make handoff HANDOFF_RUN="Release run 7" -j3

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - base top
     - narrowed top
   * - synthesis
     - 06:38:33 to 06:39:33
     - 07:17:53 to 07:18:33
     - from the base netlist, 07:18:40 to 07:19:03
   * - floorplan and placement
     - to 06:44:46
     - to 07:25:03
     - to 07:27:05; the back end then synthesized and placed the revision again, 07:27:00 to 07:33:01, with the same netlist and ``3_place.odb`` (compared byte for byte); cause and fix in the record "Release run 6"
   * - clock tree and post-tree repair
     - 2 min 2 s, to 06:46:51
     - 7 min 15 s, to 07:32:21
     - 7 min 47 s, to 07:40:53
   * - global route with repair
     - 4 min 12 s, to 06:51:07
     - to 07:38:46
     - to 07:46:37
   * - detailed routing
     - 21 min 34 s, to 07:12:43
     - 52 min 48 s, to 08:31:37; 7 iterations (10,574, 1,126, 669, 25, 1, 1, 0)
     - 47 min 48 s, to 08:34:28; 8 iterations (9,500, 1,111, 765, 22, 5, 4, 4, 0)
   * - final report, GDS
     - to 07:15:00
     - to 08:34:59
     - to 08:37:31
   * - threshold-voltage ECO round, report and GDS again
     - to 07:17:21
     - to 08:39:38
     - to 08:42:07
   * - sign-off
     - 07:17:22 to 07:31:18 (4 threads)
     - 08:42:08 to 09:25:43 (7 threads; drc 2,611 s)
     - 08:42:08 to 09:26:09 (7 threads; drc 2,636 s)

The machine was faster than release run 5's: the tops' detailed routing took 53 and 48 minutes against 1 h 27 min each. The project's own layout checks ran beside the tops' sign-off, the targets and DRC-window checks after it.

Clock tree and repair of the tops
---------------------------------

From the flow's logs (``4_1_cts.log``, ``5_1_grt.log``, ``6_0_eco.log``), at SS with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - narrowed
   * - clock tree
     - register clock pins at 363.0 to 753.9 ps, mean 607.5 ps (slice clock pins 363.0 to 364.4 ps); port registers -29.7 to +64.5 ps from the mean; worst register clock slew 53.5 ps; 400 + 7 hold buffers; after repair +2.7 / +10.0 ps (setup at SS / hold at FF, the flow's 30 ps input margin counted in)
     - 396.0 to 697.5 ps, mean 631.3 ps; port registers -36.7 to +5.4 ps; worst slew 41.8 ps; 237 + 8 hold buffers; after repair +2.9 / +11.8 ps
   * - global route
     - 0 overflow, without ``-allow_congestion``; 194 hold buffers; after repair -4.0 / +11.4 ps
     - 0 overflow; 160 hold buffers; after repair -16.0 / +10.0 ps
   * - ECO round on the routed top (flow's extraction)
     - before -49.2 / -1.4 ps; 20 cells slower for hold, 490 faster for setup; after +8.0 / +0.3 ps
     - before -46.8 / -16.9 ps; 92 cells slower, 105 faster; after +8.5 / -10.9 ps, 18 endpoints under 0 ps with no cell to swap (the slices' scan inputs and ``u_slice_0/west_tag_in``)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - base top
     - narrowed top
   * - verdict (``make signoff``, ``--record``)
     - **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - **SIGNOFF OPEN**, 28 checks passed; open: ``drc`` (rule M4.W.3, the pending row of the tool); not signed off
     - **SIGNOFF FAIL**, 27 checks passed; failed: ``slack``; open: ``drc`` (M4.W.3); not signed off
   * - ``--release``
     - **SIGNOFF PASS**, 29 checks passed (07:58 to 08:24, 2 threads)
     - **SIGNOFF FAIL**, 29 checks passed; failed: ``drc`` (M4.W.3 alone; at a release no pending row stands) (09:29 to 10:04, 6 threads)
     - not run: the normal run had failed on hold
   * - setup at SS, hold at FF
     - +1.6 ps, +8.3 ps
     - +8.0 ps, +0.3 ps
     - +8.5 ps, **-1.4 ps** at one endpoint: ``u_skew/g_row[2].tag_stage[8]`` to ``u_slice_0/west_tag_in[32]``, in both modes
   * - clocks
     - clock-pin slew 47.95 ps at TT; port-register skew 24.4 ps at SS, 29.3 ps at FF (limit 53.3)
     - slew 49.7 ps; port-register skew 49.2 ps at SS, 33.9 at TT, 25.9 at FF
     - slew 45.0 ps; port-register skew 36.0 ps at SS
   * - electrical
     - worst slew 245.5 ps at SS (limit 320)
     - 282.3 ps at SS (``place5597/A``)
     - 279.5 ps
   * - IR drop
     - VDD 1.195%, VSS 0.742% (limit 2%)
     - VDD 0.490%, VSS 0.461% (limit 1%)
     - VDD 0.687%, VSS 0.543%
   * - DRC
     - passes (36 of 132 windows)
     - M4.W.3: 3,922 markers, all over the slices' SRAMs
     - M4.W.3: 4,194 markers, the same
   * - power at TT on the workload
     - 42.95 mW (macros 34.16 mW)
     - 358.6 mW, 1,254.2 nJ
     - 359.2 mW, 1,256.0 nJ
   * - bench
     - 32 MACs per cycle, latency 19 cycles, spread 0
     - the same
     - the same

The ``tool:`` row of M4.W.3 was tried again with this sign-off (version 1.6d): it still draws a black-box macro's pins only for the macros that the top's own database places, so the SRAMs inside the slices are not drawn, and the markers stand as in release run 5. ``checks/drc_window_markers.py`` read 4,822 (base) and 5,050 (narrowed) marker edges of M4.W.3 and M4.W.5 and failed none.

Project's checks (in ``make signoff``)
--------------------------------------

- targets: 6 of 6 pass: slice utilization 53.087%, channels 10.008 um, SLVT 0.58% (slice) and 2.59% (top), IR per rail VDD 1.195% + 0.490% = 1.685% and VSS 0.742% + 0.461% = 1.202%, size (21,609 and 18,102 logic cells against the estimates 24,000 and 15,000; 8 x 23,501 + 20,609 = 208,617 placed; 8 x 27,647 + 25,880 = 247,056 routed with trees and hold buffers), die areas at the locked goals (13,068.0, 149,322.1 and 141,801.2 um2)
- flat timing on the base top, both modes, SS and FF: **PASS** in all four. Functional SS: worst setup +8.0 ps (``u_control/run_mode[1]`` to the rounding lanes); east hops 98.4 ps or more, west 95.0, activation link 62.7, north load bus 54.1, north control 168.4, result bus 232.2; neighbouring slice clock pins within 2.6 ps at SS (limit 15); all registers' arrivals spread over 170.3 ps at SS. Functional FF: worst hold +0.3 ps (``u_deskew``), east hops 59.1 ps, west 122.1, activation link 9.7, load bus 21.0, control 48.7, result bus 32.0; the ``m_axis_tready`` input that missed by 16.4 ps in release run 5 now has +243.2 ps at FF and passes at SS. The narrowed top was not timed flat.
- scan shift: all 20 chains (1,427 / 1,426 in each slice; 138, 3 x 1,954 at the top) pass on the routed base top
- four-state simulation: passes
- layout comparison: 16 of 16 items pass (slice cell hash ``9ec545d9805393aa`` in both merged GDS files and the slice's own; XOR 0 differences on 39 layers; 343 signal pins; the 12.96 um strip empty)

Run after it, on its databases
------------------------------

- ``make check-correlation`` (2 threads, 09:26 to 09:47): at SS every group within 5.1 ps of flat timing or harder (2 MISS rows at the 5.0 ps limit: west hops ``u_slice_1 > u_slice_0`` and ``u_slice_3 > u_slice_2``, 5.1 ps kinder against slacks of 104 ps); hold within 4.1 ps; at FF the east hops' setup is 14.7 to 15.8 ps kinder (19.6 to 20.3 ps at ``west_act_in[9]``) against slacks of 514 to 540 ps, 7 MISS rows; FF hold within 1.3 ps. The same pattern as release runs 4 and 5. Read on the paths of ``u_slice_0 > u_slice_1``: the views' latest clock-to-output arc (534.3 ps at ``east_act_out[11]``) and check arc (45.6 ps) against the flat path through ``pe_row[0].pe/multiplier`` to ``operand_b[9]``; where the difference arises inside the arcs was not traced further.
- ``make handoff HANDOFF_RUN="Release run 7"``: the views of both revisions and of the slice from this run's final databases (the narrowed one being the database that failed hold), with the manifest.
- the hold-buffer round on the narrowed top, as its make target (``make top-eco-hold-narrow TOP_ECO_HOLD_MARGIN=8``), in a second clone with a copy of this run's build (the slice GDS rebuilt there equal to this run's except for its date records): first at 52ce782, where detailed routing stopped ten minutes in with DRT-1231 at ``u_output_fifo/g_entry[17].stored[126]/SE``, an untouched scan-enable branch; then at 3f1d4c6, whose script destroys such a net's wires and routes again: 25 buffers placed (the 18 endpoints under 0 ps and 7 more under the 8 ps margin), the stop at the same pin came again in round 1, and round 2 routed to the end but **did not converge**: 367, 313, 570, 507, 509, 309 and then 308 violations in every later iteration until the router's limit (09:11 to 10:28). Its database was not signed off and is not used; the release stands on this run's ECO-round databases.
