Rebuild 2 (first of the two rebuilds of commit a3147f4)
=======================================================

``make signoff`` as one command in a clean clone of commit a3147f4 at ``/work/rebuild2``, beside the working checkout, on this machine (Intel Xeon, 15 cores), started at 10:46:04. The run took until 16:56 for its checks, far later than release run 12's pace (the slice's global route alone took 11 min 32 s against about 4 minutes, now with three corners, and the machine ran other work beside it: a slice build of commit 6bf93df until 10:39, two top builds to their clock tree until 11:45, and CI from 14:53).

Slice
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release run 12 (ef6721c)
     - rebuild 1 (6bf93df)
     - rebuild 2 (a3147f4)
   * - verdict (``make signoff``, ``--record``)
     - PASS
     - PASS
     - **SIGNOFF PASS** (sign-off finished 12:41:50)
   * - setup at SS, hold at FF
     - +1.6, +8.3 ps
     - +0.9, +7.5 ps
     - +6.7, +8.3 ps
   * - clock-pin slew at TT; port-register offset
     - 48.0 ps; 29.3 ps
     - not given
     - 47.95 ps; 29.3 ps
   * - ECO round
     - not given
     - 2 cells slower, 10 faster (setup margin 3 ps)
     - 2 cells slower, 50 faster (setup margin 8 ps)
   * - vias after detailed routing
     - not given
     - 281,810
     - 281,708
   * - slice cell hash
     - ``9ec545d9805393aa``
     - ``de4034e91041dc00``
     - ``a1dbdb59fa337f01``

The slice's synthesis, floorplan, global and detailed placement are byte-identical to rebuild 1's (``synth.v`` ``49075cf7a77d31a4``, ``placed.odb`` ``c7c3146d41ccc5bd``): the capacitance margin changed nothing there. The clock tree stage's database is the first that differs from rebuild 1's (``cts.odb`` ``e0f065eeb7ebf359`` against ``c2d373709d9796a3``); whether the capacitance margin of its repair or the stage's own run-to-run difference (record "Repeatability 1") parts them was not separated. The global route (now reading SS, TT and FF) and the ECO round's setup margin of 8 ps follow. Setup at SS went from +0.9 / +1.6 ps to +6.7 ps, above the setup guard of 4 ps (plan, "Guard bands").

Worst slew and capacitance of the slice at each corner, from sign-off's ``electrical`` check (the same in ``func`` and ``shift``):

.. list-table::
   :header-rows: 1

   * - corner
     - worst slew (limit 320 ps)
     - worst capacitance (limit 23.04 fF)
   * - SS
     - 245.5 ps (``context_unit/_1811_/A``)
     - 8.773 fF (``pe_row[1].pe/register_file/_0957_/Y``)
   * - TT
     - 168.9 ps (``context_unit/_1811_/A``)
     - 9.133 fF (the same pin)
   * - FF
     - 157.1 ps (``bank_a/_1081_/A2``)
     - 9.688 fF (the same pin)

Tops
----

From the flow's logs (global route, at SS for setup and FF for hold, with the flow's parasitics; then the routed top before the ECO round):

