Mutation and coverage after the random loop programs
====================================================

Two bench runs were added after the first mutation run (see "First mutation run"): ``loop_random`` and ``loop_short`` load random programs into all 32 PEs, with every operation, operand source, result select, age and bank access, II from 1 to 64, and a gap pattern that the model reproduces. After each program, matrix jobs read back every word of both banks of every slice. ``backpressure`` now also drives the credits to their limit at the end of a last pass.

The RTL was then changed for timing (commit "Shorten the slice's hop and prefetch paths in the RTL"), so both checks were run again on that RTL (``signoff run signoff/NAME.toml -j 5 --only mutants,coverage``):

.. list-table::
   :header-rows: 1

   * - level
     - general draw
     - control draw
     - lines
     - branches
     - time
   * - ``otoro_cgra``, first run
     - 21 of 30
     - 15 of 20
     - 100%
     - 100%
     - 509 s
   * - ``otoro_cgra``
     - 28 of 30
     - 18 of 20
     - 100%
     - 100%
     - 507 s + 69 s
   * - ``otoro_slice``
     - 29 of 30
     - 19 of 20
     - 100%
     - 100%
     - 93 s + 57 s

The reference model had a fault that the new runs found: it did not step a bank pointer when the bank's MODE was none. The specification steps it whatever MODE is, as the RTL did. The model was corrected and a unit test added.

Survivors that remain, with the reason no test at the ports can see them:

- The accumulator's write clock inverted in slice 0. The write lands half a cycle early, and the only read that could see it is at distance 3, where the forwarded sum is used instead.
- The first stage of the clock-domain reset synchronizer stuck at 0. The domain leaves reset one cycle early, and the specification gives no exact release cycle.
- The row 3 shadow register taking every cycle, and the weight take with the loop mode stuck at 0. In loop mode no link carries a valid bit, and row 3 reads its shadow only in the cycle after row 2 takes it.
- Bit 248 of a context word. It lies in row 3's bank field, which the hardware never reads.
- The weight fetch request with the loop mode stuck at 0. Link tags are 0 in loop mode.

These are listed as weaknesses of the bench. None of them was removed by a change of the design.
