# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top routed with the eight slices](doc/images/otoro_cgra_routed.png)

The picture is the routed base top of rebuild 3 (release 1.4), as the flow's final report draws it (`make pictures` copies such pictures from the flow's reports; these were copied from rebuild 3's build, whose slice picture is the same as release run 12's file byte for byte; the ECO round that follows changes threshold-voltage flavours only): the eight slices on one row and the top's own cells in the bands and columns around them. `doc/images/otoro_cgra_clocks.png` shows the top's clock tree, `doc/images/otoro_slice_routed.png` the slice with its macro column on the west edge, and `doc/images/otoro_cgra_narrow_routed.png` the narrowed revision.

## Release 1.4

Release 1.4 is commit a3147f4 (annotated tag `v1.4`), the commit that was rebuilt twice, in two sessions, each time by `make signoff` as one command from a clean clone beside the working checkout (so that sign-off compared the locked limits): records "Rebuild 2" (10:46 to 16:56) and "Rebuild 3" (17:11 to 23:08, 5 h 57 min, with probes beside it). The figures below are rebuild 3's, the later of the two, unless a row names another record. **The block is not signed off**: the slice is (SIGNOFF PASS in both rebuilds, with the same figures and the same layout, and PASS at `--release` in rebuild 3); both tops end SIGNOFF OPEN in both rebuilds, 28 checks passed, on the one pending row, the tool's (rule M4.W.3). Every other sign-off check and every project check passes in both rebuilds: scan shift, flat timing of both revisions in both modes at SS and FF, four-state simulation, the layout comparison, targets and DRC windows. `make signoff` exits 2 because `signoff-verdicts` requires SIGNOFF PASS at every run. Against release 1.3, commit a3147f4 gives each output lane its own copy of the output shift amount (RTL, `otoro_control`, citing record "Rebuild 1", where a rebuild of release 1.3 failed the narrowed top on slew), repairs slew and capacitance at SS, TT and FF on the global routes, repairs slice setup to 8 ps, and sets guard bands from the spread between builds (`doc/plan.rst`, "Guard bands"). The commits after a3147f4 change records, docs and one prerequisite of `top-grt` that `make signoff` already met. `runs/signoff.csv` holds rebuild 3's rows; the table of runs is `runs/index.rst`. Release 1.3 (tag `v1.3`, commit ef6721c, release run 12) had the same verdicts, built once; releases 1.2, 1.1 and 1.0 are tags `v1.2`, `v1.1` and `v1.0` (records "Release run 11", "Release run 10", "Release run 7").

## Targets and results

