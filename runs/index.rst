Runs
====

Every run that reached a stage worth recording, newest last. Timing is at SS with placement parasitics and an ideal clock unless the stage says otherwise. Hold, global-route overflow and DRC are not measured before routing, so those columns read "not run" here. Area is the design area that ``report_design_area`` gives (cells, taps and macros; for the top, its own cells and the slice abstracts), with the utilization.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first
     - slice
     - detailed placement
     - -31.0
     - -2557
     - not run
     - not run
     - not run
     - 50.82%
     - "First slice placements"
   * - lvt
     - slice
     - detailed placement
     - -20.7
     - -1518
     - not run
     - not run
     - not run
     - 52.60%
     - "First slice placements"
   * - final
     - slice
     - detailed placement
     - -14.1
     - -814
     - not run
     - not run
     - not run
     - 52.66%
     - "First slice placements"
   * - base, first RTL
     - slice
     - detailed placement
     - -0.04
     - -0.04
     - not run
     - not run
     - not run
     - 52.79%
     - "First slice placements"
   * - rf4, rf6, base
     - slice
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6,070 / 6,150 / 6,341
     - "Register-file depth"
   * - rtlfix_orig
     - slice
     - detailed placement
     - -0.26
     - -0.5
     - not run
     - not run
     - not run
     - 6,506
     - "Slice timing from the RTL"
   * - rtlfix
     - slice
     - detailed placement
     - +0.20
     - 0.0
     - not run
     - not run
     - not run
     - 6,451
     - "Slice timing from the RTL"
   * - base, depth 6, 58.32 um
     - slice
     - detailed placement
     - +0.2
     - 0.0
     - not run
     - not run
     - not run
     - 6,451 (51.02%)
     - "Slice width at depth 6"
   * - base, depth 6, 56.916 um
     - slice
     - detailed placement
     - +4.5
     - 0.0
     - not run
     - not run
     - not run
     - 6,451 (52.28%)
     - "Slice width at depth 6"
   * - base
     - top
     - detailed placement, scan swapped
     - -0.1
     - -0.1
     - not run
     - not run
     - not run
     - 104,290 (77.10%)
     - "Top placement"
   * - narrow
     - top
     - detailed placement, scan swapped
     - -5.9
     - -13.1
     - not run
     - not run
     - not run
     - 104,290 (77.10%)
     - "Top placement"
   * - route, 58.32 um
     - slice
     - detailed route, stopped after 2 iterations; sign-off
     - +4.1
     - 0.0
     - -4.8 ps at FF
     - 0
     - 2,184 (router), 80 (deck, 36 of 132 windows)
     - 6,828 (54%)
     - "First slice route and sign-off"
   * - base, 59.4 um
     - slice
     - GDS; sign-off
     - +1.1 (sign-off, SS)
     - 0.0
     - -1.5 ps at FF, 2 endpoints
     - 0
     - 0 (router); deck passes
     - 6,807 (52.85%)
     - "Slice at 59.4 um to GDS and sign-off"
   * - base_eco
     - slice
     - ECO round; the reroute was stopped after 21 iterations, unconverged
     - not timed
     - not timed
     - not timed
     - not run
     - 196 (router)
     - not measured
     - "Slice at 59.4 um to GDS and sign-off"
   * - base, tree and trunk
     - top
     - GDS (routing stopped after 3 iterations); sign-off without the deck
     - -150.8 (sign-off, SS)
     - 203 endpoints
     - -217.2 ps at FF, 3,168 endpoints
     - 16 tracks (slice 6 edges), routed with congestion allowed
     - 610 (router)
     - 4,486 of cells, 78.2% with the slices
     - "Top to GDS and sign-off"
