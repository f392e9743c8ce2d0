Top placement
=============

The top was placed on the abstract of the 56.916 um slice, with its own 6,000 flops swapped to scan flops and the four reset-synchronizer flops kept off the chains (``make top-place top-place-narrow``, then ``top-check``, ``top-check-narrow`` and ``top-pins``). The die follows from the slice row: 15.024 + 8 x 56.916 + 7 x 10.008 + 20.04 = 560.688 um wide and 12.15 + 220 + 25.16 = 257.31 um tall. The narrowed revision gives away 48 rows (12.96 um, 5.04% of the height) from the north band, for a die 244.35 um tall with the same core.

Worst setup slack by group at SS in func mode (``3_place_groups.rpt``):

.. list-table::
   :header-rows: 1

   * - group
     - base (ps)
     - narrow (ps)
   * - s_axis input
     - +50.7
     - +34.5
   * - credit
     - +49.0
     - +39.8
   * - skew crossbar
     - +23.5
     - +42.6
   * - load bus
     - +50.7
     - +34.5
   * - deskew, rounding and saturation
     - -0.1
     - -5.9
   * - output FIFO
     - +151.9
     - +134.9
   * - AXI4-Lite
     - +570.5
     - +569.0
   * - all (TNS)
     - -0.1 (-0.1)
     - -5.9 (-13.1)

::

    deskew                -0.1  u_control/run_mode[1]$_DFFE_PP_/QN   u_round_saturate/g_lane[1].floor_value[6]$_DFF_P_/D

Both revisions are within the placement target of -53 ps. The worst path starts at the mode copy in the control unit, a static register that fans out to every lane of the rounding and deskew logic in the east column and the south band. The RTL change that would give margin is a local copy of the mode flop in the rounding unit and in each deskew lane, as the slice already has in each PE.

Other figures: 20,872 standard cells without taps in the base (20,840 narrow), SLVT 0.4% (0.6% narrow), utilization 77.10% of the core with the slice abstracts counted. The floorplan check passed 96 of 96 items on each revision, and the pin comparison 7 of 7: the 103 north pins keep their order and x positions, and the 67 west, 131 east and 42 south pins keep their coordinates.

Not checked here: the top's own four scan chains (unstitched), the clock tree and the skew between slice clock pins, routing, hold and IR drop. The flow repairs with ``scan_en`` free, so its own reports also show paths through the scan enables that sign-off's modes hold constant.
