// ============================================================================
// sp_bist_engine.sv
// Partition memory test engine
// ============================================================================

module sp_bist_engine
  import sb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   command_valid,
  input  logic                                   command_write,
  input  logic [5:0]                             command_row,
  input  logic                                   command_value,
  input  logic                                   command_last,

  output logic                                   test_access,
  output logic                                   test_data_read,
  output logic                                   test_data_write,
  output logic                                   test_line_read,
  output logic                                   test_line_write,
  output logic                                   test_line_captured,
  output logic                                   test_data_landed,
  output logic                                   test_data_captured,
  output logic [5:0]                             test_row,
  output logic                                   test_value,

  input  logic [SB_PART_SLICES*SB_DATA_BITS-1:0] capture_data,
  input  logic [SB_PART_SLICES*SB_ADDR_BITS-1:0] capture_address,

  output logic                                   bist_done,
  output logic                                   bist_fail
);

  logic                      access_valid_q;
  logic                      access_write_q;
  logic [5:0]                access_row_q;
  logic                      access_value_q;
  logic                      access_last_q;

  logic                      read_data_q;
  logic                      read_line_q;
  logic                      read_value_q;
  logic                      read_last_q;

  logic                      compare_data_q;
  logic                      compare_line_q;
  logic                      compare_value_q;
  logic                      compare_last_q;

  logic [SB_PART_SLICES-1:0] mismatch_q;
  logic                      finish_q;
  logic                      done_q;
  logic                      fail_q;

  logic [SB_PART_SLICES-1:0] mismatch;

  // Command register
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write_q <= command_write;
    access_row_q   <= command_row;
    access_value_q <= command_value;
    access_last_q  <= command_last;
  end

  // Macro access
  // The address queue has rows 0 to 31 only, so it takes no command whose
  // row bit 5 is set.
  assign test_access     = access_valid_q;
  assign test_data_read  = access_valid_q & ~access_write_q;
  assign test_data_write = access_valid_q & access_write_q;
  assign test_line_read  = test_data_read & ~access_row_q[5];
  assign test_line_write = test_data_write & ~access_row_q[5];
  assign test_row        = access_row_q;
  assign test_value      = access_value_q;

  // Read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_q <= 1'b0;
      read_line_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_data_q <= test_data_read;
      read_line_q <= test_line_read;
      read_last_q <= access_valid_q & access_last_q;
    end
  end

  always_ff @(posedge clk) begin
    read_value_q <= access_value_q;
  end

  assign test_line_captured = read_line_q;
  assign test_data_landed   = read_data_q;

  // Capture edge
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_data_q <= 1'b0;
      compare_line_q <= 1'b0;
      compare_last_q <= 1'b0;
    end else begin
      compare_data_q <= read_data_q;
      compare_line_q <= read_line_q;
      compare_last_q <= read_last_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_value_q <= read_value_q;
  end

  assign test_data_captured = compare_data_q;

  // Compare
  always_comb begin
    for (int k = 0; k < SB_PART_SLICES; k++) begin
      mismatch[k] = (compare_data_q & |(capture_data[k*SB_DATA_BITS +: SB_DATA_BITS] ^ {SB_DATA_BITS{compare_value_q}}))
                  | (compare_line_q & |(capture_address[k*SB_ADDR_BITS +: SB_ADDR_BITS] ^ {SB_ADDR_BITS{compare_value_q}}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_q <= '0;
      finish_q   <= 1'b0;
    end else begin
      mismatch_q <= mismatch;
      finish_q   <= compare_last_q;
    end
  end

  // Result
  // Done drops with the first command of a new march, so a repeated start
  // waits for its own last compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= (done_q & ~command_valid) | finish_q;
      fail_q <= fail_q | (|mismatch_q);
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
