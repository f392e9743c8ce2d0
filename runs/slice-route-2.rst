Slice at 59.4 um to GDS and sign-off
====================================

The second pass took the base slice from RTL to GDS on the outline that the first route called for, and ran the whole sign-off on it. Commands:

::

    make slice-place slice-final SLICE_VARIANT=base SLICE_CORES=8
    make -f flow/flow.mk -f flow/backend.mk slice-stage-report SLICE_REPORT_STAGE=6_final
    signoff run signoff/otoro_slice.toml -j 6 --out build/signoff/otoro_slice

Width
-----

The first route read 6,828 um2 of cells and macros, 5.8% above its placement. The core was sized for that area at 53%: 6,828 / 0.53 = 12,883 um2 over 217.62 um of rows gives a core 59.20 um wide, and a die of 1,100 sites (59.4 um). The routed slice reads 6,807 um2 (``report_design_area``) and sign-off's utilisation figure is 52.85%. The extra 2.5 um went to the logic beside the macro column, where the first route had its hotspot.

Hold at the hop inputs
----------------------

With the old input budget of -12 ps, post-tree repair stopped short at the inputs of the south PE row (``west_tag_in`` to ``link_tag``, ``west_act_in`` to ``operand_a``), because the last hold buffer would have broken setup. The path reports showed why: against the reference register the slice's analysis gets no reconvergence credit, so the 5% derate already applies to the whole tree on both sides (about 18 ps at FF):

::

    clkbuf_3_1_0_clk_regs/Y  135.94 (launch, early)   156.28 (capture, late)
    clock reconvergence pessimism   0.00

The budget then took the derate a second time. Without it the budget is +5 ps (the fastest clock-to-output less 15 ps of skew between slice clock pins), the sign-off port entries say so, and flat timing checks the hop with the real trees. A trial with tighter sink clusters (20 sinks, 20 um) made hold worse (-19.4 ps against -11.4 ps with the margin), so the tree builder keeps its own clustering.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - area
   * - placed
     - +4.5 (first placement at this RTL)
     - not timed
     - 50%
   * - tree built, after repair (margin 8 ps)
     - +0.06
     - +5.6 over the margin
     - 51%
   * - global route, after repair
     - +0.06
     - +1.2 over the margin
     - 53%, overflow 0
   * - routed, flow's final report (extracted)
     - +0.2
     - -0.4
     - 52.4% without taps
   * - sign-off
     - +1.1
     - -1.5
     - 52.85%

Detailed routing converged to 0 violations in 64 iterations (50 minutes on 8 threads): 9,218, 2,102, 200, 78, 7, 0.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, three failed.

::

    FAIL  slack   hold/func/FF: -0.001546 ns, load_addr[2] to context_unit/context_address[2]; 2 of 6252 endpoints miss
    FAIL  clocks  slew/func/TT: 63.127 ps (at most 60), context_unit/context_enable/CLK; 3 of 2853 pins over
    ERROR record  runs/signoff.csv has no row for otoro_slice

Gate-level simulation now passes every run on both netlists from every start (see the record "Gate-level runs that read unwritten memory words"), and so do LVS, DRC, routing, equivalence, crossings and IR (VDD 1.19%, VSS 0.74%, limit 2%). Power on the workload is 42.9 mW at TT, 34.2 mW of it in the macros (typical views only, so an estimate). Port registers sit within 29.1 ps of the mean (limit 53.3 ps).

Not run here: antenna (the kit has none), the levels and faults checks (nothing to judge at this level). A second whole run with ``--record`` gave the same verdict and figures and wrote the slice's rows of ``runs/signoff.csv``. Both runs started before the two misses went into ``signoff/pending``; a clocks-only run since (``--out build/signoff/pending_check_clocks``) reads the slew items as open. The scan shift simulation passes on the routed netlist (both chains, 3,110 clocks), and ``checks/targets.py`` reads 52.85% utilization (53 +- 1) and 0.71% SLVT.

ECO round
---------

``make slice-eco`` runs ``flow/otoro_slice/eco.tcl`` on the routed database in a variant of its own (``base_eco``). It split the two leaves whose sinks read over 62 ps of slew at SS (``clknet_leaf_0`` and ``clknet_leaf_41``, half of each leaf's sinks onto a second BUFx24 on the same input) and added 19 hold buffers where FF hold was under 6 ps on placement parasitics, with every other cell locked. The wires of the 23 nets that changed were removed and the incremental global route was ended, but the detailed router then took up every net of the slice again (its track assignment covered 120,516 vertical wires), and on 4 threads it went 1,151, 551, 421, 341, 316, 283, 236, ... 192, 1,341, 385, 234, 196 violations over 21 iterations in 75 minutes. We stopped it there. The slice's final files are the ones before the ECO, and the two misses stand in ``signoff/pending``. Next time the round should route only the changed nets, or the fixes should go into the flow's own steps before routing.
