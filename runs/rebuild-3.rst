Rebuild 3 (second of the two rebuilds of commit a3147f4)
========================================================

``make signoff`` as one command in a clean clone of commit a3147f4 at ``/work/rebuild3``, beside the working checkout, on the machine of record "Rebuild 2" (Intel Xeon, 15 cores, the same tool binaries: ``openroad.bin`` ``612d115f42d6b5f4`` 26Q2, ``yosys`` ``bef4562caf082b5e``, sign-off 1.6d), in a later session, started at 17:11:04 with its build folder empty (``build`` a link to an empty folder). Beside it ran only the probes of record "Repeatability 1" (two clock tree runs of the top to 17:33, two global routes of the top to 17:57, three global routes of the slice at the lowest priority to 18:20) and, after the run, nothing else.

Slice
-----

The slice was built from 17:11 to 18:35 and signed off from 18:35 to 19:05 (``--record``, 4 threads): **SIGNOFF PASS**, with every sign-off figure equal to rebuild 2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release run 12 (ef6721c)
     - rebuild 2 (a3147f4)
     - rebuild 3 (a3147f4)
   * - verdict
     - PASS
     - PASS
     - **SIGNOFF PASS**
   * - setup at SS, hold at FF
     - +1.6, +8.3 ps
     - +6.7, +8.3 ps
     - +6.7, +8.3 ps
   * - clock-pin slew at TT; port-register offset, worst corner
     - 48.0 ps; 29.3 ps
     - 47.95 ps; 29.3 ps (FF)
     - 47.95 ps; 29.3 ps (FF)
   * - worst slew at SS / TT / FF (limit 320 ps)
     - 245.5 ps at SS; other corners not given
     - 245.5 / 168.9 / 157.1 ps
     - 245.5 / 168.9 / 157.1 ps
   * - worst capacitance at SS / TT / FF (limit 23.04 fF)
     - not given
     - 8.773 / 9.133 / 9.688 fF
     - 8.773 / 9.133 / 9.688 fF
   * - ECO round
     - not given
     - 2 cells slower, 50 faster
     - 2 cells slower, 50 faster
   * - routed vias; wire length
     - not given
     - 281,708; 164,463.8 um
     - 281,708; 164,463.8 um
   * - power
     - 42.95 mW
     - 42.96 mW
     - 42.96 mW
   * - slice cell hash (``checks/compare.py``'s digest of ``final.gds``)
     - ``9ec545d9805393aa``
     - ``a1dbdb59fa337f01``
     - ``a1dbdb59fa337f01``

Every stage's database equals rebuild 2's through the clock tree (``synth.v`` ``49075cf7a77d31a4``, ``placed.odb``, ``cts.odb`` ``e0f065eeb7ebf359``). The global-route database differs in a list of ids in the pin access data and in nothing that the flow reads (record "Repeatability 1", "The slice's global route, four times"); detailed routing then logged the same violations, wire length and vias at every iteration as rebuild 2's, and the routed slices are the same layout: the same cell digest of the GDS, the same netlist (``final.v``), the same SPEF but for its ``*DATE`` line, and byte-identical slice views at SS, TT and FF (``abstract/final/otoro_slice_*.lib``). So the tops of both rebuilds were built on the same slice.

At ``--release`` (``signoff run signoff/otoro_slice.toml --release -j 2``, into its own folder, 20:10 to 21:03 beside the tops' routing): **SIGNOFF PASS**, 29 passed.

Tops
----

Both revisions' synthesis differs from rebuild 2's only in the clone's path in Yosys's ``src`` attributes; their floorplans and placements are byte-identical to rebuild 2's (base ``3_place.odb`` ``99e43f620058f617``, narrowed ``106578d9a80cb7a9``). The clock tree stage then gave other trees, as record "Repeatability 1" found it would, with one cell more mirrored in each revision:

.. list-table::
   :header-rows: 1

   * - step
     - base, rebuild 2
     - base, rebuild 3
     - narrowed, rebuild 2
     - narrowed, rebuild 3
   * - ``optimize_mirroring`` in the clock tree stage
     - 7,978 cells
     - 7,979 cells
     - 7,905 cells
     - 7,906 cells
   * - global route, before repair (setup / hold)
     - -70.5 / +7.9 ps
     - -70.6 / +7.9 ps
     - -56.3 / +7.0 ps
     - -56.3 / +7.0 ps
   * - hold buffers at global route
     - 261
     - 260
     - 469
     - 468
   * - after the repair (setup / hold)
     - -48.0 / +5.6 ps
     - -48.0 / +5.6 ps
     - -8.3 / +9.6 ps
     - -8.2 / +9.6 ps

Detailed routing of both tops began at 19:28 and 19:43, with each run's seven threads sharing the machine's 15 cores and the slice's ``--release`` run; its first iteration took 34 minutes in each.

Routed, both tops read 0 router violations. Before the ECO round the flow's extraction read setup / hold +8.2 / +3.1 ps on the base top (rebuild 2: +14.5 / +3.2 ps), and the round swapped 14 cells slower for hold (rebuild 2: 14), ending at +8.2 / +7.1 ps. The narrowed top read -17.2 / +3.9 ps (rebuild 2: -11.7 / +4.0 ps); the round swapped 7 cells slower and 98 faster and ended at +8.1 / +9.2 ps.

Sign-off of both revisions (``--record``, 7 threads each, about 21:55 to 23:00): ``slack`` 36 of 36, ``electrical`` 13 of 13, ``clocks`` 16 of 16, LVS, IR, routing, gate-level simulation, mutants and the rest pass in both. Figures from sign-off's reports (functional mode), against rebuild 2:

.. list-table::
   :header-rows: 1

   * - figure
     - base, rebuild 2
     - base, rebuild 3
     - narrowed, rebuild 2
     - narrowed, rebuild 3
   * - setup at SS
     - +14.5 ps
     - +8.2 ps (``u_control/run_mode[1]`` to ``u_round_saturate/g_lane[7].round_up``)
     - +8.0 ps
     - +8.1 ps (``u_control/run_mode[0]`` to ``g_lane[1].floor_value[4]``)
   * - hold at FF
     - +7.1 ps
     - +7.1 ps (``u_load_bus/data_stage[0][0]`` to ``[0][64]``)
     - +8.2 ps
     - +9.2 ps (``u_load_bus/data_stage[0][62]`` to ``[0][126]``)
   * - worst slew at SS / TT / FF (limit 320 ps)
     - 222.9 / 205.4 / 204.8 ps
     - 230.0 / 211.8 / 211.3 ps (``u_axil_regs``, ``u_output_fifo``)
     - 253.2 / 245.8 / 242.4 ps
     - 240.5 / 235.6 / 234.4 ps (``u_control/wire7319/A``)
   * - worst capacitance at SS / TT / FF (limit 23.04 fF)
     - 11.72 / 12.43 / 13.52 fF
     - 11.95 / 12.66 / 13.76 fF (``u_round_saturate/_6565_/Y``)
     - 11.41 / 12.12 / 13.21 fF
     - 11.40 / 12.11 / 13.20 fF (the same pin)
   * - clock-pin slew at TT (limit 60 ps)
     - 41.5 ps
     - 41.8 ps
     - 35.4 ps
     - 34.1 ps
   * - port-register offset at SS (bar 53.3 ps)
     - 39.1 ps
     - 38.5 ps
     - 33.5 ps
     - 33.2 ps
   * - M4.W.3 markers (the tool's pending row)
     - 3,825
     - 3,825
     - 4,105
     - 3,969
   * - power
     - 358.9 mW
     - 358.9 mW
     - 359.0 mW
     - 359.0 mW
   * - placed cells; routed vias
     - 26,100; 290,195
     - 26,098; 289,991
     - 26,132; 289,167
     - 26,131; 289,792

Verdicts (23:00)
----------------

- ``otoro_slice``: **SIGNOFF PASS** (28 passed), and PASS at ``--release`` (29 passed).
- ``otoro_cgra-base``: **SIGNOFF OPEN**, 28 passed; open: ``drc`` alone, the tool's pending row M4.W.3 (3,825 markers). Not signed off.
- ``otoro_cgra-narrow``: **SIGNOFF OPEN**, 28 passed; open: ``drc`` alone, M4.W.3 (3,969 markers). Not signed off.

So the second rebuild of a3147f4 meets the sign-off bar of point 4 as the first did: SIGNOFF PASS at the slice and OPEN on the tool's row alone at both tops.

Between the two rebuilds the slice's figures did not move at all. The tops' largest moves are the base top's setup (6.3 ps, from +14.5 to +8.2 ps, on the same kind of path, from the mode register into the rounding lanes), the narrowed top's worst slew (12.7 ps at SS), its hold (1.0 ps) and clock-pin slew (1.3 ps), the base top's capacitance (0.24 fF, 1% of the limit) and port-register offset (0.6 ps). The guard bands are checked against these in the plan ("Guard bands").

Against release run 12 (ef6721c, before the per-lane shift copies and the three-corner repair), the tops' setup moved from +12.6 / +8.2 ps to +8.2 / +8.1 ps, hold from +8.7 / +3.1 ps to +7.1 / +9.2 ps, and the narrowed top's worst slew at SS from 251.2 ps to 240.5 ps; the slice's setup from +1.6 to +6.7 ps.

Project checks and the end of the run
-------------------------------------

Read from the run's log: scan shift PASS at all three levels (the slice's 2 chains, all 20 chains in each revision of the top); ``FOURSTATE PASS``; layout comparison COMPARE PASS (16 passed); flat timing PASS in all eight runs (both revisions, both modes, SS and FF: base setup +8.1 ps and hold +7.1 ps, narrowed +8.1 and +8.6 ps; neighbouring slice clock pins at most 6.9 ps and 5.5 ps apart at SS); targets 6 of 6 (slice utilization 53.087%, SLVT share 0.71% and 2.15%, IR sums 1.732% VDD and 1.266% VSS, 208,863 placed cells, die areas); DRC windows 4,654 (base) and 4,724 (narrowed) marker edges of M4.W.5 and M4.W.3, 0 failed. ``signoff-verdicts`` failed as it must on the two OPEN verdicts, ``make fingerprints`` wrote ``build/fingerprints.txt`` (190 files, 363 lines), and ``make signoff`` ended at 23:08:22 with exit status 2, after 5 h 57 min.

So both rebuilds of a3147f4, in two sessions, pass every project check, with SIGNOFF PASS at the slice and OPEN on the tool's row alone at both tops.

``diff`` of the two rebuilds' ``build/fingerprints.txt`` (rebuild 2's written by ``checks/fingerprints.py`` after its run): the tool binaries and the processor lines are the same. The slice's lines differ only at the SDC files (derate order), at the global-route database and every later database (the pin access id list), and at the GDS and SPEF files (their dates); its netlists are the same. The tops' lines differ from ``synth.v`` (the clone's path in ``src`` attributes) and from ``4_cts.odb`` on, and are the same for ``2_floorplan.odb`` and ``3_place.odb`` in both revisions.

Hand-off and layout comparison
------------------------------

In the same clone, on rebuild 3's databases, after ``make signoff``: ``make handoff HANDOFF_RUN="Rebuild 3" -j3`` (23:19 to 23:30, beside CI) wrote 38 files of 701.1 MB with their SHA-256 in the manifest, which names rebuild 3 and commit a3147f4 and marks the clone dirty with one tracked file changed, ``runs/signoff.csv``, written by sign-off's ``--record``. ``make compare`` then read COMPARE PASS again (23:32). The hand-off's clock table gives the mean register arrival of ``clk`` at SS as 520.05 ps in the base top (registers from 473.07 to 565.95 ps) and 470.80 ps in the narrowed top, and of ``axil_clk`` 553.27 and 531.78 ps. The hand-off stays in the build folder and is not committed; ``make handoff`` after ``make signoff`` builds it again.

``OTORO_THREADS=4 make check-correlation`` in the same clone (from 23:33): the base top passed at SS and FF. The views read at most 4.7 ps kinder than flat timing at SS (the result bus's hold, ``south result bus slices > top``; limit 5.0 ps) and 2.2 ps at FF, as in release run 12.

The narrowed top passed at SS: at most 4.6 ps kinder, again at the result bus's hold. Its run at FF had not finished at 00:38, when this record was last written, so its result is not given here.
