# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top routed with the eight slices](doc/images/otoro_cgra_routed.png)

The picture is the routed base top of release run 12, as the flow's final report draws it (`make pictures` copies such pictures from the flow's reports; these were copied from release run 12's build; the ECO round that follows changes threshold-voltage flavours only): the eight slices on one row and the top's own cells in the bands and columns around them. `doc/images/otoro_cgra_clocks.png` shows the top's clock tree, `doc/images/otoro_slice_routed.png` the slice with its macro column on the west edge, and `doc/images/otoro_cgra_narrow_routed.png` the narrowed revision.

## Release 1.3

Release 1.3 is commit ef6721c (annotated tag `v1.3`), the commit that release run 12 built: `make signoff` from a clean clone beside the working checkout, so that sign-off compared the locked limits, run as one command in 2 h 51 min, followed in the same clone by the `--release` runs, `make check-correlation`, `make handoff` and `make compare` (record "Release run 12", `runs/release-12.rst`). **The block is not signed off**: the slice is (SIGNOFF PASS, and PASS at `--release`); both tops end SIGNOFF OPEN on the one pending row, the tool's (rule M4.W.3), and fail at `--release` on that rule alone. Every other sign-off check and every project check passes on release run 12's databases, flat timing of both revisions included, and the top timed with the slice views agrees with flat timing within 4.7 ps at SS and 2.3 ps at FF in both revisions. The sign-off databases and the hand-off now come from one commit and one clone. Release 1.2 (tag `v1.2`, commit 10dab03, release run 11) had the same verdicts, with its hand-off built by the scripts of a later commit. Release 1.1 (tag `v1.1`, commit b1faa5d, release run 10) had views that read hold up to 8.5 ps kinder than flat timing, and release 1.0 (tag `v1.0`, commit 52ce782, release run 7) missed hold in the narrowed top by 1.4 ps. Commit a274c9a, after the release, adds a table of clock arrivals against the slew at the clock pins to the hand-off; built with it on release run 12's databases, every view, LEF and pin list is byte-identical to the release's. `runs/signoff.csv` holds release run 12's rows; the table of runs is `runs/index.rst`.

## Targets and results

