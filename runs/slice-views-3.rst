Slice views: clock slew and output load
=======================================

Release run 10's ``make check-correlation`` left 8 rows at SS and 1 at FF where the top, timed with the slice views, read hold more than 5 ps kinder than flat timing: the seven west hops (4.9 to 5.9 ps for the group, 7.1 to 8.0 ps at ``east_result_in[44]``, over 250 ps of slack) and the south result bus at ``u_slice_0/result_data[31]`` (8.5 ps at SS, 7.0 ps at FF, 41.5 and 26.9 ps of slack). At the same time the views read the west hops' setup 10 to 11 ps harder than flat timing. This record finds the causes and measures the fixed views. Everything below ran on release run 10's databases (commit b1faa5d): the routed slice ``final.odb`` with its ``final.spef``, the base top ``final.odb``, and the netlists and SPEF of that run's correlation check.

Causes
------

We timed the path through ``u_slice_0/east_result_in[44]`` at SS three ways: flat, with the views, and the slice alone in the views' own session. Three differences came out.

- **Output capacitance counted twice.** ``write_timing_model`` gives each output pin the capacitance of the slice's own wire to the edge (2.86 fF at ``west_result_out[44]``, the SPEF's total for that net), while its arcs, timed at the port with the SPEF read again, already drive that wire. The top then adds the pin's capacitance to its own load: the view's arc was looked up at 12.0 fF (1.03 fF of top wire, 8.14 fF of the neighbour's input, 2.86 fF of the output itself) where the flat net carries 11.7 fF in all. The earliest arcs then read later, so hold kinder, and the latest arcs later, so setup harder.
- **Earliest arcs moved by one offset.** The earliest arc was the latest arc shifted by the difference between the earliest and latest arrival at the SDC's 8.5 fF, with the latest arc's slews. The earliest arrivals and the least slews are now timed at the port at each load, as the latest already were.
- **No slew at the clock port.** The views' session drives ``clk`` without a driving cell, so the port has 0 ps of slew. The first clock buffer then reads faster than behind the top's trunk, which leaves 26.8 to 28.9 ps at the slices' clock pins at SS. In the slice alone, the hold check of ``east_result_in[44]`` moved by 6.8 ps between the two:

::

   clk slew 0 ps      delaybuf_4_clk/A  34.5 ps slew   delaybuf_4_clk/Y  32.9 ps   required 227.7 ps
   clk slew 28.1 ps   delaybuf_4_clk/A  62.6 ps slew   delaybuf_4_clk/Y  39.2 ps   required 234.6 ps
   flat, u_slice_0    delaybuf_4_clk/A  55.7 ps slew   delaybuf_4_clk/Y  37.8 ps

Every arc of the view counts that buffer, the clock tree paths too. On a hop between slices it cancels, since both sides move, but on a path between the top and a slice it does not.

Fix
---

Commit 10dab03 (``flow/otoro_cgra/slice_abstract.tcl``, ``flow/top.mk``):

- outputs get capacitance 0 in the view, and the script fails if any output pin's capacitance is left;
- the earliest arcs carry the earliest arrival and the least slew, timed at the port at each load of the model's tables with the SPEF read again;
- the clock port gets ``set_input_transition`` of ``TOP_SLICE_CLOCK_SLEW_<corner>``: 27.7, 20.9 and 17.7 ps at SS, TT and FF, the mean over the eight slices' clock pins of release run 10's base top with sign-off's parasitics (SS 26.8 to 28.9, TT 19.9 to 22.3, FF 16.6 to 19.2 ps; the narrowed top is within 0.7 ps of these). The session fails without it.

Before and after
----------------

``checks/correlation.sh`` on release run 10's base top with views written four ways from the same slice, against release run 10's flat rows (``OTORO_FLAT_ROWS``). Each cell is how much kinder the views read than flat timing, in ps, the worst of the group's slack and the slack at flat timing's worst pin; a negative figure means the views are harder. Limit 5.0 ps.

.. list-table:: SS
   :header-rows: 1

   * - group
     - check
     - release run 10's views
     - clock slew alone
     - outputs alone
     - both (committed)
   * - east hops
     - setup
     - -6.9 to -6.0
     - -7.2 to -6.3
     - 0.7 to 1.6
     - 0.3 to 1.2
   * - east hops
     - hold
     - 0.6 to 1.4
     - 0.2 to 1.0
     - 0.4 to 1.2
     - 0.0 to 0.8
   * - west hops
     - setup
     - -11.0 to -10.2
     - -11.4 to -10.5
     - 0.5 to 1.3
     - 0.1 to 0.9
   * - west hops
     - hold
     - **7.1 to 8.0**
     - **6.7 to 7.6**
     - 2.2 to 3.1
     - 1.8 to 2.7
   * - activation link
     - setup / hold
     - -2.3 / 4.2
     - 4.0 / -2.6
     - -2.3 / 4.2
     - 4.0 / -2.6
   * - north load bus
     - setup / hold
     - -5.4 / 3.0
     - 1.0 / -3.3
     - -5.4 / 3.0
     - 1.0 / -3.3
   * - north control
     - setup / hold
     - -1.9 / 2.8
     - 4.4 / -4.0
     - -1.9 / 2.8
     - 4.4 / -4.0
   * - south result bus
     - setup / hold
     - 2.5 / **8.5**
     - -4.3 / **14.9**
     - 2.8 / -1.9
     - -3.9 / 4.4
   * - scan in
     - setup / hold
     - -1.8 / 3.6
     - 4.5 / -3.1
     - -1.8 / 3.6
     - 4.5 / -3.1
   * - verdict
     -
     - MISS, 8 rows
     - MISS, 8 rows
     - PASS
     - PASS

At FF, with both fixes: PASS, at most 2.1 ps kinder (result bus hold, 7.0 ps before), the east hops' setup 0.7 to 1.6 ps kinder (9.4 to 10.3 ps harder before), the west hops' hold 0.8 to 1.8 ps (2.9 to 3.8 before). "Clock slew alone" and "outputs alone" were run at SS only.

What is left
------------

The clock slew moves every row between the top and a slice by about 6.3 ps, and with it those rows sit 3 to 4.5 ps on the kind side (setup into the slices, hold out of them), where without it they sat 2 to 5.4 ps on the other side. The views still see the slice's clock pin as one lumped capacitance (14.3 fF, the slice's wire to its first buffer and that buffer's pin), which the top's trunk leaf drives 3.8 ps slower at SS than the same wire behind its resistance in flat timing. We kept the slew at the trunk's measured value rather than lowering it to cancel that error. "Outputs alone" also passes (at most 4.2 ps kinder), but only because the missing slew and the lumped pin cancel each other.

The views of release run 11 are the first written with these fixes. The figures above come from views written on release run 10's slice, timed on release run 10's top, which was built and repaired against the older views.
