// Matrix-mode accumulator: read, add and write back of 32-bit sums with forwarding, and the result register.
module otoro_accumulator
  import otoro_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_loop,
  input  logic               row_valid,
  input  logic [TAG_W-1:0]   row_tag,
  input  logic [PSUM_W-1:0]  psum,
  input  logic [LANE_W-1:0]  loop_result,
  output logic               result_valid,
  output logic               result_last,
  output logic [PSUM_W-1:0]  result_data
);

  localparam int POSITION_W = ACC_AW + 1;

  // TAG ALIGNMENT
  // The row 3 tag is two cycles ahead of the partial sum of its vector.
  logic align_valid;
  logic [TAG_W-1:0] align_tag;

  always_ff @(posedge clk) begin
    if (rst)
      align_valid <= 1'b0;
    else
      align_valid <= row_valid && !cfg_loop;
  end

  always_ff @(posedge clk) begin
    align_tag <= row_tag;
  end

  logic unused_tag;
  assign unused_tag = align_tag[T_TILE];

  // READ
  logic read_enable;
  logic [ACC_AW-1:0] read_address;
  logic read_valid;
  logic read_last;
  logic read_add;
  logic read_emit;
  logic [POSITION_W-1:0] read_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_enable <= align_valid && align_tag[T_ADD];
      read_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= align_tag[T_VEC+1 +: ACC_AW];
    read_last <= align_tag[T_LAST];
    read_add <= align_tag[T_ADD];
    read_emit <= align_tag[T_EMIT];
    read_position <= align_tag[T_VEC +: POSITION_W];
  end

  // MEMORY CYCLE
  logic [2*PSUM_W-1:0] memory_data;
  logic access_valid;
  logic access_last;
  logic access_add;
  logic access_emit;
  logic [POSITION_W-1:0] access_position;
  logic [PSUM_W-1:0] access_psum;

  always_ff @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else
      access_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    access_last <= read_last;
    access_add <= read_add;
    access_emit <= read_emit;
    access_position <= read_position;
    access_psum <= psum;
  end

  // FORWARDING
  // A read misses the writes of the three vectors before it, so it takes the
  // newest of their sums for the same position instead.
  logic add_valid;
  logic add_last;
  logic add_emit;
  logic [POSITION_W-1:0] add_position;
  logic [PSUM_W-1:0] add_psum;
  logic [PSUM_W-1:0] stored_sum;
  logic take_stored;
  logic take_recent_1;
  logic take_recent_2;
  logic take_recent_3;
  logic match_1;
  logic match_2;
  logic match_3;

  logic write_enable;
  logic [POSITION_W-1:0] write_position;
  logic write_mask_low;
  logic write_mask_high;
  logic retired_write;
  logic [POSITION_W-1:0] retired_position;
  logic [PSUM_W-1:0] sum;
  logic [PSUM_W-1:0] sum_delay_1;
  logic [PSUM_W-1:0] sum_delay_2;

  assign match_1 = add_valid && !add_emit && add_position == access_position;
  assign match_2 = write_enable && write_position == access_position;
  assign match_3 = retired_write && retired_position == access_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      take_stored <= 1'b0;
      take_recent_1 <= 1'b0;
      take_recent_2 <= 1'b0;
      take_recent_3 <= 1'b0;
    end else begin
      add_valid <= access_valid;
      take_recent_1 <= access_add && match_1;
      take_recent_2 <= access_add && !match_1 && match_2;
      take_recent_3 <= access_add && !match_1 && !match_2 && match_3;
      take_stored <= access_add && !match_1 && !match_2 && !match_3;
    end
  end

  always_ff @(posedge clk) begin
    add_last <= access_last;
    add_emit <= access_emit;
    add_position <= access_position;
    add_psum <= access_psum;
    stored_sum <= access_position[0] ? memory_data[2*PSUM_W-1:PSUM_W] : memory_data[PSUM_W-1:0];
  end

  // ADD
  logic [PSUM_W-1:0] addend;
  logic [PSUM_W-1:0] total;

  assign addend = ({PSUM_W{take_recent_1}} & sum)
                | ({PSUM_W{take_recent_2}} & sum_delay_1)
                | ({PSUM_W{take_recent_3}} & sum_delay_2)
                | ({PSUM_W{take_stored}} & stored_sum);

  logic [PSUM_W-1:0] unused_carry;

  otoro_prefix_adder #(.WIDTH(PSUM_W)) adder (
    .in_a      (addend),
    .in_b      (add_psum),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_carry)
  );

  // SUM AND RESULT REGISTERS
  // In loop mode the same register carries the row 3 result out. In matrix
  // mode it holds through bubbles, whose sums are never forwarded.
  always_ff @(posedge clk) begin
    if (cfg_loop)
      sum <= PSUM_W'(loop_result);
    else if (add_valid)
      sum <= total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      write_enable <= 1'b0;
      write_mask_low <= 1'b0;
      write_mask_high <= 1'b0;
    end else begin
      result_valid <= add_valid && add_emit;
      result_last <= add_valid && add_emit && add_last;
      write_enable <= add_valid && !add_emit;
      write_mask_low <= add_valid && !add_emit && !add_position[0];
      write_mask_high <= add_valid && !add_emit && add_position[0];
    end
  end

  always_ff @(posedge clk) begin
    write_position <= add_position;
  end

  assign result_data = sum;

  // WRITE BACK
  always_ff @(posedge clk) begin
    if (rst)
      retired_write <= 1'b0;
    else
      retired_write <= write_enable;
  end

  always_ff @(posedge clk) begin
    retired_position <= write_position;
    sum_delay_1 <= sum;
    sum_delay_2 <= sum_delay_1;
  end

  otoro_acc_ram memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (memory_data),
    .write_enable  (write_enable),
    .write_address (write_position[POSITION_W-1:1]),
    .write_mask    ({{PSUM_W{write_mask_high}}, {PSUM_W{write_mask_low}}}),
    .write_data    ({sum, sum})
  );

endmodule
