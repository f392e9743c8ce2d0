Gate-level runs that read unwritten memory words
================================================

The first sign-off run of the routed slice failed its gate-level simulation on four bench runs, from every start that the check uses (three random initial states and all ones), on the synthesized netlist as well as on the routed one:

::

    synth/test=tiles   fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR: edge 2693:
                       output of entry 507 (accepted at edge 2674):
      expected tlast 0 tdata 00000000000000000000000000000000
      seen     tlast 0 tdata 80007fff800080007fff7fff80007fff
    synth/test=loop_bank, synth/test=axil, synth/test=load   the same kind of miss

Since the synthesized netlist failed too, we ran the RTL bench from the same starts (Verilator's ``+verilator+rand+reset+2 +verilator+seed+1``). It failed the same runs the same way, so the cause was not in the netlist. Every miss was an output that the model expected to be zero, computed from bank words that no load had written. The RTL bench had passed only because Verilator starts memories at zero unless told otherwise. The four cases read such words:

- tiles read bank B words 104 to 107 in its last job, with only 100 to 103 loaded
- loop_bank read bank B words 64 to 69 in its readout, above the 40 loop writes and the 64 loaded words
- axil read bank A words 4 to 31 in its second job, with four words loaded
- load read bank A words 198 to 229 and 100 to 227 of slices that no load had touched, to show what a stopped load leaves

The fix is in the cases and the model, not in the design. The specification now says that no reset clears the memories and that a word holds no defined value until it is written. The model keeps an unwritten word as undefined and raises an error when a job uses one (a weight word, a context, or a bank read that an instruction uses), so a case can no longer depend on one. The four cases load every word they read, and the unit tests cover both refusals.

The bench now runs every case from three random initial states and from all ones in CI (``make -C tb run-random``):

.. list-table::
   :header-rows: 1

   * - start
     - before (old cases)
     - after
   * - zeros
     - 12 of 12 pass
     - 12 of 12 pass
   * - random, seed 1
     - tiles, loop_bank, axil and load fail
     - 12 of 12 pass
   * - random, seeds 2 and 3, all ones
     - not run on the old cases
     - 12 of 12 pass

The gate-level runs of the new netlists are recorded with the sign-off runs of each level.
