// AXI4-Stream source of the testbench: sends beats from the case table with selectable gaps.
module tb_axis_source
  import otoro_tb_pkg::*;
(
  input  logic         clk,
  input  logic [63:0]  cycle,
  output logic [63:0]  tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output int           index      // table entry on the port, or the next one
);

  // CONTROL, written only by the tasks below
  int limit;            // entries below limit may be sent
  int gap_mode;
  bit withdraw;

  // STATE
  int gap_left;
  logic [31:0] lfsr;
  logic [63:0] noise;
  longint last_cycle;
  int accepted;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    index = 0;
    limit = 0;
    gap_mode = GAP_NONE;
    withdraw = 0;
    gap_left = 0;
    lfsr = 32'h1;
    noise = 64'h9E37_79B9_7F4A_7C15;
    last_cycle = 0;
    accepted = 0;
  end

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int next_gap(logic [31:0] value, int next_index);
    case (gap_mode)
      GAP_TABLE: return int'(beats[next_index][BEAT_GAP +: 8]);
      GAP_SHORT: return value[1] ? 0 : int'(value[3:2]) + 1;
      GAP_LONG: return value[2:1] == 0 ? int'(value[7:4]) + 1 : 0;
      GAP_BURST: return value[4:0] == 0 ? 12 : 0;
      default: return 0;
    endcase
  endfunction

  // tdata and tlast carry noise while tvalid is low, which the DUT must ignore
  always @(posedge clk) begin
    bit taken;
    taken = tvalid && tready;
    noise ^= noise << 13;
    noise ^= noise >> 7;
    noise ^= noise << 17;
    if (taken) begin
      last_cycle = longint'(cycle);
      accepted++;
      index <= index + 1;
      lfsr = step(lfsr);
      gap_left = next_gap(lfsr, index + 1);
    end
    if (withdraw) begin
      tvalid <= 1'b0;
      tdata <= noise;
      tlast <= noise[0];
    end else if (tvalid && !taken) begin
      tvalid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      tvalid <= 1'b0;
      tdata <= noise;
      tlast <= noise[0];
    end else if ((taken ? index + 1 : index) < limit) begin
      tdata <= beats[taken ? index + 1 : index][63:0];
      tlast <= beats[taken ? index + 1 : index][BEAT_LAST];
      tvalid <= 1'b1;
    end else begin
      tvalid <= 1'b0;
      tdata <= noise;
      tlast <= noise[0];
    end
  end

  // TASKS
  // Call these away from the rising edge of clk, so that the next edge sees them.

  task automatic start(int first, int count, int mode, logic [31:0] new_seed);
    withdraw = 0;
    index = first;
    limit = first + count;
    gap_mode = mode;
    lfsr = new_seed == 0 ? 32'h1 : new_seed;
    gap_left = 0;
    accepted = 0;
  endtask

  task automatic set_limit(int new_limit);
    limit = new_limit;
  endtask

  task automatic stop_offer();
    withdraw = 1;
    limit = index;
  endtask

  // Drops the offer at once, as at a reset, and carries on from entry first.
  task automatic restart(int first, int count);
    tvalid = 1'b0;
    index = first;
    limit = first + count;
    gap_left = 0;
    accepted = 0;
    withdraw = 0;
  endtask

  function automatic bit idle();
    return !tvalid && index >= limit;
  endfunction

endmodule
