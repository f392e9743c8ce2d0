# Otoro-CGRA

Otoro-CGRA is a 4x8 coarse-grained reconfigurable array of processing elements for an edge signal-processing SoC, built in the ASAP7 PDK at 937.5 MHz. Eight identical column slices of four PEs (`otoro_slice`, hardened, each with four SRAM macros) sit under a top (`otoro_cgra`) that holds the stream paths, the loop sequencer and the AXI4-Lite registers. In matrix mode the array is weight-stationary and sustains 32 multiply-accumulates per cycle from a 64-bit AXI4-Stream to a 128-bit one, with a fixed latency. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. A narrowed revision gives 5% of the block's height to a northern neighbour.

![Top routed with the eight slices](doc/images/otoro_cgra_routed.png)

The picture is the routed base top of release run 13 (release 1.5), as the flow's final report draws it (`make pictures` copies such pictures from the flow's reports; the ECO round that follows changes threshold-voltage flavours only): the eight slices on one row and the top's own cells in the bands and columns around them. `doc/images/otoro_cgra_clocks.png` shows the top's clock tree, `doc/images/otoro_slice_routed.png` the slice with its macro column on the west edge, and `doc/images/otoro_cgra_narrow_routed.png` the narrowed revision.

## Release 1.5

Release 1.5 is commit f1a5cc8 (annotated tag `v1.5`), built in record "Release run 13": `make signoff` as one command from an empty build folder (3 h 18 min), then the three sign-off runs again on the same databases after a repair of the bench, and the project's checks. Its RTL is that of commit ff279aa, which repairs three faults of the `clk` domain's control, each shown by a test that fails on the RTL before it (`doc/plan.rst`, "RTL freeze"): a stop that met a beat with nothing else in flight lost that beat, a start accepted within a cycle of the fall of `rst_n` vanished with neither REFUSED nor ABORTED, and the assertion of `rst_n` could reach `busy` and the abort event flops on different edges. The `clk` domain now takes every reset from flops behind one assertion stage, so it takes `rst_n` two edges later than before ("Otoro-CGRA interface", "Clocks and resets", edge *R*). No file that the flow reads changed after ff279aa. **The block is not signed off**: the slice is (SIGNOFF PASS, the same layout and figures as in both rebuilds of release 1.4); both tops end SIGNOFF OPEN, 28 checks passed, on the one pending row, the tool's (rule M4.W.3). Every other sign-off check and every project check passes: scan shift, flat timing of both revisions in both modes at SS and FF, four-state and reset-skew simulation, the layout comparison, targets (the narrowed top's SLVT share among them) and DRC windows. `make signoff-verdicts` exits 2 because it requires SIGNOFF PASS at every run. `runs/signoff.csv` holds this run's rows; the table of runs is `runs/index.rst`. Release 1.4 (tag `v1.4`, commit a3147f4, records "Rebuild 2" and "Rebuild 3") had the same verdicts on the RTL before the repair; releases 1.3 to 1.0 are tags `v1.3` to `v1.0`.

## Targets and results

