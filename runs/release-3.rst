Release run 3
=============

``make signoff`` from a clean clone at commit 810e297, beside the working checkout, started at 16:16 and stopped by hand at 18:00 after the slice's sign-off had failed. It was the first run with the top's clock structure of commit 9554a3f, the top's grid of 371b743, the top's global route without ``-allow_congestion`` (5904e54) and the slice's strap vias on the tracks (810e297).

Commands, as run
----------------

::

    make signoff          # 16:16, in /work/release with build/ a link to a folder of its own

The machine of this run finished the slice's detailed routing in 26 minutes 28 seconds on 8 threads, against 50 minutes 36 seconds for the same database in the record "Slice detailed routing with the strap vias on the tracks"; the iterations' violation counts were the same (9,628, 2,205, 2,226, 732, ...).

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis to final report
     - 16:16 to 17:00: synthesis 1 min, floorplan 1 min 7 s, placement 4 min 15 s, clock tree 2 min 25 s, global route 5 min 58 s, detailed routing 26 min 28 s, final report 1 min 48 s
   * - ECO round, views
     - 17:00 to 17:03
   * - sign-off (4 threads)
     - **SIGNOFF FAIL**, 27 checks passed, ``electrical`` failed; the ``lock`` check compared the locked limits and passed
   * - setup, hold
     - +1.1 ps, +7.4 ps (sign-off's figures)
   * - slew
     - 361.5 ps at SS on ``bank_a/memory_write_data[60]$_DFFE_PP_/SE`` (limit 320), 49 pins over at SS, 38 at TT, 55 at FF
   * - power at TT on the workload
     - 43.0 mW

The pins over the limit are the scan-enable pins of the bank registers beside the macro column and of some PE registers, all on one net (``net3129``, 92 loads) behind a ``BUFx12f`` (``place3194``) that repair at placement had inserted. In a hold path report at SS the slew rose along that wire from 53 ps at the buffer to 279 ps at ``memory_write_data[60]``; the flow's final report gives 361.5 ps there. The net's wire capacitance is 16.6 fF and its resistances add up to 7.1 kohm in the SPEF. The global route's estimate put it at 321.8 ps (6 pins over in ``5_global_route.rpt``), and ``repair_design`` at global route, which repairs to the limit itself, found nothing to repair before the hold buffers were added. Release run 2's slice had its worst slew at 235.5 ps; which change between the two runs moved this net was not traced.

Fix (commit e84a742): the slice's flow sets ``SLEW_MARGIN = 20``, so that repair at placement and at global route keeps each net's estimated slew under 256 ps.

Top
---

The top started at 17:03 from this slice's views. Its base revision reached detailed routing; the narrowed one was stopped at 17:55 during its detailed routing, the base one at 18:00 in its first iterations.

.. list-table::
   :header-rows: 1

   * - stage, base revision
     - figure
   * - clock tree (17:13 to 17:22)
     - hold buffers 132 + 5; after repair setup +2.7 ps, hold +5.1 ps (flow's figures, placement parasitics); narrowed revision 132 + 1, +6.9 and +5.2 ps
   * - global route (17:22 to 17:31)
     - 0 overflow on every layer, without ``-allow_congestion``; before repair setup -64.0 ps and hold -3.5 ps, after repair -8.1 and +1.6 ps; 47 buffers for 34 slew violations (margin 30%), 161 + 1 hold buffers
   * - detailed routing
     - 10,275 violations after the first iteration (17:38 to 17:57); stopped

What was learnt, and why the run was stopped
--------------------------------------------

- The slice failed sign-off on slew alone, so any top built on it would have to be built again on a re-signed slice.
- On this run's databases the slice views were compared with flat timing (record "Slice views against flat timing"): the views that this run wrote were up to 50.9 ps kinder than flat timing on setup and 411.8 ps on hold. The views were rewritten (commit e84a742).
- Both changes alter the slice's layout or its views, so the run was stopped and release run 4 started from commit e84a742 at 18:00.

Not run: the top's detailed routing to the end, its ECO round and sign-off, the project's layout checks.
