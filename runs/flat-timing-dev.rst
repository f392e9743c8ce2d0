Flat timing on development data
===============================

``checks/flat_timing.sh`` times the whole block flat, with every ``u_slice_k`` read from the slice's own netlist and SPEF instead of its Liberty abstract. It writes each level's netlist from its database (physical-only cells left out) and extracts the SPEF with the platform's rules, then runs ``checks/flat_timing.tcl`` in a separate ``sta`` process for each corner, with only that corner's libraries loaded (SS or FF in LVT, RVT and SLVT, plus the typical SRAM views). The top is linked with ``-no_black_boxes`` against the slice module from the slice netlist, so each instance is the full slice. The top's SPEF is read first and the slice SPEF once per instance with ``read_spef -path u_slice_k``. A slice net that leaves through a pin is then merged into the top's net at that pin, so a hop is one RC network from the launching slice's output buffer to the receiving slice's input buffer.

The top SDC of the mode is read with the tree counted as built, so its port budgets count from the mean register arrival of the flat design. On top of the SDC we set 5% early and late derates on cells and nets, and 10% on the SRAM arcs, as ``signoff help timing`` asks. CRPR is on. Every clock is propagated.

Each run prints one table of worst slack per path group (setup at SS, hold at FF) and writes the full path of each row to ``paths_MODE_CORNER.rpt``:

- every clock group (``clk``, ``axil_clk``, ``path delay``, asynchronous and gated if present)
- ``east u_slice_k > u_slice_k+1``: from a register of slice k through its ``east_act_out``, ``east_valid_out`` and ``east_tag_out`` into the ``west_*`` inputs of slice k+1, to a register there
- ``west u_slice_k+1 > u_slice_k``: the same through ``west_result_out`` and ``east_result_in``
- the activation link from the top's registers into the ``west_*`` inputs of ``u_slice_0``
- the north load bus (``load_*``), the other north inputs (``cfg_*``, ``loop_start``, ``loop_run``, ``iter_valid``, ``rst``) and the south result bus (``result_*``)
- the worst path of the other check type

``checks/clock_levels.tcl`` then reports the rising-edge arrival at each slice clock pin (read at its first loads inside the slice, ``delaybuf_4_clk/A`` and ``clkbuf_0_clk/A``), the minimum, mean and maximum at the registers of each slice and of the top (SRAM clock pins left out), the spread over all registers, and the skew between neighbouring slice clock pins.

The check fails with exit 2 on a missing file, a SPEF whose ``*DESIGN`` is not the level's, a module missing at the link, a leaf cell without Liberty, a driver with loads that is not annotated in full, a line of the annotation report it cannot parse, or an empty path group. It exits 1 on a miss: any negative slack in the table, or a neighbouring slice clock pin skew above 15 ps.

Estimate before the top is routed
---------------------------------

No routed top exists yet, so the development runs use ``--estimate``. The top's parasitics then come from placement (``estimate_parasitics -placement`` with the platform's ``setRC.tcl``), and the top's clock nets are replaced by an ideal network:

- each slice clock pin gets the edge at 0 with a 20 ps slew, so the neighbour skew is zero by construction
- each register and clock gate of the top gets the slices' mean register arrival (late and early separately), which is what the plan asks of the top's branches
- the top's clock gates pass the edge with no delay

``--placed`` keeps the placement parasitics and propagates the clock through the top's nets as they are. ``OTORO_ESTIMATE_PIN_DELAY`` moves single slice clock pins in the estimate, to try a skew between slices. Such runs say ESTIMATE at the head of their output and end with a verdict marked estimate.

Commands
--------

The runs read copies of the trial slice ``build/otoro_slice/route/final.odb`` (58.32 um outline, md5 dd0d9d98…) and of the placed top ``build/otoro_cgra/base/3_place.odb`` (abstracts of the 56.916 um slice, md5 f2be4e9d…), because the top was being placed again while they ran. The pin names match, and the outline does not enter STA.

