// ============================================================================
// stash_partition.sv
// Hardened partition of four slice write ports
// ============================================================================

module stash_partition
  import sb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // Spine edge
  input  logic                                   bus_valid,
  input  logic [1:0]                             bus_slice,
  input  logic                                   bus_last,
  input  logic [SB_ADDR_BITS-1:0]                bus_addr,
  input  logic [SB_DATA_BITS-1:0]                bus_data,
  input  logic [SB_WAY_BITS-1:0]                 cfg_way_mask,
  input  logic [SB_PART_SLICES-1:0]              throttle,
  output logic [SB_PART_SLICES-1:0]              queue_credit,

  input  logic                                   bist_valid,
  input  logic                                   bist_write,
  input  logic [5:0]                             bist_addr,
  input  logic                                   bist_value,
  input  logic                                   bist_last,
  output logic                                   bist_done,
  output logic                                   bist_fail,

  input  logic [15:0]                            scan_in,
  output logic [15:0]                            scan_out,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic                                   mbist_mode,

  // Outer edge
  output logic [SB_PART_SLICES-1:0]              slice_valid,
  output logic [SB_PART_SLICES-1:0]              slice_last,
  output logic [SB_PART_SLICES-1:0]              slice_alloc,
  output logic [SB_PART_SLICES*SB_TAG_BITS-1:0]  slice_tag,
  output logic [SB_PART_SLICES*SB_WAY_BITS-1:0]  slice_way_mask,
  output logic [SB_PART_SLICES*SB_ADDR_BITS-1:0] slice_addr,
  output logic [SB_PART_SLICES*SB_DATA_BITS-1:0] slice_data,
  input  logic [SB_PART_SLICES-1:0]              slice_credit_valid,
  input  logic [SB_PART_SLICES*SB_TAG_BITS-1:0]  slice_credit_tag
);

  localparam int QUIET_BITS = $clog2(SB_QUIET_CYCLES + 1);

  logic                                   rst_q;
  logic                                   bus_valid_q;
  logic [1:0]                             bus_slice_q;
  logic                                   bus_last_q;
  logic [SB_ADDR_BITS-1:0]                bus_address_q;
  logic [SB_DATA_BITS-1:0]                bus_data_q;
  logic [SB_WAY_BITS-1:0]                 way_mask_q;
  logic [SB_PART_SLICES-1:0]              throttle_q;
  logic [SB_PART_SLICES-1:0]              credit_valid_q;
  logic [SB_PART_SLICES*SB_TAG_BITS-1:0]  credit_tag_q;
  logic                                   bist_valid_q;
  logic                                   bist_write_q;
  logic [5:0]                             bist_row_q;
  logic                                   bist_value_q;
  logic                                   bist_last_q;
  logic [QUIET_BITS-1:0]                  quiet_count_q;
  logic                                   quiet_q;

  logic [SB_PART_SLICES-1:0]              write_valid;

  logic                                   test_access;
  logic                                   test_data_read;
  logic                                   test_data_write;
  logic                                   test_line_read;
  logic                                   test_line_write;
  logic                                   test_line_captured;
  logic                                   test_data_landed;
  logic                                   test_data_captured;
  logic [5:0]                             test_row;
  logic                                   test_value;
  logic [SB_PART_SLICES*SB_DATA_BITS-1:0] capture_data;
  logic [SB_PART_SLICES*SB_ADDR_BITS-1:0] capture_address;

  // Input register
  always_ff @(posedge clk) begin
    rst_q          <= rst;
    bus_valid_q    <= bus_valid;
    bus_slice_q    <= bus_slice;
    bus_last_q     <= bus_last;
    bus_address_q  <= bus_addr;
    bus_data_q     <= bus_data;
    way_mask_q     <= cfg_way_mask;
    throttle_q     <= throttle;
    credit_valid_q <= slice_credit_valid;
    credit_tag_q   <= slice_credit_tag;
    bist_valid_q   <= bist_valid;
    bist_write_q   <= bist_write;
    bist_row_q     <= bist_addr;
    bist_value_q   <= bist_value;
    bist_last_q    <= bist_last;
  end

  // Quiet time
  // Issue and slice credits stay off while a credit for a line sent before
  // the reset can still arrive. The flag is registered from the counter's
  // inputs, which keeps the compare out of the issue path.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      quiet_count_q <= QUIET_BITS'(SB_QUIET_CYCLES);
    end else if (quiet_count_q != '0) begin
      quiet_count_q <= quiet_count_q - QUIET_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    quiet_q <= rst_q | (quiet_count_q > QUIET_BITS'(1));
  end

  // Slice select
  always_comb begin
    for (int k = 0; k < SB_PART_SLICES; k++) begin
      write_valid[k] = bus_valid_q & (bus_slice_q == 2'(k));
    end
  end

  // Slices
  sp_slice u_slice_0 (
    .clk                (clk),
    .rst                (rst_q),
    .quiet              (quiet_q),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .write_valid        (write_valid[0]),
    .write_last         (bus_last_q),
    .write_address      (bus_address_q),
    .write_data         (bus_data_q),
    .throttle           (throttle_q[0]),
    .way_mask           (way_mask_q),
    .credit_valid       (credit_valid_q[0]),
    .credit_tag         (credit_tag_q[0*SB_TAG_BITS +: SB_TAG_BITS]),
    .test_access        (test_access),
    .test_data_read     (test_data_read),
    .test_data_write    (test_data_write),
    .test_line_read     (test_line_read),
    .test_line_write    (test_line_write),
    .test_line_captured (test_line_captured),
    .test_data_landed   (test_data_landed),
    .test_data_captured (test_data_captured),
    .test_row           (test_row),
    .test_value         (test_value),
    .capture_data       (capture_data[0*SB_DATA_BITS +: SB_DATA_BITS]),
    .capture_address    (capture_address[0*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .queue_credit       (queue_credit[0]),
    .slice_valid        (slice_valid[0]),
    .slice_last         (slice_last[0]),
    .slice_alloc        (slice_alloc[0]),
    .slice_tag          (slice_tag[0*SB_TAG_BITS +: SB_TAG_BITS]),
    .slice_way_mask     (slice_way_mask[0*SB_WAY_BITS +: SB_WAY_BITS]),
    .slice_addr         (slice_addr[0*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .slice_data         (slice_data[0*SB_DATA_BITS +: SB_DATA_BITS])
  );

  sp_slice u_slice_1 (
    .clk                (clk),
    .rst                (rst_q),
    .quiet              (quiet_q),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .write_valid        (write_valid[1]),
    .write_last         (bus_last_q),
    .write_address      (bus_address_q),
    .write_data         (bus_data_q),
    .throttle           (throttle_q[1]),
    .way_mask           (way_mask_q),
    .credit_valid       (credit_valid_q[1]),
    .credit_tag         (credit_tag_q[1*SB_TAG_BITS +: SB_TAG_BITS]),
    .test_access        (test_access),
    .test_data_read     (test_data_read),
    .test_data_write    (test_data_write),
    .test_line_read     (test_line_read),
    .test_line_write    (test_line_write),
    .test_line_captured (test_line_captured),
    .test_data_landed   (test_data_landed),
    .test_data_captured (test_data_captured),
    .test_row           (test_row),
    .test_value         (test_value),
    .capture_data       (capture_data[1*SB_DATA_BITS +: SB_DATA_BITS]),
    .capture_address    (capture_address[1*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .queue_credit       (queue_credit[1]),
    .slice_valid        (slice_valid[1]),
    .slice_last         (slice_last[1]),
    .slice_alloc        (slice_alloc[1]),
    .slice_tag          (slice_tag[1*SB_TAG_BITS +: SB_TAG_BITS]),
    .slice_way_mask     (slice_way_mask[1*SB_WAY_BITS +: SB_WAY_BITS]),
    .slice_addr         (slice_addr[1*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .slice_data         (slice_data[1*SB_DATA_BITS +: SB_DATA_BITS])
  );

  sp_slice u_slice_2 (
    .clk                (clk),
    .rst                (rst_q),
    .quiet              (quiet_q),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .write_valid        (write_valid[2]),
    .write_last         (bus_last_q),
    .write_address      (bus_address_q),
    .write_data         (bus_data_q),
    .throttle           (throttle_q[2]),
    .way_mask           (way_mask_q),
    .credit_valid       (credit_valid_q[2]),
    .credit_tag         (credit_tag_q[2*SB_TAG_BITS +: SB_TAG_BITS]),
    .test_access        (test_access),
    .test_data_read     (test_data_read),
    .test_data_write    (test_data_write),
    .test_line_read     (test_line_read),
    .test_line_write    (test_line_write),
    .test_line_captured (test_line_captured),
    .test_data_landed   (test_data_landed),
    .test_data_captured (test_data_captured),
    .test_row           (test_row),
    .test_value         (test_value),
    .capture_data       (capture_data[2*SB_DATA_BITS +: SB_DATA_BITS]),
    .capture_address    (capture_address[2*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .queue_credit       (queue_credit[2]),
    .slice_valid        (slice_valid[2]),
    .slice_last         (slice_last[2]),
    .slice_alloc        (slice_alloc[2]),
    .slice_tag          (slice_tag[2*SB_TAG_BITS +: SB_TAG_BITS]),
    .slice_way_mask     (slice_way_mask[2*SB_WAY_BITS +: SB_WAY_BITS]),
    .slice_addr         (slice_addr[2*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .slice_data         (slice_data[2*SB_DATA_BITS +: SB_DATA_BITS])
  );

  sp_slice u_slice_3 (
    .clk                (clk),
    .rst                (rst_q),
    .quiet              (quiet_q),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .write_valid        (write_valid[3]),
    .write_last         (bus_last_q),
    .write_address      (bus_address_q),
    .write_data         (bus_data_q),
    .throttle           (throttle_q[3]),
    .way_mask           (way_mask_q),
    .credit_valid       (credit_valid_q[3]),
    .credit_tag         (credit_tag_q[3*SB_TAG_BITS +: SB_TAG_BITS]),
    .test_access        (test_access),
    .test_data_read     (test_data_read),
    .test_data_write    (test_data_write),
    .test_line_read     (test_line_read),
    .test_line_write    (test_line_write),
    .test_line_captured (test_line_captured),
    .test_data_landed   (test_data_landed),
    .test_data_captured (test_data_captured),
    .test_row           (test_row),
    .test_value         (test_value),
    .capture_data       (capture_data[3*SB_DATA_BITS +: SB_DATA_BITS]),
    .capture_address    (capture_address[3*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .queue_credit       (queue_credit[3]),
    .slice_valid        (slice_valid[3]),
    .slice_last         (slice_last[3]),
    .slice_alloc        (slice_alloc[3]),
    .slice_tag          (slice_tag[3*SB_TAG_BITS +: SB_TAG_BITS]),
    .slice_way_mask     (slice_way_mask[3*SB_WAY_BITS +: SB_WAY_BITS]),
    .slice_addr         (slice_addr[3*SB_ADDR_BITS +: SB_ADDR_BITS]),
    .slice_data         (slice_data[3*SB_DATA_BITS +: SB_DATA_BITS])
  );

  // Memory test
  sp_bist_engine u_bist (
    .clk                (clk),
    .rst                (rst_q),
    .command_valid      (bist_valid_q),
    .command_write      (bist_write_q),
    .command_row        (bist_row_q),
    .command_value      (bist_value_q),
    .command_last       (bist_last_q),
    .test_access        (test_access),
    .test_data_read     (test_data_read),
    .test_data_write    (test_data_write),
    .test_line_read     (test_line_read),
    .test_line_write    (test_line_write),
    .test_line_captured (test_line_captured),
    .test_data_landed   (test_data_landed),
    .test_data_captured (test_data_captured),
    .test_row           (test_row),
    .test_value         (test_value),
    .capture_data       (capture_data),
    .capture_address    (capture_address),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
