// ============================================================================
// head_read_view.sv
// Queue head as its address macro sees it
// ============================================================================

module head_read_view
  import sb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    quiet,
  input  logic                    mbist_mode,
  input  logic                    test_access,
  input  logic                    test_line_captured,

  input  logic                    write_valid,
  input  logic                    write_last,
  input  logic [SB_ADDR_BITS-1:0] write_address,

  input  logic                    entry_free,
  input  logic                    head_blocked,

  output logic                    issue,
  output logic                    second_beat,
  output logic                    match_load,
  output logic [SB_ADDR_BITS-1:0] compare_address,
  output logic [SB_ADDR_BITS-1:0] head_address,

  output logic                    memory_enable,
  output logic                    data_read_enable,
  output logic [5:0]              data_read_row,
  output logic                    data_write_enable,
  output logic [5:0]              data_write_row,
  output logic                    line_read_enable,
  output logic [4:0]              line_read_row,
  input  logic [SB_ADDR_BITS-1:0] line_read_address,
  output logic                    line_write_enable,
  output logic [4:0]              line_write_slot
);

  localparam int COUNT_BITS = $clog2(SB_QUEUE_LINES + 1);

  logic [COUNT_BITS-1:0] lines_queued_q;
  logic                  queue_full;
  logic                  write_taken;
  logic [4:0]            line_read_slot;

  // Dispatch occupancy
  // A first beat into a full queue is dropped here, because dispatch sends
  // none while the slice has no free row. Unbounded writes wrap the queue's
  // line count, which the design does not guard against.
  assign queue_full  = lines_queued_q == COUNT_BITS'(SB_QUEUE_LINES);
  assign write_taken = write_valid & ~(queue_full & ~write_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_queued_q <= '0;
    end else begin
      lines_queued_q <= lines_queued_q + COUNT_BITS'(write_taken & ~write_last) - COUNT_BITS'(issue);
    end
  end

  sp_head u_head (
    .write_valid (write_taken),
    .*
  );

  // Read row
  // The macro ignores its read row while its read enable is low.
  assign line_read_row = line_read_enable ? line_read_slot : '0;

endmodule