::

    export OTORO_TOP_ODB=build/flat_timing/dev/inputs/top_3_place.odb
    export OTORO_SLICE_ODB=build/flat_timing/dev/inputs/slice_final.odb
    OTORO_FLAT_OUT=build/flat_timing/dev/func checks/flat_timing.sh --estimate
    OTORO_FLAT_OUT=build/flat_timing/dev/shift checks/flat_timing.sh --estimate --mode shift
    OTORO_ESTIMATE_PIN_DELAY="u_slice_3 20" OTORO_FLAT_OUT=build/flat_timing/dev/skew \
      checks/flat_timing.sh --estimate --corner fast
    OTORO_FLAT_OUT=build/flat_timing/dev/placed checks/flat_timing.sh --placed --corner slow
    OTORO_SLICE_ODB=build/flat_timing/dev/inputs/slice_base_final.odb OTORO_FLAT_OUT=build/flat_timing/dev/base \
      checks/flat_timing.sh --estimate
    OTORO_TOP_ODB=build/flat_timing/dev/inputs/top_trial_4_cts.odb \
      OTORO_SLICE_ODB=build/flat_timing/dev/inputs/slice_base_final.odb OTORO_FLAT_OUT=build/flat_timing/dev/cts \
      checks/flat_timing.sh --placed

The shift, skew and ``--placed`` runs were given the first run's netlists and SPEFs (``OTORO_TOP_NETLIST``, ``OTORO_TOP_SPEF``, ``OTORO_SLICE_NETLIST``, ``OTORO_SLICE_SPEF``), which skips the export.

Once both levels have their final databases, ``checks/flat_timing.sh`` and ``checks/flat_timing.sh --mode shift`` read ``build/otoro_cgra/base/final.odb`` and ``build/otoro_slice/base/final.odb``.

Runtime and memory, at 4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - SS (s)
     - SS peak (MB)
     - FF (s)
     - FF peak (MB)
   * - func, estimate
     - 292
     - 3,235
     - 314
     - 3,300
   * - shift, estimate
     - 280
     - 3,148
     - 304
     - 3,212
   * - func, estimate, base slice
     - 260
     - 3,209
     - 281
     - 3,307
   * - func, ``--placed``, placed top
     - 408
     - 5,152
     - not run
     -
   * - func, ``--placed``, top with a tree
     - 259
     - 3,756
     - 248
     - 3,938

Writing both levels' netlists and SPEFs takes 29 s in all. In each corner, reading the eight slice SPEFs takes about a minute and the SDC about as long, because its ``at_mean_arrival`` times the whole design.

Figures from a trial slice and a placed top
-------------------------------------------

These figures come from the placed top under ``--estimate``, with the trial slice and, as a second case, the base slice as routed at the 56.916 um outline (``build/otoro_slice/base/final.odb``, copied, md5 c1867de2…). They are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - path group (func)
     - trial slice, setup at SS (ps)
     - trial slice, hold at FF (ps)
     - base slice, setup at SS (ps)
     - base slice, hold at FF (ps)
   * - all
     - -47.9
     - -29.4
     - -44.3
     - -27.2
   * - ``clk``
     - -47.9
     - -29.4
     - -44.3
     - -27.2
   * - ``axil_clk``
     - +548.5
     - -5.0
     - +548.1
     - -5.5
   * - east hop, each of the seven pairs
     - +126.1
     - +78.0
     - +116.5
     - +60.6
   * - west hop, each of the seven pairs
     - +110.5
     - +139.6
     - +113.1
     - +131.7
   * - activation link into ``u_slice_0``
     - -47.9
     - +63.0
     - -44.3
     - +49.0
   * - north load bus
     - +3.6
     - +64.1
     - +29.6
     - +47.9
   * - north control
     - +164.9
     - +94.9
     - +159.7
     - +73.8
   * - south result bus
     - +224.7
     - +52.0
     - +224.6
     - +55.8
   * - other check (hold at SS, setup at FF)
     - -17.2
     - +252.7
     - -15.4
     - +249.4

Lines from the trial slice's tables:

