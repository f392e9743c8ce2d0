Slice timing from the RTL
=========================

The first placed slice met the placement target (WNS -0.04 ps) only because repair swapped about 760 cells to SLVT and upsized hundreds more, leaving many paths at 0 ps with the clock tree and routing still to come. The flow's paths showed three long chains, each fixed in the RTL rather than in the flow:

- Multiplier stage 2 to the hop outputs. The loop result went through the 3:2 merge with the north partial sum, which is 0 in loop mode, then the 32-bit adder and the result select. The loop product is now a 16-bit window chosen a step ahead, behind one AND-OR level.
- ALU to the hop outputs. The ADDS and SUBS overflow select came about 125 ps after the adder. Overflow is now taken from the carry into bit 15, and the saturated results are formed beside the plain ones.
- Row 0's prefetch request to the bank address registers, straight from the west port. It now comes from the row's link register, and the request still reaches the queue within the three cycles that the specification allows.

Both runs used the same flow and constraints (``make -f flow/flow.mk slice-place`` and ``slice-report`` with ``SLICE_VARIANT=rtlfix_orig`` and ``rtlfix``):

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - WNS / TNS (ps)
     - -0.26 / -0.5
     - +0.20 / 0.0
   * - repair after global placement
     - -56.7 ps, 93 endpoints, 244 resizes
     - no violation
   * - repair after legalization
     - -44.1 ps, 171 resizes
     - -12.7 ps, 8 resizes
   * - SLVT cells
     - 758
     - 8
   * - ``west_tag_in`` to a bank address register
     - 0.0 ps
     - +99.1 ps
   * - synthesized cells
     - 23,689
     - 24,098

The flow repairs up to 0 ps only, so the gain shows as repair left unused rather than as slack. A repair asked for 60 ps of margin reached 48.3 ps after the change and 9.1 ps before it. The hop inputs now set the ceiling, two gates deep inside their 0.22 T. The port behaviour was unchanged: the bench's twelve runs passed, and a lock-step comparison of the old and new slice over random loop programs and matrix traffic found no difference in 20 seeds. Not checked: the clock tree, routing and hold.
