# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top routed with the eight slices](doc/images/otoro_cgra_routed.png)

The picture is the routed top of release run 2 after its ECO round, as the flow's final report draws it (`make pictures` copies it from the flow's reports): the eight slices on one row and the top's own cells in the bands and columns around them. `doc/images/otoro_cgra_clocks.png` shows the top's clock tree, one tree for each region around the slice row, fed from the clock pin along the north band and down the middle channel; `doc/images/otoro_slice_routed.png` shows the signed-off slice of release run 2 after its ECO round, with its macro column on the west edge, and `doc/images/otoro_cgra_narrow_routed.png` the narrowed revision.

## Targets and results

The slice's figures come from the record "Release run 2" (`runs/release-2.rst`): `make signoff` from a clean clone at commit c81c702, on the RTL frozen at commit b9ad013; `runs/signoff.csv` holds that run's slice rows. The top's figures also come from release run 2, its rest started by its own targets in the same clone; release run 1 (`runs/release-1.rst`, a clean clone at commit 28e2d3f) is given where it helps to compare. The table of runs is `runs/index.rst`.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz, no violation | slice +4.9 ps; top and narrowed top met (release run 1: -5.8 ps on 1 endpoint and -31.2 ps on 13 before its ECO round) | "Release run 2", "Release run 1" |
| hold at FF | no violation | slice +0.7 ps; top met; narrowed top -0.7 ps on 1 endpoint inside the load bus (release run 1: -15.3 ps on 44 and -29.6 ps on 57, on scan and stream inputs) | "Release run 2", "Release run 1" |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` at the top; its tree balanced to `clk` by root delays | "Top clock tree by region" |
| clock skew and slew | neighbouring slice pins within 15 ps; clock-pin slew 60 ps at TT | slice pins at most 12.4 ps apart at SS (slices 3 and 4, flat timing); slew: slice 43.1 ps, top 69.7 ps on 13 pins of the deskew lines, narrowed top 64.2 ps on 7 | "Release run 2", "Release run 1" |
| port registers | within 5% of the period of the mean (53.3 ps, sign-off's bar) | slice 36.5 ps; top 132.2 ps at one register (`u_input_path/beat_valid`), narrowed 54.4 ps on 3 | "Release run 2", "Release run 1" |
| slice utilization | 53% | 53.32% routed (sign-off, release run 2); 53.35% in release run 1 (`checks/targets.py`) | "Release run 2", "Release run 1" |
| channels between slices | at most 12 um | seven of 10.008 um | `checks/targets.py channels` |
| routing layers | slices M1-M6, top M1-M7 | both levels and both revisions routed to 0 violations; routing, LVS and DRC pass at sign-off (the deck on 36 of the slice's windows and 307 and 295 of the tops') | "Release run 2" |
| SLVT share | at most 25% at each level | slice 0.76%, top 1.10% | `checks/targets.py slvt` |
| static IR drop | at most 3% per rail, 2% slice and 1% top | slice 1.19% VDD, 0.74% VSS; top VSS 1.014% and narrowed 1.03% (over the top's 1%), VDD within it; added per rail 1.908% VDD and 1.756% VSS | sign-off, `checks/targets.py ir` |
| throughput | 32 MACs per cycle | 32 | bench run `workload` |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload` |
| size | about 207,000 placed cells | 190,974 logic cells at both levels (sign-off, buffers and ties aside); 8 x 27,914 + 27,561 = 250,873 placed standard cells with the repair, hold and clock buffers (release run 2, `checks/targets.py`) | sign-off, "Release run 2" |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); pins compared equal with the base revision; routed and signed off (see hold, slew and IR above) | "Release run 1" |
| verification | bench, coverage 90%, mutants | twelve runs pass on RTL from zeros, three random starts and all ones, and on the synthesized and routed netlists of both levels; coverage 100% lines and branches at both levels; mutants 29/30 (slice), 28/30 (top) | sign-off runs, CI |
| scan | 20 chains, shift through every chain | all 20 chains shift on the routed netlists of both levels | `checks/scan_shift.py`, "Release run 2" |
| flat timing | the hops and the activation link at SS and FF | east hops +110.5 ps setup and +34.4 ps hold or better, west hops +87.6 and +126.2; activation link +5.3 and +19.3; north load bus into slice 7 -41.5 ps setup; hold met everywhere (+2.2 ps); shift mode passes | `checks/flat_timing.sh`, "Release run 2" |
| sign-off | SIGNOFF PASS at every level | the slice: SIGNOFF PASS in release run 2. The top is not signed off in either revision: clock-pin slew, port-register skew and VSS drop fail in both, the write-data slew by 0.1 and 7.3 ps, and the narrowed top's hold by 0.7 ps | "Release run 2", "Release run 1" |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table (`doc/design_review.rst`)
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs, which CI also runs from random initial flop and memory contents
- the slice, `otoro_slice`: SIGNOFF PASS in release run 2 (`make signoff` from a clean clone at commit c81c702): setup +4.9 ps, hold +0.7 ps, clock-pin slew 43.1 ps, IR 1.19%, utilization 53.32%, routing, LVS and DRC pass. In that clone sign-off's `lock` check had no locked limits to compare; run in this checkout on the same files, it passes
- RTL freeze at commit b9ad013 (`doc/plan.rst`, "RTL freeze"); later RTL changes must cite a report, a review finding or a failing test
- both levels and both revisions of the top rebuilt from a clean clone to routed GDS, with 0 router violations, and every sign-off run in full and recorded ("Release run 1", "Release run 2")
- the top's timing at sign-off: setup met in both revisions and hold in the base one; neighbouring slice clock pins within 12.4 ps (the clock tree by region, no clock wire across a slice)
- the project's own checks: floorplan and pin comparison, four-state simulation, scan shift simulation, flat timing, utilization, channels, SLVT share and IR drop added per rail

