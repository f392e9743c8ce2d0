# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top routed with the eight slices](doc/images/otoro_cgra_routed.png)

The picture is the routed base top of release run 7 after its ECO round, as the flow's final report draws it (`make pictures` copies such pictures from the flow's reports; these were copied from the release run's build, from its ECO round's reports): the eight slices on one row and the top's own cells in the bands and columns around them. `doc/images/otoro_cgra_clocks.png` shows the top's clock tree, `doc/images/otoro_slice_routed.png` the slice of release run 7 with its macro column on the west edge, and `doc/images/otoro_cgra_narrow_routed.png` the narrowed revision.

## Release 1.0

Release 1.0 is commit 52ce782 (annotated tag `v1.0`), the commit that release run 7 built: `make signoff` from a clean clone beside the working checkout, so that sign-off compared the locked limits, run as one command in 2 h 48 min (record "Release run 7", `runs/release-7.rst`). **The block is not signed off**: the slice is (SIGNOFF PASS, and PASS at `--release`); the base top ends SIGNOFF OPEN on the one pending row, the tool's (FAIL at `--release` on that rule alone); the narrowed top ends SIGNOFF FAIL on hold, -1.4 ps at one endpoint. The hand-off (`make handoff`) was built from release run 7's databases, and `make compare` passed on them. Later commits carry the records, the integration notes and three flow fixes not yet in a release run (listed under Open). `runs/signoff.csv` holds release run 7's rows; the table of runs is `runs/index.rst`.

## Targets and results

