Top views at the port
=====================

The hand-off Liberty views of both revisions are written by ``write_timing_model`` (``flow/handoff/top_views.tcl``), which has the same two faults that the slice views had (records "Slice views at the port" and "Slice views: clock slew and output load"). Its output arcs leave out the wire from the last cell to the pin, and each output gets its latest delay alone, which a reader then also takes for hold. Release run 10's hand-off listed the first as open, with the scan outputs' slew 25 to 29 ps in the view against 55 to 74 ps at the pin.

Fix
---

Commit 792fdc5 moves the slice script's procedures that time each output at the port into ``flow/scripts/port_arcs.tcl`` and uses them in both scripts. The top's view now has, at every clock-to-output arc, the latest and the earliest arrival and slew timed at the port at each load of the model's tables, with sign-off's SPEF read again after each ``set_load`` (the earliest as a second arc, ``sdf_cond "earliest"``). Outputs get capacitance 0, since the model gives each one the capacitance of its own net, which the arcs now drive, and OpenSTA added it to the load (``scan_out[5]`` read 17.6 fF for the SDC's 10 fF). The procedures check that each timed value comes from the arc's own clock and edge. The session stops if any output arc cannot be rewritten, and it writes the view only after every arc has been rewritten. A session with a wrongly formatted load key stopped with ``top views: irq has no max rise timing at 1.44000`` and left no view.

Of the top's outputs, 184 have a clocked path (147 on ``clk``, 37 on ``axil_clk``). Nine have none and keep no arc: ``s_axil_bresp[0]``, ``s_axil_rresp[0]``, ``s_axil_rdata[28]``, ``[29]``, ``[31]`` and ``scan_out[16]`` to ``[19]``. The slice's views written through the shared procedures are byte-identical to those of commit 10dab03 in all three corners (release run 10's slice).

Before and after
----------------

Each view was compared with the routed top timed at every output port, with ``final.odb``, sign-off's SPEF of the corner, the func SDC without its driving cells and no derates, at the SDC's 10 fF. Paths were found with ``find_timing_paths``, independently of the path iterator that the view script uses. The figures are how much kinder the view reads than the port, in ps, worst over all output edges. Before means release run 10's hand-off views.

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - latest delay, before / after
     - slew, before / after
     - hold (earliest delay), before / after
   * - base
     - SS
     - 0.45 / 0.09
     - 78.2 (``scan_out``) / 0.46
     - 52.6 / 0.07
   * - base
     - TT
     - 0.29 / 0.15
     - 57.8 / 0.35
     - 37.6 / 0.12
   * - base
     - FF
     - 0.20 / 0.07
     - 47.3 / 0.26
     - 29.3 / 0.11
   * - narrowed
     - SS
     - none / 0.09
     - 70.6 / 0.65
     - 52.2 / 0.32
   * - narrowed
     - TT
     - none / 0.08
     - 52.3 / 0.37
     - 37.4 / 0.32
   * - narrowed
     - FF
     - none / 0.05
     - 42.7 / 0.29
     - 29.2 / 0.31

The remaining differences are the linear interpolation at 10 fF. At a load of the tables (23.04 fF) the delays agree to 0.00 ps and the slews to within 0.27 ps.

Not done
--------

- The top's views time ``clk`` and ``axil_clk`` from an ideal edge with 0 ps of slew at the ports, as the driving cells are dropped. The slew of the chip's clock at our pins is integration's, and the views do not model it.
- ``report_lib_cell`` crashes openroad (signal 11) on the top's views, before and after this change alike, and works on the slice's. We did not trace it. The views read and time in openroad and OpenSTA as shown above.
- Traced later (record "Release run 12"): the command crashes on the slice's views too, on the ``min_clock_tree_path`` and ``max_clock_tree_path`` groups that ``write_timing_model`` writes without a related pin.
- These figures come from views written on release run 10's databases. Release run 11's hand-off is the first built with this change.
