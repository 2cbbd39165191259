// ============================================================================
// sb_ring_station.sv
// Configuration ring station and handshake to clk
// ============================================================================

module sb_ring_station
  import sb_pkg::*;
(
  // Ring side
  input  logic                    clk_ring,
  input  logic                    rst_ring,
  input  logic                    ring_in_valid,
  input  logic [SB_RING_BITS-1:0] ring_in_data,
  output logic                    ring_in_ready,
  output logic                    ring_out_valid,
  output logic [SB_RING_BITS-1:0] ring_out_data,
  input  logic                    ring_out_ready,

  // Main side
  input  logic                    clk_main,
  input  logic                    rst_main,
  input  logic                    pair_error,
  input  logic                    mbist_done,
  input  logic                    mbist_fail,
  output logic [SB_WAY_BITS-1:0]  cfg_way_mask,
  output logic [SB_OCC_BITS-1:0]  cfg_threshold,
  output logic                    cfg_valid
);

  // Word format
  localparam logic [1:0] KIND_WRITE    = 2'b01;
  localparam logic [1:0] KIND_READ     = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  // Register map
  localparam logic [7:0]             REG_WAY_MASK      = 8'h00;
  localparam logic [7:0]             REG_THRESHOLD     = 8'h01;
  localparam logic [7:0]             REG_STATUS        = 8'h02;
  localparam logic [7:0]             REG_ID            = 8'h03;
  localparam logic [SB_WAY_BITS-1:0] WAY_MASK_DEFAULT  = 16'hF000;
  localparam logic [SB_OCC_BITS-1:0] THRESHOLD_DEFAULT = 6'd32;
  localparam logic [15:0]            ID_VALUE          = 16'h5B01;

  localparam int STATUS_BITS = 4;

  // Incoming word
  logic [1:0]                in_kind;
  logic [5:0]                in_hop;
  logic [7:0]                in_register;
  logic [15:0]               in_value;
  logic                      in_accept;
  logic                      in_request;
  logic                      in_local;
  logic                      write_way_mask;
  logic                      write_threshold;
  logic [15:0]               response_value;
  logic [SB_RING_BITS-1:0]   out_word;

  // Buffer
  logic                      in_ready_q;
  logic                      out_valid_q;
  logic [SB_RING_BITS-1:0]   out_data_q;
  logic                      skid_valid_q;
  logic [SB_RING_BITS-1:0]   skid_data_q;
  logic                      out_free;
  logic                      skid_valid_next;
  logic                      out_from_input;
  logic                      skid_from_input;
  logic                      out_keep;
  logic                      skid_keep;
  logic                      out_fresh_q;
  logic                      recent_input;
  logic                      skid_fresh_q;

  // Registers
  logic [SB_WAY_BITS-1:0]    way_mask_q;
  logic [SB_OCC_BITS-1:0]    threshold_q;
  logic [SB_WAY_BITS-1:0]    way_mask_read;
  logic [SB_OCC_BITS-1:0]    threshold_read;
  logic                      way_mask_fresh_q;
  logic                      threshold_fresh_q;
  logic [STATUS_BITS-1:0]    status_sync;

  // Handshake, ring side
  logic [SB_WAY_BITS-1:0]    hold_way_mask_q;
  logic [SB_OCC_BITS-1:0]    hold_threshold_q;
  logic                      request_q;
  logic                      dirty_q;
  logic                      ack_sync;
  logic                      cfg_valid_sync;
  logic                      hold_load;

  // Handshake, main side
  logic                      request_sync;
  logic                      ack_q;
  logic                      capture;
  logic [SB_WAY_BITS-1:0]    cfg_way_mask_q;
  logic [SB_OCC_BITS-1:0]    cfg_threshold_q;
  logic                      cfg_valid_q;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // Request decode
  assign in_kind     = ring_in_data[31:30];
  assign in_hop      = ring_in_data[29:24];
  assign in_register = ring_in_data[23:16];
  assign in_value    = ring_in_data[15:0];

  assign in_accept       = ring_in_valid & in_ready_q;
  assign in_request      = (in_kind == KIND_WRITE) | (in_kind == KIND_READ);
  assign in_local        = in_request & (in_hop == 6'd0);
  assign write_way_mask  = in_accept & in_local & (in_kind == KIND_WRITE) & (in_register == REG_WAY_MASK);
  assign write_threshold = in_accept & in_local & (in_kind == KIND_WRITE) & (in_register == REG_THRESHOLD);

  // Value after the access
  always_comb begin
    response_value = 16'h0000;
    case (in_register)
      REG_WAY_MASK: begin
        if (in_kind == KIND_WRITE) begin
          response_value = in_value;
        end else begin
          response_value = way_mask_read;
        end
      end
      REG_THRESHOLD: begin
        if (in_kind == KIND_WRITE) begin
          response_value = {10'd0, in_value[SB_OCC_BITS-1:0]};
        end else begin
          response_value = {10'd0, threshold_read};
        end
      end
      REG_STATUS: begin
        response_value = {12'd0, status_sync};
      end
      REG_ID: begin
        response_value = ID_VALUE;
      end
      default: begin
        response_value = 16'h0000;
      end
    endcase
  end

  // Outgoing word
  always_comb begin
    if (in_local) begin
      out_word = {KIND_RESPONSE, in_hop, in_register, response_value};
    end else if (in_request) begin
      out_word = {in_kind, in_hop - 6'd1, in_register, in_value};
    end else begin
      out_word = ring_in_data;
    end
  end

  // Two-entry buffer
  // rst_ring lags the pin by two edges, and still acts after a word taken
  // with ring_rst_n high again. At each reset edge the buffer keeps the words
  // taken at that edge and the one before and drops older ones, so only words
  // held as ring_rst_n fell or taken while it was low are dropped.
  assign out_free        = ~out_valid_q | ring_out_ready;
  assign skid_valid_next = out_free ? (skid_valid_q & in_accept) : (skid_valid_q | in_accept);
  assign out_from_input  = out_free & ~skid_valid_q & in_accept;
  assign skid_from_input = in_accept & (skid_valid_q | ~out_free);
  assign out_keep        = out_free ? (~skid_valid_q | skid_fresh_q) : out_fresh_q;
  assign skid_keep       = skid_from_input | skid_fresh_q;

  // With nothing taken at this edge or the one before, the reset clears the
  // buffer outright, so that power-on resolves it whatever the other flops.
  assign recent_input = in_accept | out_fresh_q | skid_fresh_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring & ~recent_input) begin
      in_ready_q   <= 1'b0;
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (rst_ring) begin
      in_ready_q   <= 1'b0;
      skid_valid_q <= skid_valid_next & skid_keep;
      if (out_free) begin
        out_valid_q <= (skid_valid_q | in_accept) & out_keep;
      end else begin
        out_valid_q <= out_valid_q & out_keep;
      end
    end else begin
      in_ready_q   <= ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (out_free) begin
        out_valid_q <= skid_valid_q | in_accept;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    out_fresh_q  <= out_from_input;
    skid_fresh_q <= skid_from_input;
  end

  always_ff @(posedge clk_ring) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
      end else if (in_accept) begin
        out_data_q <= out_word;
      end
    end
    if (skid_from_input) begin
      skid_data_q <= out_word;
    end
  end

  assign ring_in_ready  = in_ready_q;
  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // Configuration registers
  // A write taken at a reset edge or the edge before outlasts it, as the
  // buffer keeps its word, and reads see the defaults the reset is loading.
  assign way_mask_read  = (rst_ring & ~way_mask_fresh_q)  ? WAY_MASK_DEFAULT  : way_mask_q;
  assign threshold_read = (rst_ring & ~threshold_fresh_q) ? THRESHOLD_DEFAULT : threshold_q;

  always_ff @(posedge clk_ring) begin
    if (write_way_mask) begin
      way_mask_q <= in_value;
    end else if (rst_ring & ~way_mask_fresh_q) begin
      way_mask_q <= WAY_MASK_DEFAULT;
    end
    if (write_threshold) begin
      threshold_q <= in_value[SB_OCC_BITS-1:0];
    end else if (rst_ring & ~threshold_fresh_q) begin
      threshold_q <= THRESHOLD_DEFAULT;
    end
  end

  always_ff @(posedge clk_ring) begin
    way_mask_fresh_q  <= write_way_mask;
    threshold_fresh_q <= write_threshold;
  end

  // Status from the main domain
  sb_sync #(
    .WIDTH (STATUS_BITS)
  ) u_sync_status (
    .clk (clk_ring),
    .d   ({mbist_fail, mbist_done, cfg_valid_q, pair_error}),
    .q   (status_sync)
  );

  assign cfg_valid_sync = status_sync[1];

  // Handshake, ring side
  // The holding registers have no reset, so a ring reset in mid-handshake
  // never changes the value the main side may be capturing.
  sb_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (clk_ring),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign hold_load = ~request_q & ~ack_sync & (dirty_q | ~cfg_valid_sync);

  always_ff @(posedge clk_ring) begin
    if (hold_load) begin
      hold_way_mask_q  <= way_mask_q;
      hold_threshold_q <= threshold_q;
    end
  end

  // The main side may capture the holding registers at any time while the
  // request is up or its acknowledge has not yet been seen to fall
  hold_steady : assert property (@(posedge clk_ring)
    (request_q | ack_sync) |=> ($stable(hold_way_mask_q) & $stable(hold_threshold_q)));

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      request_q <= 1'b0;
      dirty_q   <= 1'b1;
    end else begin
      if (hold_load) begin
        request_q <= 1'b1;
      end else if (ack_sync) begin
        request_q <= 1'b0;
      end
      if (write_way_mask | write_threshold) begin
        dirty_q <= 1'b1;
      end else if (hold_load) begin
        dirty_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Main side
  // ==========================================================================

  // Handshake, main side
  sb_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk (clk_main),
    .d   (request_q),
    .q   (request_sync)
  );

  assign capture = request_sync & ~ack_q;

  always_ff @(posedge clk_main) begin
    if (rst_main) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  // Configuration in force
  always_ff @(posedge clk_main) begin
    if (rst_main) begin
      cfg_way_mask_q  <= WAY_MASK_DEFAULT;
      cfg_threshold_q <= THRESHOLD_DEFAULT;
      cfg_valid_q     <= 1'b0;
    end else if (capture) begin
      cfg_way_mask_q  <= hold_way_mask_q;
      cfg_threshold_q <= hold_threshold_q;
      cfg_valid_q     <= 1'b1;
    end
  end

  assign cfg_way_mask  = cfg_way_mask_q;
  assign cfg_threshold = cfg_threshold_q;
  assign cfg_valid     = cfg_valid_q;

endmodule
