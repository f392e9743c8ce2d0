Register-file depth
===================

The register file is the part of the PE that moves the slice's size most, and the specification lets its depth lie anywhere from 4 to 16 without changing throughput. We synthesized the slice with the flow's settings (``make -f flow/flow.mk slice-synth``, hierarchical, before the scan swap) at three depths, from one RTL, and read the top line of ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - variant
     - ``RF_DEPTH``
     - cells
     - area (um2, macros included)
   * - rf4
     - 4
     - 22,900
     - 6,070
   * - rf6
     - 6
     - 23,689
     - 6,150
   * - base
     - 8
     - 25,053
     - 6,341

Each pair of entries costs about 680 cells over the slice's four PEs. Depth 6 lands 311 cells from the planned 24,000, nearer than 4 (1,100 under) or 8 (1,053 over), so the package now sets ``RF_DEPTH`` to 6 and the specification gives six registers. The reference model follows, and the cases were generated again. The bench's ten runs passed on the new depth.

Not checked here: the placed size at depth 6, which the next slice placement gives, and the width derived from it.
