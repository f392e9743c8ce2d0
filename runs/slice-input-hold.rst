Hold at the slices' inputs
==========================

Release run 7's narrowed top failed sign-off on hold by 1.4 ps at FF at one endpoint, ``u_skew/g_row[2].tag_stage[8]`` into ``u_slice_0/west_tag_in[32]``, where the flow's repair on global-route parasitics had left +22.1 ps. The hold-buffer round on the routed database did not converge in detailed routing (record "Release run 7"). This record finds where the 23.5 ps went and moves the fix into the flow's repair.

How it was measured
-------------------

``flow/scripts/slice_hold_probe.tcl`` writes the hold slack of every data input pin of the eight slices (2,184 pins), in the top's flow settings and with the flow's SDC of the stage (so that both sides read the same constraints), either

- on the top's ``5_1_grt.odb``, routed globally again, with the flow's global-route parasitics, as its hold repair reads them ("GRT" below), or
- on the routed top (``final.odb``) with sign-off's own extraction of it (``parasitics/SS.spef`` and ``FF.spef`` from the sign-off run), ("routed" below).

``flow/scripts/slice_hold_compare.py`` sums the two by slice and port group. Both ran on release run 7's databases (commit 52ce782). Pins that either view leaves untimed (two of ``u_slice_0/west_tag_in``) are counted apart. The slack is the worst over the loaded corners, which is FF for all of these pins.

What was lost between global route and sign-off
-----------------------------------------------

Hold slack at FF (ps), the groups whose worst slack at global route was under 60 ps:

.. list-table::
   :header-rows: 1

   * - revision
     - pins
     - worst at GRT
     - worst routed
     - loss, worst pin
     - loss, mean
   * - narrowed
     - ``u_slice_0/west_tag_in`` (46)
     - 22.1
     - -1.4
     - 53.5
     - 27.5
   * - narrowed
     - ``u_slice_0/west_act_in`` (64)
     - 27.8
     - 5.8
     - 44.0
     - 29.9
   * - narrowed
     - ``u_slice_0/load_data`` (64)
     - 24.3
     - 6.4
     - 39.9
     - 27.1
   * - narrowed
     - ``u_slice_N/scan_in`` (16)
     - 28.6
     - -13.2
     - 51.8
     - 27.6 to 50.5
   * - base
     - ``u_slice_0/west_tag_in`` (46)
     - 26.5
     - 11.0
     - 20.9
     - 14.1
   * - base
     - ``u_slice_0/west_act_in`` (64)
     - 28.0
     - 13.8
     - 27.3
     - 16.2
   * - base
     - ``u_slice_0/load_data`` (64)
     - 36.9
     - 22.1
     - 26.4
     - 13.9
   * - base
     - ``u_slice_N/scan_in`` (16)
     - 27.3
     - 7.6
     - 25.4
     - 11.6 to 24.2

The slices' own hops, launched by one slice and captured by the next on the same trunk, moved by 2.2 ps or less in the narrowed top (``u_slice_1`` to ``u_slice_7``, ``west_act_in`` and ``west_tag_in``; ``u_slice_4`` and ``u_slice_6`` gained 10 and 6 ps). The scan inputs' slacks include the flow's input hold margin of 30 ps (``OTORO_INPUT_HOLD_MARGIN``), which sign-off does not take; sign-off passed them in both modes.

The path that failed, at FF (ps), global route against routed:

.. list-table::
   :header-rows: 1

   * - point
     - GRT
     - routed
   * - launch clock at ``u_skew/g_row[2].tag_stage[8]/CLK``
     - 329.4
     - 307.6
   * - of it, ``clkbuf_1_0_0_clk_west`` (load, delay)
     - 30.4 fF, 22.9
     - 20.8 fF, 20.7
   * - of it, ``clkbuf_leaf_17_clk_west_level_19`` (input slew, delay)
     - 18.0, 25.5
     - 13.8, 19.4
   * - capture clock at ``u_slice_0/clk``
     - 226.6
     - 233.5
   * - of it, ``clk_trunk_quad_0`` delay
     - 57.5
     - 72.7
   * - clock-to-output, NOR2 and wire (the register went from L to R in the ECO round)
     - 46.5
     - 52.2
   * - slice's hold check arc
     - 119.2
     - 119.6
   * - slack
     - +22.1
     - -1.4

So both ends of the clock moved against each other: the top's leaves came out 21.8 ps earlier once extracted (the global-route parasitics read their nets' capacitance up to half again higher), and the slices' trunk 6.9 ps later (its long branch read 15 ps slower). The top's registers launch into the slices on the one and the slices capture on the other, so every path from a top register into a slice loses the sum, and paths between slices lose nothing. The loss is about twice as large in the narrowed top as in the base one; why the two floorplans differ was not traced.

Fix
---

