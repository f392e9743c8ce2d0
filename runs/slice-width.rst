Slice width at depth 6
======================

The slice's width of 58.32 um was derived from the first synthesis at a register-file depth of 8. After the depth was set to 6 and the hop paths were shortened in the RTL, the slice placed at that width read 51.02%, below the specification's 53% by more than the floorplan check's tolerance of 1.5 points, and the check failed:

::

    FAIL utilization: 51.02% (6451 of 12645 um2), target 53.0% +- 1.5

The placed database gave the areas for a new derivation (``report_design_area`` and a count by master): 3,151.4 um2 of cells (23,295, with scan, port and repair buffers), 58.5 um2 of taps and 3,241.5 um2 of macros. With the estimates for the SRAM hold buffers (57 um2) and the clock tree (30 um2) that is 6,538.4 um2, which needs a core of 12,337 um2 for 53%, so the die is now 1,054 sites wide (56.916 um). The derivation stands in ``flow/otoro_slice/config.mk``.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization placed
     - WNS (ps)
     - TNS (ps)
     - floorplan check
   * - depth 6 at the old width
     - 58.320 x 220
     - 51.02%
     - +0.2
     - 0.0
     - 76 passed, 1 failed
   * - depth 6 at the new width
     - 56.916 x 220
     - 52.28%
     - +4.5
     - 0.0
     - 77 passed, 0 failed

Named paths at the new width (``make slice-report``): from ``east_result_in`` into an operand register +13.7 ps, from ``west_valid_in`` into a weight take +9.8 ps, from an operand register to ``east_act_out`` +4.5 ps, and the psum add +280.5 ps. SLVT cells: 9 of 23,291.

The clock tree and the hold buffers, still to come, should bring the slice to about 53%. The top's die follows the slice's width, so the top was placed again on the new abstract.