Every figure below comes from release run 12 at commit ef6721c (record "Release run 12") unless its row names another record.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz, no violation | slice +1.6 ps, top +12.6 ps, narrowed top +8.2 ps (sign-off; flat timing +12.6 and +4.4 ps) | "Release run 12" |
| hold at FF | no violation | slice +8.3 ps, top +8.7 ps, narrowed top +3.1 ps (sign-off) | "Release run 12" |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` at the top; its tree balanced to `clk` by root delays | "Top clock tree by region" |
| clock skew and slew | neighbouring slice pins within 15 ps; clock-pin slew 60 ps at TT | slice pins at most 1.4 ps (base) and 3.6 ps (narrowed) apart at SS (flat timing); clock-pin slew 48.0 ps (top), 48.9 ps (narrowed), 48.0 ps (slice) at TT | "Release run 12" |
| port registers | within 5% of the period of the mean (53.3 ps, sign-off's bar) | 44.9 ps (top), 42.3 ps (narrowed), 29.3 ps (slice) at worst | "Release run 12" |
| slice utilization | 53% | 53.087% routed (`checks/targets.py`) | "Release run 12" |
| channels between slices | at most 12 um | seven of 10.008 um | `checks/targets.py channels`, "Release run 12" |
| routing layers | slices M1-M6, top M1-M7 | all routed to 0 violations, 0 global-route overflow without `-allow_congestion`; routing and LVS pass at every level; DRC passes in the slice and fails in the tops on one rule inside the slices (see Open) | "Release run 12" |
| SLVT share | at most 25% at each level | slice 0.58%, top 1.99% | "Release run 12" |
| static IR drop | at most 3% per rail, 2% slice and 1% top | slice 1.195% VDD, 0.742% VSS; top 0.540% and 0.489%, narrowed 0.575% and 0.500%; sums 1.734% and 1.231% (base), 1.770% and 1.241% (narrowed) | "Release run 12" |
| electrical | slew 320 ps, capacitance | pass at every level: slice 245.5 ps, top 266.0 ps, narrowed 251.2 ps at worst at SS | "Release run 12" |
| throughput | 32 MACs per cycle | 32 | bench run `workload`, "Release run 12" |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload`, "Release run 12" |
| size | about 207,000 placed cells | 8 x 23,501 + 20,629 = 208,637 placed; 8 x 21,609 + 18,102 logic cells | `checks/targets.py size`, "Release run 12" |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); pins, slice places, slice cell and the strip compared equal with the base revision | `make compare`, "Release run 12" |
| slice views | the top's timing with the views within a few ps of flat timing | PASS at SS and FF on both tops: at most 4.5 ps (base) and 4.7 ps (narrowed) kinder at SS (the rows between the top and a slice) and 2.3 ps at FF; the west hops' hold at most 1.4 ps (release run 10: up to 5.9, MISS), the result bus's hold 4.5 ps (8.5) | `make check-correlation`, "Release run 12", "Slice views: clock slew and output load" |
| hand-off views of the top | within a few ps of the routed top at its pins | every output edge of both revisions within 0.65 ps in delay and slew at SS, TT and FF, on release run 10's tops | "Top views at the port" |
| verification | bench, coverage 90%, mutants | bench, coverage 100% lines and branches and mutants pass at sign-off at both levels | sign-off runs, CI |
| scan | 20 chains, shift through every chain | all 20 chains shift on the routed netlists of the slice and of both revisions of the top | `checks/scan_shift.py`, "Release run 12" |
| flat timing | hops, activation link, load bus, result bus, scan at SS and FF | both revisions, both modes, SS and FF: every group passes (base +12.6 / +8.6 ps, narrowed +4.4 / +3.1 ps) | `checks/flat_timing.sh`, "Release run 12" |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS (29 checks at `--release`); both tops: OPEN, 28 checks passed, only the tool's M4.W.3 row open; `--release` FAIL on M4.W.3 alone (29 passed); 6 of 6 project targets pass | "Release run 12" |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`)
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs, which CI also runs from random initial flop and memory contents
- RTL freeze at commit b9ad013 (`doc/plan.rst`, "RTL freeze"); later RTL changes must cite a report, a review finding or a failing test. One since: per-lane copies of the output shift amount (a3147f4, citing record "Rebuild 1"); bench, coverage and mutants pass on it (the same four survivors at the top), and release 1.3 was built before it
- the slice: SIGNOFF PASS in release run 12, and at `--release`
- `make signoff` as one command from a clean clone: 2 h 51 min in release run 12 (target 6 h)
- the tops in release run 12: every sign-off check but the tool's DRC row passes in both revisions (setup, hold, clocks, electrical, IR, LVS, routing, levels among them); 0 global-route overflow without `-allow_congestion`
- the narrowed top's hold miss of release 1.0 (record "Hold at the slices' inputs")
- flat timing and scan shift of both revisions in both modes at SS and FF, by `make signoff`
- the slice views against flat timing (records "Slice views at the port" and "Slice views: clock slew and output load"): `make check-correlation` passes at SS and FF on release run 12
- the top's hand-off views at the pins (record "Top views at the port")
- slew repaired again after the top's incremental global route (commit eba8cd6): release runs 11 and 12 left the base top's global route at -10.9 and -10.7 ps, where release run 10's read -74.5 ps
- hand-off views of both revisions and of the slice (`make handoff`, with a manifest) and the layout comparison on release run 12's databases, in the clone that built them
- the crash of OpenSTA's `report_lib_cell` on the views, traced to the clock tree path groups that `write_timing_model` writes (record "Release run 12"); the views read and time
- the project's own checks: floorplan and pin comparison, layout comparison, four-state simulation, scan shift simulation, flat timing, utilization, channels, SLVT share, IR drop added per rail, size against the estimate, die areas

