Slice scan-enable slew
======================

Release runs 3 and 4 failed the slice's sign-off on slew alone, at the scan-enable pins of the bank registers beside the macro column (records "Release run 3" and "Release run 4"). Release run 2's slice had passed with a worst slew of 235.5 ps.

Cause
-----

The pins over the limit all hang on one scan-enable leaf net behind a buffer that repair at placement inserted: 92 register ``SE`` pins (bank A's write-data and read registers, bank B's read registers, PE row 1's link tags and one context-unit register) with about 74 to 97 fF of pin load, on 93.6 um of wire (M2 21.2 um, M3 54.6 um, M4 17.1 um, M5 0.7 um in release run 4's routed slice). The wire is short; the slew comes from the 92 pin loads on a tree of M2 and M3. Repair works from the global route's estimate, which read the net's slew at 321.8 ps in release run 3 and under 256 ps in release run 4, while detailed routing gave 361.5 and 324.7 ps. Neither Liberty nor the slice's constraints limited fanout, so repair saw no reason to split the net.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - run
     - worst slew at SS (limit 320 ps)
   * - 1
     - repair to the limit (the flow as it was)
     - release run 3 (commit 810e297)
     - 361.5 ps, 49 pins over at SS, 38 at TT, 55 at FF
   * - 2
     - repair to 20% under the limit (``SLEW_MARGIN = 20``)
     - release run 4 (commit e84a742)
     - 324.7 ps, 19 pins over at SS, TT and FF pass
   * - 3
     - and every net kept to 32 loads in the flow (``set_max_fanout 32`` in the slice's constraints, flow mode only)
     - trial in the working checkout on 4 threads, from synthesis to the ECO round
     - 245.5 ps at ``context_unit/_1811_/A``, 0 pins over; the scan-enable leaf at ``bank_a/memory_write_data[57]`` has 30 loads

Trial of attempt 3
------------------

``make slice-place slice-final SLICE_VARIANT=base SLICE_CORES=4`` and ``make slice-eco ... SLICE_ECO_HOLD_MARGIN=8`` in the working checkout with the change, then ``signoff run signoff/otoro_slice.toml --only electrical,slack`` on its database:

- after global route no signal net has more than 32 loads; the flow's final report lists 7 clock leaves of 33 and 34 sinks over the flow's fanout limit, which repair leaves to the tree and sign-off does not judge
- detailed routing: 9 iterations (9,234, 1,820, 1,445, 223, 62, 14, 7, 7, 0), against 12 in release run 4
- hold buffers at global route: 118 (release run 4: 174)
- before the ECO round sign-off read setup -6.3 ps on 6 endpoints (``east_result_in[6]`` into PE row 0's operand register); the round swapped 10 cells faster and 2 slower
- after the ECO round: ``electrical`` 13 of 13 and ``slack`` 36 of 36 passed, setup +1.6 ps, hold +8.3 ps

Not run on the trial: the other sign-off checks (drc, lvs, ir, bench and the rest), and the top on this slice. The change is committed for the next release run, which re-signs the slice.
