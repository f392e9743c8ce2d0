// Operand bank: single-port memory with its address pointer, read register and port arbitration.
module otoro_bank_unit
  import otoro_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      loop_clear,

  // LOAD
  input  logic                      load_write,
  input  logic [BANK_AW-1:0]        load_address,
  input  logic [ROWS*LANE_W-1:0]    load_data,

  // LOOP ACCESS
  input  logic                      read_request,     // read of the step two ahead
  input  logic                      relative,
  input  logic [BANK_AW-1:0]        offset,
  input  logic                      increment,        // pointer step of the next step
  input  logic                      write_request,    // write of the next step
  input  logic [ROWS*LANE_W-1:0]    results,          // PE results of the current step

  // WEIGHT FETCH
  input  logic                      fetch_request,
  input  logic [BANK_AW-1:0]        fetch_address,

  output logic [ROWS*LANE_W-1:0]    memory_data,
  output logic [ROWS*LANE_W-1:0]    read_register
);

  // POINTER AND ADDRESS
  // The address of the step two ahead uses the pointer as left by the next
  // step, whose pointer step can wait for the iteration flag at the port. The
  // pointer and the pointer plus one are kept in registers of their own, so
  // that the late step only picks between two finished sums.
  logic [BANK_AW-1:0] pointer;
  logic [BANK_AW-1:0] pointer_next;
  logic [BANK_AW-1:0] address_held;
  logic [BANK_AW-1:0] address_stepped;
  logic [BANK_AW-1:0] address;

  logic [BANK_AW-1:0] unused_held_carry;
  logic [BANK_AW-1:0] unused_stepped_carry;

  // Two adder instances, so that synthesis does not share one adder behind the late select.
  otoro_prefix_adder #(.WIDTH(BANK_AW)) held_adder (
    .in_a      (pointer),
    .in_b      (offset),
    .carry_in  (1'b0),
    .sum       (address_held),
    .carry_out (unused_held_carry)
  );

  otoro_prefix_adder #(.WIDTH(BANK_AW)) stepped_adder (
    .in_a      (pointer_next),
    .in_b      (offset),
    .carry_in  (1'b0),
    .sum       (address_stepped),
    .carry_out (unused_stepped_carry)
  );

  assign address = !relative ? offset : increment ? address_stepped : address_held;

  always_ff @(posedge clk) begin
    if (rst || loop_clear) begin
      pointer <= '0;
      pointer_next <= BANK_AW'(1);
    end else if (increment) begin
      pointer <= pointer_next;
      pointer_next <= pointer_next + BANK_AW'(1);
    end
  end

  // A write uses the port in the cycle after its step, two cycles after its address is formed.
  logic [BANK_AW-1:0] write_address_next;
  logic [BANK_AW-1:0] write_address;

  always_ff @(posedge clk) begin
    write_address_next <= address;
    write_address <= write_address_next;
  end

  // PORT ARBITRATION
  // A write of step k and a read of step k + 2 meet here, and the write wins.
  // Loads, loop accesses and weight fetches never meet, one mode at a time.
  logic write_pending;
  logic read_issued;
  logic read_landing;
  logic memory_enable;
  logic memory_write_enable;
  logic [BANK_AW-1:0] memory_address;
  logic [ROWS*LANE_W-1:0] memory_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      read_issued <= 1'b0;
      read_landing <= 1'b0;
      memory_enable <= 1'b0;
      memory_write_enable <= 1'b0;
    end else begin
      write_pending <= write_request;
      read_issued <= read_request && !write_pending;
      read_landing <= read_issued;
      memory_enable <= load_write || write_pending || read_request || fetch_request;
      memory_write_enable <= load_write || write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_request)
      memory_address <= fetch_address;
    else if (load_write)
      memory_address <= load_address;
    else if (write_pending)
      memory_address <= write_address;
    else if (read_request)
      memory_address <= address;
  end

  always_ff @(posedge clk) begin
    if (load_write)
      memory_write_data <= load_data;
    else if (write_pending)
      memory_write_data <= results;
  end

  otoro_bank_ram memory (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write_enable),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_data)
  );

  // READ REGISTER
  // The register takes the memory output with no logic in front of it, and a
  // flag of its own makes it read 0 from the loop start to the first read.
  logic [ROWS*LANE_W-1:0] read_word;
  logic read_valid;

  always_ff @(posedge clk) begin
    if (read_landing)
      read_word <= memory_data;
  end

  always_ff @(posedge clk) begin
    if (rst || loop_clear)
      read_valid <= 1'b0;
    else if (read_landing)
      read_valid <= 1'b1;
  end

  assign read_register = read_valid ? read_word : '0;

endmodule
