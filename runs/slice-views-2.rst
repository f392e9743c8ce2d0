Slice views at the port
=======================

Since release run 4, ``make check-correlation`` read the east hops' setup at FF 14.7 to 15.8 ps kinder with the slice views than in flat timing (19.6 to 20.3 ps at ``west_act_in[9]``), at over 500 ps of slack, on every pair of slices (record "Release run 7"). This record finds where the difference arises and measures the fixed views. Everything below ran on release run 7's databases (commit 52ce782): the routed slice ``final.odb`` with its ``final.spef``, the base top ``final.odb``, and the netlists and SPEF that release run 7's ``make check-correlation`` had written.

Where the difference arises
---------------------------

The path of ``u_slice_0 > u_slice_1`` at FF, flat against the views, split at each level's own cells:

- the capture side agrees: ``u_slice_1``'s clock from its pin to ``pe_row[0].pe/operand_b[9]`` took 133.4 ps in a session of the slice alone with the view's constraints, and the flat path reached that register 139.0 ps after the pin, of which about 2 ps come from the pin's real slew (the view's session drives the pin with 0 ps); the data from ``input398/Y`` to the register took 50.4 ps in both;
- the difference lies on the one net that crosses: ``u_slice_0/place2934`` (a BUFx6f) to ``u_slice_1/input398``. Flat, the net took 31.6 ps and arrived with 95.5 ps of slew. With the views, the arc of ``east_act_out[9]`` read 507.2 ps at 15.5 fF with 15.8 ps of slew at the port, and the slice timed alone, loaded with the same 15.5 fF, read **523.6 ps and 80.3 ps** at the port (underated), 24.9 ps of it on the wire from ``place2934`` to the east edge.

The cause is a behaviour of the timer: once the load of an output port is set again (``set_load``) after the design has been timed, the port's net is timed without its parasitics. In one session of the slice alone at FF, ``east_act_out[9]`` read 51.4 ps of slew at the SDC's 8.5 fF (the SDC read after the SPEF, before any timing), then 15.4 ps at 15.5 fF and 21.2 ps at 23.04 fF set afterwards; with the SPEF read again after ``set_load``, 80.3 ps at 15.5 fF, and 523.6 ps of arrival against 503.7 ps; the cell driving it read 15.5 fF of load without the SPEF read again (the set load alone) and 21.5 fF with it (wire included). ``write_timing_model`` sets each table load on the ports in turn, so its output arcs leave out every wire from the last cell to the slice's edge. Flat timing and the correlation check read the SPEF and then the SDC, whose one load comes before any timing, as in the first case above; how sign-off orders them was not read.

The top's hand-off Liberty views are written by ``write_timing_model`` too (``flow/handoff/top_views.tcl``), so their output arcs have the same fault. Measured on release run 7's base top at FF (its hand-off view against the top timed at its ports with sign-off's SPEF and the view's own constraints, the SDC's 10 fF, underated): over 368 output arcs the view's delay is 0.2 ps earlier than the port's at worst (``scan_out[5]``) and 11.1 ps later on the median, so no delay is kinder; the slews are, at the scan outputs, whose gates sit away from the pins: 55.4 to 73.8 ps at the port against 24.9 to 28.9 ps in the view. Not fixed; listed as open.

Fix
---

Commit b1faa5d: ``flow/otoro_cgra/slice_abstract.tcl`` times every output again at each load of the model's tables, reading the slice's SPEF again after each ``set_load``, underated as the model is, and writes the latest arrival and slew at the port over the model's values; the earliest arcs follow the latest by the shift that the script already computed. On release run 7's slice, against the views that release run 7 used, at 23.04 fF:

.. list-table::
   :header-rows: 1

   * - corner
     - outputs
     - delay later by, largest
     - median
     - slew at the port, largest (before)
   * - FF
     - 208
     - 27.5 ps (``east_act_out[1]``)
     - 4.3 ps
     - 129.5 ps (25.2)
   * - SS
     - 208
     - 25.0 ps (``east_act_out[1]``)
     - 6.1 ps
     - 163.2 ps (74.2, ``east_tag_out[38]``)

Correlation with the new views
------------------------------

``checks/correlation.sh`` on release run 7's base top with the new views (flat rows from release run 7's own run, ``OTORO_FLAT_ROWS``):

- FF: **PASS**; the east hops' setup now reads 9.4 to 10.1 ps harder than flat (it was 14.7 to 15.8 ps kinder), the west hops' setup 2.8 to 3.6 ps harder, hold within 3.8 ps, every other row within 5 ps or harder.
- SS: **MISS** on 7 rows, the west hops' hold (``u_slice_N+1 > u_slice_N``, into ``east_result_in``), 5.1 to 5.8 ps kinder than flat at 249.8 ps of slack or more (limit 5.0 ps); the west hops' setup now reads 10.2 to 10.9 ps harder (it was up to 5.1 ps kinder, the two MISS rows of release run 7) and the east hops' setup 7.3 to 8.1 ps harder. Before the fix the same hold rows read within 4.1 ps.

Timing the earliest arcs at the port too (the earliest arrival and the least slew, instead of the latest moved by the shift) was tried on the same databases and gave the same rows within 0.1 ps; it is not committed. Why the west hops' hold at SS moved by about 2 ps past the limit with the later, slower output arcs was not traced; the rows stay listed.

The views of release run 10 are the first written with this fix (record "Release run 10").
