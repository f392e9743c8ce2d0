Rebuild 1
=========

Release 1.3 was built once more as a new user would build it: ``make signoff`` as one command in a clean clone of commit 6bf93df, beside a checkout (so that sign-off's ``lock`` check compared the locked limits), on a second machine of the same kind (15 cores, 48 GiB, AMD EPYC with AVX2 and FMA). Commit 6bf93df's flow inputs equal those of ef6721c, the commit of release run 12; only hand-off and check scripts differ between the two (``git diff --stat ef6721c 6bf93df -- flow rtl constraints signoff Makefile designs`` lists ``flow/handoff.mk``, ``flow/handoff/``, ``signoff/pending`` and a ``Makefile`` target of the correlation check). It ran for 2 h 57 min and exited 2. The figures below are the ones that run reported; its build folder was on that machine and is not available here.

Against release run 12
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run 12 (ef6721c)
     - rebuild 1 (6bf93df)
   * - ``otoro_slice`` verdict
     - PASS
     - PASS
   * - slice setup at SS, hold at FF
     - +1.6, +8.3 ps
     - +0.9, +7.5 ps
   * - slice cell hash (``checks/compare.py``)
     - ``9ec545d9805393aa``
     - ``de4034e91041dc00``
   * - ``otoro_cgra-base`` verdict
     - OPEN (the tool's row M4.W.3, 3,860 markers)
     - OPEN (the tool's row, 3,882 markers; ``checks/drc_window_markers.py`` failed none)
   * - base top setup at SS, hold at FF
     - +12.6, +8.7 ps
     - +9.0, +8.6 ps
   * - base top hold buffers at global route; after that repair (setup, hold)
     - 468; -10.7, +4.6 ps
     - 323; -9.6, +6.2 ps
   * - base top clock-pin slew at TT; port-register offset
     - 48.0 ps; 44.9 ps
     - 50.5 ps; 36.0 ps
   * - ``otoro_cgra-narrow`` verdict
     - OPEN (the tool's row)
     - **FAIL**: ``electrical`` slew in ``func`` and ``shift`` at FF, 21 pins over 320 ps, and the tool's row (4,187 markers)
   * - narrowed top setup at SS, hold at FF
     - +8.2, +3.1 ps
     - +8.2, +1.0 ps
   * - narrowed hold buffers at global route; after that repair (setup, hold)
     - 466; -12.1, +9.5 ps
     - 289; -16.7, +9.6 ps
   * - narrowed top clock-pin slew at TT (limit 60 ps); port-register offset (bar 53.3 ps)
     - 48.9 ps; 42.3 ps
     - 55.1 ps; 44.0 ps
   * - flat timing, scan shift, four-state, layout comparison, targets, DRC windows
     - pass
     - pass (base flat setup +9.0 ps at SS)
   * - power at TT, base and narrowed
     - 358.6, 359.2 mW
     - 358.6, 359.3 mW

The narrowed top's worst slew
-----------------------------

The worst pin is ``u_round_saturate/_6705_/A1``: 313.6 ps at SS, 313.8 ps at TT and 330.8 ps at FF, against the limit of 320 ps. The slew is the wire's and barely follows the driver's corner. Its net, ``u_round_saturate/net6680``, is driven by ``place6686`` (``BUFx10_ASAP7_75t_L``) and has about 99 loads in the rounding lanes (OA211x2, NAND2, OA21x2, AND2x2). Both tops' worst setup path starts at ``u_control/run_out_shift[2]`` and ends in ``u_round_saturate/g_lane[*].floor_value`` (+9.0 and +8.2 ps in flat timing), so the output shift amount's fan-out is both the worst setup path and a slew at 98% of its limit at SS. Release run 12 read 251.2 ps as the narrowed top's worst slew at SS; its record gives no other corner.

What it showed
--------------

- The margins that release 1.3 left (slice setup +1.6 ps, narrowed hold +3.1 ps, the narrowed top's slews at FF) lie inside the spread between two builds of the same flow inputs. The guards that follow from it are in the plan ("Guard bands").
- The slice did not repeat release run 12's: the first stage whose output differs is traced in record "Repeatability 1".
- Stage fingerprints of this run's slice: ``synth.v`` SHA-256 starting ``49075cf7a77d31a4``, ``floorplan.odb`` ``e9ba55fe2082d9fd``, ``global_place.odb`` ``5f2fe5795d08ce9e``; global placement's last GPL-0101 line at iteration 687 with HPWL 122637608; detailed placement HPWL 124,827.7 um after; 281,810 vias routed; the ECO round swapped 2 cells slower and 10 faster. The tops' ``synth.v`` starts ``5f991993486d1c67`` in both revisions.
