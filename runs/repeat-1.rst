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

The netlists differ only in Yosys's ``src`` attributes, which name the RTL files by their path (``../../../work/main/rtl/...`` against ``../../../var/cache/repro-b-clone/rtl/...``); the floorplans and placements built from them are identical. The clock tree stage then differs, from identical placed databases, inputs and thread counts, at equal file size. So the top's clock tree stage (the trunk, the clock regions' balancing, the tree builder and the post-tree repair, ``flow/otoro_cgra/cts.tcl`` and ``post_cts.tcl``) does not repeat from run to run, which accounts for release runs 11 and 12 giving different tops from the same slice. Which command in that stage parts the two has not been found yet: the next step is to write the database after each of its steps in two runs and compare them.
