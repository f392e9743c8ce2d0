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