Every figure below comes from rebuild 3 at commit a3147f4 (record "Rebuild 3") unless its row names another record.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz, no violation | slice +6.7 ps, top +8.2 ps, narrowed top +8.1 ps (sign-off; flat timing +8.1 and +8.1 ps) | "Rebuild 3" |
| hold at FF | no violation | slice +8.3 ps, top +7.1 ps, narrowed top +9.2 ps (sign-off; flat timing +7.1 and +8.6 ps) | "Rebuild 3" |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` at the top; its tree balanced to `clk` by root delays | "Top clock tree by region" |
| clock skew and slew | neighbouring slice pins within 15 ps; clock-pin slew 60 ps at TT | slice pins at most 6.9 ps (base) and 5.5 ps (narrowed) apart at SS (flat timing); clock-pin slew 41.8 ps (top), 34.1 ps (narrowed), 47.95 ps (slice) at TT | "Rebuild 3" |
| port registers | within 5% of the period of the mean (53.3 ps, sign-off's bar) | 38.5 ps (top), 33.2 ps (narrowed), 29.3 ps (slice) at worst | "Rebuild 3" |
| slice utilization | 53% | 53.087% routed (`checks/targets.py`) | "Rebuild 3" |
| channels between slices | at most 12 um | seven of 10.008 um | `checks/targets.py channels`, "Rebuild 3" |
| routing layers | slices M1-M6, top M1-M7 | all routed to 0 violations, 0 global-route overflow without `-allow_congestion`; routing and LVS pass at every level; DRC passes in the slice and fails in the tops on one rule inside the slices (see Open) | "Rebuild 3" |
| SLVT share | at most 25% at each level | slice 0.71%, top 2.15% | "Rebuild 3" |
| static IR drop | at most 3% per rail, 2% slice and 1% top | sums 1.732% VDD and 1.266% VSS (slice 1.195% and 0.742%, base top 0.537% and 0.525%) | "Rebuild 3" |
| electrical | slew 320 ps, capacitance | pass at every level and corner; worst slew at SS / TT / FF: slice 245.5 / 168.9 / 157.1 ps, top 230.0 / 211.8 / 211.3 ps, narrowed 240.5 / 235.6 / 234.4 ps; worst capacitance 9.69, 13.76 and 13.20 fF at FF (limit 23.04 fF) | "Rebuild 3" |
| throughput | 32 MACs per cycle | 32 | bench run `workload`, "Rebuild 3" |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload`, "Rebuild 3" |
| size | about 207,000 placed cells | 8 x 23,501 + 20,855 = 208,863 placed; 8 x 21,609 + 18,410 logic cells | `checks/targets.py size`, "Rebuild 3" |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); pins, slice places, slice cell and the strip compared equal with the base revision | `make compare`, "Rebuild 3" |
| slice views | the top's timing with the views within a few ps of flat timing | PASS at SS and FF on the base top of rebuild 3 (at most 4.7 ps kinder at SS, 2.2 ps at FF), PASS at SS on its narrowed top (4.6 ps; its FF run had not finished when recorded), and PASS on both tops of release run 12; rebuild 3's slice views are byte-identical to rebuild 2's | `make check-correlation`, "Release run 12", "Rebuild 3" |
| hand-off views of the top | within a few ps of the routed top at its pins | every output edge of both revisions within 0.65 ps in delay and slew at SS, TT and FF, on release run 10's tops | "Top views at the port" |
| verification | bench, coverage 90%, mutants | bench, coverage 100% lines and branches and mutants pass at sign-off at both levels | sign-off runs, CI |
| scan | 20 chains, shift through every chain | all 20 chains shift on the routed netlists of the slice and of both revisions of the top | `checks/scan_shift.py`, "Rebuild 3" |
| flat timing | hops, activation link, load bus, result bus, scan at SS and FF | both revisions, both modes, SS and FF: every group passes (base +8.1 / +7.1 ps, narrowed +8.1 / +8.6 ps) | `checks/flat_timing.sh`, "Rebuild 3" |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS (29 checks at `--release`); both tops: OPEN, 28 checks passed, only the tool's M4.W.3 row open (3,825 and 3,969 markers); 6 of 6 project targets pass | "Rebuild 3" |
| repeatability | two clean rebuilds of one commit both pass | rebuilds 2 and 3 both pass as above; the slice is the same layout in both, the tops' figures move by up to 6.3 ps (base setup) and 12.7 ps (narrowed slew) | "Rebuild 2", "Rebuild 3", "Repeatability 1" |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`)
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs, which CI also runs from random initial flop and memory contents
- RTL freeze at commit b9ad013 (`doc/plan.rst`, "RTL freeze"); later RTL changes must cite a report, a review finding or a failing test. One since: per-lane copies of the output shift amount (a3147f4, citing record "Rebuild 1"); bench, coverage and mutants pass on it (the same four survivors at the top), and release 1.3 was built before it
- the slice: SIGNOFF PASS in both rebuilds of release 1.4 (records "Rebuild 2" and "Rebuild 3", the same layout and figures) and in release run 12, and at `--release`
- `make signoff` as one command from a clean clone: 2 h 51 min in release run 12 on an otherwise idle machine (target 6 h); rebuild 3 took 5 h 57 min beside its probes, and rebuild 2 over 6 h 10 min beside CI and other builds (its last step was cut off by the end of its session)
- the tops in both rebuilds of release 1.4: every sign-off check but the tool's DRC row passes in both revisions (setup, hold, clocks, electrical, IR, LVS, routing, levels among them); 0 global-route overflow without `-allow_congestion`
- the narrowed top's hold miss of release 1.0 (record "Hold at the slices' inputs")
- flat timing and scan shift of both revisions in both modes at SS and FF, by `make signoff`
- the slice views against flat timing (records "Slice views at the port" and "Slice views: clock slew and output load"): `make check-correlation` passes at SS and FF on release run 12
- the top's hand-off views at the pins (record "Top views at the port")
- slew repaired again after the top's incremental global route (commit eba8cd6): release runs 11 and 12 left the base top's global route at -10.9 and -10.7 ps, where release run 10's read -74.5 ps
- hand-off views of both revisions and of the slice (`make handoff`, with a manifest) and the layout comparison on rebuild 3's databases (release 1.4) and on release run 12's, each in the clone that built them
- the crash of OpenSTA's `report_lib_cell` on the views, traced to the clock tree path groups that `write_timing_model` writes (record "Release run 12"); the views read and time
- the electrical finding of record "Rebuild 1": per-lane copies of the output shift amount, and the last electrical repair of each level at SS, TT and FF with 20% slew and capacitance margins; every record since gives the worst slew and capacitance at each corner
- guard bands for setup, hold, slew, capacitance, clock-pin slew and port-register offset from two pairs of builds (`doc/plan.rst`, "Guard bands")
- repeatability (record "Repeatability 1", plan "Repeatability"): the slice repeats as a layout across processors, paths and sessions; the tops part in their clock tree stage at the tool's `optimize_mirroring`, whose order follows memory addresses, and the stages before and the global route after it repeat
- the project's own checks: floorplan and pin comparison, layout comparison, four-state simulation, scan shift simulation, flat timing, utilization, channels, SLVT share, IR drop added per rail, size against the estimate, die areas

