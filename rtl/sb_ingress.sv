// ============================================================================
// sb_ingress.sv
// Link register, skid buffer and beat pairing
// ============================================================================

module sb_ingress
  import sb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_next,
  input  logic                     cfg_valid,
  input  logic                     mbist_mode,

  // Link
  input  logic                     link_valid,
  input  logic [SB_ADDR_BITS-1:0]  link_addr,
  input  logic [SB_DATA_BITS-1:0]  link_data,
  output logic                     link_ready,

  // Head beat to dispatch
  output logic                     head_valid,
  output logic [SB_SLICE_BITS-1:0] head_slice,
  output logic                     head_last,
  output logic [SB_ADDR_BITS-1:0]  head_addr,
  output logic [SB_DATA_BITS-1:0]  head_data,
  input  logic                     head_take,

  output logic                     pair_error
);

  localparam int SKID_ENTRIES = 2;

  function automatic logic [SB_SLICE_BITS-1:0] fold_slice(input logic [SB_ADDR_BITS-1:0] addr);
    logic [SB_SLICE_BITS-1:0] slice;
    slice = '0;
    for (int i = 0; i < SB_ADDR_BITS; i++) begin
      slice[i % SB_SLICE_BITS] ^= addr[i];
    end
    return slice;
  endfunction

  // Link register
  logic                     link_accept;
  logic                     beat_q;
  logic                     link_ready_q;
  logic                     link_valid_q;
  logic                     link_last_q;
  logic [SB_SLICE_BITS-1:0] link_slice_q;
  logic [SB_ADDR_BITS-1:0]  link_addr_q;
  logic [SB_DATA_BITS-1:0]  link_data_q;

  // Beat pairing
  logic [SB_ADDR_BITS-1:0]  pair_addr_q;
  logic [SB_SLICE_BITS-1:0] pair_slice_q;
  logic                     pair_error_q;
  logic [SB_ADDR_BITS-1:0]  beat_addr;
  logic [SB_SLICE_BITS-1:0] beat_slice;

  // Skid buffer
  logic [SB_SLICE_BITS-1:0] skid_slice_q [SKID_ENTRIES];
  logic                     skid_last_q  [SKID_ENTRIES];
  logic [SB_ADDR_BITS-1:0]  skid_addr_q  [SKID_ENTRIES];
  logic [SB_DATA_BITS-1:0]  skid_data_q  [SKID_ENTRIES];
  logic [1:0]               skid_count_q;
  logic [1:0]               skid_count_next;
  logic                     write_pointer_q;
  logic                     read_pointer_q;
  logic                     skid_push;
  logic                     skid_pop;
  logic                     skid_empty;

  // Link register
  assign link_accept = link_valid & link_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q       <= 1'b0;
      link_valid_q <= 1'b0;
    end else begin
      beat_q       <= beat_q ^ link_accept;
      link_valid_q <= link_accept;
    end
  end

  // The slice is folded ahead of the link register to keep it off the
  // credit check path behind it.
  always_ff @(posedge clk) begin
    link_last_q  <= beat_q;
    link_slice_q <= fold_slice(link_addr);
    link_addr_q  <= link_addr;
    link_data_q  <= link_data;
  end

  // Beat pairing
  always_ff @(posedge clk) begin
    if (link_valid_q & ~link_last_q) begin
      pair_addr_q  <= link_addr_q;
      pair_slice_q <= link_slice_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_error_q <= 1'b0;
    end else if (link_valid_q & link_last_q & (link_addr_q != pair_addr_q)) begin
      pair_error_q <= 1'b1;
    end
  end

  assign beat_addr  = link_last_q ? pair_addr_q  : link_addr_q;
  assign beat_slice = link_last_q ? pair_slice_q : link_slice_q;
  assign pair_error = pair_error_q;

  // Head select
  assign skid_empty = skid_count_q == 2'd0;
  assign head_valid = link_valid_q | ~skid_empty;
  assign head_slice = skid_empty ? beat_slice  : skid_slice_q[read_pointer_q];
  assign head_last  = skid_empty ? link_last_q : skid_last_q[read_pointer_q];
  assign head_addr  = skid_empty ? beat_addr   : skid_addr_q[read_pointer_q];
  assign head_data  = skid_empty ? link_data_q : skid_data_q[read_pointer_q];

  // Skid buffer
  // The link register never stalls. Its beat is written into the free entry
  // every cycle and only counted when dispatch does not take it directly.
  assign skid_push       = link_valid_q & (~skid_empty | ~head_take);
  assign skid_pop        = head_take & ~skid_empty;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (link_valid_q) begin
      skid_slice_q[write_pointer_q] <= beat_slice;
      skid_last_q[write_pointer_q]  <= link_last_q;
      skid_addr_q[write_pointer_q]  <= beat_addr;
      skid_data_q[write_pointer_q]  <= link_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q    <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      skid_count_q    <= skid_count_next;
      write_pointer_q <= write_pointer_q ^ skid_push;
      read_pointer_q  <= read_pointer_q ^ skid_pop;
    end
  end

  // Link ready
  // Ready is registered, so it rises only with the buffer empty. The buffer
  // must then take the beat in the link register and the one on the pins.
  // It falls as rst rises, so that the reset never drops a beat taken at an
  // edge at which it acts.
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      link_ready_q <= 1'b0;
    end else begin
      link_ready_q <= cfg_valid & ~mbist_mode & (skid_count_next == 2'd0);
    end
  end

  assign link_ready = link_ready_q;

endmodule
