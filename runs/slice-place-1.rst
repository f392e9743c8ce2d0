First slice placements
======================

The slice was taken through synthesis, floorplan, scan swap and detailed placement (``make -f flow/flow.mk slice-place``, 4 threads, about 14 minutes a run) and timed at SS with placement parasitics and an ideal clock (``make -f flow/flow.mk slice-report``).

The first run synthesized with LVT, RVT and SLVT cells, as the flow's notes suggested for large ASAP7 blocks. ABC mapped 41.5% of the cells to SLVT, and the placed slice was 34.1% SLVT, over the specification's 25%. It also missed timing:

::

    worst slack max -31.0
    tns max -2557.2
    weight_queue/shadow_1[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1005.73 1036.73  -31.00 (VIOLATED)

The worst path ran from ``west_valid_in`` through the tile logic into the weight shadow enables, in the 0.22 T that the hop budget leaves a west input.

We changed three things for the next runs: synthesis maps from LVT and RVT only (repair may still swap critical cells to SLVT), the output port buffers are x4, and setup is repaired again after legalization. The RTL then moved the tile logic off the west input.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - SLVT in synthesis
     - width (um)
     - utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - first
     - first
     - yes
     - 59.832
     - 50.82%
     - 34.1%
     - -31.0
     - -2557
   * - lvt
     - first
     - no
     - 58.32
     - 52.60%
     - 1.5%
     - -20.7
     - -1518
   * - final
     - first
     - no, x4 port buffers, repair after legalization
     - 58.32
     - 52.66%
     - 1.7%
     - -14.1
     - -814
   * - base
     - tile logic moved
     - no
     - 58.32
     - 52.79%
     - 2.6%
     - -0.04
     - -0.04

The base run meets the placement target of -53 ps. Named paths in it:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``east_result_in`` and ``west_act_in`` to the operand registers
     - +37.5
   * - operand registers to ``east_act_out`` and ``west_result_out`` (the hop)
     - +0.2
   * - multiplier stage 2 to the hop outputs
     - -0.04
   * - psum add (stage 2 into the partial-sum register)
     - +312.5

Many paths sit near 0 ps after repair, so the clock tree and routing will take more than that. The RTL changes that would give margin: a separate adder for the loop-mode product (its 3:2 level serves only the matrix psum), an overflow select for ADDS and SUBS taken from the adder's carries, and a register on row 0's prefetch request at the slice edge. Not checked in these runs: hold, the clock tree, global routing.