Open:
- the top, `otoro_cgra`, is not signed off in either revision (release run 2). Every miss stands in `signoff/pending` with its figure:
  - clock-pin slew at TT, 69.7 ps on 13 pins of the deskew lines' first stages (narrowed 64.2 ps on 7), limit 60 ps
  - port registers: `u_input_path/beat_valid` clocked 132.2 ps after the mean at SS (narrowed 54.4 ps on 3), bar 53.3 ps
  - static IR drop on VSS, 1.014% (narrowed 1.03%), limit 1% at the top
  - slew on the output FIFO's write-data nets, 320.1 ps on 2 pins (narrowed 327.3 ps), limit 320 ps; the slew margin at global route took release run 1's 431.6 ps on 58 pins down to this
  - the narrowed top's hold, -0.7 ps at FF on one endpoint inside the load bus; the input-path hold margin cleared release run 1's misses on scan and stream inputs
- flat timing: the north load bus into slice 7 misses setup by 41.5 ps at SS, which sign-off's top run, timing the slices by their views, does not show: its launch register sits on a north-region leaf 122 ps later than the top's mean, behind buffers that the tree builder added to a long leaf wire
- `make signoff` has not yet run to its end as one command: in release run 2 it stopped before the tops' ECO round, which make's -j had started beside the flow (fixed in the Makefile), and the rest of the run was started by its own targets in the same clone
- in a clone outside the project's folder, sign-off's `lock` check has no locked limits to compare and reads "n/a"; run in this checkout it passes
- the hand-off views are built (GDS, slice LEF and Liberty for each corner in a session of its own, netlists, SPEF, SDC) but not released while the top is not signed off; the slice's views of release run 2 come from a signed-off slice

## Using the repository

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, bench, coverage and mutants at both levels, the bench from random initial states, the slice flow through global placement with its early check and floorplan check, and the top's synthesis with its early check |
| `make signoff` | rebuilds both levels and both revisions from a clean checkout to GDS, with the threshold-voltage ECO round on each routed database, runs `signoff` on each with `--record`, then the project's own checks (scan shift, flat timing, four-state, targets) |
| `make cases` | writes `tests/cases` again from the reference model |
| `make -C tb run`, `make -C tb run-random` | the bench's runs under Verilator, from zeros or from random initial states |
| `make slice-place`, `make slice-final`, `make slice-eco` | the slice through placement, on to GDS, and the ECO round on the routed slice (`flow/flow.mk`, `flow/backend.mk`) |
| `make top-place`, `make top-final`, `make top-eco`, and `-narrow` | both revisions of the top through placement, on to GDS, and the ECO round (`flow/top.mk`, `flow/backend.mk`) |
| `make check-scan`, `make check-flat`, `make check-targets` | the project's own checks on the final databases |
| `make compare` | the layout comparison of the two revisions: slice cell (hash and XOR), slice places, pins and the narrowed strip |
| `make handoff` | the hand-off views of both revisions and of the slice into `build/handoff/`, with a manifest (`flow/handoff.mk`) |
| `make check-correlation` | the top timed with the slice views against flat timing, per port group at SS and FF; not part of `make signoff` |
| `make pictures` | the layout pictures in `doc/images` |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`, which calls `make ci`. Figures that rest on the SRAMs' typical-only views are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the simulation models of the SRAM macros |
| `tb/` | the top-level testbench, run at both levels |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for both levels |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | interface, plan, review table, layout pictures |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