Open (each sign-off item in `signoff/pending` with its figure, or in the record "Release run 12"):
- rebuilding release 1.3 on a second machine failed the narrowed top (record "Rebuild 1": 21 pins over the 320 ps slew limit at FF on the output shift amount's net, and margins inside the spread between builds). Commit a3147f4 gives each output lane its own copy of the shift amount (RTL, `otoro_control`), makes each level's last electrical repair read SS, TT and FF with 20% capacitance margin, repairs slice setup to 8 ps, and sets guard bands (`doc/plan.rst`, "Guard bands"; the clock-pin slew and port-register offset guards have no repair target in the flow). Its first clean rebuild (record "Rebuild 2") gives SIGNOFF PASS at the slice (setup +6.7 ps, hold +8.3 ps) and SIGNOFF OPEN on the tool's row alone at both tops (setup +14.5 / +8.0 ps, hold +7.1 / +8.2 ps, narrowed worst slew at FF 242.4 ps), with every project check passing. The second, in a later session (record "Rebuild 3"), gives the same slice (SIGNOFF PASS with the same figures, and PASS at `--release`); its tops were still routing when this was written. Release 1.4 is to be tagged from it
- repeatability (record "Repeatability 1", plan "Repeatability"): the slice repeats as a layout on two processors (Intel and AMD), from clones at other paths and in two sessions. The tops do not: in their clock tree stage, every step repeats byte for byte up to `optimize_mirroring`, whose order of trying cells follows the nets' addresses in memory in the tool, and which gave four different trees in four runs from one placed top; the top's global route repeats from one tree. Release run 12's different slice is not explained (its tools' binaries were not recorded). The flow does not work round the mirroring order: moving it into a session of its own would change the tops after the rebuilt commit. `make signoff` ends with `build/fingerprints.txt` for comparing builds
- the tops are not signed off. Both carry the deck's rule M4.W.3 (3,860 markers base, 4,199 narrowed in release run 12), all inside the slices over their SRAMs, on the slice's SRAM grid via pads that sit on the SRAMs' supply bars; the SRAMs have no layout, the slice's own sign-off draws them as their pins and passes, the top's draws nothing there. Listed in `signoff/pending` as the tool's (reason 'tool:'), tried again with sign-off 1.6d in release runs 10, 11 and 12 with the same result; the project's own check `checks/drc_window_markers.py` (`make check-drc-windows`) stands in and finds every such marker over an SRAM. At `--release` no pending row stands, so both tops fail there on this rule alone
- `make signoff` exits 2 in release run 12, because `signoff-verdicts` requires SIGNOFF PASS and both tops read OPEN on that row
- the views still see the slice's clock pin as one lumped capacitance, which leaves the rows between the top and a slice 3 to 4.7 ps on the kind side at SS (setup into the slices, hold out of them), within the check's 5 ps; the narrowed top's result bus hold (4.7 ps) is the closest
- the top's hand-off views time `clk` and `axil_clk` from an ideal edge with no slew at the pins; since commit a274c9a the hand-off gives each clock's mean register arrival at 20 to 80 ps of slew for integration to add (base top at SS: `clk` 9.2 ps and `axil_clk` 16.0 ps later at 60 ps; `doc/integration.rst`, "Clocks"), and the views themselves stay single-slew
- thin margins: the narrowed top's hold at sign-off is +3.1 ps (in the load bus's first stage; +2.5 in release run 11) and its setup +4.4 ps in flat timing (+8.2 at sign-off, the views' lumped clock pin); the base top's port-register skew is 44.9 ps against 53.3
- the hold-buffer round (`make top-eco-hold`) is left out of `make signoff`; its last trial, on release run 7's narrowed top, did not converge in detailed routing
- mutants that survive the testbench: 2 of 30 and 2 of 20 at the top (the accumulator's write clock inverted in slice 0, the `clk` reset synchronizer's first stage stuck at 0, and two in row 3's weight shadow in loop mode), 1 and 1 at the slice (one unused context bit, the weight fetch request in loop mode); the bars pass, and no test at the ports sees them (record "Mutation and coverage after the random loop programs" gives each reason; the reset synchronizer's release cycle is not in the specification, which lets the start latency vary)

## Using the repository

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, bench, coverage and mutants at both levels, the bench from random initial states, the slice flow through global placement with its early check and floorplan check, and the top's synthesis with its early check |
| `make signoff` | rebuilds both levels and both revisions from a clean checkout to GDS, with the threshold-voltage ECO round on each routed database (the hold-buffer round only with `RELEASE_HOLD_ROUND=1`), runs `signoff` on each with `--record`, then the project's own checks (scan shift, flat timing, four-state, layout comparison, targets, DRC windows); it fails unless every sign-off run says SIGNOFF PASS, so it exits 2 while the tool's row stays open |
| `make cases` | writes `tests/cases` again from the reference model |
| `make -C tb run`, `make -C tb run-random` | the bench's runs under Verilator, from zeros or from random initial states |
| `make slice-place`, `make slice-final`, `make slice-eco` | the slice through placement, on to GDS, and the ECO round on the routed slice (`flow/flow.mk`, `flow/backend.mk`) |
| `make top-place`, `make top-final`, `make top-eco`, and `-narrow` | both revisions of the top through placement, on to GDS, and the ECO round (`flow/top.mk`, `flow/backend.mk`) |
| `make check-scan`, `make check-flat`, `make check-targets`, `make check-drc-windows` | the project's own checks on the final databases (scan shift and flat timing for both revisions of the top); the last reads the tops' DRC markers of the rule listed as the tool's again on the whole layout |
| `make top-eco-hold`, `-narrow` | the hold-buffer ECO round on a routed top |
| `make compare` | the layout comparison of the two revisions: slice cell (hash and XOR), slice places, pins and the narrowed strip |
| `make handoff` | the hand-off views of both revisions and of the slice into `build/handoff/`, with a manifest (`flow/handoff.mk`) |
| `make check-correlation` | the top timed with the slice views against flat timing, per port group at SS and FF, in both revisions (the narrowed one into `build/correlation/narrow/`); not part of `make signoff` |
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
