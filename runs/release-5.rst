Release run 5
=============

``make signoff`` from a clean clone at commit 7efea30, beside the working checkout (so that sign-off's ``lock`` check compares the locked limits), run as one command from 22:50 on this machine's 15 cores with the Makefile's thread counts: the slice on 8 threads, each top revision on 7, the slice's sign-off on 4. Against release run 4 it brings the slice's fanout limit of 32 (commit c2536a0), the top's hold margin of 14 ps (70da223), the top's GDS merge with the slice's via cells renamed (record "Via cells in the top's GDS merge") and the hold-buffer round after the threshold-voltage round (7efea30).

An earlier start of the same run at commit 70da223 (22:41) was stopped by hand after 9 minutes, in the slice's synthesis, when the merged via cells were found; nothing of it was kept.

Commands, as run
----------------

::

    make signoff          # in /work/release5, build/ a link to a folder of its own; from 22:50

At 00:27, while the tops were in their clock-tree stage, the clone was fast-forwarded to commit 4c76cc1. Between 7efea30 and 4c76cc1 the slice's flow and constraints did not change; what changed is the hold-buffer round's script (flow/scripts/eco_hold.tcl: endpoints without a setup check count as having room, at most 200 endpoints a round), comments, records, the README and the pending list, which 4c76cc1 empties. The slice's sign-off had failed only because its pending row for slew matched nothing (below), so it was run again by its own command at 4c76cc1, with the same thread count less one:

::

    signoff run signoff/otoro_slice.toml -j 3 --record --out build/signoff/otoro_slice; echo $? > build/signoff/otoro_slice.status

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis to final report
     - 22:50 to 23:52: synthesis 1 min 4 s, floorplan 1 min 51 s, placement 6 min 26 s, clock tree 3 min 27 s, global route 6 min 38 s, detailed routing 37 min 25 s (9 iterations: 9,234, 1,820, 1,445, 223, 62, 14, 7, 7, 0), final report 2 min 48 s
   * - ECO round (flow's extraction)
     - before -4.9 / +7.0 ps; 2 cells slower for hold, 10 faster for setup; after +3.0 / +8.6 ps (23:53 to 23:57)
   * - first sign-off (4 threads, 23:58 to 00:24)
     - **SIGNOFF FAIL**, 27 checks passed; ``electrical`` failed only on its pending row (``nothing fails under the pending row otoro_slice:electrical:slew/*: remove the row``): every pin passes
   * - second sign-off (3 threads, at 4c76cc1, 00:27 to 01:04)
     - **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; the ``lock`` check compared the locked limits and passed; the deck ran on 36 of 132 windows
   * - setup, hold
     - +1.6 ps at SS (``east_result_in[21]`` to PE row 1's operand register), +8.3 ps at FF (``load_data[27]`` into the load port)
   * - slew
     - 245.5 ps at SS, worst at the context unit (limit 320); 0 pins over at any corner (release run 4: 324.7 ps on 19 scan-enable pins)
   * - clocks
     - clock-pin slew 47.95 ps at TT (limit 60); port-register skew 24.4 ps at SS, 29.3 ps at FF (limit 53.3)
   * - IR drop
     - VDD 1.195%, VSS 0.742% (limit 2%)
   * - DRC, LVS
     - pass (the deck on its sampled windows; 0 shorts, 0 opens)
   * - utilization, cells
     - 53.09% (sign-off's figure), 27,647 placed cells, 21,609 logic cells
   * - power at TT on the workload
     - 42.95 mW (macros 34.16 mW)
   * - bench
     - 32 MACs per cycle, latency 19 cycles, spread 0

Top, both revisions
-------------------

The tops started at 23:57 from this slice's views (synthesis 23:57, placement 00:01 to 00:10, clock tree to 00:24 base and 00:29 narrowed, global route to 00:40 and 00:46, detailed routing to 02:08 and 02:16, final report and GDS to 02:16 and 02:32, ECO round to 02:24 and 02:40, hold-buffer round to 02:25 and 02:41). Detailed routing took 1 h 27 min in each revision, 5 iterations (base 10,053, 1,199, 709, 11, 0; narrowed 10,034, 1,201, 750, 5, 0); the first two iterations took 26 and 29 minutes each, about twice as long as in release run 4 on the same thread counts.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - narrowed
   * - clock tree (flow, placement parasitics, SS, before repair)
     - registers 385.4 to 739.6 ps, mean 609.3; port registers -27.6 to +63.2 ps from the mean; worst register clock slew 55.3 ps; slice clock pins 385.4 to 386.6 ps; 241 + 11 hold buffers; after repair +3.3 / +11.9 ps
     - registers 394.2 to 646.2 ps, mean 630.8; port registers -36.7 to +8.5 ps; worst slew 37.7 ps; 222 + 1 hold buffers; after repair +5.0 / +10.9 ps
   * - global route
     - 0 overflow; after repair -14.2 / +8.5 ps; 202 hold buffers
     - 0 overflow; after repair -20.2 / +9.8 ps; 169 hold buffers
   * - ECO round (flow's extraction)
     - before -19.2 / -1.5 ps; 8 cells slower, 63 faster; after +8.8 / +7.9 ps
     - before -20.5 / -6.5 ps; 49 slower, 41 faster; after +12.1 / -4.2 ps, 6 endpoints under 0 at the slices' scan inputs, with no cell to swap
   * - hold-buffer round
     - 1 endpoint under the 8 ps margin (+7.9 ps); failed: the buffer found no free site (DPL-0036), since the fillers had been locked before they were removed; the ECO round's files stood
     - 18 endpoint entries (the slices' scan inputs listed twice); failed the same way; the ECO round's files stood

Both failures of the hold-buffer round are fixed in the working checkout since (commits 620d8ad and 499b097: fillers removed first, each endpoint once), not run.

The narrowed revision's placement and back end ran side by side under make's ``-j2`` (``make top-place-narrow top-final-narrow`` in one make): the flow's own prerequisites of the clock-tree step synthesized the narrowed revision from the RTL in its own folder and placed it, and ``top-place-narrow`` then rebuilt its netlist from the base netlist and placed it again, after routing had ended. The routed database is the first; sign-off's ``equiv`` check passed on it. The base revision's steps found their files up to date. The Makefile now runs placement and the back end in makes of their own (commit b521360).

Sign-off of the tops (``signoff-top-base`` and ``-narrow`` in ``make signoff``, 7 threads each, 02:42 to 03:46):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrowed
   * - verdict
     - **SIGNOFF FAIL**, 28 checks passed; failed: ``drc`` (rule M4.W.3 alone)
     - **SIGNOFF FAIL**, 28 checks passed; failed: ``drc`` (rule M4.W.3 alone)
   * - setup at SS, hold at FF
     - +8.0 ps, +7.9 ps
     - +12.1 ps, +9.8 ps
   * - clocks
     - clock-pin slew 47.8 ps at TT (limit 60); port-register skew 36.6 ps at SS (limit 53.3)
     - 36.3 ps; 37.4 ps
   * - electrical
     - passes; worst slew 273.4 ps at SS in the output FIFO (limit 320)
     - passes; 266.8 ps
   * - IR drop
     - VDD 0.508%, VSS 0.678% (limit 1%)
     - VDD 0.533%, VSS 0.527%
   * - LVS
     - passes: 0 shorts, 0 opens (release run 4: 1 short)
     - passes (release run 4: 1 short)
   * - DRC
     - M4.W.3: 3,920 markers, all inside the slices over their SRAMs; no M4.AUX.3 or M4.S.1 (release run 4: 1,715 and 4,826)
     - M4.W.3: 4,323 markers, the same
   * - levels
     - passes (the slice's second sign-off run says PASS)
     - passes

The M4.W.3 markers lie on the slice's SRAM grid vias (``VIA45_1_2_58_58``), whose 96 nm M4 pads sit on the SRAMs' M4 supply bars. The SRAMs have no layout: the slice's own sign-off draws them as their LEF pins and passes the deck on the same slice GDS, the top's draws nothing there, and each pad stands alone. This is listed in signoff/pending as the tool's (reason 'tool:'), with ``checks/drc_window_markers.py`` standing in: run on all of this run's windows it read 4,852 (base) and 5,192 (narrowed) marker edges of M4.W.3 and M4.W.5 and failed none, every M4.W.3 marker lying over an SRAM of a slice; and it fails with the slice's unplaced netlist database as the source of the SRAM boxes (1,448 of 1,644 marker edges then fail). The same check re-tests M4.W.5 markers on the whole layout: in the base windows it read 40 such marker edges, on via pads at the edge of a window's cut where the wire was left out, none narrower than 44 nm in the whole layout, and sign-off did not count them; the check fails on a copy of the GDS with the wire at (226.9, 3.66) um removed. The via-merge fix holds: no M4.AUX.3 or M4.S.1 marker and no short.

Project's checks (in ``make signoff``, beside the tops' sign-off):

- targets: 6 of 6 pass: slice utilization 53.087%, channels 10.008 um, SLVT 0.58% (slice) and 2.06% (top), IR per rail VDD 1.195% + 0.508% = 1.702% and VSS 0.742% + 0.678% = 1.420%, size (21,609 and 18,102 logic cells; 8 x 23,501 + 20,598 = 208,606 placed; 8 x 27,647 + 25,773 = 246,949 routed), die areas at the locked goals
- flat timing, functional mode: SS setup -16.4 ps from ``m_axis_tready`` into ``u_output_fifo/m_axis_tdata[39]`` (the port budget counted from the flat design's reference register, as in release run 4), every hop and bus passes (east hops 103.1 ps or more, west 78.2, activation link 77.5, north load bus 98.9, result bus 252.8); FF passes (hold +24.5 ps worst; release run 4's load-bus and activation-link hold misses are gone); neighbouring slice clock pins within 14.8 ps at SS (limit 15); all registers' arrivals spread over 146.1 ps at SS
- flat timing, shift mode: SS and FF pass
- scan shift: all chains of both levels pass
- layout comparison: 16 of 16 items pass; the slice cell in both merged GDS files has the hash of the slice's own GDS (``9ec545d9805393aa``), which release run 4's merged via cells had changed
- ``make signoff`` ended at 03:46 with exit status 2 from ``signoff-verdicts`` (slice 0, tops 1): 4 h 56 min from start, of which the tops' detailed routing took 1 h 27 min

Run later, on this run's databases as they stood (the clone's build folder, only read):

- ``signoff run signoff/otoro_slice.toml --release -j 4 --out build/signoff-release/otoro_slice`` in the clone at 4c76cc1 (04:22 to 04:49 next day): **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults; bench 32 MACs per cycle, latency 19 cycles, spread 0. The tops' release runs were not made on this run.
- ``make handoff HANDOFF_FROM=<clone's build folder> HANDOFF_RUN="Release run 5"`` from the working checkout at commits 20c6c1b to c236a5b, into a folder of its own: 37 files, 706.4 MB, with the manifest (sign-off verdicts read as slice PASS, tops FAIL); about 90 s on three threads. As first written (20c6c1b), the top views gave ``clk`` a latest clock tree path below its earliest (base FF 205.8 against 298.3 ps; narrowed SS 283.7 against 447.3 ps): ``write_timing_model`` picks the latest sink by its latency, which at a slice's clock pin counts the slice view's own tree, but writes the arrival at that pin alone. The view script now computes both bounds again (commit 01975d8): base FF latest 394.9 ps, narrowed SS 547.4 ps; equal to the tool's figure to 0.01 ps wherever its sink was a top register. Clock arrivals and power from these views are in the integration notes.
- ``make check-correlation`` with this run's exports (``OTORO_*`` paths to the clone's databases and flat-timing exports, 2 threads; 05:17 end, about 37 minutes, of which flat timing 18 and 15 minutes): at SS every group within 5.2 ps of flat timing or harder (1 MISS row: west hop ``u_slice_3 > u_slice_2`` setup, views 5.2 ps kinder against slacks of 105 ps; east hops 3.7 to 4.5 ps kinder); at FF the east hops' setup is 14.9 to 15.4 ps kinder (19.4 to 20.1 ps at flat timing's worst pin ``west_act_in[9]``) against slacks of 516 to 526 ps, 7 MISS rows; every hold row within 4.1 ps. The cause of the east hops' FF difference is not traced. Release run 4 read the same pattern (7.5 to 9.3 ps at SS, up to 15.6 ps at FF).
- the hold-buffer round (``make top-eco-hold TOP_ECO_HOLD_MARGIN=8``) on a copy of this run's base top with the fixes of commits 620d8ad and 499b097: it placed its one buffer and then stopped with FLW-0932 ("net otoro_eco_hold_net_0 is gone"), since ``insert_buffer`` appends a number to the net name that it is given; the script reads the new net from the endpoint's pin since (commit 3d1d7bf).
