Otoro-CGRA design review
========================

The first plan of the block was reviewed before design work, with only the requirements and the plan as input. Every finding is a concrete case worked through the plan that fails. Rows R1 to R10 come from that review and rows S1 to S4 from a second review of the same plan. The fixes are those that the specification now carries, in "Otoro-CGRA interface" and the "Otoro-CGRA plan".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Loop mode at II = 1 with a one-pole filter in PE(0,0). A one-cycle gap in ``s_axis_tvalid`` (or a missing credit) lets the context counter step on a stale west value, which corrupts the filter state and gives one more output than the inputs accepted.
     - high
     - The array never holds. A missing beat or credit makes an empty iteration whose writes and output are suppressed by the AGE fields, and loop-carried values stay in the register file or a bank.
     - loop_gaps
   * - R2
     - Weight tiles of one vector. PE(0,0) needs the next tile in its shadow register before edge 2 while PE(3,0) needs the current one until edge 4, so one shadow write per slice gives PE(3,0) the wrong weight.
     - high
     - The next tile's word is prefetched and moves down the column one row per cycle with the tile tag, and each PE swaps at its own firing cycle.
     - tiles
   * - R3
     - K = 8 in passes of two vectors. The second pass reads an accumulator word at the edge at which the first pass writes it, so the first sum is lost. Passes of three fail the same way at distance 3.
     - high
     - The read-modify-write compares each read with every write in flight, at distances 1 to the pipeline depth and for each 32-bit half, and forwards the newest sum.
     - accumulate
   * - R4
     - A loop store from PE(1,c) to a bank word overwrites the other three lanes of the word, because ``fakeram_256x64`` has no write mask.
     - medium
     - Bank writes are whole words from the slice's four PEs in one cycle, under the BANK field of the row 0 (bank A) or row 1 (bank B) instruction.
     - loop_bank
   * - R5
     - A matrix workload with spare credits. A stall of ``m_axis_tready`` for one cycle (or 40) leaves one (or five) results in the FIFO for good, and every later vector leaves late with the port ready.
     - medium
     - The credit count is what the pipeline and the credit return hold at full rate (21 in matrix mode), and a result held at the port keeps its credit, so the input pauses for as long as the output did.
     - backpressure
   * - R6
     - ``rst_n`` alone during a matrix job. Configuration written during the reset is lost in the ``clk`` domain's copies, and afterwards no beat is accepted although ``CTRL`` reads enabled.
     - medium
     - As in "Otoro-CGRA interface", section "Resets". The registers keep writes made during the reset and the ``clk`` domain copies them again in the first cycle after it. An enabled matrix job restarts at *n* = 0, and a running loop program or load is aborted with STATUS.ABORTED.
     - reset_clk, reset_axil, axil, load
   * - R7
     - A loop result taken from context 40 leaves about 50 cycles after its beat, and with K = 8 in passes of 256 vectors a result leaves 275 cycles after its first beat. Both exceed 24 cycles as the limit was first stated.
     - medium
     - Latency counts from the input handshake of the vector's last pass. A loop program declares its latency, and a start with a declared latency above 24 is refused.
     - workload, accumulate, loop_refuse
   * - R8
     - Top pins on the west and east edges were on M7, which is vertical, and slice pins on the north and south edges on M6, which is horizontal, against the kit's layer directions. The narrowed revision freezes those pins.
     - medium
     - Top north and south pins on M7, west and east pins on M6. Slice north and south pins on M5, west and east pins on M6.
     - floorplan check (checks/floorplan_check.py)
   * - R9
     - A 50 x 220 um slice gives (2,700 + 3,241) / 11,000 = 54% utilization, and about 57 um2 of SRAM hold buffers raise it to 54.5%, above the 53% target.
     - medium
     - The outline is set from the first synthesis with the hold buffers counted (estimate 51 x 220 um) and frozen before the narrowed revision.
     - floorplan check (checks/floorplan_check.py)
   * - R10
     - The hop split of 0.60 + 0.05 + 0.35 T used the whole period and left nothing for 32 ps of uncertainty, 15 ps of skew between slice clock pins and the derate on the clock branches that the slices do not have in common. The hold budget at FF also left out that derate.
     - medium
     - Split 0.68 + 0.04 + 0.22 T from the mean clock arrival, which leaves 0.06 T (64 ps) for uncertainty, skew and derate. Each slice fixes hold at its inputs from a neighbour for a path with no wire, with skew and derate counted.
     - slice constraints (constraints/otoro_slice.sdc), flat timing at SS and FF, not yet run
   * - S1
     - The loop-mode hold of the first plan. When a stream ends, the missing beat holds the array for good and the results of the last accepted iterations never leave. A hold that stops the slices but not the top's lane delay registers puts lanes of two iterations into one output beat.
     - high
     - The hold is replaced by the empty iteration of R1.
     - loop_gaps
   * - S2
     - After ``rst_n`` the top's stream logic can leave reset and accept a beat while the slices are still in their reset pipeline, so the beat is lost although its credit and job count advance.
     - high
     - The top's stream logic is held in reset until the last slice has left reset, and ``s_axis_tready`` stays 0 until then.
     - reset_clk
   * - S3
     - In loop mode a PE reads its east neighbour's result, a path that crosses the launching slice's macro column to its west pins. The plan budgeted only the eastward hop and fixed hold only at west inputs, so this path had neither a setup budget nor a hold fix.
     - medium
     - The slice constraints give the westward hop the same split with the macro crossing in the launching slice, and each slice fixes hold at its east inputs as well.
     - slice constraints (constraints/otoro_slice.sdc), flat timing at SS and FF, not yet run
   * - S4
     - After a stall of ``m_axis_tready`` the FIFO still holds the results that waited, and a vector accepted in the next cycles finds them queued and leaves late, although the plan said that only vectors in flight during a stall leave late.
     - medium
     - Lateness is defined at the output, so a result leaves late only if it finds the port stalled or older results queued. The credit returns 2 cycles after its output leaves.
     - backpressure