Open (each sign-off item in `signoff/pending` with its figure, or in the records "Rebuild 3" and "Release run 12"):
- the slice's setup at sign-off (+6.7 ps in both rebuilds) is 0.3 ps under the setup guard of 7 ps, which grew from 4 ps with the second pair of builds (the base top's setup moved by 6.3 ps between them). The flow's slice ECO margin (8 ps on its own extraction) was not raised, since release 1.4 is the rebuilt commit
- the clock-pin slew and port-register offset guards (53.5 and 44.3 ps) are met by both rebuilds but have no target in the flow
- the tops do not repeat from their clock tree stage on, because of the tool's `optimize_mirroring` order (record "Repeatability 1"); the flow does not yet move that step into a session of its own, which would change the tops after the rebuilt commit. Release run 12's slice, different from every later build, stays unexplained: its tools' binaries were not recorded
- the tops are not signed off. Both carry the deck's rule M4.W.3 (3,825 markers base, 3,969 narrowed in rebuild 3), all inside the slices over their SRAMs, on the slice's SRAM grid via pads that sit on the SRAMs' supply bars; the SRAMs have no layout, the slice's own sign-off draws them as their pins and passes, the top's draws nothing there. Listed in `signoff/pending` as the tool's (reason 'tool:'), tried again with sign-off 1.6d in release runs 10, 11 and 12 with the same result; the project's own check `checks/drc_window_markers.py` (`make check-drc-windows`) stands in and finds every such marker over an SRAM. At `--release` no pending row stands, so both tops fail there on this rule alone
- `make signoff` exits 2 in both rebuilds, because `signoff-verdicts` requires SIGNOFF PASS and both tops read OPEN on that row
- the views still see the slice's clock pin as one lumped capacitance, which leaves the rows between the top and a slice 3 to 4.7 ps on the kind side at SS (setup into the slices, hold out of them), within the check's 5 ps; the narrowed top's result bus hold (4.7 ps) is the closest
- the top's hand-off views time `clk` and `axil_clk` from an ideal edge with no slew at the pins; since commit a274c9a the hand-off gives each clock's mean register arrival at 20 to 80 ps of slew for integration to add (base top at SS: `clk` 9.2 ps and `axil_clk` 16.0 ps later at 60 ps; `doc/integration.rst`, "Clocks"), and the views themselves stay single-slew
- the integration notes (`doc/integration.rst`) still give release run 12's figures (IR, power, clock arrivals); release 1.4's hand-off clock table is in record "Rebuild 3" (base `clk` mean arrival 520.05 ps at SS)
- the hold-buffer round (`make top-eco-hold`) is left out of `make signoff`; its last trial, on release run 7's narrowed top, did not converge in detailed routing
- mutants that survive the testbench: 2 of 30 and 2 of 20 at the top (the accumulator's write clock inverted in slice 0, the `clk` reset synchronizer's first stage stuck at 0, and two in row 3's weight shadow in loop mode), 1 and 1 at the slice (one unused context bit, the weight fetch request in loop mode); the bars pass, and no test at the ports sees them (record "Mutation and coverage after the random loop programs" gives each reason; the reset synchronizer's release cycle is not in the specification, which lets the start latency vary)

## Using the repository

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, reset-skew simulation, bench, coverage and mutants at both levels, the bench from random initial states, the slice flow through global placement with its early check and floorplan check, and the top's synthesis with its early check |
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

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`, which calls `make ci`. What repeats between builds: two `make signoff` runs of one commit give the same slice, as a layout, netlist and views, on Intel and AMD machines alike, and the same top up to its placement; the tops' clock trees, and so their routes and figures, differ from build to build (by up to 6.3 ps of setup and 12.7 ps of slew between rebuilds 2 and 3), because the tool's `optimize_mirroring` tries cells in an order that follows memory addresses. GDS, SPEF and written SDC files differ even where the design does not (dates, derate order), so builds are compared with `build/fingerprints.txt` (`make fingerprints`) and `checks/compare.py`'s cell digest, not by file hashes. Figures that rest on the SRAMs' typical-only views are estimates.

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
