# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top placed with the eight slice abstracts](doc/images/otoro_cgra_placed.png)

The picture is the top after placement (run record "Top placement"), generated from the placed database by `make pictures` (`flow/scripts/layout_picture.py`): eight slice abstracts on one row, the top's own cells in the bands and columns around them, and along the north edge the strip without rows that the narrowed revision gives away. `doc/images/otoro_slice_placed.png` shows the placed slice, with its macro column on the west edge.

## Targets and results

Figures come from the runs named in `runs/`, on the RTL and scripts of commit 5231dde (the top placement ran on it too). Nothing is signed off yet: no level has been routed, and the sign-off command has run only its function checks and early checks.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz; placed WNS -53 ps or better at this stage | slice +4.5 ps, top -0.1 ps, narrowed top -5.9 ps (placed, ideal clock) | "Slice width at depth 6", "Top placement" |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` in the top's placed run (AXI4-Lite group +570.5 ps) | "Top placement" |
| hold at FF | no violation | not run (no clock tree yet) | |
| uncertainty, OCV | 32 ps setup, 8 ps hold; 5%, 10% on SRAMs | in the SDC; `signoff --early` sdc check passes at both levels | CI |
| port budgets | west 480 ps, east 425 ps, AXI4-Lite 1,000 ps | in the SDC; `signoff --early` passes at both levels, both modes | CI |
| slice utilization | 53% | 52.28% placed, with about 0.7 points of tree and hold buffers to come | "Slice width at depth 6" |
| channels between slices | at most 12 um | 10.008 um | "Top placement" |
| routing layers | slices M1-M6, top M1-M7 | floorplan check passes at both levels (settings and placed database) | "Top placement" |
| SLVT share | at most 25% at each level | slice 0.04%, top 0.4% (narrow 0.6%) | "Slice width at depth 6", "Top placement" |
| static IR drop | at most 3% per rail | not run | |
| throughput | 32 MACs per cycle | 32 | bench run `workload` |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload` |
| size | about 207,000 placed cells | 8 x 23,291 + 20,872 = 207,200 standard cells without taps | "Slice width at depth 6", "Top placement" |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); 103 north pins in order and x, 240 west, east and south pins exact | "Top placement" |
| verification | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | twelve runs pass; coverage 100% at both levels; mutants 28/30 and 18/20 (top), 29/30 and 19/20 (slice) | "Mutation and coverage after the random loop programs" |
| sign-off | SIGNOFF PASS at every level | not run in full; function and early checks only | |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table (`doc/design_review.rst`)
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs
- `signoff run --only lock,design,bench,coverage,mutants` passes at both levels
- both levels placed at 937.5 MHz with scan flops swapped in, within the target of -53 ps at SS

Open:
- nothing is signed off. A first pass took the slice through stitched chains, a clock tree and routing to a GDS and a sign-off run (run record "First slice route and sign-off"): routing did not converge (2,184 violations), hold missed by 4.8 ps, and the gate-level simulation fails four bench runs on the synthesized netlist as well, a fault to find before anything else. The top has no chains, tree or routing yet
- the slice's width was set from placed areas, and the routed area is 5.8% larger, so the width must be set again from a routed slice before the outline is frozen
- flat timing across the hierarchy, the scan shift simulation, the top's power and IR drop, and the drop of both levels added have not been run
- the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built
- placed timing has little margin: the slice's hop outputs sit a few ps above 0 after repair, and the top's worst path runs from a static mode register to the rounding lanes (a local copy of that register would fix it)
- survivors of the mutation check that no test at the ports can see are listed in "Mutation and coverage after the random loop programs"

No full sign-off run has been made yet. `signoff/pending` lists the two planned cell counts of the locked limits that are twice the requirement's, so that the size check would not hold the design to its estimate.

## Using the repository

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, bench, coverage and mutants at both levels, the slice flow through global placement with its early check and floorplan check, and the top's synthesis with its early check |
| `make cases` | writes `tests/cases` again from the reference model |
| `make -C tb run` | the bench's runs under Verilator, outside the sign-off command |
| `make slice-place`, `make top-place`, `make top-place-narrow` | the slice and both revisions of the top through placement, each stage's database under `build/` |
| `make slice-check`, `make top-check`, `make top-pins` | floorplan checks of the placed levels, and the pin comparison of the two revisions |
| `make pictures` | the layout pictures in `doc/images` from the placed databases |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the simulation models of the SRAM macros |
| `tb/` | the top-level testbench, run at both levels |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for both levels |
| `checks/` | the project's own checks: floorplan, pin comparison of the two revisions, four-state simulation |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | interface, plan, review table |
| `runs/` | the table of runs and a record of each run that decided something |
