Otoro-CGRA interface
====================

Otoro-CGRA is a 4x8 array of processing elements (PEs) with two ways of working. In matrix mode the array multiplies a stream of 4-element activation vectors by a stationary 4x8 weight tile and sends one 8-element result vector out per input vector, at 32 multiply-accumulates per cycle. In loop mode every PE runs one instruction of a modulo-scheduled program each cycle. Data enters on a 64-bit AXI4-Stream on the west edge and leaves on a 128-bit AXI4-Stream on the east edge. The host controls the array through AXI4-Lite registers. A third mode loads the operand banks and the context memories from the input stream.

This document gives what is seen at the ports and registers of the top (``otoro_cgra``) and of the hardened slice (``otoro_slice``). Every rule that a testbench needs is stated here, with the outcome wherever two requests meet on one register or resource.

Conventions
-----------

- A cycle is a period of ``clk``. An edge is a rising edge of ``clk``. A transfer (handshake) happens at the edge where both ``valid`` and ``ready`` are sampled high.
- Latency is counted in cycles from the edge of the input handshake to the edge of the output handshake.
- Lane *r* of a word is bits ``[16r+15:16r]``. Every 16-bit lane and 32-bit sum is two's complement.
- Arithmetic wraps at its width unless saturation is stated.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - array clock, 937.5 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, 468.75 MHz, ``clk`` divided by two outside the block, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - reset of the ``axil_clk`` domain, active low
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     -
     -
     - ``axil_clk``
     - AXI4-Lite write channels: ``awaddr[7:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``
   * - ``s_axil_ar*``, ``s_axil_r*``
     -
     -
     - ``axil_clk``
     - AXI4-Lite read channels: ``araddr[7:0]``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - interrupt, active high, level
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - input beat: four 16-bit lanes
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     -
     - 1
     - ``clk``
     - input handshake and framing
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - output beat: eight 16-bit lanes
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     -
     - 1
     - ``clk``
     - output handshake and framing
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     -
     - 20
     - ``clk``
     - scan chains, two in each slice and four in the top
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test enable of the clock gates, 0 in functional mode

The streams follow AXI4-Stream. ``s_axis_tready`` and ``m_axis_tvalid`` come straight from flip-flops. ``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. In functional mode ``scan_out`` is 0.

Clocks and resets
-----------------

``axil_clk`` is synchronous to ``clk``, so register values pass between the two domains without synchronizers. Every signal that passes between the domains comes from a flip-flop of its own domain, so that each crossing is a timed path. Each reset is asserted asynchronously into a two-flop synchronizer of its own domain, which releases on the second edge. Every other flip-flop takes the synchronized reset as a synchronous reset, and the other domain learns of a reset only through such a flip-flop. A reset must be held low for at least two cycles of its own clock. In the ``clk`` domain a further flip-flop takes the assertion, so the control and stream logic take the reset at the third ``clk`` edge after ``rst_n`` falls (edge *R* below), and the slices one edge later. The synchronizer can add one edge to *R*. The ``clk`` domain reset reaches every slice through a pipeline of equal depth, so all slices leave reset on the same edge, and the top's stream logic leaves reset with them.

No port accepts a transfer while the logic behind it is in reset:

- ``s_axis_tready`` and ``m_axis_tvalid`` are sampled 0 from the edge after *R* until the last slice has left reset. Beats taken up to edge *R* are lost with the rest of the traffic in flight, and outputs may still leave up to edge *R*. The framing error of a beat taken at edge *R* - 1 or *R* is lost with the beat.
- From the first ``axil_clk`` edge after ``axil_rst_n`` falls until its synchronizer releases, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid`` and ``irq`` are 0.

These outputs come from flip-flops with a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one, so they follow the reset at an edge of their clock rather than at once.

The effect of each reset alone is given under `Resets`_.

Registers
---------

Addresses are byte offsets on ``s_axil_awaddr`` and ``s_axil_araddr``. Bits ``[1:0]`` of an address are ignored. Writes honour ``wstrb`` byte by byte. Unlisted bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE, ``[2:1]`` MODE (0 matrix, 1 loop, 2 load, 3 reserved)
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - 0
     - ``[0]`` BUSY (read only), ``[1]`` REFUSED, ``[2]`` ABORTED, ``[3]`` TLAST_ERROR, ``[4]`` DONE
   * - 0x08
     - ``IRQ_EN``
     - RW
     - 0
     - ``[4:1]`` interrupt enables for the STATUS bits of the same positions
   * - 0x0C
     - ``MX_SHAPE``
     - RW
     - 0
     - ``[7:0]`` vectors per pass minus 1, ``[15:8]`` passes minus 1, ``[23:16]`` vectors per weight tile minus 1
   * - 0x10
     - ``MX_WEIGHT``
     - RW
     - 0
     - ``[7:0]`` bank address of the first weight word, ``[8]`` weight bank (0 bank A, 1 bank B)
   * - 0x14
     - ``OUT_SHIFT``
     - RW
     - 0
     - ``[4:0]`` right shift before rounding to 16 bits (matrix mode)
   * - 0x18
     - ``LOOP_CFG``
     - RW
     - 0
     - ``[5:0]`` initiation interval minus 1, ``[12:8]`` declared latency
   * - 0x1C
     - ``LANE_DELAY``
     - RW
     - 0
     - ``[3c+2:3c]`` output delay of lane *c* in loop mode, 0 to 7
   * - 0x20
     - ``LOAD_CFG``
     - RW
     - 0
     - ``[2:0]`` slice, ``[3]`` all slices, ``[5:4]`` target (0 bank A, 1 bank B, 2 context memory, 3 reserved), ``[15:8]`` first address, ``[23:16]`` words minus 1
   * - 0x24
     - ``ID``
     - RO
     - 0x4F540001
     - identification

Reads and writes to offsets 0x28 to 0xFC complete with SLVERR (``2'b10``), a read returning 0, and change nothing. Writes to ``ID`` and to the BUSY bit are ignored with OKAY.

STATUS bits 1 to 4 are sticky. Each is set by the event below and cleared by writing 1 to it. ``irq`` is high while any sticky bit and its enable in ``IRQ_EN`` are both 1. REFUSED, ABORTED and TLAST_ERROR are each set, and ``irq`` rises, within two ``axil_clk`` cycles of the event. DONE is set within the bound that each mode gives, and ``irq`` rises at the same ``axil_clk`` edge.

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - BUSY
     - the ``clk`` domain has an operation running or draining. BUSY reads 1 from the ``axil_clk`` edge after the one that accepts a start, until the run has drained: in matrix mode, every accepted beat has passed through the array (19 cycles after its handshake) and the last output has left on ``m_axis``; in loop mode, the last valid iteration has reached age 63 and the last output has left on ``m_axis``; in a load, the last word has been written. It can read 0 for one ``axil_clk`` cycle before DONE reads 1. BUSY is 0 while the ``clk`` domain is in reset.
   * - REFUSED
     - a write to ``CTRL`` was refused (see `Commands`_)
   * - ABORTED
     - ``rst_n`` reached the ``clk`` domain (edge *R*) while an operation was running or draining, or while ENABLE held a start that the ``clk`` domain had not yet taken
   * - TLAST_ERROR
     - in matrix mode, ``s_axis_tlast`` differed from the expected framing on an accepted beat
   * - DONE
     - a load wrote its last word, or a stopped matrix or loop run finished draining

Commands
--------

The host starts and stops operations by writing ``CTRL``. The ``clk`` domain takes a copy of every configuration register (``MX_SHAPE``, ``MX_WEIGHT``, ``OUT_SHIFT``, ``LOOP_CFG``, ``LANE_DELAY``, ``LOAD_CFG``) when an operation starts, and runs from that copy. A later write to a configuration register changes the register and the value read back, but not the running operation.

.. list-table::
   :header-rows: 1

   * - write to ``CTRL``
     - state
     - outcome
   * - ENABLE = 1
     - ENABLE = 0 and BUSY = 0
     - the operation of MODE starts, unless refused below
   * - ENABLE = 1, MODE = 3
     - any
     - refused
   * - ENABLE = 1, MODE = 1 (loop)
     - idle, declared latency in ``LOOP_CFG`` above 24, or below 4 plus the largest lane delay in ``LANE_DELAY``
     - refused
   * - ENABLE = 1, MODE = 2 (load)
     - idle, target 3 in ``LOAD_CFG``
     - refused
   * - ENABLE = 1
     - BUSY = 1 with ENABLE = 0 (draining), or the ``clk`` domain in reset, as the register block sees it from the edge after *R* (`Clocks and resets`_) until the ``clk`` domain has left reset
     - refused
   * - ENABLE = 1, MODE different from the running one
     - ENABLE = 1
     - refused
   * - ENABLE = 1, MODE = 2 (load)
     - ENABLE = 1 (a load is running)
     - refused
   * - ENABLE = 1, MODE = 0 or 1, same MODE
     - ENABLE = 1
     - no effect
   * - ENABLE = 0
     - any
     - the register takes the written value; a running operation stops (see each mode)

A refused write leaves ``CTRL`` unchanged and sets STATUS.REFUSED, and the response is OKAY. Every refusal is decided at the write from register values and the state of the ``clk`` domain. A write with ``wstrb[0]`` = 0 leaves ``CTRL`` unchanged and has no effect.

The hardware clears ENABLE at the end of a load and when ``rst_n`` aborts an operation. Where that clear and a host write to ``CTRL`` fall on the same ``axil_clk`` edge, the clear is applied first and the write is then judged against the cleared state by the table above.

After a start accepted at edge *w*, ``s_axis_tready`` is sampled high no later than edge *w* + 16. After a stop accepted at edge *w*, it is never sampled high after edge *w* + 4. A beat accepted between the write and the stop completes normally.

A write to ``CTRL`` accepted at edge *R* + 1 or later counts as written during the reset. One accepted earlier is judged by the other rows of the table, and a start so taken is aborted at edge *R* and sets ABORTED.

Matrix mode
-----------

Each input beat carries one activation vector ``A[0..3]``, lane *r* holding ``A[r]``. Each output beat carries one result vector ``Y[0..7]``, lane *c* holding ``Y[c]``. PE(*r*, *c*) holds weight ``W[r][c]``. The weights of slice *c* are lane *r* of a 64-bit word in that slice's weight bank (bank A or bank B, from ``MX_WEIGHT[8]``). A word address selects one weight tile across all eight slices.

A job is a sequence of ``N = P * L`` accepted beats, numbered *n* = 0 to *N* - 1, with ``L = MX_SHAPE[7:0] + 1`` vectors per pass, ``P = MX_SHAPE[15:8] + 1`` passes, and ``T = MX_SHAPE[23:16] + 1`` vectors per weight tile. Beat *n* belongs to pass ``p = n / L`` at position ``v = n mod L``, and is multiplied by the weight tile at word address ``(MX_WEIGHT[7:0] + n / T) mod 256`` (integer division). Jobs follow one another without a gap for as long as the mode is enabled, and every job starts again at *n* = 0 and the first weight word.

For each position *v*, column *c* forms

``S[v][c] = sum over passes p of sum over r of A_pn[r] * W_pn[r][c]``

where ``A_pn`` and ``W_pn`` are the activations and weights of beat ``n = p * L + v``. Products are 32 bits, and every sum wraps at 32 bits. Pass 0 writes ``S``, later passes add to it, and only beats of the last pass send a result. So a job of *N* beats gives *L* output beats, one for each beat of its last pass, in order. With ``P = 1`` every beat sends its result.

Each 32-bit sum is shifted, rounded and saturated to 16 bits with ``s = OUT_SHIFT[4:0]``:

``Y[c] = saturate16((S + (s > 0 ? 2^(s-1) : 0)) >>> s)``

computed without overflow (at least 34 bits), with ``>>>`` an arithmetic shift and ``saturate16`` clamping to -32768 to 32767.

Framing: ``m_axis_tlast`` is 1 on the output of beat *N* - 1 of a job and 0 on every other output. ``s_axis_tlast`` is expected to be 1 on beat *N* - 1 only. An accepted beat whose ``s_axis_tlast`` differs sets STATUS.TLAST_ERROR. The beat is still processed and the job counting is not changed.

Latency and flow control
^^^^^^^^^^^^^^^^^^^^^^^^

The array never stalls. A cycle without a beat passes a bubble through the array, which gives no output and does not change the latency of any other vector. The output of a last-pass beat accepted at edge *t* reaches the output FIFO so that it can leave at edge *t* + 19.

An output leaves at the first edge that is at or after both *t* + 19 and one edge after the previous output, at which ``m_axis_tready`` is high. So a result leaves late only if it finds the port stalled or older results still queued, and it then leaves in order at the first free edge. When ``m_axis_tready`` stays high and no older result is queued, every output leaves exactly 19 cycles after its beat. The fixed latency that downstream logic may count on therefore holds while ``m_axis_tready`` is held high. After a stall of *S* cycles the results of the beats accepted from 19 cycles before the stall to 2 cycles after it leave *S* cycles late, and later beats are on time again.

``s_axis_tready`` is governed by credits. Let *A(t)* be the number of last-pass beats accepted at edges before *t*, and *D(t)* the number of output handshakes at edges at or before *t* - 2 (a credit returns two cycles after its output leaves). At an edge *t* where the mode is running, ``s_axis_tready`` is 1 when the next beat is not in the last pass, or when ``A(t) - D(t) < 21``. The credit count 21 is exactly what the pipeline and the credit return hold at full rate, so the input runs at one beat per cycle while ``m_axis_tready`` is high, and pauses for as long as the output paused, leaving no standing queue. At most 21 results are ever queued.

Start, stop and bubbles
^^^^^^^^^^^^^^^^^^^^^^^

After a start, ``s_axis_tready`` rises within 16 cycles, once the first weight words have been fetched. A testbench must not depend on the exact cycle.

After ENABLE is written 0, ``s_axis_tready`` falls and stays 0. Every beat already accepted completes, and every accepted beat of a last pass gives its output. A job cut short gives no ``m_axis_tlast``. DONE is set within 6 cycles of the latest of three edges: the stop, the last output handshake, and the edge 19 cycles after the handshake of the last accepted beat. So a run whose last accepted beats belong to a pass other than the last sets DONE only after those beats have passed through the array, although they give no output.

Loop mode
---------

A loop program is a set of contexts 0 to ``II - 1`` in every slice's context memory, with ``II = LOOP_CFG[5:0] + 1``. Each context word holds four 64-bit PE instructions, row *r* in bits ``[64r+63:64r]``. The program runs in steps, one per cycle, numbered *k* = 0, 1, 2 and so on from its start. At step *k* every PE of every slice executes the instruction of context ``k mod II``.

Iterations and the input
^^^^^^^^^^^^^^^^^^^^^^^^

Iteration *j* starts at step ``j * II``. ``s_axis_tready`` is 1 only during the cycle of a starting step, and only when a credit is free (below). If a beat is accepted at the edge that ends step ``j * II``, iteration *j* is valid. Otherwise iteration *j* is empty. The array never holds: an empty iteration runs like any other, but none of its predicated writes happen and it gives no output. Loop-carried values must therefore be kept in the register file or a bank, never on a link, because an empty iteration leaves those intact.

An instruction executed at step *k* with age *d* is enabled when *d* is at least 4 and step ``k - d`` started a valid iteration. Steps before 0 started nothing. Ages below 4 never enable a write, because the input handshake that makes an iteration valid takes that long to reach every slice, so an AGE of 0 is the way to write nothing. Ages run to 63. An instruction of context *x* belongs to an iteration that started ``x + s * II`` steps earlier for some whole *s*, so every context can write when II is at most 60.

The west operand of PE(*r*, 0) is lane *r* of the most recent accepted beat, taken by instructions from age 2 of that beat's iteration on. It reads 0 before the first beat.

Instruction
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - OP
     - ALU operation (table below)
   * - ``[6:4]``
     - SRCA
     - source of operand a (table below)
   * - ``[9:7]``
     - SRCB
     - source of operand b
   * - ``[13:10]``
     - RA
     - register read by SRCA = RF
   * - ``[17:14]``
     - RB
     - register read by SRCB = RF
   * - ``[19:18]``
     - RSEL
     - result: 0 ALU, 1 product bits ``[15:0]``, 2 product bits ``[30:15]``, 3 product bits ``[31:16]``
   * - ``[23:20]``
     - WD
     - register written
   * - ``[29:24]``
     - AGE
     - age that enables the register write (below 4: no write)
   * - ``[45:30]``
     - IMM
     - immediate operand
   * - ``[63:46]``
     - BANK
     - bank control: bank A in the row 0 instruction, bank B in the row 1 instruction, 0 in rows 2 and 3

.. list-table::
   :header-rows: 1

   * - SRCA, SRCB
     - operand
   * - 0 (N)
     - result of the PE above at step *k* - 1; 0 in row 0
   * - 1 (S)
     - result of the PE below at step *k* - 1; 0 in row 3
   * - 2 (E)
     - result of the PE to the east at step *k* - 1; 0 in column 7
   * - 3 (W)
     - result of the PE to the west at step *k* - 1; the input lane in column 0
   * - 4 (RF)
     - register RA or RB of the PE's own register file
   * - 5 (BA)
     - lane *r* of bank A's read register
   * - 6 (BB)
     - lane *r* of bank B's read register
   * - 7 (IMM)
     - IMM

.. list-table::
   :header-rows: 1

   * - OP
     - result
   * - 0 PASSA
     - a
   * - 1 ADD
     - a + b
   * - 2 SUB
     - a - b
   * - 3 AND
     - a & b
   * - 4 OR
     - a | b
   * - 5 XOR
     - a ^ b
   * - 6 SHL
     - a << b[3:0]
   * - 7 SHRA
     - a >>> b[3:0], arithmetic
   * - 8 SHRL
     - a >> b[3:0], logical
   * - 9 MIN
     - signed minimum
   * - 10 MAX
     - signed maximum
   * - 11 ADDS
     - a + b, saturated to -32768 to 32767
   * - 12 SUBS
     - a - b, saturated
   * - 13 ABS
     - absolute value of a, with -32768 giving 32767
   * - 14 SLT
     - 1 if a < b (signed), else 0
   * - 15 PASSB
     - b

Every PE computes a result at every step, whether or not its iteration is valid. With RSEL = 0 the result is the ALU output. With RSEL of 1 to 3 it is the given bits of the signed 32-bit product ``a * b`` of the same PE's operands at step *k* - 1, whatever that step's OP was. The result of step *k* is what the four neighbours read at step *k* + 1.

Register file
^^^^^^^^^^^^^

Each PE has a register file of 6 registers of 16 bits. A read of register 6 to 15 returns 0, and a write to it is dropped. When AGE enables the instruction, the result of step *k* is written to register WD. Reads from step *k* + 1 on return the new value, so a value can be carried to the next step through the register file as well as through a link.

Banks
^^^^^

Each slice has two operand banks of 256 words of 64 bits. Lane *r* of a word belongs to PE row *r*. Each bank has one port, an address pointer and a read register. The BANK field of an instruction controls one bank:

.. list-table::
   :header-rows: 1

   * - bits of BANK
     - field
     - meaning
   * - ``[1:0]``
     - MODE
     - 0 none, 1 read, 2 write, 3 none
   * - ``[2]``
     - REL
     - address is pointer + OFFSET (mod 256), else OFFSET
   * - ``[3]``
     - INC
     - after the access, the pointer steps by one (mod 256)
   * - ``[11:4]``
     - OFFSET
     - address offset
   * - ``[17:12]``
     - AGE
     - age that enables the write and the pointer step

- A read at step *k* loads the bank's read register with the word at the address, and operands from step *k* + 2 on see it. Reads are not predicated.
- A write at step *k* writes the results of the slice's four PEs at step *k* as one word, row *r* in lane *r*, when AGE enables it. The bank has no write mask, so the whole word is written.
- A read's port cycle is the cycle before its step, and a write's is the cycle after. A read at step *k* + 2 of a bank written at step *k* therefore meets the write on the port. The write takes the port and the read is not performed, so the read register keeps its value. A write that AGE does not enable does not use the port, and the read is then performed. A read at step *k* + 1 returns the word before the write, and a read from step *k* + 3 on returns the new word.
- The pointer steps when INC is 1 and AGE enables the instruction, whatever MODE is and whether or not a read was performed. The address of an access at step *k* uses the pointer as left by steps up to *k* - 1.

Output
^^^^^^

The declared latency ``Lat = LOOP_CFG[12:8]`` must lie between 4 plus the largest lane delay and 24. Lane *c* of the output beat of valid iteration *j* is the result of PE(3, *c*) at step ``j * II + Lat - 4 - LANE_DELAY[c]``. ``m_axis_tlast`` is the ``s_axis_tlast`` of the iteration's beat. The output can leave ``Lat`` cycles after the iteration's input handshake, and leaves by the same rule as in matrix mode. An empty iteration gives no output.

Credits work as in matrix mode with ``Lat + 2`` in place of 21, counting every accepted beat, so at most ``Lat + 2`` results (26 at most) are ever queued.

Start and stop
^^^^^^^^^^^^^^

At a start, every register file entry, every result of step -1, every product of step -1, both read registers, both pointers and the input lanes are 0. Step 0 follows the start within 16 cycles.

After ENABLE is written 0, no further beat is accepted. Steps go on, with empty iterations, until the last valid iteration has reached age 63, so every write of every valid iteration is done. Then the steps stop, and DONE is set when the last output has left, within 8 cycles of the later of the last output handshake and the edge that ends step ``j * II + 63`` of the last valid iteration *j*. With no valid iteration, DONE is set within 6 cycles of the stop.

Load mode
---------

A load writes ``LOAD_CFG[23:16] + 1`` words from the input stream into one memory: bank A, bank B or the context memory of the slice ``LOAD_CFG[2:0]``, or of every slice when ``LOAD_CFG[3]`` is 1. A bank word takes one beat. A context word takes four beats, the first holding the row 0 instruction. Word *i* is written at address ``LOAD_CFG[15:8] + i``, modulo 256 for a bank and modulo 64 for a context memory. ``s_axis_tready`` is 1 in every cycle of the load until its last beat has been accepted. ``s_axis_tlast`` is ignored and ``m_axis`` stays idle.

When the last beat has been accepted the hardware clears ENABLE. BUSY falls and DONE is set once the last word is written, within 12 cycles of the handshake of the last beat. A start of any mode is refused until then. After ENABLE is written 0 during a load, no further beat is accepted, and the words already complete stay written. A load stopped before its last beat is accepted never writes its last word and sets no DONE. A last beat accepted between the write and the stop completes the load.

A load is refused while a matrix or loop run is enabled or draining (see `Commands`_), so a load never meets a running program on a bank or a context memory.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The array, slices, streams and output FIFO are reset and every vector in flight is lost. A running operation of any mode is aborted: the hardware clears ENABLE and sets STATUS.ABORTED. Loop steps up to edge *R* still execute, with their bank writes. AXI4-Lite keeps working, and the registers keep their values, including writes made during the reset. A start written during the reset is refused (see `Commands`_). Counting the first ``clk`` edge after ``rst_n`` rises as edge 1, a start accepted up to edge 6 is refused and one accepted from edge 7 on is taken. The synchronizer can add one edge to both. The first start after the reset takes fresh copies of the configuration registers, and a matrix job starts at *n* = 0, so the host restarts the stream at a job boundary.
   * - ``axil_rst_n`` alone
     - The AXI4-Lite handshake outputs and ``irq`` are 0 during the reset, and every register returns to its reset value. ENABLE = 0 is seen by the ``clk`` domain as a stop: beats already accepted complete normally, loop iterations already valid give their outputs, and no new beat is accepted until ENABLE is written again. A load in progress stops with the words already complete written.
   * - both
     - everything returns to its reset value

No reset clears the memories. The operand banks, the accumulator bank and the context memories hold no defined value at power-up, and a word keeps whatever was last written to it through every reset. A matrix job that reads a weight word, or a loop run that executes a context or uses a bank read, that no load or loop write has defined gives undefined outputs; the host loads every word that a job uses. The reference model refuses such a read, so no test case depends on one.

Order of requests
-----------------

- An AXI4-Lite read and write that are accepted at the same ``axil_clk`` edge to the same register: the read returns the value before the write. A write is accepted at the edge of the later of its AW and W handshakes.
- A W1C write to STATUS at the same edge as an event that sets the same bit: the bit stays set. A read of STATUS at the edge at which an event sets a bit returns the value before the event. An event during the ``axil_clk`` domain's reset is lost. ``irq`` falls within two ``axil_clk`` cycles of the write that clears its last enabled bit, and follows a write to ``IRQ_EN`` within two ``axil_clk`` cycles.
- A hardware clear of ENABLE at the same edge as a host write to ``CTRL``: the clear first, then the write is judged against the cleared state.
- A start while an operation runs or drains: refused (see `Commands`_).
- A load into a bank or context memory that a running program uses: cannot happen, because a load is refused while a run is enabled or draining.
- Accumulator updates: passes may be as short as one vector, so the accumulator read of one pass can meet the write of the previous pass to the same word at any distance from 1 to its pipeline depth. Every sum equals the mathematical sum of its passes.
- Weight tiles may be as short as one vector, and a new tile may start at every beat.
- Loop bank access: a write at step *k* and a read at step *k* + 2 of one bank meet on its port. The write wins.
- The outputs of a loop program or matrix job leave in the order of their input beats.

Throughput
----------

Matrix mode takes one beat per cycle while ``s_axis_tvalid`` and ``m_axis_tready`` stay high, 32 multiply-accumulates per cycle. A loop program takes one beat every ``II`` cycles under the same conditions.

Slice ports
-----------

The slice is a hardened partition with its own ports. All its ports are on ``clk``. They are internal to the top, but they are the boundary at which the slice is signed off and abstracted.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - clock
   * - ``rst``
     - in
     - 1
     - north
     - synchronous reset, active high, equal depth to every slice
   * - ``cfg_loop``, ``cfg_ii_m1[5:0]``, ``cfg_weight_bank``
     - in
     -
     - north
     - static configuration of the running operation, settled at least one cycle before ``loop_start`` and before the first request or vector of a matrix job
   * - ``loop_start``, ``loop_run``, ``iter_valid``
     - in
     - 1
     - north
     - loop sequencing: step 0 executes ``SLICE_FETCH`` (5) cycles after the cycle in which ``loop_start`` is high, steps go on while ``loop_run`` is high (with the same offset), and ``iter_valid`` is high ``ITER_VALID_DELAY`` (3) cycles after the execute cycle of a step that started a valid iteration. In matrix mode ``loop_start`` empties the weight prefetch queue.
   * - ``load_en``, ``load_target[1:0]``, ``load_addr[7:0]``, ``load_quarter[1:0]``, ``load_data[63:0]``
     - in
     -
     - north
     - load bus; the four quarters of a context word come in order, 0 to 3, and the word is written with the fourth
   * - ``west_act_in[63:0]``, ``west_valid_in[3:0]``, ``west_tag_in[47:0]``
     - in
     -
     - west
     - one link per row: activation and its valid bit and tag (matrix), or the west neighbour's result (loop)
   * - ``west_result_out[63:0]``
     - out
     -
     - west
     - PE results of this slice, read by the west neighbour as its E operand
   * - ``east_act_out[63:0]``, ``east_valid_out[3:0]``, ``east_tag_out[47:0]``
     - out
     -
     - east
     - the same links leaving east: the activation register (matrix) or the PE result (loop)
   * - ``east_result_in[63:0]``
     - in
     -
     - east
     - results of the east neighbour
   * - ``result_valid``, ``result_last``, ``result_data[31:0]``
     - out
     -
     - south
     - accumulated sum of a last-pass vector (matrix), or the row 3 result of the previous cycle (loop)
   * - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``, ``test_mode``
     -
     -
     - south
     - scan

In matrix mode each link carries a tag with the vector. Bit 0 marks the first vector of a weight tile in every row. In row 0, bit 1 requests a read of the weight word at the address in bits ``[9:2]``, which the slice keeps in a prefetch queue of ``PREFETCH_DEPTH`` (4) words. At most four words may have been requested and not yet taken by the first vector of their tile. In row 3, bit 1 marks the last vector of a job, bits ``[9:2]`` give the position *v* in its pass, bit 10 selects add rather than write, and bit 11 marks the last pass. A request must reach a slice at least three cycles before the first vector of its tile.

A word that no tile takes stays in the queue, for example after a job cut short. The top therefore raises ``loop_start`` (or ``rst``) for one cycle at every start of matrix mode, before the first request. That cycle empties the queue and drops the reads still in flight, but keeps a request that arrives in the same cycle.

Timing at the slice ports, with cycle *x* the cycle in which a value stands at the port:

- Matrix mode: ``west_*_in`` of row *r* in cycle *x* is taken into the activation register of the row's PE at the end of cycle *x*.
- Loop mode: ``west_act_in`` and ``east_result_in`` in cycle *x* are the W and E operands of the step executed in cycle *x* + 1. ``east_act_out`` and ``west_result_out`` carry the result of the step executed in cycle *x*, in cycle *x*. ``result_data[15:0]`` in cycle *x* + 1 holds the row 3 result of the step executed in cycle *x*, and ``result_valid`` is 0.
- ``loop_run`` is high from the cycle of ``loop_start`` for as long as steps go on, and once low it stays low until the next ``loop_start``.
- A prefetch request in row 0's tag acts whether or not the link's valid bit is set, so the first tiles of a job can be requested before any beat arrives.
- The load bus writes its word within ``LOAD_WRITE_DEPTH`` (4) cycles of the beat that completes it. The link from PE(*r*, *c* - 1) to PE(*r*, *c*) has one register, the activation register of PE(*r*, *c*), so a vector that PE(0, *c*) takes at edge *e* reaches ``result_*`` of slice *c* at edge *e* + 8.
