Scan shift simulation
=====================

``checks/scan_shift.py`` simulates a whole level in Verilator with ``scan_en`` and ``test_mode`` high. OpenROAD writes the netlist out of the database, and Yosys builds the cell models from the ASAP7 Liberty files (LVT, RVT and SLVT at TT). The clock gates use ``tb/models/ICGx1_ASAP7_75t_R.v``, and the macros use ``rtl/models``. Every chain is fed its own pseudo-random stream in the same run. A chain passes when ``scan_out`` repeats ``scan_in`` after exactly as many clocks as its list has flops, inverted when that number is odd. Every listed flop must also hold its expected bit at each of the last 32 clocks. This second test catches a chain list whose order differs from the netlist, which ``scan_out`` alone cannot show.

Passing runs
------------

The check passes on the trial slice route from the record "First slice route and sign-off":

::

    python3 checks/scan_shift.py --level otoro_slice --db build/otoro_slice/route/final.odb \
      --chains build/otoro_slice/route/scan_chains.txt

    PASS chain 0 (otoro_slice chain 0): scan_out[0] shows scan_in[0] inverted after 1427 clocks, every one of 1427 flops holds its bit
    PASS chain 1 (otoro_slice chain 1): scan_out[1] shows scan_in[1] true after 1426 clocks, every one of 1426 flops holds its bit
    PASS scan_out gate: all 2 scan_out low with scan_en low
    SCAN SHIFT PASS: 2 chains of 1427, 1426 flops

The top was run on its placed database with the trial slice's netlist in each of the eight slices:

::

    python3 checks/scan_shift.py --level otoro_cgra --db build/otoro_cgra/base/3_place.odb \
      --slice-db build/otoro_slice/route/final.odb --chains build/otoro_slice/route/scan_chains.txt

All 16 slice chains pass. The top's own 6,000 scan flops are on no list, and ``scan_out[19:16]`` stay at 0, because the placed top is not stitched. A second top run added the top's new chain list (138 flops on ``axil_clk`` and three chains of 1,954 on ``clk``). The list matches the top's flops, but the four chains still read 0 on the unstitched database. The top can pass only once a stitched top database exists.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - flops per chain
     - clocks
     - build (s)
     - simulation (s)
     - result
   * - slice, trial route
     - 2
     - 1,427 and 1,426
     - 3,110
     - 50
     - 0.3
     - pass, 55 s in all
   * - slice, base layout at global route
     - 2
     - 1,427 and 1,426
     - 3,110
     - 39
     - 0.3
     - pass, 44 s in all
   * - top placed, trial slices
     - 20
     - 1,427 and 1,426 in each slice
     - 3,110
     - 245
     - 10.7
     - chains 16 to 19 fail, 262 s in all

Build times depend on the load on the build machine. Over several runs the trial slice took 46 to 56 s to build and the top 170 to 249 s. At the top, most of the build is Verilator's conversion of about 210,000 cells.

Bad inputs
----------

The damaged inputs were made from the trial slice by a small script in the build folder, which is not kept.

- A copy of the netlist in which the SI pin of chain 1 position 700 is moved to the net that feeds position 699, so that flop 699 falls off the chain. The check exits 1:

  ::

      FAIL chain 1 (otoro_slice chain 1): scan_out[1] shows scan_in[1] after 1425 clocks, the list has 1426 flops, 726 of 1426 flops hold the wrong bit, first at position 700 (load_port/context_word[215]$_DFF_P_)
      SCAN SHIFT FAIL: chain 1

- A copy of the chain list with positions 10 and 11 of chain 0 exchanged. The length and polarity at ``scan_out`` are still right, and the flop state fails:

  ::

      FAIL chain 0 (otoro_slice chain 0): scan_out[0] shows scan_in[0] inverted after 1427 clocks, 2 of 1427 flops hold the wrong bit, first at position 10 (accumulator/stored_sum[0]$_DFF_P_)

- Each of the following gives ``FAIL inputs`` and exit 1: a chain list that does not exist, a chain list line that cannot be parsed, a database that does not exist, ``yosys`` missing from the path, a master with no model, a pin that Verilator cannot find, and a build time-out cut to 5 s in a scratch copy of the script.

Not checked
-----------

- The simulation has no delays, so hold on the scan paths is left to timing analysis.
- Both clocks run with aligned edges, so a top chain that mixed ``clk`` and ``axil_clk`` would still pass. The check does not compare the clock given for each chain in the list.
- Capture with ``scan_en`` low is not simulated. Only the gate on ``scan_out`` is tested with ``scan_en`` low.
- No routed or stitched top exists yet.
