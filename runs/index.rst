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
   * - trial, tree by region
     - top
     - detailed route, 0 violations; timed with the flow's extraction; ECO round on timing only
     - -25.1 (flow, SS); +3.4 after the ECO round
     - -74.7
     - -1.8 ps at FF; +1.2 after the ECO round
     - allowed, as before
     - 0 (router)
     - not measured
     - "Top clock tree by region"
   * - release 1
     - slice
     - GDS from a clean clone; sign-off
     - +3.7 (sign-off, SS)
     - 0.0
     - -0.1 ps at FF, 1 endpoint
     - 0
     - 0 (router); deck passes
     - 6,872 (53.35%)
     - "Release run 1"
   * - release 1, base and narrowed
     - top
     - GDS from a clean clone; sign-off
     - -5.8 and -31.2 (sign-off, SS)
     - 1 and 13 endpoints
     - -15.3 and -29.6 ps at FF
     - allowed, as before
     - 0 (router); deck passes on 307 and 295 windows
     - 4,364 and 4,359 of cells
     - "Release run 1"
   * - release 1 after the ECO round
     - both
     - threshold-voltage swaps on the routed databases; sign-off
     - slice +3.7, top +5.1, narrowed met (sign-off, SS)
     - 0.0
     - slice +1.7 ps; top -10.9 and -27.2 ps at FF
     - unchanged
     - unchanged
     - unchanged
     - "Release run 1"
   * - base2
     - slice
     - GDS with the leaf split fixed, ECO round; sign-off
     - +4.1 (sign-off, SS)
     - 0.0
     - +1.0 ps
     - 0
     - 0 (router)
     - 6,869 (53.33%)
     - "Release run 1"
   * - release 2
     - slice
     - GDS from a clean clone, ECO round; sign-off PASS
     - +4.9 (sign-off, SS)
     - 0.0
     - +0.7 ps at FF
     - 0
     - 0 (router); deck passes
     - 6,868 (53.32%)
     - "Release run 2"
   * - release 2, base and narrowed
     - top
     - GDS from a clean clone, ECO round; sign-off
     - met and met (sign-off, SS)
     - 0.0
     - met; narrowed -0.7 ps at FF, 1 endpoint
     - allowed, as before
     - 0 (router)
     - not measured
     - "Release run 2"
   * - ``clk1``, ``clk2``, ``int1``
     - top
     - clock tree and global route from release run 2's netlist
     - ``int1`` base -15.8 after repair (global route, SS)
     - -44.2
     - ``int1`` base -2.3 ps at FF, 99 hold buffers
     - 0
     - not run
     - not measured
     - "Top clock structure"
   * - release run 2's clock-tree databases, rerouted
     - top
     - global route without ``-allow_congestion``, both revisions
     - not read
     - not read
     - not read
     - 0, before and after the repairs
     - not run
     - unchanged
     - "Top global route at the slice edges"
   * - release run 2's databases, grids rebuilt
     - top
     - power grid only; static IR drop
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - unchanged; worst drop 0.45% or less on both rails
     - "Top IR drop"
   * - slice with the strap vias on the tracks
     - slice
     - GDS (working checkout at 5904e54 with the grid change); not signed off
     - not read
     - not read
     - not run
     - 0
     - 0 (router, after 14 iterations)
     - not read
     - "Slice detailed routing with the strap vias on the tracks"
   * - release run 3's top at the clock tree, old and new slice views
     - top
     - views against flat timing, per port group, SS and FF
     - views kinder by up to 50.9 (old), 6.2 (new)
     - not read
     - views kinder by up to 411.8 (old), 5.4 (new)
     - not run
     - not run
     - unchanged
     - "Slice views against flat timing"
   * - release 3
     - slice
     - GDS from a clean clone, ECO round; sign-off FAIL (slew)
     - +1.1 (sign-off, SS)
     - 0.0
     - +7.4 ps
     - 0
     - 0 (router); deck passes
     - not read
     - "Release run 3"
   * - release 3, base
     - top
     - global route, then stopped in detailed routing
     - -8.1 (global route, after repair)
     - not read
     - +1.6 ps (global route)
     - 0, without ``-allow_congestion``
     - not run
     - not read
     - "Release run 3"
   * - slice with every net kept to 32 loads
     - slice
     - GDS and ECO round in the working checkout; sign-off's electrical and slack checks only
     - +1.6 (sign-off, SS)
     - 0.0
     - +8.3 ps
     - 0
     - 0 (router, after 9 iterations)
     - not read
     - "Slice scan-enable slew"
   * - release 4, base, input hold probe
     - top
     - hold at FF from the input ports, after the tree and routed, one and two corners loaded
     - not timed
     - not timed
     - routed no worse than after the tree but 1.9 ps (m_axis_tready)
     - not run
     - not run
     - unchanged
     - "Input hold in the flow and at sign-off"
   * - release 4, base and narrowed
     - top
     - GDS from a clean clone, ECO round; sign-off
     - met and met (sign-off, SS)
     - 0.0
     - -0.8 ps on 1 and -4.5 ps on 2 endpoints at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS 1 short; deck: three M4 rules
     - not read
     - "Release run 4"
   * - release 4
     - slice
     - GDS from a clean clone, ECO round; sign-off FAIL (slew)
     - +2.4 (sign-off, SS)
     - 0.0
     - +7.3 ps
     - 0
     - 0 (router); deck passes
     - not read
     - "Release run 4"
   * - grid-merge probe
     - top
     - floorplan with its grid, streamed by the flow's merge with and without the slice grid's GDS; deck on two windows
     - not timed
     - not timed
     - not run
     - not run
     - merged: M4.W.3 208 and 236 markers; via cells renamed: none on the top's own stacks
     - unchanged
     - "Via cells in the top's GDS merge"
   * - release 5
     - slice
     - GDS from a clean clone, ECO round; sign-off FAIL on a stale pending row, then PASS
     - +1.6 (sign-off, SS)
     - 0.0
     - +8.3 ps
     - 0
     - 0 (router); deck passes
     - 53.09%
     - "Release run 5"
   * - release 5, base and narrowed
     - top
     - GDS from a clean clone, ECO round (hold-buffer round failed); sign-off FAIL on the deck's M4.W.3 alone
     - +8.0 and +12.1 (sign-off, SS)
     - 0.0
     - +7.9 and +9.8 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - not read
     - "Release run 5"
   * - release 6
     - slice and top
     - stopped by the machine's replacement while the tops were in their clock tree; the slice's sign-off had passed; no file kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - "Release run 6"
   * - release 7
     - slice
     - GDS from a clean clone, ECO round; sign-off PASS, and PASS at ``--release``
     - +1.6 (sign-off, SS)
     - 0.0
     - +8.3 ps
     - 0
     - 0 (router); deck passes
     - 53.09%
     - "Release run 7"
   * - release 7, base and narrowed
     - top
     - GDS from a clean clone, ECO round; sign-off OPEN (base, tool's M4.W.3 alone; FAIL at ``--release``) and FAIL (narrowed, hold)
     - +8.0 and +8.5 (sign-off, SS)
     - 0.0
     - +0.3 and -1.4 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - 78.1% (top's core with the slice abstracts)
     - "Release run 7"
   * - hold round, narrowed
     - top
     - hold-buffer round on release run 7's narrowed top: 25 buffers; detailed routing did not converge (308 violations); not used
     - not timed
     - not timed
     - not timed
     - not run
     - 308 (router)
     - unchanged
     - "Release run 7"
   * - slice hold margin, base and narrowed
     - top
     - global route with repair on release run 7's clock-tree databases, 40 ps more hold margin into the slices: 410 and 198 hold buffers
     - -4.0 and -14.6 (GRT parasitics)
     - not recorded
     - +11.6 and +10.0 ps (flow, FF)
     - 0
     - not run
     - not recorded
     - "Hold at the slices' inputs"
   * - trunk spacing, narrowed
     - top
     - the same with the trunk's nets on the tree builder's double-spacing rule: 212 hold buffers
     - -14.5 (GRT parasitics)
     - not recorded
     - +10.0 ps (flow, FF)
     - 0
     - not run
     - not recorded
     - "Hold at the slices' inputs"
   * - release 8 and 9
     - slice
     - ``make signoff`` at ad40465 and 1317579, each stopped in the slice's flow when the next cause was found (trunk spacing, output arcs of the views)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - "Hold at the slices' inputs", "Slice views at the port"
   * - release 10
     - slice
     - GDS from a clean clone, ECO round; sign-off PASS, and PASS at ``--release``
     - +1.6 (sign-off, SS)
     - 0.0
     - +8.3 ps
     - 0
     - 0 (router); deck passes
     - 53.09%
     - "Release run 10"
   * - release 10, base and narrowed
     - top
     - GDS from a clean clone, ECO round; sign-off OPEN in both (the tool's M4.W.3 alone; FAIL at ``--release`` on it alone); flat timing passes in both
     - +8.5 and +8.7 (sign-off, SS)
     - 0.0
     - +8.3 and +3.8 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - 78.1% (top's core with the slice abstracts)
     - "Release run 10"
   * - slew after the incremental route, base
     - top
     - global route with repair on release run 10's base clock-tree database, slew repaired again on the new routes (commit eba8cd6): 1 violation, one round
     - -4.0 (GRT parasitics)
     - -7.9
     - +5.3 ps (flow, FF)
     - 0
     - not run
     - not recorded
     - "Release run 10"
   * - views four ways
     - slice views on the base top
     - views written from release run 10's slice with and without the clock slew and the output fixes, timed on release run 10's base top against its flat rows: MISS, MISS, PASS, PASS (committed: at most 4.5 ps kinder at SS, 2.1 ps at FF)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - "Slice views: clock slew and output load"
   * - top views at the port
     - hand-off views, both tops
     - views of release run 10's tops with every output arc timed at the port (commit 792fdc5): within 0.65 ps of the port timing at every output edge, where slew read up to 78 ps and hold up to 53 ps kinder
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - "Top views at the port"
   * - release 11
     - slice
     - GDS from a clean clone, ECO round; sign-off PASS, and PASS at ``--release``; the same slice as release run 10
     - +1.6 (sign-off, SS)
     - 0.0
     - +8.3 ps
     - 0
     - 0 (router); deck passes
     - 53.09%
     - "Release run 11"
   * - release 11, base and narrowed
     - top
     - GDS from a clean clone, ECO round; sign-off OPEN in both (the tool's M4.W.3 alone); flat timing passes in both; the slice views' correlation passes at SS and FF
     - +13.5 and +9.3 (sign-off, SS)
     - 0.0
     - +8.1 and +2.5 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - 78.1% (top's core with the slice abstracts)
     - "Release run 11"
   * - release 12
     - slice
     - GDS from a clean clone, ECO round; sign-off PASS, and PASS at ``--release``; the same slice as release runs 10 and 11
     - +1.6 (sign-off, SS)
     - 0.0
     - +8.3 ps
     - 0
     - 0 (router); deck passes
     - 53.09%
     - "Release run 12"
   * - release 12, base and narrowed
     - top
     - GDS from a clean clone, ECO round; sign-off OPEN in both (the tool's M4.W.3 alone); flat timing passes in both; the slice views' correlation passes at SS and FF; hand-off and comparison in the same clone
     - +12.6 and +8.2 (sign-off, SS)
     - 0.0
     - +8.7 and +3.1 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - 78.1% (top's core with the slice abstracts)
     - "Release run 12"
   * - rebuild 1 (second machine, 6bf93df)
     - slice and tops
     - GDS from a clean clone; slice PASS; base top OPEN (the tool's M4.W.3); narrowed top FAIL on ``electrical`` (21 pins over 320 ps at FF)
     - +0.9, +9.0 and +8.2 (sign-off, SS)
     - 0.0
     - +7.5, +8.6 and +1.0 ps at FF
     - 0
     - base: the tool's M4.W.3 row
     - not given
     - "Rebuild 1"
   * - rebuild 2 (a3147f4)
     - slice and tops
     - GDS from a clean clone, ECO round (setup margin 8 ps); slice PASS; both tops OPEN on the tool's M4.W.3 alone; every project check passes
     - +6.7, +14.5 and +8.0 (sign-off, SS)
     - 0.0
     - +8.3, +7.1 and +8.2 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - slice 53.087%
     - "Rebuild 2"
   * - clock tree and global route probes (rebuild 2's databases)
     - top and slice
     - the top's clock tree stage twice with a database after each step; the top's and the slice's global route from identical trees
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - unchanged
     - "Repeatability 1"
   * - rebuild 3 (a3147f4, release 1.4)
     - slice and tops
     - GDS from a clean clone in a later session, ECO round; slice PASS (and at ``--release``), the same layout as rebuild 2's; both tops OPEN on the tool's M4.W.3 alone; every project check passes
     - +6.7, +8.2 and +8.1 (sign-off, SS)
     - 0.0
     - +8.3, +7.1 and +9.2 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - slice 53.087%
     - "Rebuild 3"
   * - release run 13 (RTL of ff279aa, release 1.5)
     - slice and tops
     - GDS from an empty build folder on a new machine, ECO round; sign-off again after a bench repair: slice PASS, the same layout as rebuilds 2 and 3; both tops OPEN on the tool's M4.W.3 alone; every project check passes, the narrowed top's SLVT share included
     - +6.7, +8.3 and +8.4 (sign-off, SS)
     - 0.0
     - +8.3, +9.5 and +7.9 ps at FF
     - 0, without ``-allow_congestion``
     - 0 (router); LVS clean; deck: M4.W.3 over the slices' SRAMs (tool)
     - slice 53.087%
     - "Release run 13"
