// ============================================================================
// sp_output.sv
// Capture and slice output registers
// ============================================================================

module sp_output
  import sb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    issue,
  input  logic [SB_TAG_BITS-1:0]  issue_tag,
  input  logic [SB_ADDR_BITS-1:0] head_address,
  input  logic                    data_read_enable,
  input  logic                    second_beat,
  input  logic [SB_DATA_BITS-1:0] read_data,
  input  logic                    throttle,
  input  logic [SB_WAY_BITS-1:0]  way_mask,

  input  logic                    test_read,
  input  logic                    test_captured,

  output logic                    issued_valid,
  output logic [SB_TAG_BITS-1:0]  issued_tag,
  output logic [SB_ADDR_BITS-1:0] issued_address,
  output logic [SB_DATA_BITS-1:0] capture_data,
  output logic                    queue_credit,
  output logic                    slice_valid,
  output logic                    slice_last,
  output logic                    slice_alloc,
  output logic [SB_TAG_BITS-1:0]  slice_tag,
  output logic [SB_WAY_BITS-1:0]  slice_way_mask,
  output logic [SB_ADDR_BITS-1:0] slice_addr,
  output logic [SB_DATA_BITS-1:0] slice_data
);

  logic [SB_TAG_BITS-1:0]  line_tag_q;
  logic [SB_ADDR_BITS-1:0] line_address_q;
  logic                    read_valid_q;
  logic                    read_last_q;
  logic                    capture_valid_q;
  logic                    capture_last_q;
  logic [SB_DATA_BITS-1:0] capture_data_q;
  logic                    slice_valid_q;
  logic                    slice_last_q;
  logic                    slice_alloc_q;
  logic [SB_TAG_BITS-1:0]  slice_tag_q;
  logic [SB_WAY_BITS-1:0]  slice_way_mask_q;
  logic [SB_ADDR_BITS-1:0] slice_address_q;
  logic [SB_DATA_BITS-1:0] slice_data_q;
  logic                    first_beat;
  logic                    line_open;

  // Issued line
  always_ff @(posedge clk) begin
    if (issue) begin
      line_tag_q     <= issue_tag;
      line_address_q <= head_address;
    end
  end

  // Read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= data_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_last_q <= second_beat;
  end

  // Capture
  // The macro output changes only after an edge that reads it: a line's
  // read, which read_valid_q follows, or the engine's test read, which the
  // engine's own read register (test_read) follows. The capture register
  // loads at the edge after either, and holds in between, as the macro
  // output does; behind a clock gate of that enable it is clocked only then
  // (Specification, clock gating). It also serves the engine's compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_last_q <= read_last_q;
  end

  always_ff @(posedge clk) begin
    if (read_valid_q | test_read) begin
      capture_data_q <= read_data;
    end
  end

  // Slice port
  // Throttle, way mask, tag and address are taken with the first beat and
  // held for the second, so one line never carries two settings.
  assign first_beat = capture_valid_q & ~capture_last_q;

  // A line whose first beat is on the pins sends its second beat in the next
  // cycle, even if rst arrives between them, because the slice can be out of
  // reset by then. The capture register holds that beat.
  assign line_open = slice_valid_q & ~slice_last_q;

  always_ff @(posedge clk) begin
    if (rst & ~line_open) begin
      slice_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    slice_last_q <= capture_last_q;
  end

  // The slice data register loads at the edge after each capture, which is
  // the only edge at which its input can have changed.
  always_ff @(posedge clk) begin
    if (capture_valid_q | test_captured) begin
      slice_data_q <= capture_data_q;
    end
  end

  // Line fields
  // Alloc, way mask and tag are reset so that no control output of the
  // slice port is unknown after reset, before the first line.
  always_ff @(posedge clk) begin
    if (rst & ~line_open) begin
      slice_alloc_q    <= 1'b0;
      slice_way_mask_q <= '0;
      slice_tag_q      <= '0;
    end else if (first_beat) begin
      slice_alloc_q    <= ~throttle;
      slice_way_mask_q <= way_mask;
      slice_tag_q      <= line_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      slice_address_q <= line_address_q;
    end
  end

  assign issued_valid   = second_beat;
  assign issued_tag     = line_tag_q;
  assign issued_address = line_address_q;
  assign capture_data   = capture_data_q;
  assign queue_credit   = read_valid_q;
  assign slice_valid    = slice_valid_q;
  assign slice_last     = slice_last_q;
  assign slice_alloc    = slice_alloc_q;
  assign slice_tag      = slice_tag_q;
  assign slice_way_mask = slice_way_mask_q;
  assign slice_addr     = slice_address_q;
  assign slice_data     = slice_data_q;

endmodule
