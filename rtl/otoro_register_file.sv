// Register file of a PE with two write-through read ports, one write port and a clear for the loop start.
module otoro_register_file
  import otoro_pkg::*;
#(
  parameter int DEPTH = RF_DEPTH
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               clear,
  input  logic               write_enable,
  input  logic [3:0]         write_register,
  input  logic [LANE_W-1:0]  write_data,
  input  logic [3:0]         read_register_a,
  output logic [LANE_W-1:0]  read_data_a,
  input  logic [3:0]         read_register_b,
  output logic [LANE_W-1:0]  read_data_b
);

  logic register_clock;
  logic [LANE_W-1:0] stored_data;
  logic [DEPTH-1:0][LANE_W-1:0] entry;

  // WRITE
  otoro_clock_gate gate (
    .clk       (clk),
    .enable    (write_enable || clear),
    .test_mode (test_mode),
    .gated_clk (register_clock)
  );

  assign stored_data = clear ? '0 : write_data;

  always_ff @(posedge register_clock) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (clear || (write_enable && write_register == 4'(index)))
        entry[index] <= stored_data;
    end
  end

  // READ
  // A read in the cycle of a write to the same register returns the data being
  // written, so the next step sees the new value. A register at or above DEPTH
  // is never stored and never bypassed.
  logic [LANE_W-1:0] stored_a;
  logic [LANE_W-1:0] stored_b;
  logic bypass_a;
  logic bypass_b;

  always_comb begin
    stored_a = '0;
    stored_b = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_register_a == 4'(index))
        stored_a = entry[index];
      if (read_register_b == 4'(index))
        stored_b = entry[index];
    end
  end

  assign bypass_a = write_enable && write_register == read_register_a && 5'(read_register_a) < 5'(DEPTH);
  assign bypass_b = write_enable && write_register == read_register_b && 5'(read_register_b) < 5'(DEPTH);
  assign read_data_a = bypass_a ? write_data : stored_a;
  assign read_data_b = bypass_b ? write_data : stored_b;

endmodule
