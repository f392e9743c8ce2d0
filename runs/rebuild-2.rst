Rebuild 2 (first of the two rebuilds of commit a3147f4)
=======================================================

``make signoff`` as one command in a clean clone of commit a3147f4 at ``/work/rebuild2``, beside the working checkout, on this machine (Intel Xeon, 15 cores), started at 10:46:04. This record is written while the run goes on: the slice is finished and signed off; the two tops were in detailed routing at 14:52, far later than release run 12's pace (the slice's global route alone took 11 min 32 s against about 4 minutes, now with three corners, and the machine ran other work beside it: a slice build of commit 6bf93df until 10:39, two top builds to their clock tree until 11:45, and CI from 14:53). The tops' figures, the project's checks and the comparison below are to be added when the run ends.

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
