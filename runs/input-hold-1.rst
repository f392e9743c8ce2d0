Input hold in the flow and at sign-off
======================================

Since release run 1 the top's flow repairs hold on its input paths against an arrival 30 ps earlier than the budget (``OTORO_INPUT_HOLD_MARGIN``), because on that run's routed top sign-off read these paths up to 31.5 ps worse than the flow had left them. Two explanations were open: the flow's parasitics (placement before routing, extraction after) and the number of corners in a session (the flow loads SS and FF together, sign-off one corner), which can move the reference register that ``at_mean_arrival`` picks for the port budgets.

How it was measured
-------------------

``flow/scripts/input_hold_probe.tcl`` reads a top database with the functional SDC as sign-off reads it (no margin, ``scan_en`` held at 0), the corner's slice views and a SPEF, in a session with either FF alone or SS and FF, and prints the worst hold slack at FF of each group of input ports. It ran on release run 4's base top:

- after the clock tree and its hold repair (``4_cts.odb``), with the top's parasitics from placement (``checks/flat_timing.sh --placed --export-only``);
- routed, after the ECO round (``final.odb``), with the extraction that the flat timing check wrote.

Results
-------

Worst hold slack at FF (ps), without the margin:

.. list-table::
   :header-rows: 1

   * - inputs
     - clock tree, FF alone
     - clock tree, SS and FF
     - routed, FF alone
     - routed, SS and FF
   * - ``s_axis_*``
     - 21.9
     - 19.8
     - 39.6
     - 40.2
   * - ``m_axis_tready``
     - 36.8
     - 34.7
     - 34.9
     - 35.5
   * - ``s_axil_*``
     - 34.9
     - 34.9
     - 36.6
     - 36.6
   * - ``scan_in``
     - 155.2
     - 153.1
     - 133.0
     - 133.6

The mean clock arrival at FF was 398.3 ps after the tree and 325.4 ps routed; the budgets and the capturing registers move together, so the slacks hardly do.

Conclusion
----------

On release run 4's top, with the clock structure of commit 9554a3f, the routed timing is no worse than the flow's view after the tree on any input group but ``m_axis_tready`` (1.9 ps) and ``scan_in`` (22 ps, with over 130 ps left), and loading both corners moves a slack by 2.1 ps at most. Neither explanation gives a 30 ps gap on this run. Release run 1's databases are gone, so its 31.5 ps could not be traced; its clock tree hung port registers on long leaf wires that ``repair_clock_nets`` buffered (record "Top clock structure"), which routing could move. By these figures the margin is no longer needed; it stays in the flow until a release run without it shows the same.

Not run: the narrowed revision; the probe with sign-off's own SPEF files.
