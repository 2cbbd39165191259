// ============================================================================
// sb_reset.sv
// Reset synchronizers and main reset stretch
// ============================================================================

module sb_reset
  import sb_pkg::*;
(
  input  logic clk_main,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic rst_main,
  output logic rst_main_next,
  output logic rst_ring
);

  localparam int COUNT_BITS = $clog2(SB_RESET_STRETCH + 1);

  logic                  rst_n_sync;
  logic                  ring_rst_n_sync;
  logic                  rst_sync;
  logic [COUNT_BITS-1:0] stretch_count_q;
  logic                  rst_main_d;
  logic                  rst_main_q;

  // Synchronizers
  sb_sync #(
    .WIDTH (1)
  ) u_sync_main (
    .clk (clk_main),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  sb_sync #(
    .WIDTH (1)
  ) u_sync_ring (
    .clk (clk_ring),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst_sync = ~rst_n_sync;
  assign rst_ring = ~ring_rst_n_sync;

  // Main reset stretch
  // Any pulse seen by the synchronizer holds rst_main for the full stretch,
  // so queue credits already on their way back drain before dispatch restarts.
  always_ff @(posedge clk_main) begin
    if (rst_sync) begin
      stretch_count_q <= COUNT_BITS'(SB_RESET_STRETCH);
    end else if (stretch_count_q != '0) begin
      stretch_count_q <= stretch_count_q - 1'b1;
    end
  end

  // The next value of rst_main goes out as well, so that link_ready can
  // fall at the edge at which rst_main rises and no beat is taken at an edge
  // at which the reset acts.
  assign rst_main_d = rst_sync | (stretch_count_q != '0);

  always_ff @(posedge clk_main) begin
    rst_main_q <= rst_main_d;
  end

  assign rst_main      = rst_main_q;
  assign rst_main_next = rst_main_d;

endmodule
