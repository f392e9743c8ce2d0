Repeatability 1
===============

Release run 12 (commit ef6721c) and record "Rebuild 1" (commit 6bf93df, same flow inputs, an AMD EPYC machine with AVX2 and FMA) gave different slices (cell hashes ``9ec545d9805393aa`` and ``de4034e91041dc00``), and release runs 11 and 12 gave different tops from one slice (462 and 468 hold buffers at the base top's global route). This record looks for the first step whose output differs.

The slice on a third machine
----------------------------

A clean clone of 6bf93df at another path (``/var/cache/repro-a-clone``) built the slice on this machine, an Intel Xeon (Skylake, with AVX-512, AVX2 and FMA; 15 cores), with the release run's commands and thread count: ``make slice-gpl SLICE_VARIANT=base SLICE_CORES=8`` (09:12 to 09:26), then ``make release-slice RELEASE_CORES=8`` (to 10:39), which adds detailed placement, the clock tree, global and detailed routing, the final report and the ECO round. Tools on this machine: ``openroad.bin`` SHA-256 ``612d115f42d6b5f4`` (26Q2), ``yosys`` ``bef4562caf082b5e`` (0.69+post), sign-off 1.6d. The figures, against those that rebuild 1 reported:

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild 1 (AMD EPYC)
     - this machine (Intel Xeon)
   * - ``synth.v`` SHA-256
     - ``49075cf7a77d31a4``
     - ``49075cf7a77d31a4``
   * - ``floorplan.odb``
     - ``e9ba55fe2082d9fd``
     - ``e9ba55fe2082d9fd``
   * - ``global_place.odb``; last GPL-0101 line
     - ``5f2fe5795d08ce9e``; iteration 687, HPWL 122637608
     - ``5f2fe5795d08ce9e``; iteration 687, HPWL 122637608
   * - detailed placement, HPWL after
     - 124,827.7 um
     - 124,827.7 um
   * - vias after detailed routing
     - 281,810
     - 281,810
   * - ECO round
     - 2 cells slower, 10 faster
     - 2 cells slower, 10 faster
   * - slice cell hash (``checks/compare.py``'s digest of the slice's GDS)
     - ``de4034e91041dc00``
     - ``de4034e91041dc00``

Two processors of different makers and vector units gave the same slice bit for bit, at every stage compared, from a clone at another path. So the processor's arithmetic is not what parted rebuild 1 from release run 12, and neither is the clone's path, at least for the slice. Release run 12's build folder and its machine are gone, and no record kept its stage hashes or its tools' binaries, so the step at which it parted cannot be found now. What is left between the two is what neither record holds: the tools' binaries of that machine, and its processor. From now on, each build writes both (``build/fingerprints.txt``, plan "Repeatability"), so the next difference can be placed at its stage.

The fingerprints of this slice build are kept as an excerpt below (``python3 checks/fingerprints.py --build /var/cache/repro-a-clone/build``, 63 files):

.. code-block:: text

    file otoro_slice/base/synth.v 49075cf7a77d31a4
    file otoro_slice/base/floorplan.odb e9ba55fe2082d9fd
    file otoro_slice/base/global_place.odb 5f2fe5795d08ce9e
    file otoro_slice/base/global_route.odb bf6cff5ac0f4b638 31350905
    file otoro_slice/base/routed.odb cf53535041d1de39 54309136
    file otoro_slice/base/final.odb 3f701365bf97081d 54309228
    log .../3_3_place_gp.log last [INFO GPL-0101] Iter: 687, overflow: 0.194, keep resizer changes at: 1, HPWL: 122637608
    log .../3_5_place_dp.log [INFO DPL-0022] HPWL after 124827.7 u
    log .../5_2_route.log Total number of vias = 281810.
    log .../6_0_eco.log eco: 2 cells swapped slower for min slack, 0 endpoints under 0 ps left
    log .../6_0_eco.log eco: 10 cells swapped faster for max slack, 0 endpoints under 0 ps left

The database files (``.odb``) carry no date, so their hashes compare between builds. A GDS file does: its library header holds the time it was written (this build's slice: 2026-12-24 10:39:39), so two equal layouts give different file hashes, and GDS is compared by ``checks/compare.py``'s cell digest, which reads shapes and placements only.

The top, twice on this machine
------------------------------

Commit a3147f4's top was built twice to its clock tree with the slice views of the global placement (``make top-place`` then ``make top-grt``, ``TOP_SLICE_STAGE=global_place``, 4 threads each): in ``/work/main`` (clock tree 10:46 to 11:17) and in a clean clone at ``/var/cache/repro-b-clone`` (to 11:45), partly side by side with other runs. Both stopped at the global route, whose new typical corner needs the slice's typical view, which ``top-grt`` did not yet ask for outside ``make signoff`` (fixed after a3147f4; ``make signoff`` builds that view first and is not affected).

.. list-table::
   :header-rows: 1

   * - file
     - ``/work/main``
     - ``/var/cache/repro-b-clone``
   * - ``synth.v``
     - ``efd5a9f41d707986``
     - ``c3adde6ec2d3600f``
   * - ``2_floorplan.odb``
     - ``b735b4733f561349``
     - ``b735b4733f561349``
   * - ``3_place.odb``
     - ``b3684aeff2a7cb10``
     - ``b3684aeff2a7cb10``
   * - ``4_cts.odb`` (both 25,965,950 bytes)
     - ``2dda006a8263e7a4``
     - ``232b4d5556a40599``

The netlists differ only in Yosys's ``src`` attributes, which name the RTL files by their path (``../../../work/main/rtl/...`` against ``../../../var/cache/repro-b-clone/rtl/...``); the floorplans and placements built from them are identical. The clock tree stage then differs, from identical placed databases, inputs and thread counts, at equal file size. So the top's clock tree stage (the trunk, the clock regions' balancing, the tree builder and the post-tree repair, ``flow/otoro_cgra/cts.tcl`` and ``post_cts.tcl``) does not repeat from run to run, which accounts for release runs 11 and 12 giving different tops from the same slice. Which command in that stage parts the two is found below.

The top's clock tree stage, step by step
----------------------------------------

Two runs of the top's clock tree stage (ORFS target ``do-4_1_cts``) started at 17:17 side by side on this machine, each from a copy of rebuild 2's placed base top (``3_place.odb`` ``99e43f620058``, with its ``3_place.sdc``), with rebuild 2's command line, slice views (``abstract/final``) and thread count (7). Each ran the stage's own scripts through a probe, kept out of the repository, that renames seven commands (``repair_design``, ``detailed_placement``, ``clock_tree_synthesis``, ``repair_clock_nets``, ``repair_timing``, ``repair_clock_inverters``, ``optimize_mirroring``) and ``estimate_parasitics`` into wrappers that write the database (``odb::write_db``) after the first seven and before the last, and at the start and end of the pre- and post-tree scripts. Each run wrote 101 databases and ended at 17:32 (935 and 950 s).

The first 98 databases, numbers 000 to 097, are byte-identical between the two runs: the scan stitching and its repair, the trunk's detachment, the regions' split, the tree builder, the long-wire cuts, the trunk, the balancing, the three rounds of early-leaf buffers, the long-net repeaters, setup repair and both hold repairs, and the detailed placement after them (``097_after_detailed_placement`` ``52eab4808b68``). Database 098, written after ``optimize_mirroring`` (``flow/otoro_cgra/post_cts.tcl``, section "TIMING REPAIR"), is the first that differs (``2351b294b548`` and ``c96806360798``), and so does everything after it. The logs say the same:

.. list-table::
   :header-rows: 1

   * - run
     - mirrored instances
     - HPWL before
     - HPWL after
   * - probe run a
     - 7,978
     - 272,644.5 um
     - 270,330.5 um
   * - probe run b
     - 7,979
     - 272,644.5 um
     - 270,332.0 um
   * - rebuild 2's own stage (base)
     - 7,978
     - 272,644.5 um
     - 270,331.3 um

``optimize_mirroring`` mirrors cells about their vertical axis where that does not lengthen their nets. In the tool's public source (OpenROAD, ``src/dpl/src/OptMirror.cpp``, ``OptimizeMirroring::run``), the nets' boxes are kept in an ``std::unordered_map`` keyed by the nets' ``dbNet`` pointers; they are copied into a list in that map's iteration order and sorted by their half-perimeter with a sort that is not stable, so nets of equal length stay in the map's order, and the cells are then tried one after another, each accepted mirror changing the boxes that later cells are judged by. The order of an unordered map of pointers follows the objects' addresses in memory. From an identical database, two runs that reached different addresses try the cells in different orders.

The same database 097 was then given to ``optimize_mirroring`` alone, in fresh sessions (``read_db``, ``optimize_mirroring``, ``write_db``; 7 threads): three runs as usual and three with address-space randomisation off (``setarch -R``). All six wrote the same database (``e7f32f5d222a``, 7,978 mirrored, HPWL after 270,330.5 um). A session that has only read the database allocates its nets in one order and repeats; a session that has built and repaired the clock trees first does not, here. Why the tree-building session's addresses vary was not traced further; the command whose result depends on them is ``optimize_mirroring``, in the tool.

The top's global route, twice
-----------------------------

The step after it, the top's global route with its repair on global-route parasitics (``flow/otoro_cgra/global_route.tcl``, ORFS target ``run`` with rebuild 2's command line, 7 threads), was then run twice from rebuild 2's ``4_cts.odb`` of the base top, 17:37 to 17:57 side by side, with the same probe (``global_route`` and the repair commands wrapped; 16 databases each). All 16 are byte-identical between the two runs, and the stage's result equals rebuild 2's own ``5_1_grt.odb`` (``bbc549327fc528fa``), built five hours earlier in another folder under another load. So from an identical clock tree the top's global route and its three-corner repair repeat; up to this stage the tops part at ``optimize_mirroring`` alone.

The slice's global route, four times
------------------------------------

Rebuild 3 (record "Rebuild 3") built the slice of a3147f4 byte for byte as rebuild 2 did through the clock tree (``4_cts.odb`` ``e0f065eeb7ebf359`` in both), and then wrote another global-route database (``5_1_grt.odb`` ``e83e13f4fa76a104`` against rebuild 2's ``6189ea94cd753a20``, 24 bytes longer). Three more runs of that step (ORFS target ``do-5_1_grt``, rebuild 2's command line, 8 threads, at the lowest scheduling priority beside rebuild 3, 18:05 to 18:20) started from rebuild 2's ``4_cts.odb``: two with rebuild 2's ``4_cts.sdc`` and one with rebuild 3's, which lists two pairs of SRAM derates in another order (below). All three wrote ``e83e13f4fa76a104``, as rebuild 3 did. So four runs today agree, and the SDC's order changes nothing; rebuild 2's own run, under a load average of 16 to 23 with CI beside it (its pin access took 174 s against 155 s), is the odd one.

The two databases were read back and compared object by object (a script kept out of the repository, under ``openroad -python``): every instance's name, master, location, orientation and status, every net's pins, every net's route guides in their stored order, object ids, properties, and every instance and port pin's preferred access points are the same. The first differing byte (offset 16,304,999) lies in a stored list of ids that holds 29 entries in rebuild 2's file and 30 in the others, in the pin access data that the router's multi-threaded pin access writes. Nothing that the global route's repair reads differs: its log is the same as rebuild 2's line for line but for run times. Whether the routed slices then differ is for the detailed routing of rebuild 3 to show (record "Rebuild 3").

The SDC files that the flow writes (``write_sdc``) also differ between builds: the two derate pairs of the SRAM masters ``fakeram7_64x256`` and ``fakeregfile_128x64`` come out in one order or the other (1,484 to 1,495 of 148,691 bytes), in both builds of a3147f4 and in the build of 6bf93df above. The constraints are the same either way, as the third run shows.