::

    all                setup  -47.9  u_control/run_mode[0]$_DFFE_PP_   u_slice_0/pe_row[3].pe/link_tag[10]$_DFF_P_/D
    east u_slice_2 > u_slice_3  setup  126.1  u_slice_2/pe_row[3].pe/operand_a[7]$_DFF_P_  u_slice_3/pe_row[3].pe/operand_b[5]$_DFF_P_/D
    all                hold   -29.4  s_axis_tlast                      u_input_path/beat_last$_DFFE_PP_/SI
    east u_slice_0 > u_slice_1  hold  78.0  u_slice_0/pe_row[1].pe/link_valid$_SDFF_PP0_  u_slice_1/pe_row[1].pe/link_valid$_SDFF_PP0_/D

Every hop pair reads the same, as it must with identical slices and no skew between their pins. The hops hold at FF with at least 78 ps on the trial slice and 60.6 ps on the base slice. The slice's own sign-off had -4.8 ps at ``west_tag_in`` against its assumed -12 ps input, so with a real neighbour that assumption leaves about 80 ps of margin on the trial slice.

The setup miss starts at the static mode register ``u_control/run_mode[0]``. It reaches the skew logic through twelve buffer and gate stages of the top, 860 ps after its own clock edge, and inside ``u_slice_0`` it passes five hold buffers and the port buffer (180 ps from the pin) before ``link_tag[10]``. A static mode register also sets the placed top's own worst path. The hold misses are at the top's inputs with a 0 ps minimum input delay (``s_axis_tlast``, ``s_axil_arvalid``), which the top's hold repair after its tree should cover.

In shift mode the functional paths are still timed, at 10 ns. SS setup is +973.3 ps (the ``axil_rst_n`` bound), and FF hold is -22.4 ps at ``s_axis_tlast``, with the hops at +78.0 and +139.6 ps as in func mode.

Clock arrivals inside each slice, from its clock pin (identical in every slice):

.. list-table::
   :header-rows: 1

   * - slice, corner
     - late min / mean / max (ps)
     - early min / mean / max (ps)
     - mean register clock slew (ps)
   * - trial, SS
     - 205.8 / 225.5 / 257.7
     - 175.4 / 193.6 / 221.6
     - 23.1
   * - trial, FF
     - 124.1 / 147.3 / 178.2
     - 107.0 / 127.0 / 153.2
     - 16.2
   * - base, SS
     - 209.4 / 226.7 / 261.3
     - 178.4 / 194.4 / 223.1
     - 23.3
   * - base, FF
     - 128.3 / 148.5 / 183.0
     - 110.5 / 127.8 / 155.9
     - 16.5

The top's registers read the slice means by construction, and the spread over all registers of the design is the slice's own, 51.9 ps late at SS and 54.1 ps at FF on the trial slice. The 20 ps slew of the estimate lies between the slices' own leaf slews at SS and FF.

A top with a clock tree
-----------------------

While the runs went on, a trial of the top's clock tree appeared (``build/otoro_cgra/orfs/results/asap7/otoro_cgra/trial/4_cts.odb``, copied, md5 f1b565af…), with a trunk from the clock port to the eight slice clock pins. We timed it with ``--placed`` against the base slice, so its tree is timed as built, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - path group (func)
     - setup at SS (ps)
     - hold at FF (ps)
   * - all
     - -120.5
     - -105.3
   * - east hop, worst to best pair
     - +85.1 to +107.1
     - +37.7 to +53.3
   * - west hop, worst to best pair
     - +81.8 to +102.9
     - +108.6 to +125.0
   * - activation link into ``u_slice_0``
     - -75.0
     - +71.7
   * - north load bus
     - -120.5
     - +21.0
   * - north control
     - +34.7
     - +61.8
   * - south result bus
     - +195.1
     - -43.9

.. list-table::
   :header-rows: 1

   * - clock figure
     - SS late (ps)
     - FF early (ps)
   * - slice clock pins
     - 386.3 to 387.3
     - 231.0 to 231.7
   * - registers inside the slices, mean
     - 622.8 to 623.9
     - 365.1 to 366.0
   * - registers of the top, min / mean / max
     - 572.6 / 633.4 / 801.2
     - 305.9 / 377.5 / 491.6
   * - spread over all registers
     - 228.6
     - 185.7
   * - worst neighbouring slice clock pin skew
     - 0.6
     - 0.5

