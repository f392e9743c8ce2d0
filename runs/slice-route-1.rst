First slice route and sign-off
==============================

A first pass took the slice from placement through two scan chains, a clock tree, routing and GDS, in its own variant (``SLICE_VARIANT=route``), to see every class of violation once. It ran on the RTL after the timing changes and on the slice outline of 58.32 um, before the slice was narrowed to 56.916 um. Commands:

::

    make -f flow/flow.mk slice-place SLICE_VARIANT=route
    make -f flow/flow.mk -f flow/backend.mk slice-cts slice-grt SLICE_VARIANT=route
    make -f flow/flow.mk -f flow/backend.mk slice-final SLICE_VARIANT=route DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1

The chains are stitched by location before the tree (1,427 and 1,426 flops, each running north and back south, every SDFH inverting, ``scan_out`` gated by ``scan_en``). The SRAM clock pins are taken off the clock before the tree and hung on the nearest register-tree leaf after it, the clock wires are estimated on M5, and setup and hold are repaired after the tree with the SDC read again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - placed, ideal clock
     - -12.7 / -53.5
     - not timed
   * - tree built, before repair
     - -29.2 / -508.9
     - -82.2 / -26,387
   * - tree built, after repair
     - -10.4 / -49.5
     - -8.9 / -8.9
   * - global route, after repair
     - +0.05 / 0
     - -4.8 / -24.8
   * - sign-off on the routed database
     - +4.1
     - -4.8 (10 endpoints)

Global routing had no overflow (21.5% usage, 208,003 um of wire). Detailed routing did not converge: 9,196 violations after its first iteration and 2,184 after the second, where it was stopped. Most lie on M2 and M3, and the worst spot is beside the context memory's pins and the load port, at about (38 to 45, 192 to 214) um. The routed slice reads 6,828 um2 and 54% utilization: the repair added 5,336 buffers, so the area grew 5.8% from placement to routing.

The sign-off command was run on the routed files, split into three runs to fit the time, from a scratch copy of the configuration whose ``[files]`` named this variant. It failed:

::

    gatesim   tiles, loop_bank, axil and load fail on the synthesized and the final netlist, from every start
    routing   229 shorts, 1,195 end-of-line keep-out, 302 metal spacing and others
    lvs       143 shorts
    slack     hold -4.769 ps at FF in both modes, west_tag_in[41] to pe_row[3].pe/link_tag[5]
    drc       M4.S.2 47, M4.S.1 10, M4.AUX.3 8, V4.S 8, M5.S.2 6, V5.S 1 (36 of 132 windows), all in the north hotspot

It passed lock, design, bench, coverage, mutants, size, placement, grid, structure, equiv, rtl, crossings, parasitics, electrical, corners, clocks, sdc, constrained, exceptions, macros, power (42.9 mW) and ir. Clock figures at sign-off: latency 266 ps at SS, skew 46.3 ps, registers on port paths within 29.1 ps of the mean (limit 30) and clock slew 59.9 ps (limit 60), both passing by less than a picosecond.

What follows for the next pass:

- The gate-level failures appear on the synthesized netlist too, so their cause is in the RTL or in how the netlist starts, not in the back end. They are the first thing to find.
- The congestion at the north end needs room or a different pin plan around the context memory and the load port before another full route.
- The slice's width was derived from placed areas. The routed area is 5.8% larger, so at 56.916 um the routed slice would read about 55%, above the 53% target. The width has to be set again from a routed area before the outline is frozen.
- Hold at the hop inputs misses by 4.8 ps, and the clock slew and port-register skew have no margin.
- Not run: the scan shift simulation, antenna repair after routing, and one whole sign-off run for the record.
