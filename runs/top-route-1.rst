Top to GDS and sign-off
=======================

Both revisions of the top were built to GDS on the views of the routed slice and signed off, to see every class of violation once. The clock tree is the one in the record "Top clock tree". Commands, as run:

::

    make -j3 slice-abstract TOP_SLICE_STAGE=final
    make top-place top-cts TOP_SLICE_STAGE=final TOP_CORES=5          # and -narrow
    make top-final TOP_SLICE_STAGE=final TOP_ROUTE_ITERATIONS=2      # and -narrow
    signoff run signoff/otoro_cgra.toml -j 7 --only (every check but drc) --out build/signoff/otoro_cgra
    signoff run signoff/otoro_cgra.toml -j 3 --only drc --out build/signoff/otoro_cgra.drc
    signoff run signoff/otoro_cgra.toml -D variant=narrow --only (every check but drc) --out build/signoff/otoro_cgra-narrow
    checks/flat_timing.sh; checks/scan_shift.py --level otoro_cgra ...; checks/targets.py ...

The slice views were written from the routed slice with its SPEF, one corner a session and from its SDC without ``set_driving_cell``: clock pin 16.2 fF, clock tree paths 206 to 270 ps at SS.

Global and detailed routing
---------------------------

The flow's global-route step reroutes incrementally after its repairs without ``-allow_congestion`` and stopped at the 16 hop pins on slice 6's edges, so the top routes once in its own step (``flow/otoro_cgra/global_route.tcl``) and skips the repair after global routing. There the design read -394.6 ps of setup and -319.7 ps of hold at global route (base), against +2.0 and +4.4 ps (over an 8 ps margin) after the tree. The clock nets read far slower on their global routes than the tree builder's estimate, and the port budgets, which count from the mean register arrival, moved with them.

Detailed routing took about 14 minutes an iteration on 8 threads, so it was stopped after iteration 2 (``TOP_ROUTE_ITERATIONS=2``): 8,975, 970 and 610 violations (base), 9,435, 1,100 and 487 (narrowed). The layout picture marks the rest, mostly in the south band, the east column and at the clock pin.

Sign-off, base revision
-----------------------

``SIGNOFF FAIL`` on every check but drc: 20 passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals), 9 failed:

::

    FAIL  slack        setup/func/SS: -0.15083 ns, s_axis_tvalid to u_load_bus/beat_enable[7]; 203 of 14107 endpoints
                       hold/func/FF: -0.21719 ns, u_output_fifo/m_axis_tdata[10] to g_entry[20].stored[1]/SI; 3168 endpoints
    FAIL  clocks       port_skew/func/SS/clk: 0.1751 ns (at most 0.053333); 81 of 266 port registers over
    FAIL  ir           drop/VDD: 8.3246 % (at most 1), drop/VSS: 7.8069 %, at place6310 (252.666, 233.01)
    FAIL  routing      610 violations left by the router, 2 shorts
    FAIL  lvs          15 shorts
    FAIL  electrical   slew up to 0.905 ns at scan_out_3_buffer/A (at most 0.32); 49 fF on one deskew flop
    FAIL  structure    5 constant outputs and 13 unread inputs not listed under [[allow]]
    FAIL  levels       the slice's run says FAIL
    ERROR record       no row for otoro_cgra in runs/signoff.csv

Gate-level simulation passes every run on the top's synthesized and routed netlists with the slices as RTL, from every start. Coverage is 100% of lines and branches, mutants 28 of 30 and 18 of 20. Power on the workload is 357.8 mW at TT, 343.3 mW of it in the 32 macros' typical views (an estimate). Setup at TT is +2.8 ps. Sign-off counts 190,974 logic cells at both levels, buffers and ties aside (8 x 21,609 and the top's 18,102). With the repair, hold and clock buffers the routed design has 8 x 27,115 + 28,354 = 245,274 standard cells without taps and fill, 18% above the specification's 207,000 (placed: 207,200), the difference being the buffers that timing and hold repair and the trees added.

Flat timing, base revision
--------------------------

``checks/flat_timing.sh`` in the functional mode, SS for setup and FF for hold, every slice from its own netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - east hops, seven pairs
     - +79.0 to +116.1 (worst slice 3 to 4)
     - +41.8 to +58.8
   * - west hops, seven pairs
     - +92.3 to +111.4
     - +98.3 to +127.7
   * - activation link into ``u_slice_0``
     - -26.4 (from ``u_control/run_mode[1]``)
     - +203.8
   * - south result bus
     - not the worst
     - -114.3
   * - ``clk`` group
     - -220.7 (load bus into ``u_slice_7``)
     - -217.2 (scan path in the output FIFO)

The slice clock pins split at the trunk's root between slices 3 and 4, and that pair reads 19.7 ps apart at SS and 16.5 ps at FF once routed (plan: 15 ps), the only neighbour pair over. The hop paths themselves hold with 40 ps or more at FF and meet setup with 79 ps or more, so the slice budgets hold in the flat design. Registers arrive over a spread of 340 ps at SS.

In the shift mode (10 ns) every group meets setup by 6.8 ns or more, and hold at FF fails in the same places as in the functional mode: -199.8 ps from ``m_axis_tready`` into the output FIFO's count and -114.3 ps on the south result bus. Each corner took about 4 minutes and 3.8 GB.

Other checks, base revision
---------------------------

- Scan shift (``checks/scan_shift.py``) on the routed netlists: all 20 chains pass, the 16 slice chains of 1,427 and 1,426 flops and the top's four (138 on ``axil_clk``, three of 1,954 on ``clk``).
- Channels: seven of 10.008 um at a pitch of 69.408 um. SLVT: 0.81% of the top's cells (229 of 28,354).
- IR drop, slice plus top (``checks/targets.py ir``): VDD 1.195% + 8.325% = 9.52% and VSS 0.741% + 7.807% = 8.55% (limit 3%), a miss.

What failed and why
-------------------

- Setup, hold, port-register skew: the top's clock tree (record "Top clock tree"). The repair after the tree met both with its estimate, and the routed tree is far slower.
- IR drop at the top: 8.3% on VDD and 7.8% on VSS (limit 1%), worst at a buffer in the north band between the slice tops and the M7 straps. The top's grid needs straps over the north band.
- Routing, DRC and LVS shorts: detailed routing was stopped after three iterations.
- Electrical: the four ``scan_out`` buffers sit at the pins, far from the last flops, and read up to 905 ps of slew; one deskew flop drives 49 fF (limit 46).
- Structure: five constant outputs and 13 unread inputs of the AXI4-Lite port (address bits 1 and 0, the write data above bit 23 and its strobe, reserved read bits, the responses' low bit). They are now listed under [[allow]] with their reasons, and a structure-only run on the same netlist passes them (``--out build/signoff/otoro_cgra.structure``).

The deck (``--only drc --out build/signoff/otoro_cgra.drc``, 307 windows on 3 threads, 76 minutes) failed 4 of its rules on the base top's GDS with 21 markers: M4.S.2 (8), V4.S (4) and V5.S (7) at the unfinished routes, and V6.S (2) in the grid's via arrays of the east column, for which sign-off suggests a wider ``add_pdn_connect -cut_pitch``. It did not run on the narrowed revision. Everything above stands in ``signoff/pending`` with its figure.
