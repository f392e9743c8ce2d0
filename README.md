# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top routed with the eight slices](doc/images/otoro_cgra_routed.png)

The picture is the routed top as the flow's final report draws it (`make pictures` copies it from the flow's reports): the eight slices on one row, the top's own cells in the bands and columns around them, and the clock trunk along the north band. `doc/images/otoro_slice_routed.png` shows the routed slice, with its macro column on the west edge, and `doc/images/otoro_cgra_narrow_routed.png` the narrowed revision.

## Targets and results

Figures come from the runs named in `runs/` (the table is `runs/index.rst`), on the RTL frozen at commit b9ad013 and the scripts of commit d9fd5a7 (later commits only record these runs, and make `flow/backend.mk` repeat the top's routing steps as they were run). The slice's sign-off figures are also in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz, no violation | slice +1.1 ps (sign-off); top -150.8 ps on 203 of 14,107 endpoints (sign-off, base) | "Slice at 59.4 um to GDS and sign-off", "Top to GDS and sign-off" |
| hold at FF | no violation | slice -1.5 ps on 2 endpoints; top -217.2 ps, up to 3,168 endpoints, most on scan paths | the same |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` at the top; balanced to `clk` by root delays | "Top clock tree" |
| clock skew and slew | neighbouring slice pins within 15 ps; clock-pin slew 60 ps at TT | slice pins within 1 ps at SS (flow); slice slew 63.1 ps on 3 pins; top neighbouring slice pins 19.7 ps apart at SS between slices 3 and 4 once routed (flat timing), within 1 ps elsewhere; top slew 38.4 ps | "Top clock tree" |
| port registers | within 5% of the period of the mean (53.3 ps, sign-off's bar) | slice 29.1 ps; top 175 ps | sign-off runs |
| slice utilization | 53% | 52.85% routed (`checks/targets.py`) | "Slice at 59.4 um to GDS and sign-off" |
| channels between slices | at most 12 um | seven of 10.008 um | `checks/targets.py channels` |
| routing layers | slices M1-M6, top M1-M7 | sign-off routing checks pass at the slice; the top's detailed routing was stopped after 3 iterations with 610 violations | sign-off runs |
| SLVT share | at most 25% at each level | slice 0.71%, top 0.81% | `checks/targets.py slvt` |
| static IR drop | at most 3% per rail, 2% slice and 1% top | slice VDD 1.19%, VSS 0.74%; top VDD 8.3%, VSS 7.8%; added 9.5% and 8.5% | sign-off runs, `checks/targets.py ir` |
| throughput | 32 MACs per cycle | 32 | bench run `workload` |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload` |
| size | about 207,000 placed cells | 190,974 logic cells at both levels (sign-off, buffers and ties aside); 245,274 routed standard cells with the repair and tree buffers (207,200 placed) | sign-off runs |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); pins compared equal with the base revision (103 north pins in order and x, 240 west, east and south pins exact); routed and signed off, setup -125.5 ps, hold -187.5 ps, IR 9.8% | "Top to GDS and sign-off" |
| verification | bench, coverage 90%, mutants | twelve runs pass on RTL from zeros, three random starts and all ones, and on the synthesized and routed netlists of both levels; coverage 100% lines and branches at both levels; mutants 29/30 and 19/20 (slice), 28/30 and 18/20 (top) | sign-off runs, CI |
| scan | 20 chains, shift through every chain | slice: 2 chains of 1,427 and 1,426 shift on the routed netlist; top all 20 chains shift on the routed netlists of both levels | `checks/scan_shift.py` |
| flat timing | the hops and the activation link at SS and FF | east hops +79 ps setup and +42 ps hold or better, west hops +92 and +98; activation link -26.4 ps setup; top paths -220.7 ps setup and -217.2 ps hold | `checks/flat_timing.sh` |
| sign-off | SIGNOFF PASS at every level | slice FAIL (slack and clocks, listed as pending); top FAIL in both revisions (every check but the deck: 20 passed, 9 failed, all listed as pending); the deck on the base top's GDS fails 4 rules with 21 markers, also pending | sign-off runs |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table (`doc/design_review.rst`)
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs, which CI also runs from random initial flop and memory contents
- RTL freeze at commit b9ad013 (`doc/plan.rst`, "RTL freeze"); later RTL changes must cite a report, a review finding or a failing test
- the slice to GDS at 59.4 x 220 um: 0 routing violations, LVS, DRC, gate-level simulation, equivalence, crossings and IR pass at sign-off
- both revisions of the top to GDS (see Open for their figures)
- the project's own checks: floorplan and pin comparison, four-state simulation, scan shift simulation, flat timing, utilization, channels, SLVT share and IR drop added per rail

Open:
- nothing is signed off. The slice misses hold by 1.5 ps on two endpoints and clock-pin slew by 3.1 ps on three pins. A scripted ECO round on the routed slice (`make slice-eco`) makes the fixes, but its reroute did not converge in the time given to it (record "Slice at 59.4 um to GDS and sign-off")
- the top's clock tree: the top's own tree spreads its registers over about 250 ps and reads far slower once routed than when it was built, so setup, hold and the port-register skew fail at the top by large amounts (records "Top clock tree" and "Top to GDS and sign-off")
- the top's power grid: 8.3% of static IR drop on VDD (9.8% narrowed) against the top's 1%, worst in the north band between the slice tops and the M7 straps
- the top's detailed routing was stopped after three iterations (610 violations, 487 narrowed), which leaves routing, DRC and LVS shorts to fix
- the slice clock pins of slices 3 and 4, on either side of the trunk's root, read 19.7 ps apart at SS once routed (plan: 15 ps)
- the top's sign-off ran in two parts for time, so `runs/signoff.csv` holds only the slice's row; `make signoff` has not been run end to end from a clean checkout, and the deck has not run on the narrowed top (it fails 4 rules with 21 markers on the base top)
- every miss stands in `signoff/pending` with its figure
- the hand-off views are built (GDS, slice LEF and Liberty for each corner in a session of its own, netlists, SPEF, SDC) but not released, since nothing is signed off

## Using the repository

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, bench, coverage and mutants at both levels, the bench from random initial states, the slice flow through global placement with its early check and floorplan check, and the top's synthesis with its early check |
| `make signoff` | rebuilds both levels and both revisions from a clean checkout to GDS, runs `signoff` on each, then the project's own checks (scan shift, flat timing, targets, four-state) |
| `make cases` | writes `tests/cases` again from the reference model |
| `make -C tb run`, `make -C tb run-random` | the bench's runs under Verilator, from zeros or from random initial states |
| `make slice-place`, `make slice-final` | the slice through placement, and on to GDS (`flow/flow.mk`, `flow/backend.mk`) |
| `make top-place`, `make top-final`, and `-narrow` | both revisions of the top through placement, and on to GDS (`flow/top.mk`, `flow/backend.mk`) |
| `make check-scan`, `make check-flat`, `make check-targets` | the project's own checks on the final databases |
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
