Release run 4
=============

``make signoff`` from a clean clone at commit e84a742, beside the working checkout (so that sign-off's ``lock`` check compares the locked limits), run as one command from 18:00 on this machine's 15 cores with the Makefile's thread counts: the slice on 8 threads, each top revision on 7, the slice's sign-off on 4. Against release run 3 it brings the slice's repair to 20% under the slew limit and the rewritten slice views (record "Slice views against flat timing").

Commands, as run
----------------

::

    make signoff          # in /work/release4, build/ a link to a folder of its own; 18:00 to 21:08, exit 2

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis to final report
     - 18:00 to 18:56: synthesis 1 min 15 s, floorplan 1 min 16 s, placement 4 min 25 s, clock tree 2 min 48 s, global route 6 min 34 s, detailed routing 36 min 0 s (12 iterations: 9,790, 2,592, 2,162, 1,004, 556, 439, 206, 145, 95, 75, 27, 0), final report 1 min 55 s
   * - ECO round
     - 4 cells slower for hold, 1 faster for setup; in its own session setup +3.4 ps and hold +8.2 ps after it
   * - sign-off (4 threads)
     - **SIGNOFF FAIL**, 27 checks passed, ``electrical`` failed on slew at SS alone; the ``lock`` check compared the locked limits and passed
   * - setup, hold
     - +2.4 ps at SS, +7.3 ps (sign-off's figures)
   * - slew
     - 324.7 ps at SS on ``bank_a/memory_write_data[57]$_DFFE_PP_/SE`` (limit 320), 19 pins over, all on one scan-enable net; TT and FF pass (release run 3: 361.5 ps, 49 pins at SS, 38 at TT, 55 at FF)
   * - power at TT on the workload
     - 43.1 mW
   * - cell area, wire length
     - 3,567.9 um2, 168,650 um

The repair to 20% under the limit took the scan-enable leaf from 361.5 to 324.7 ps but not under the limit. The net (``net3129``, behind a ``BUFx10``) still has 92 register pins, about 74 to 97 fF of pin load on 93.6 um of wire (M2 21.2 um, M3 54.6 um, M4 17.1 um, M5 0.7 um, read from the routed database), and the global route's estimate stayed under 256 ps. The wire is short; the slew comes from the pin load of 92 registers on a tree of M2 and M3, and the estimate that repair works from read it under 256 ps. The next attempt caps the fanout instead (below).

Top, both revisions
-------------------

The tops started at 19:00 from this slice's views. ``make signoff`` ended at 21:08 with exit status 2 and never started the tops' sign-off: ``signoff-top`` depended on ``signoff-slice``, whose failure made make skip it, and ``check-targets`` came after. The Makefile was corrected afterwards (commit ab4f50b: each sign-off run records its status and the tops run whatever the slice's verdict). The tops' sign-off and the target check were then started in the same clone by their own targets:

::

    make -k -j2 signoff-top-base signoff-top-narrow    # 21:17
    make -k check-targets

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - narrowed
   * - clock tree (flow, placement parasitics, SS)
     - registers 365.3 to 664.2 ps, mean 601.5; port registers -29.7 to +23.6 ps from the mean; worst register clock slew 48.2 ps; 230 + 8 hold buffers; after repair +10.2 / +6.1 ps
     - mean 610.4 ps; port registers -40.3 to +9.0 ps; worst slew 51.0 ps; 1,217 hold buffers; after repair +3.5 / +5.3 ps
   * - global route
     - 0 overflow without ``-allow_congestion``; after repair -27.5 / +5.2 ps; 92 hold buffers
     - 0 overflow; after repair -6.4 / +4.0 ps; 134 hold buffers
   * - detailed routing
     - 0 violations within the 8 iterations (10,070 after the first)
     - 0 violations (10,193 after the first)
   * - ECO round (flow's extraction)
     - before -12.8 / -8.1 ps; 144 cells slower, 30 faster; after +9.5 / -0.8 ps, 1 endpoint under 0
     - before -10.9 / -11.8 ps; 169 slower, 13 faster; after +9.7 / -8.9 ps, 11 endpoints under 0, all at the slices' ``scan_in`` pins or in the deskew lines, with no cell to swap
   * - sign-off: slack
     - setup met; hold -0.8 ps at FF on 1 of 14,107 endpoints (``u_load_bus/data_stage[0][33]`` to ``[97]``)
     - setup met; hold -4.5 ps at FF on 2 endpoints (``u_load_bus/data_stage[0][57]`` to ``[121]``)
   * - sign-off: clocks
     - clock-pin slew and port-register skew pass (the pending rows of release run 2 no longer match anything)
     - the same
   * - sign-off: electrical
     - passes, the output FIFO's write-data slew included
     - the same
   * - sign-off: IR drop (read from its voltage maps)
     - VDD 0.626%, VSS 0.560% (limit 1%)
     - VDD 0.570%, VSS 0.501%
   * - sign-off: LVS
     - 1 short: VDD, VSS, ``aligned[128]`` and ``aligned[140]``, where the GDS has M4 at (291.204, 182.760) um and the database has none
     - 1 short at the same point: VDD, VSS, ``aligned[110]``, ``aligned[129]``

Sign-off verdicts (21:17 to 21:56, 7 threads each): **SIGNOFF FAIL** in both revisions, 22 checks passed each. ``slack`` fails on the hold above (narrowed: listed as open under its pending row); ``lvs`` on the short above; ``drc`` on three M4 rules that stock blocks do not break, in the sampled windows (295 of 1,475 base, 307 of 1,534 narrowed): 'M4 may not bend' (1,715 base, 1,745 narrowed), M4 vertical spacing 24 nm (4,826 and 4,766) and 'M4 vertical width may not be an even multiple of its minimum width' (25,324 and 25,684), the first of them at (298.32, 1.03) um on the VSS via stack (``VIA34``, ``VIA45``) where an M5 pattern strap meets the south rail; ``levels`` because the slice's run says FAIL; ``clocks``, ``electrical`` and ``ir`` only because their pending rows of release run 2 matched nothing (the rows are removed). Release run 2's tops passed the deck on their sampled windows; whether the M4 markers are new or were missed by that sample was not traced. The DRC markers and the LVS short both sit on the M4 of the top grid's via stacks.

Target check (``make check-targets``, 21:56): 6 of 6 targets pass: slice utilization 53.323%, channels, SLVT 0.75% (slice) and 2.06% (top), IR per rail 1.821% VDD and 1.302% VSS, size (21,609 and 18,102 logic cells; 8 x 23,306 + 20,624 = 207,072 placed; 8 x 27,872 + 24,437 = 247,413 routed), die areas at the locked goals.

Hand-off: ``make handoff HANDOFF_RUN="Release run 4"`` wrote 35 files (698.8 MB) with the manifest after sign-off had ended (a first start during sign-off stopped at the manifest, which reads sign-off's verdicts).

Project's checks on the base revision (in ``make signoff``):

- flat timing, functional mode: SS setup -12.8 ps from ``m_axis_tready`` into ``u_output_fifo/m_axis_tdata[43]`` (the port budget counted from the flat design's reference register); FF hold -0.8 ps in the load bus (as sign-off) and -0.6 ps on the activation link into ``u_slice_0`` (``u_skew/g_row[3].tag_stage[11]`` to PE row 3's link tag); the north load bus into ``u_slice_7`` now +71.8 ps at SS (release run 2: -41.5); neighbouring slice clock pins within 4.4 ps; all registers' arrivals spread over 109.8 ps at SS
- flat timing, shift mode: SS passes; FF the same two hold misses
- scan shift: all chains of both levels pass
- layout comparison: 15 of 16 items pass; the slice cell in both merged GDS files has the same hash (``a85c9f81b5e09cbb``) and a clean XOR between the two streams, but differs from the slice's own final GDS (``9177c090ca0fd289``); not traced

Correlation of the slice views on this run's routed base top (``make check-correlation`` with this run's exports, 2 threads): every group within 3.5 ps of flat timing or harder, except the east hops' setup, where the views are 7.5 to 9.3 ps kinder at SS (10.5 ps at flat timing's worst pin) and up to 15.6 ps at FF, against slacks of 106 ps and 525 ps; 7 MISS rows at each corner. The west hops, which were 31 ps kinder at SS with the old views, are within 0.4 ps.

The LVS short lies 7 nm south of a VDD via stack (``VIA23``, ``VIA34``, ``VIA45``) on the M5 strap at x 291.144 to 291.264 um, one of the strap pairs that commit 371b743 added at each channel's walls; in the database the stack's box ends at y 182.767 um, and the short is at y 182.760 um, so the GDS's M4 of that stack is larger than the database's. Release run 2, without these straps, had no short. How the streamed via differs was not traced.

The hold misses lie between stages of the load bus, a register-to-register path that the threshold-voltage round cannot slow further; a hold buffer there needs the routed ECO with new cells, which the round does not yet do.
