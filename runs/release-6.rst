Release run 6
=============

``make signoff`` from a clean clone at commit 20c6c1b, beside the working checkout, run as one command from 04:21 on this machine's 15 cores with the Makefile's thread counts. Against release run 5 it brings the top flow's input setup margin of 30 ps (``OTORO_INPUT_SETUP_MARGIN``, record "Release run 5", flat timing) (commit 20c6c1b); the RTL is the frozen one.

The run did not finish: the machine was replaced at about 06:35, while the narrowed top was being placed and the base top was past its clock tree, and every build folder, log and report of the run went with it. Nothing of it is used by any figure of the README or the integration notes. What its log read while the run went on, before the machine was replaced:

- the slice: built to GDS with its ECO round, and ``signoff run signoff/otoro_slice.toml --record``: SIGNOFF PASS, 28 checks passed (about 06:15)
- the base top after its clock tree and the post-tree repair (06:08): worst setup -0.4 ps at SS with the 30 ps input margin counted in, hold +9.5 ps at FF, 402 + 18 hold buffers, port registers -31.1 to +18.7 ps from the mean arrival
- the narrowed top's back end synthesized the netlist again from the RTL and placed it again (05:57 to 06:11), although its placement stage had ended: the netlist and ``3_place.odb`` compared equal, byte for byte, with those of ``top-place-narrow``, so about 15 minutes were lost and nothing changed. The cause: the flow's synthesis step copies the base netlist with its own time, so that it reads older than the canonical RTL that the same step writes beside it, and the back end's make, which does not name the base netlist, synthesizes again from the RTL. Release run 7 did the same (6 minutes, again with the same netlist and placement). Fixed since (commit 90be388: the step's results are dated in their order once it ends), not yet in a release run.

Release run 7 is the same command again, at the commit after these changes (record "Release run 7").