Every figure below comes from release run 13 (layouts from the files of commit ff279aa, sign-off at commit f1a5cc8) unless its row names another record.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, setup at SS | 937.5 MHz, no violation | slice +6.7 ps, top +8.3 ps, narrowed top +8.4 ps (sign-off; flat timing +8.3 and +8.4 ps) | "Release run 13" |
| hold at FF | no violation | slice +8.3 ps, top +9.5 ps, narrowed top +7.9 ps (sign-off; flat timing +8.6 and +7.9 ps) | "Release run 13" |
| clock `axil_clk` | 468.75 MHz, divided from `clk`, synchronous | timed with `clk` at the top; its tree balanced to `clk` by root delays | "Top clock tree by region" |
| clock skew and slew | neighbouring slice pins within 15 ps; clock-pin slew 60 ps at TT | slice pins at most 6.9 ps (base) and 5.0 ps (narrowed) apart at SS (flat timing); clock-pin slew 39.0 ps (top), 36.4 ps (narrowed), 47.95 ps (slice) at TT | "Release run 13" |
| port registers | within 5% of the period of the mean (53.3 ps, sign-off's bar) | 37.1 ps (top), 33.9 ps (narrowed), 29.3 ps (slice) at worst | "Release run 13" |
| slice utilization | 53% | 53.087% routed (`checks/targets.py`) | "Release run 13" |
| channels between slices | at most 12 um | seven of 10.008 um | `checks/targets.py channels`, "Release run 13" |
| routing layers | slices M1-M6, top M1-M7 | all routed to 0 violations, 0 global-route overflow without `-allow_congestion`; routing and LVS pass at every level; DRC passes in the slice and fails in the tops on one rule inside the slices (see Open) | "Release run 13" |
| SLVT share | at most 25% at each level, in both revisions | slice 0.71%, top 2.32%, narrowed top 2.45% | `checks/targets.py`, "Release run 13" |
| static IR drop | at most 3% per rail, 2% slice and 1% top | sums 1.646% VDD and 1.231% VSS (slice 1.195% and 0.742%, base top 0.452% and 0.489%) | "Release run 13" |
| electrical | slew 320 ps, capacitance | pass at every level and corner; worst slew at SS / TT / FF: slice 245.5 / 168.9 / 157.1 ps, top 295.2 / 277.7 / 269.3 ps, narrowed 252.1 / 241.1 / 241.5 ps; worst capacitance 9.69, 13.23 and 13.10 fF at FF (limit 23.04 fF) | "Release run 13" |
| throughput | 32 MACs per cycle | 32 | bench run `workload`, "Release run 13" |
| latency | at most 24 cycles, the same for every vector | 19 cycles, spread 0 | bench run `workload`, "Release run 13" |
| size | about 207,000 placed cells | 8 x 23,501 + 20,688 = 208,696 placed; 8 x 21,609 + 18,371 logic cells | `checks/targets.py size`, "Release run 13" |
| narrowed revision | 5% of the height to the north; pins kept | 12.96 um strip (5.04%); pins, slice places, slice cell and the strip compared equal with the base revision | `make compare`, "Release run 13" |
| slice views | the top's timing with the views within a few ps of flat timing | PASS at SS and FF in both revisions of release run 13: at most 4.7 ps kinder at SS and 2.3 ps at FF (base), 4.5 and 2.2 ps (narrowed), the result bus's hold and the scan inputs' setup the closest (limit 5.0 ps) | `make check-correlation`, "Release run 13" |
| hand-off views of the top | within a few ps of the routed top at its pins | every output edge of both revisions within 0.65 ps in delay and slew at SS, TT and FF, on release run 10's tops | "Top views at the port" |
| verification | bench, coverage 90%, mutants | bench, coverage (100% of lines and branches at both levels) and mutants (top 28 of 30 and 20 of 20, slice 29 of 30 and 19 of 20) pass at sign-off | sign-off runs, CI |
| scan | 20 chains, shift through every chain | all 20 chains shift on the routed netlists of the slice and of both revisions of the top | `checks/scan_shift.py`, "Release run 13" |
| flat timing | hops, activation link, load bus, result bus, scan at SS and FF | both revisions, both modes, SS and FF: every group passes (base +8.3 / +8.6 ps, narrowed +8.4 / +7.9 ps) | `checks/flat_timing.sh`, "Release run 13" |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS (28 checks); both tops: OPEN, 28 checks passed, only the tool's M4.W.3 row open (3,841 and 4,132 markers); 7 of 7 project targets pass | "Release run 13" |
| repeatability | two clean rebuilds of one commit both pass | rebuilds 2 and 3 of release 1.4 both pass as above; the slice is the same layout in both and in release run 13, on another processor; the tops' figures move by up to 6.3 ps (base setup) and 12.7 ps (narrowed slew) between rebuilds | "Rebuild 2", "Rebuild 3", "Repeatability 1" |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`); the interface gives the reset edge *R*, the window in which a `CTRL` write counts as written during the reset, the edges of the first start after `rst_n`, and bounds for BUSY, DONE, `irq` and `s_axis_tready` after a start or a stop
- reference model and generated cases, full RTL of both levels, self-checking testbench of twelve runs, which CI also runs from random initial flop and memory contents
- RTL freeze at commit b9ad013 (`doc/plan.rst`, "RTL freeze"); later RTL changes must cite a report, a review finding or a failing test. Two since: per-lane copies of the output shift amount (a3147f4, citing record "Rebuild 1"), and the control's stop and reset repairs (ff279aa), each with a test that fails before it: the stop-window segments of bench runs `axil_rst` and `load`, the start-near-fall sweep of run `rst`, and `make reset-skew`
- the slice: SIGNOFF PASS in release run 13 and in both rebuilds of release 1.4, the same layout and figures on Intel and AMD machines, and at `--release` in rebuild 3
- `make signoff` as one command from an empty build folder: 3 h 18 min in release run 13 (target 6 h), 2 h 51 min in release run 12
- the tops in release run 13: every sign-off check but the tool's DRC row passes in both revisions (setup, hold, clocks, electrical, IR, LVS, routing, levels among them); 0 global-route overflow without `-allow_congestion`
- the narrowed revision's SLVT share, now measured by `checks/targets.py` on its final database (2.45%)
- flat timing and scan shift of both revisions in both modes at SS and FF, by `make signoff`
- the slice views against flat timing (records "Slice views at the port" and "Slice views: clock slew and output load"): `make check-correlation` passes at SS and FF in both revisions of release run 13
- the top's hand-off views at the pins (record "Top views at the port")
- hand-off views of both revisions and of the slice (`make handoff`, with a manifest) and the layout comparison on release run 13's databases (release 1.5), as on rebuild 3's and release run 12's
- guard bands for setup, hold, slew, capacitance, clock-pin slew and port-register offset from two pairs of builds (`doc/plan.rst`, "Guard bands")
- repeatability (record "Repeatability 1", plan "Repeatability"): the slice repeats as a layout across processors, paths and sessions; the tops part in their clock tree stage at the tool's `optimize_mirroring`, whose order follows memory addresses, and the stages before and the global route after it repeat
- the project's own checks: floorplan and pin comparison, layout comparison, four-state simulation, reset-skew simulation, scan shift simulation, flat timing, utilization, channels, SLVT share of each level and revision, IR drop added per rail, size against the estimate, die areas

Open (each sign-off item in `signoff/pending` with its figure, or in the records "Release run 13" and "Rebuild 3"):
- the tops are not signed off. Both carry the deck's rule M4.W.3 (3,841 markers base, 4,132 narrowed in release run 13), all inside the slices over their SRAMs, on the slice's SRAM grid via pads that sit on the SRAMs' supply bars; the SRAMs have no layout, the slice's own sign-off draws them as their pins and passes, the top's draws nothing there. Listed in `signoff/pending` as the tool's (reason 'tool:'), tried again with sign-off 1.6d in release runs 10 to 13 with the same result; the project's own check `checks/drc_window_markers.py` (`make check-drc-windows`) stands in and finds every such marker over an SRAM. At `--release` no pending row stands, so both tops fail there on this rule alone
- `make signoff` exits 2, because `signoff-verdicts` requires SIGNOFF PASS and both tops read OPEN on that row
- the base top's worst slew (295.2 ps at SS, limit 320 ps) does not keep the slew guard of 64 ps (`doc/plan.rst`, "Guard bands"); the narrowed top's 252.1 ps does. The base top's ECO round also left one hold endpoint at -3.3 ps on the flow's extraction (`u_output_fifo/count[3]` from `m_axis_tready`), which sign-off reads with the top's hold at +9.5 ps
- the slice's setup at sign-off (+6.7 ps) is 0.3 ps under the setup guard of 7 ps; the flow's slice ECO margin (8 ps on its own extraction) was not raised
- the clock-pin slew and port-register offset guards (53.5 and 44.3 ps) are met but have no target in the flow
- the tops do not repeat from their clock tree stage on, because of the tool's `optimize_mirroring` order (record "Repeatability 1"); the flow does not move that step into a session of its own. Release run 12's slice, different from every later build, stays unexplained: its tools' binaries were not recorded
- BUSY can read 0 for one `axil_clk` cycle before DONE reads 1, so a host that polls BUSY must read STATUS again for DONE ("Otoro-CGRA interface", "Registers"). A `rst_n` that falls after a load's last beat, while BUSY is still 1, reports ABORTED although the last word may already be written
- the bench's stop-window tests expect `s_axis_tready` still high at the edge after a stop's edge, which this RTL gives and the interface allows but does not promise; the test of a stop by a write at loop step 0 needs a write latency under 8 edges. `make reset-skew` models a reset that changes between edges; on this RTL its fault model never applies, so it guards against that structure coming back. The synchronizer's extra edge (interface, edge *R*) is not shown in zero-delay simulation
- the views still see the slice's clock pin as one lumped capacitance, which leaves the rows between the top and a slice up to 4.7 ps on the kind side at SS (setup into the slices, hold out of them), within the check's 5 ps
- the top's hand-off views time `clk` and `axil_clk` from an ideal edge with no slew at the pins; since commit a274c9a the hand-off gives each clock's mean register arrival at 20 to 80 ps of slew for integration to add (`doc/integration.rst`, "Clocks"), and the views themselves stay single-slew
- the integration notes (`doc/integration.rst`) still give release run 12's figures (IR, power, clock arrivals); release run 13's hand-off clock table is in its record (base `clk` mean arrival 516.5 ps at SS)
- the hold-buffer round (`flow/scripts/eco_hold.tcl`, `make top-eco-hold`) stays in the tree, outside `make signoff` and CI; it last ran on release run 7's narrowed top (commit 52ce782, tag `v1.0`), where it did not converge in detailed routing
- mutants that survive the testbench in release run 13: 2 of 30 at the top, the same in both revisions (the condition that copies `MX_SHAPE` only while idle stuck at 1, and the accumulator's write clock inverted in slice 0), and 1 of 30 and 1 of 20 at the slice (one unused context bit, the weight fetch request in loop mode); the bars pass. The `clk` reset synchronizer's first stage stuck at 0, a survivor of release 1.4, is now caught by the test of the first start after `rst_n`. After release 1.5, commit 4c22b2e adds configuration writes during a matrix run to bench run `axil`, which fail on a copy of the RTL with that `MX_SHAPE` condition stuck at 1. CI's mutation run on 4c22b2e (`make ci`, sign-off's mutants check alone) leaves one survivor at the top, the accumulator's write clock; the full sign-off runs were not repeated on it
- a probe of that test found a possible fault in matrix mode, not yet traced: a job with P > 1 started after a matrix run that was stopped mid-job while draining with `m_axis_tready` low gave a wrong first output, whose pass 0 was replaced by a partial sum left from the stopped run. No committed test makes that sequence (the new segments stand before it in run `axil`), and it is not known whether the RTL before ff279aa does the same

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