.. list-table::
   :header-rows: 1

   * - step
     - base
     - narrowed
   * - global route, before repair
     - -70.5 / +7.9 ps (worst: ``u_round_saturate/g_lane[7].floor_value[10]``)
     - -56.3 / +7.0 ps
   * - hold buffers at global route; after that repair
     - 261; -48.0 / +5.6 ps (5 slew violations after the incremental route, 0 after one more repair)
     - 469; -8.3 / +9.6 ps (0 slew violations after the incremental route)
   * - routed, before the ECO round (flow's extraction)
     - +14.5 / +3.2 ps; the round swapped 14 cells slower for hold
     - not read yet

Detailed routing of both tops ran from about 13:05 and 13:20 to 15:23 (release run 12: 55 and 50 minutes), with the load average between 16 and 23 on 15 cores while CI ran beside it.

Sign-off's timing and electrical checks of both tops passed (``slack`` 36 of 36 items, ``electrical`` 13 of 13, ``clocks`` 16 of 16, in both revisions). Figures from sign-off's reports (``timing/func/CORNER/sta.tsv``, ``max_slew.rpt``, ``max_capacitance.rpt``), functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrowed
   * - setup at SS
     - +14.5 ps (``u_control/run_mode[1]`` to ``u_round_saturate/g_lane[5].floor_value[9]``)
     - +8.0 ps (``u_control/run_mode[1]`` to ``g_lane[2].floor_value[2]``)
   * - hold at FF
     - +7.1 ps (``u_load_bus/data_stage[0][0]`` to ``[0][64]``)
     - +8.2 ps (``u_load_bus/enable_stage[0][15]`` to ``u_output_fifo/m_axis_tvalid``, scan input)
   * - worst slew at SS / TT / FF (limit 320 ps)
     - 222.9 / 205.4 / 204.8 ps (``u_output_fifo``)
     - 253.2 / 245.8 / 242.4 ps (``u_control/wire7323/A``)
   * - worst capacitance at SS / TT / FF (limit 23.04 fF)
     - 11.72 / 12.43 / 13.52 fF (``u_round_saturate/_6565_/Y``)
     - 11.41 / 12.12 / 13.21 fF (the same pin)

Against rebuild 1, the narrowed top's worst slew at FF went from 330.8 ps (21 pins over the limit) to 242.4 ps, and no slew in either top is within the 64 ps guard of the limit. Setup and hold in both tops are above their guards (4 and 2.5 ps). The worst setup path of both tops now starts at the mode register (``run_mode``, the loop lanes' select), no longer at the shift amount.


Verdicts (16:48)
----------------

- ``otoro_cgra-base``: **SIGNOFF OPEN**, 28 checks passed; open: ``drc`` alone, the tool's pending row M4.W.3 (3,825 markers, over the slices' SRAMs as before). Clock-pin slew 41.5 ps at TT, port-register offset 39.1 ps (bar 53.3), power 358.9 mW. Not signed off.
- ``otoro_cgra-narrow``: **SIGNOFF OPEN**, 28 checks passed; open: ``drc`` alone, M4.W.3 (4,105 markers). Clock-pin slew 35.4 ps, port-register offset 33.5 ps, power 359.0 mW. Not signed off.
- LVS, IR, routing, gate-level simulation, mutants and the rest pass in both. Of the project's checks in ``make signoff``, flat timing passed in both modes at SS and FF on the base top and in func at SS on the narrowed one, and the layout comparison read COMPARE PASS, at 16:48; the rest followed (below).

So the first rebuild of a3147f4 meets point 4 at sign-off: SIGNOFF PASS at the slice and OPEN on the tool's row alone at both tops. Both clock-pin slews (41.5 and 35.4 ps) are within the 53.5 ps guard, and both port-register offsets (39.1 and 33.5 ps) are within the 44.3 ps guard, in this build.

By 16:56 the project's checks had also read: targets 6 of 6 passed; DRC windows 4,650 (base) and 4,874 (narrowed) marker edges of M4.W.5 and M4.W.3, 0 failed; flat timing PASS in both modes at SS and FF on both revisions (8 of 8); layout comparison COMPARE PASS (16 passed). ``signoff-verdicts`` failed as it must on the two OPEN verdicts, and ``make fingerprints`` was running when the machine's session ended, so ``make signoff`` wrote no exit line.

The log, read in full afterwards, also holds: scan shift PASS at all three levels (the slice's 2 chains; all 20 chains in the base top and in the narrowed top, ``SCAN SHIFT PASS: 20 chains``), and ``FOURSTATE PASS (yosys front end)``. So every project check of ``make signoff`` passed in rebuild 2. ``checks/fingerprints.py`` was then run on rebuild 2's build folder by itself (28 s; 190 files, 365 lines), and its file is compared with rebuild 3's in record "Rebuild 3".
