Slice views against flat timing
===============================

Release run 2's sign-off, which times the slices by their Liberty views, passed the north load bus into ``u_slice_7`` where the project's flat timing missed it by 41.5 ps (record "Release run 2"). This record compares the views with flat timing port group by port group, finds why the views were kinder, and measures the fixed views.

How it was compared
-------------------

``checks/correlation.sh`` times the top twice per corner, each in a process of its own:

- with the views, as sign-off reads them: the top's database and SPEF, the corner's own slice view, the functional SDC with every clock propagated (step ``views``, in ``openroad``);
- flat: both netlists, the top's SPEF with each slice's SPEF merged in, the same SDC and derates (step ``flat``, in ``sta``, with the setup of ``checks/flat_timing.tcl``).

For each port group (east and west hops between neighbouring slices, the activation link into ``u_slice_0``, the north load bus and control, the south result bus, scan) and each check it takes the worst path and writes views slack, flat slack and their difference, and the views' slack at the slice pin where flat timing's worst path crosses. A row where the views are kinder than flat timing by more than 5 ps is a MISS, and the check then exits 1. A port budget counts from a reference register that the SDC picks, so a path from a port is compared with that budget's offset taken out (the ``budget`` column of the report).

Inputs of the runs below: release run 3's base top after the clock tree (``4_cts.odb``, parasitics from placement, written by ``checks/flat_timing.sh --placed --export-only``), release run 3's routed slice (``final.odb``, extracted), on 4 threads. Views "before" are release run 3's views, written by the committed script of commit 810e297; views "after" come from the same slice database with the script of commit e84a742. A view step took 42 s, a flat step about 5 minutes a corner.

Causes
------

- The check arcs. ``write_timing_model`` writes each input's setup and hold as one number, timed from an ideal edge at an ideal data slew, without the SDC's derates (5% late and early on cells and nets, 10% on the SRAMs' arcs). The top then applies no derate to a check arc. For ``load_data[5]`` at SS the old view gave a setup of -19.4 ps at every slew; timed derated inside the slice it is 0.2 ps at a slew of 0 and 16.0 ps at 80 ps. The hops, the load bus and the control pins were therefore 31 to 51 ps kinder on setup at SS than flat timing, and the load bus's -41.5 ps miss of release run 2 was invisible to sign-off.
- The clock-to-output arcs. The model gives each output only its latest clock-to-output delay, which the top then also reads for hold. The west hops' hold read 385 to 412 ps kinder at SS than flat timing (about 630 ps of slack against about 250).
- Hold checks at inputs were 6 to 27 ps kinder, for the same reason as setup.

Fix
---

``flow/otoro_cgra/slice_abstract.tcl`` (commit e84a742) keeps the model's arcs but rewrites them:

- each input's setup and hold is timed again inside the slice with the SDC's derates, an input delay of 0 and zero uncertainty, at data slews of 0, 10, 20, 40, 80, 160 and 320 ps, and written as a table over the data pin's slew (546 check arcs);
- each output gets a second clock-to-output arc with the earliest arrival (register paths only), beside the model's latest, marked by an SDF condition so that the reader keeps both (216 outputs);
- the view's SDC keeps neither driving cells nor port delays.

Results
-------

Views slack minus flat slack (ps), the worst row of each group, positive where the views are kinder. The last column is flat timing's worst slack in the group at SS and FF.

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - SS, before
     - SS, after
     - FF, before
     - FF, after
     - flat slack SS / FF
   * - east hops
     - setup
     - +33.5
     - +5.4
     - +18.9
     - +4.7
     - 77.6 / 500.4
   * - east hops
     - hold
     - +27.0
     - +1.3
     - +14.2
     - +0.8
     - 126.8 / 49.7
   * - west hops
     - setup
     - +31.0
     - +6.0
     - +20.5
     - +6.2
     - 80.3 / 503.6
   * - west hops
     - hold
     - +411.8
     - +2.0
     - +218.2
     - +0.9
     - 228.5 / 115.4
   * - activation link
     - setup
     - +33.5
     - -3.3
     - +17.2
     - -1.2
     - 14.4 / 473.2
   * - activation link
     - hold
     - +5.9
     - +5.4
     - +9.1
     - +4.2
     - 51.3 / -4.5
   * - north load bus
     - setup
     - +45.6
     - -4.7
     - +27.2
     - -3.4
     - 67.7 / 449.4
   * - north load bus
     - hold
     - +16.0
     - +5.0
     - +10.6
     - +2.2
     - 41.8 / -41.3
   * - north control
     - setup
     - +50.9
     - -3.1
     - +33.1
     - -1.2
     - 218.9 / 594.0
   * - north control
     - hold
     - +15.1
     - +4.3
     - +4.6
     - +1.9
     - 76.7 / -20.4
   * - south result bus
     - setup
     - +4.4
     - +4.4
     - +2.1
     - +2.1
     - 118.7 / 457.1
   * - south result bus
     - hold
     - +16.7
     - -5.9
     - +11.0
     - -3.4
     - 34.8 / -4.5
   * - scan in
     - setup
     - +23.4
     - -3.1
     - +15.4
     - -1.2
     - 95.3 / 325.0
   * - scan in
     - hold
     - +7.4
     - +4.6
     - +12.9
     - +2.3
     - 140.2 / 41.7

Negative hold slacks at FF are those of a database before hold repair. Flat timing finds no path in the scan-out group (why was not read), so the check reports it as "views only".

The check failed on the old views, as it should: 37 MISS rows at SS and 36 at FF. With the new views it still reports 11 MISS rows at SS and 7 at FF, all between 5.0 and 6.2 ps: the east and west hops' setup, and at SS the activation link's hold (5.4 ps). Read on the path reports of ``east u_slice_0 > u_slice_1`` at SS, the hop's launch side agrees to 0.1 ps (1,382.7 ps at ``u_slice_1/west_act_in[36]`` with the views, 1,382.8 ps flat). On the capture side the top's leaf buffer ``clk_trunk_leaf_1`` takes 38.3 ps into the view's clock pin, which carries the slice's whole clock net as one lumped capacitance, against 34.7 ps flat, where the slice's extracted clock net shields part of it. The capture clock is therefore about 4 ps later with the views, and setup kinder by that much. The views do not model this; the rows stay listed as misses of 5 to 6.2 ps, not removed by a wider limit.

Not run
-------

- The routed top: these runs used release run 3's top at the clock tree with placement parasitics. The same comparison on a routed top and on the views that the next release run writes goes into that run's record.
- Shift mode (``--mode shift``).
- The cause of the top flow's input-hold margin (``OTORO_INPUT_HOLD_MARGIN``, 30 ps, record "Release run 1"), which concerns paths from the top's ports, was not part of this comparison.