Every figure below comes from release run 7 at commit 52ce782 (record "Release run 7") unless its row names another record.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz, no violation | slice +1.6 ps, top +8.0 ps, narrowed top +8.5 ps (sign-off) | "Release run 7" |
| hold at FF | no violation | slice +8.3 ps, top +0.3 ps; narrowed top **-1.4 ps** at one endpoint (`u_skew` into `u_slice_0/west_tag_in[32]`) | "Release run 7" |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` at the top; its tree balanced to `clk` by root delays | "Top clock tree by region" |
| clock skew and slew | neighbouring slice pins within 15 ps; clock-pin slew 60 ps at TT | slice pins at most 2.6 ps apart at SS (flat timing); clock-pin slew 49.7 ps (top), 45.0 ps (narrowed), 48.0 ps (slice) at TT | "Release run 7" |
| port registers | within 5% of the period of the mean (53.3 ps, sign-off's bar) | 49.2 ps (top), 36.0 ps (narrowed), 29.3 ps (slice) at worst | "Release run 7" |
| slice utilization | 53% | 53.087% routed (`checks/targets.py`) | "Release run 7" |
| channels between slices | at most 12 um | seven of 10.008 um | `checks/targets.py channels`, "Release run 7" |
| routing layers | slices M1-M6, top M1-M7 | all routed to 0 violations, 0 global-route overflow without `-allow_congestion`; routing and LVS pass at every level; DRC passes in the slice and fails in the tops on one rule inside the slices (see Open) | "Release run 7" |
| SLVT share | at most 25% at each level | slice 0.58%, top 2.59% | `checks/targets.py slvt`, "Release run 7" |
| static IR drop | at most 3% per rail, 2% slice and 1% top | slice 1.195% VDD, 0.742% VSS; top 0.490% and 0.461%, narrowed 0.687% and 0.543%; sums 1.685% and 1.202% (base) | "Release run 7" |
| electrical | slew 320 ps, capacitance | pass at every level: slice 245.5 ps, top 282.3 ps, narrowed 279.5 ps at worst | "Release run 7" |
| throughput | 32 MACs per cycle | 32 | bench run `workload`, "Release run 7" |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload`, "Release run 7" |
| size | about 207,000 placed cells | 8 x 23,501 + 20,609 = 208,617 placed; 8 x 21,609 + 18,102 logic cells; 247,056 routed with trees and hold buffers | `checks/targets.py size`, "Release run 7" |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); pins, slice places, slice cell and the strip compared equal with the base revision (16 of 16) | `make compare`, "Release run 7" |
| slice views | the top's timing with the views within a few ps of flat timing | within 5.1 ps at SS (2 west-hop rows at 5.1 against a 5.0 ps limit) and on every hold row; east hops' setup 14.7 to 15.8 ps kinder at FF, at over 500 ps of slack | `make check-correlation`, "Release run 7" |
| verification | bench, coverage 90%, mutants | bench, coverage 100% lines and branches and mutants pass at sign-off at both levels | sign-off runs, CI |
| scan | 20 chains, shift through every chain | all 20 chains shift on the routed netlists of both levels | `checks/scan_shift.py`, "Release run 7" |
| flat timing | hops, activation link, load bus, result bus, scan at SS and FF | base top: every group passes in both modes at SS and FF (worst setup +8.0 ps, hold +0.3 ps); the narrowed top is not timed flat | `checks/flat_timing.sh`, "Release run 7" |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS (29 checks at `--release`); base top: OPEN, 28 checks passed, `--release` FAIL on M4.W.3 alone; narrowed top: FAIL on hold, 27 passed; 6 of 6 project targets pass | "Release run 7" |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`, release run 7's figures)
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs, which CI also runs from random initial flop and memory contents
- RTL freeze at commit b9ad013 (`doc/plan.rst`, "RTL freeze"); later RTL changes must cite a report, a review finding or a failing test
- the slice: SIGNOFF PASS in release run 7, and at `--release`
- `make signoff` as one command from a clean clone: 2 h 48 min in release run 7 (target 6 h)
- the tops in release run 7: setup, clocks, electrical, IR, LVS, routing and levels pass at sign-off in both revisions, hold in the base one; 0 global-route overflow without `-allow_congestion`
- flat timing of the base top in both modes at SS and FF, with the input setup margin (release run 5's -16.4 ps at `m_axis_tready` is gone)
- hand-off views of both revisions and of the slice (`make handoff`, 37 files with a manifest) and the layout comparison (16 of 16) on release run 7's databases
- the project's own checks: floorplan and pin comparison, layout comparison, four-state simulation, scan shift simulation, flat timing, utilization, channels, SLVT share, IR drop added per rail, size against the estimate, die areas

Open (each sign-off item in `signoff/pending` with its figure, or in the record "Release run 7"):
- the tops are not signed off. Both carry the deck's rule M4.W.3 (3,922 markers base, 4,194 narrowed), all inside the slices over their SRAMs, on the slice's SRAM grid via pads that sit on the SRAMs' supply bars; the SRAMs have no layout, the slice's own sign-off draws them as their pins and passes, the top's draws nothing there. Listed in `signoff/pending` as the tool's (reason 'tool:'), tried again with sign-off 1.6d in release run 7 with the same result; the project's own check `checks/drc_window_markers.py` (`make check-drc-windows`) stands in and finds every such marker over an SRAM. At `--release` no pending row stands, so the base top fails there on this rule alone
- the narrowed top misses hold by 1.4 ps at FF at one endpoint. Release run 7 left the hold-buffer round out (commit 52ce782), since release run 5 had passed hold without it; run afterwards on the narrowed top by its make target, it placed 25 buffers, but its detailed routing first stopped at a pin without access (DRT-1231, fixed since in commit 3f1d4c6) and then did not converge (308 violations left). Not signed off, not used
- the base top's hold margin at sign-off is +0.3 ps and its port-register skew 49.2 ps against 53.3
- the slice views are kinder than flat timing on the east hops' setup at FF by up to 15.8 ps, and on two west hops at SS by 5.1 ps (limit 5.0); the cause is not traced
- the narrowed top is not timed flat and its scan chains are not shifted by the project's own checks (the base top's are)
- fixes since release 1.0, not yet in a release run: the narrowed revision's back end no longer synthesizes and places it again (commit 90be388; 6 minutes lost in release run 7, with the same result); `signoff-verdicts` fails unless every report reads PASS (commit 050e936; at 52ce782 it judged by exit status, which is 0 for SIGNOFF OPEN); the hold-buffer round's route retry at a pin without access and its buffers at the slices' pins (commit 3f1d4c6)

## Using the repository

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, bench, coverage and mutants at both levels, the bench from random initial states, the slice flow through global placement with its early check and floorplan check, and the top's synthesis with its early check |
| `make signoff` | rebuilds both levels and both revisions from a clean checkout to GDS, with the threshold-voltage ECO round on each routed database (the hold-buffer round only with `RELEASE_HOLD_ROUND=1`), runs `signoff` on each with `--record`, then the project's own checks (scan shift, flat timing, four-state, layout comparison, targets, DRC windows); it fails unless every sign-off run says SIGNOFF PASS |
| `make cases` | writes `tests/cases` again from the reference model |
| `make -C tb run`, `make -C tb run-random` | the bench's runs under Verilator, from zeros or from random initial states |
| `make slice-place`, `make slice-final`, `make slice-eco` | the slice through placement, on to GDS, and the ECO round on the routed slice (`flow/flow.mk`, `flow/backend.mk`) |
| `make top-place`, `make top-final`, `make top-eco`, and `-narrow` | both revisions of the top through placement, on to GDS, and the ECO round (`flow/top.mk`, `flow/backend.mk`) |
| `make check-scan`, `make check-flat`, `make check-targets`, `make check-drc-windows` | the project's own checks on the final databases; the last reads the tops' DRC markers of the rule listed as the tool's again on the whole layout |
| `make top-eco-hold`, `-narrow` | the hold-buffer ECO round on a routed top |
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