Review of the specification's changes
-------------------------------------

The changes listed in the "Otoro-CGRA plan", section "Changes from the first plan", were given to a separate review with only the requirements and the specification, and its findings are the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A running sum at II = 1 with the state in the register file. A register written at step *k* was readable only from step *k* + 2, so the state split into two interleaved sums, and one empty iteration lost one of them. A first-order IIR filter needed II of 5 or more.
     - high
     - A register written at step *k* is read from step *k* + 1 on (a bypass from the result into the PE's own operand select). A running sum runs at II = 1 and an IIR filter at II = 3.
     - loop_gaps
   * - V2
     - ``axil_rst_n`` falls just before a ``clk`` edge and clears ENABLE asynchronously inside the setup window of the ``clk`` flops that sample it, so a beat can be taken by a stream that has already stopped.
     - high
     - Only the synchronizers have an asynchronous reset. Every other flop resets synchronously, and every signal that crosses between the domains comes from a flop of its own domain.
     - crossings and timing at sign-off; reset_axil
   * - V3
     - A second load start while a load runs had "no effect" with an OKAY response, so the second load never ran and its beats were left on the stream.
     - medium
     - A load start while a load runs is refused and sets REFUSED.
     - load
   * - V4
     - The hardware clear of ENABLE at the end of a load, on the same edge as a host write of another load start, left ENABLE at 1 with nothing running.
     - medium
     - The clear is applied first, and the host write is judged against the cleared state.
     - axil, load
   * - V5
     - A loop start with a bad declared latency was both refused (``CTRL`` unchanged) and cleared later by the hardware, two readings of one event.
     - medium
     - The refusal is decided at the write from register values, and ``CTRL`` never takes the value.
     - loop_refuse
   * - V6
     - With a 5-bit AGE field, a write in context 35 at II = 40 needs an age of 35 or 75, so half of a long program could not write.
     - medium
     - AGE is 6 bits and the separate write enable is gone (an AGE below 4 writes nothing), so every context can write up to II = 60.
     - loop_bank
   * - V7
     - Matrix mode resumed at *n* = 0 after ``rst_n`` while the source still held the rest of a job, so every later job was misframed by the beats that were left over.
     - medium
     - ``rst_n`` aborts matrix mode like the other modes (ENABLE cleared, ABORTED set), and the host restarts the stream at a job boundary.
     - reset_clk
   * - V8
     - The fixed latency cannot hold for vectors that meet back-pressure, and the specification did not say so.
     - medium
     - The specification states that the fixed latency holds while ``m_axis_tready`` is held high, and which vectors a stall delays.
     - backpressure
   * - V9
     - A stop in the last pass of a matrix job had two rules: every accepted beat gives its output, and no output for unfinished passes.
     - medium
     - Every accepted beat of a last pass gives its output, and a job cut short gives no ``m_axis_tlast``.
     - backpressure
   * - V10
     - A loop stop ended once the outputs had left, before the writes of the last iterations at late ages, so the bank contents depended on back-pressure.
     - low
     - After a stop, steps go on until the last valid iteration reaches age 63.
     - loop_bank
   * - V11
     - The queue bound was given for matrix mode only, while a loop program at latency 24 queues 26 results.
     - low
     - The specification gives ``Lat + 2`` (26 at most) for loop mode.
     - loop_gaps

The review also named ambiguities that two engineers would read apart. Each is now settled in the interface document: a disabled bank write leaves the port free, a write is accepted at the later of its AW and W handshakes and a ``CTRL`` write without ``wstrb[0]`` does nothing, a start during ``rst_n`` is refused, resets are held for at least two cycles, start and stop times count from the accepting edge, prefetch requests act on bubbles, ``loop_run`` rules at the slice, a load with target 3 is refused, and the STATUS and ``irq`` timing. Scan chains of the ``axil_clk`` flops are settled with the chain plan when the chains are stitched.