The trunk holds the slice clock pins within 0.6 ps, far inside the 15 ps of the plan. The hops still differ by pair because of how much of the tree two slices share. Slices 3 and 4 part at the trunk root, so the derate on their separate branches gets only 8.5 ps of reconvergence credit at FF, against 24.3 ps for slices 0 and 1, and that pair is the worst in both directions. Even so, it keeps 85.1 ps of setup and 37.7 ps of hold. The misses of this trial are the top's own: the load bus stage ``u_load_bus/data_stage[0][91]`` into ``u_slice_7``, the static mode register ``u_control/run_mode[1]`` into ``u_slice_0``, the result bus from ``u_slice_5`` into the deskew registers at FF, and at FF a path inside the top (``u_axil_regs/mx_weight[0]`` to ``u_control/run_mx_weight[0]``). The top's registers arrive 10 ps later than the slices' on average, with a tail to 801 ps at SS.

Failing inputs
--------------

Each of these runs stops with exit 2 and the line shown:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice netlist missing
     - ``missing input files: build/flat_timing/dev/otoro_slice_missing.v``
   * - top netlist given as the slice netlist
     - ``otoro_cgra did not link ..., a module is missing``, with ``module otoro_slice not found for instance u_slice_0`` and so on
   * - top SPEF given as the slice SPEF
     - ``build/flat_timing/dev/func/otoro_cgra.spef is a SPEF of 'otoro_cgra', not of otoro_slice``
   * - slice SPEF cut to 90% of its nets
     - ``22384 drivers with loads are not annotated`` (2,798 nets in each of the eight slices)
   * - synthesized slice netlist with the routed slice's SPEF
     - ``42735 drivers with loads are not annotated``
   * - placed top without ``--placed`` or ``--estimate``
     - ``top_3_place.odb has no routed net, so it can't be extracted``
   * - defaults, before the top is routed
     - ``no database .../build/otoro_cgra/base/final.odb for otoro_cgra``

With ``OTORO_ESTIMATE_PIN_DELAY="u_slice_3 20"`` the FF run exits 1. The clock report flags both pairs around slice 3, and the hops move by the 20 ps:

::

    u_slice_2 - u_slice_3        20.0     20.0     15.0  MISS
    u_slice_3 - u_slice_4        20.0     20.0     15.0  MISS
    east u_slice_2 > u_slice_3         hold      58.0
    east u_slice_3 > u_slice_4         hold      98.0

The ``--placed`` run on the placed top propagates the clock through the top's unbuffered clock nets. The slice clock pins then arrive between 2.48 and 4.47 ns late at SS, the neighbour skew reads 67.5 to 750.7 ps, and all seven pairs miss. Those figures mean nothing for the design, but they show the normal clock path of the report working on real arrivals: slices 3 and 4, next to the clock port at the middle of the north edge, see the edge first.

Open and unchecked
------------------

- No routed top exists, so the normal run (extracted top SPEF, built tree) has not run. The nearest to it is the trial tree above, on placement parasitics. The merge of top and slice SPEFs was checked with the placement SPEF only: every driver with a load was annotated in full, where a first run without a top SPEF left 2,152 drivers partly annotated.
- Under the estimate the slice pin skew is zero and the top's register arrivals are set, so the clock report's pin and top rows say nothing about a real tree. The top-to-slice figures assume the plan's balanced branches.
- The SDC picks the reference register for the port budgets among all registers of the flat design, slices included, and under the estimate it does so before the top's latencies are set. Flat port paths can therefore differ from the top's own sign-off, which judges them.
- ``sta`` warns ``generated clock axil_clk source pin axil_clk missing paths from master clock clk``, because ``axil_clk`` is divided outside the block. Its source latency is taken as 0.
- One SPEF serves both corners, since the kit has one set of extraction rules.