While the flow repairs hold on global-route parasitics (``flow/otoro_cgra/global_route.tcl``), the checks captured at the slices' clock pins take ``TOP_SLICE_HOLD_MARGIN`` = 40 ps more hold uncertainty than the clock's (``flow/scripts/slice_hold_margin.tcl``): a pin's uncertainty replaces the clock's, so the script reads the clock's setup (32 ps) and hold (8 ps) uncertainty from the SDC and sets 32 and 48 ps on the eight pins, and removes them after the repair, so that no written SDC carries them. The ECO round and sign-off read the routed top's extraction and take no such margin. 40 ps covers the narrowed top's mean loss with 10 ps to spare; the worst single pins lost up to 53.5 ps, which the threshold-voltage round and the 14 ps of the flow's own hold margin are left to cover.

That the pin's value replaces the clock's, and that removing it restores the slack, was tried on release run 7's routed narrowed top with sign-off's extraction: at ``u_slice_0/west_tag_in[32]``, -1.4 ps; with hold 38 ps on the slice pins, -31.4 ps and setup 214.6 ps (setup uncertainty 0, since only hold was set); with setup 32 ps too, setup 182.6 ps as before; removed, -1.4 ps again.

Trial at global route
---------------------

The top's global-route stage with the margin, on release run 7's clock-tree databases (``4_cts.odb``), 7 threads each:

.. list-table::
   :header-rows: 1

   * - 
     - base, release run 7
     - base, with the margin
     - narrowed, release run 7
     - narrowed, with the margin
   * - hold endpoints found / buffers inserted
     - 194 buffers
     - 322 / 410
     - 160 / 160
     - 270 / 198
   * - setup after repair (SS)
     - -4.0
     - -4.0
     - -16.0
     - -14.6
   * - hold after repair (FF, without the margin)
     - +11.4
     - +11.6
     - +10.0
     - +10.0
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - worst slack at GRT, ``u_slice_0/west_tag_in``
     - 26.5
     - 55.2
     - 22.1
     - 52.6
   * - the same, ``u_slice_0/west_act_in``
     - 28.0
     - 55.0
     - 27.8
     - 52.1
   * - the same, ``u_slice_0/load_data``
     - 36.9
     - 53.6
     - 24.3
     - 42.3

Both repairs ended with ``RSZ-0064`` (not every check within margin): the last is ``u_slice_5/scan_in[0]``, at -0.7 ps (narrowed) and -8.3 ps (base) against the margin, which is +39.3 and +31.7 ps without it; the port's setup budget in the flow's SDC keeps it from more delay. The repair went on placing buffers after that pin stopped improving (the narrowed count rose from 113 at iteration 60 to 198 with its slack unchanged).

The narrowed top timed flat, and its trunk
------------------------------------------

Release run 7's narrowed top was not timed flat by ``make signoff``. Run afterwards on its databases (``checks/flat_timing.sh`` with ``OTORO_TOP_ODB`` set to the narrowed ``final.odb``, functional mode): at SS setup +8.3 ps, but slices 3 and 4 clocked **16.5 ps** apart (limit 15; 14.9 ps early), the only miss; at FF hold **-2.6 ps** at ``u_skew/g_row[2].tag_stage[8]`` into ``u_slice_0/pe_row[2].pe/link_tag[8]`` (the path that sign-off failed at -1.4 ps through the view), slices 3 and 4 13.9 ps apart. ``checks/scan_shift.py`` on the same database shifted all 20 chains (PASS).

The trunk's wires are the same in both revisions (139 um for each quad, 280 and 290 um for the root), but in the narrowed top, whose north band is 12.96 um shorter around the trunk, the root's net read 54.7 fF at SS in flat timing against 36.0 fF in the base top (slew 68.3 against 49.2 ps), and the quads 102.8 and 86.8 ps against 67.3 and 69.1 ps: the slices behind quad 0 (0 to 3) came 15 ps after those behind quad 1. In sign-off's extraction (FF) the quads' own nets have 1.9 kOhm and 24 to 26 fF in both revisions. The trunk's nets had no non-default rule, while the tree builder's own root nets route with double spacing (its rules ``CTS_NDR_*``: default widths, twice the spacing on M1 to M9).

Commit 1317579 gives the trunk's nets the tree builder's rule (``otoro_trunk_ndr`` in ``flow/otoro_cgra/clock_trunk.tcl``, called after the trunk is balanced). On release run 7's narrowed clock-tree database with the margin above, the global-route stage put the rule on 15 nets and routed with 0 overflow, and after repair read setup -14.5 ps and hold +10.0 ps (277 hold endpoints, 212 buffers), as without it. The effect on the extracted trunk is only seen once routed.

The release run with both changes is release run 10 (record "Release run 10"), which also has the slice views of record "Slice views at the port". Release run 8, started at commit ad40465 with the margin alone, was stopped in the slice's detailed routing once the trunk's cause was found; release run 9, at 1317579, was stopped in the slice's flow once the views' fault was found.
