Target check on bad inputs
==========================

``checks/targets.py`` holds the built levels to the four targets that the sign-off command does not judge: slice utilization, the channels between the slices, the SLVT share of each level and the IR drop of both levels added per rail. It was run on the development data and then on damaged copies of it, to see every target fail once. The database targets run under OpenROAD's Python (a plain interpreter hands the command over to ``openroad -threads 2``), and the IR target reads the ``report.json`` and ``ir/`` logs of each level's sign-off run.

Development data
----------------

The data were the routed slice of the first route (the older 58.32 um outline), the placed top of the base revision and the slice's sign-off run. No top run with IR figures exists yet, so a copy of the slice run's ``report.json`` and ``ir/*.log`` was placed in ``build/targets/standin_top`` as a stand-in top.

::

    checks/targets.py --json build/targets/dev.json all \
      --slice-db build/otoro_slice/route/final.odb --top-db build/otoro_cgra/base/3_place.odb \
      --slice-report build/signoff/otoro_slice.full --top-report build/targets/standin_top

The command exited 1, on utilization alone:

::

    utilization               54.003%                              53.0 +- 1.0%  FAIL
    report_design_area        6828.4 um2, counted 6828.4 um2       same          PASS
    u_slice_0 to u_slice_1  10.044 um, pitch 66.960 um       0 to 12.0 um     PASS
    SLVT share of otoro_slice    0.82% (225 of 27416 cells)  at most 25.0%  PASS
    SLVT share of otoro_cgra     0.37% (77 of 20872 cells)  at most 25.0%  PASS
    VDD        1.195% slice + 1.195% top = 2.389% (16.72 mV), top over its 1.0% share  at most 3.0%  PASS
    VSS        0.741% slice + 0.741% top = 1.483% (10.38 mV)                           at most 3.0%  PASS

    4 targets passed, 1 failed: utilization

The routed slice misses the band by 0.003 points. It is the trial at 58.32 um, whose repair added 5,336 buffers, and the slice has since been narrowed, so the figure must be taken again on the next routed slice. The area that ``rsz::design_area`` gives equals our own sum of cells, taps and macros, with fill and decap (5,243.7 um2, all of type CORE_SPACER) left out. The SLVT count leaves out 39,534 fill, decap and tap instances, of which 323 are SLVT decaps and fillers.

All seven channels read 10.044 um at a pitch of 66.960 um. The plan and the README give 10.008 um, but a pitch of 56.916 + 10.008 = 66.924 um is not on the 0.048 um grid, and the floorplan rounds it up to 66.960 um.

Bad inputs
----------

The damaged copies were made by ``build/targets/make_bad_dbs.py`` (under OpenROAD) and ``build/targets/make_bad_ir.py``, from the same development data. Every run below exited 1.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - failing line
   * - utilization
     - routed slice without the context memory
     - ``utilization 41.696% 53.0 +- 1.0% FAIL``
   * - utilization
     - routed slice whose DECAPx10 masters are typed CORE
     - ``report_design_area 10497.0 um2, counted 6828.4 um2 same FAIL``
   * - utilization
     - placed slice at 56.916 um (``build/otoro_slice/base/placed.odb``)
     - ``routing 0 of 23975 connected nets wired all FAIL``
   * - utilization
     - database that does not exist
     - ``inputs could not be read (FileNotFoundError: build/targets/missing.odb) FAIL``
   * - channels
     - top with ``u_slice_4`` moved 2.956 um east
     - ``u_slice_3 to u_slice_4 13.000 um, pitch 69.916 um 0 to 12.0 um FAIL``
   * - channels
     - top with ``u_slice_6`` moved 12 um west and one row up, ``u_slice_1`` and ``u_slice_2`` swapped, ``u_slice_7`` removed
     - ``slices 7 of otoro_slice``, ``order west to east``, ``one row`` and ``u_slice_5 to u_slice_6 -1.956 um, pitch 54.960 um, overlap``, all FAIL
   * - slvt
     - top with every second logic cell swapped to its ``_SL`` twin
     - ``SLVT share of otoro_cgra 50.13% (10464 of 20872 cells) at most 25.0% FAIL``
   * - ir
     - top run with a VDD drop of 2.1% (14.7 mV) in ``report.json`` and ``ir/VDD.log``
     - ``VDD 1.195% slice + 2.100% top = 3.295% (23.06 mV), top over its 1.0% share at most 3.0% FAIL``
   * - ir
     - top run without the ir check, as after ``--only``
     - ``no ir figures: build/targets/ir_top_not_run/report.json has no ir check (listed as not run)``
   * - ir
     - no top run at all (``build/signoff/otoro_cgra.full``)
     - ``no ir figures: build/signoff/otoro_cgra.full/report.json is missing``
   * - ir
     - no slice run at all
     - ``no ir figures: build/targets/no_such_run/report.json is missing``
   * - ir
     - top ``report.json`` giving VSS 0.5% beside a log of 0.74%
     - ``report.json gives VSS 0.5 %, build/targets/ir_top_stale_log/ir/VSS.log 0.74 %``
   * - ir
     - top logs at a supply of 0.63 V
     - ``supply 0.700 V in the slice, 0.630 V in the top the same FAIL``
   * - ir
     - top ``report.json`` with the VDD item in another wording
     - ``unparsed ir item 'drop/VDD: 8.36 mV (1.19 %) at accumulator/memory/macro'``
   * - all database targets
     - ``python3`` with no ``openroad`` on the path
     - ``FAIL inputs: openroad could not be started ([Errno 2] No such file or directory)``

The placed slice is refused before its figure counts, although it reads 52.285%, inside the band. ``--rails VSS`` alone also fails, because a ground log gives 0 V and the supply that the drops are shares of comes from the power rail.

Not checked
-----------

- The IR sum rests on a stand-in. The top has no routed database and no sign-off run, so its own drop and the real sum of both levels are still unknown.
- The channels and the top's SLVT share were taken on the placed top, not on a final database.
- No input gave the ir check a status other than pass or fail, and no level without any logic cell was given to the SLVT count, so those two refusals were not seen to fire.
- A database that crashes OpenROAD while it is read ends the command with the crash's exit code, and no JSON summary is written.
