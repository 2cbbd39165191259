// ============================================================================
// stash_bridge.sv
// Stash-to-LLC bridge top level
// ============================================================================

module stash_bridge
  import sb_pkg::*;
(
  // Clocks and resets
  input  logic                                clk,
  input  logic                                ring_clk,
  input  logic                                scan_clk,
  input  logic                                rst_n,
  input  logic                                ring_rst_n,

  // Link
  input  logic                                link_valid,
  input  logic [SB_ADDR_BITS-1:0]             link_addr,
  input  logic [SB_DATA_BITS-1:0]             link_data,
  output logic                                link_ready,

  // Slice write
  output logic [SB_SLICES-1:0]                slice_valid,
  output logic [SB_SLICES-1:0]                slice_last,
  output logic [SB_SLICES-1:0]                slice_alloc,
  output logic [SB_SLICES*SB_TAG_BITS-1:0]    slice_tag,
  output logic [SB_SLICES*SB_WAY_BITS-1:0]    slice_way_mask,
  output logic [SB_SLICES*SB_ADDR_BITS-1:0]   slice_addr,
  output logic [SB_SLICES*SB_DATA_BITS-1:0]   slice_data,

  // Slice credit and occupancy
  input  logic [SB_SLICES-1:0]                slice_credit_valid,
  input  logic [SB_SLICES*SB_TAG_BITS-1:0]    slice_credit_tag,
  input  logic [SB_SLICES*SB_OCC_BITS-1:0]    slice_occupancy,

  // Configuration ring
  input  logic                                ring_in_valid,
  output logic                                ring_in_ready,
  input  logic [SB_RING_BITS-1:0]             ring_in_data,
  output logic                                ring_out_valid,
  input  logic                                ring_out_ready,
  output logic [SB_RING_BITS-1:0]             ring_out_data,

  // Test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                mbist_mode,
  input  logic                                mbist_start,
  output logic                                mbist_done,
  output logic                                mbist_fail,
  input  logic [8+SB_PARTITIONS*16-1:0]       scan_in,
  output logic [8+SB_PARTITIONS*16-1:0]       scan_out
);

  localparam int PART_SLICE_BITS = $clog2(SB_PART_SLICES);
  localparam int BIST_ADDR_BITS  = $clog2(SB_QUEUE_BEATS);
  localparam int ROW_SLICES      = 2 * SB_PART_SLICES;
  localparam int ROW_PARTITIONS  = 2;
  localparam int FAR_PARTITIONS  = SB_PARTITIONS / 2;
  localparam int FAR_SLICES      = FAR_PARTITIONS * SB_PART_SLICES;

  // Clocks and resets
  logic                              clk_main;
  logic                              clk_ring;
  logic                              rst_main;
  logic                              rst_main_next;
  logic                              rst_ring;

  // Ingress to dispatch
  logic                              head_valid;
  logic [SB_SLICE_BITS-1:0]          head_slice;
  logic                              head_last;
  logic [SB_ADDR_BITS-1:0]           head_addr;
  logic [SB_DATA_BITS-1:0]           head_data;
  logic                              head_take;
  logic                              pair_error;

  // Dispatch bus
  logic [SB_PARTITIONS-1:0]          bus_valid;
  logic [PART_SLICE_BITS-1:0]        bus_slice;
  logic                              bus_last;
  logic [SB_ADDR_BITS-1:0]           bus_addr;
  logic [SB_DATA_BITS-1:0]           bus_data;

  // Configuration
  logic [SB_WAY_BITS-1:0]            cfg_way_mask;
  logic [SB_OCC_BITS-1:0]            cfg_threshold;
  logic                              cfg_valid;

  // MBIST command
  logic [SB_PARTITIONS-1:0]          bist_valid;
  logic                              bist_write;
  logic [BIST_ADDR_BITS-1:0]         bist_addr;
  logic                              bist_value;
  logic                              bist_last;

  // Row 0 station outputs
  logic                              r0_rst;
  logic [ROW_PARTITIONS-1:0]          r0_bus_valid;
  logic [PART_SLICE_BITS-1:0]        r0_bus_slice;
  logic                              r0_bus_last;
  logic [SB_ADDR_BITS-1:0]           r0_bus_addr;
  logic [SB_DATA_BITS-1:0]           r0_bus_data;
  logic [SB_WAY_BITS-1:0]            r0_cfg_way_mask;
  logic [ROW_PARTITIONS-1:0]          r0_bist_valid;
  logic                              r0_bist_write;
  logic [BIST_ADDR_BITS-1:0]         r0_bist_addr;
  logic                              r0_bist_value;
  logic                              r0_bist_last;
  logic [ROW_SLICES-1:0]              r0_queue_credit;
  logic [ROW_PARTITIONS-1:0]          r0_bist_done;
  logic [ROW_PARTITIONS-1:0]          r0_bist_fail;

  // Row 1 station outputs
  logic                              r1_rst;
  logic [ROW_PARTITIONS-1:0]          r1_bus_valid;
  logic [PART_SLICE_BITS-1:0]        r1_bus_slice;
  logic                              r1_bus_last;
  logic [SB_ADDR_BITS-1:0]           r1_bus_addr;
  logic [SB_DATA_BITS-1:0]           r1_bus_data;
  logic [SB_WAY_BITS-1:0]            r1_cfg_way_mask;
  logic [ROW_PARTITIONS-1:0]          r1_bist_valid;
  logic                              r1_bist_write;
  logic [BIST_ADDR_BITS-1:0]         r1_bist_addr;
  logic                              r1_bist_value;
  logic                              r1_bist_last;
  logic [ROW_SLICES-1:0]              r1_queue_credit;
  logic [ROW_PARTITIONS-1:0]          r1_bist_done;
  logic [ROW_PARTITIONS-1:0]          r1_bist_fail;

  // Row 2 station outputs
  logic                              r2_rst;
  logic [ROW_PARTITIONS-1:0]          r2_bus_valid;
  logic [PART_SLICE_BITS-1:0]        r2_bus_slice;
  logic                              r2_bus_last;
  logic [SB_ADDR_BITS-1:0]           r2_bus_addr;
  logic [SB_DATA_BITS-1:0]           r2_bus_data;
  logic [SB_WAY_BITS-1:0]            r2_cfg_way_mask;
  logic [ROW_PARTITIONS-1:0]          r2_bist_valid;
  logic                              r2_bist_write;
  logic [BIST_ADDR_BITS-1:0]         r2_bist_addr;
  logic                              r2_bist_value;
  logic                              r2_bist_last;
  logic [ROW_SLICES-1:0]              r2_queue_credit;
  logic [ROW_PARTITIONS-1:0]          r2_bist_done;
  logic [ROW_PARTITIONS-1:0]          r2_bist_fail;

  // Row 3 station outputs
  logic                              r3_rst;
  logic [ROW_PARTITIONS-1:0]          r3_bus_valid;
  logic [PART_SLICE_BITS-1:0]        r3_bus_slice;
  logic                              r3_bus_last;
  logic [SB_ADDR_BITS-1:0]           r3_bus_addr;
  logic [SB_DATA_BITS-1:0]           r3_bus_data;
  logic [SB_WAY_BITS-1:0]            r3_cfg_way_mask;
  logic [ROW_PARTITIONS-1:0]          r3_bist_valid;
  logic                              r3_bist_write;
  logic [BIST_ADDR_BITS-1:0]         r3_bist_addr;
  logic                              r3_bist_value;
  logic                              r3_bist_last;
  logic [ROW_SLICES-1:0]              r3_queue_credit;
  logic [ROW_PARTITIONS-1:0]          r3_bist_done;
  logic [ROW_PARTITIONS-1:0]          r3_bist_fail;

  // Relay station outputs, toward rows 2 and 3
  logic                              relay_rst;
  logic [FAR_PARTITIONS-1:0]          relay_bus_valid;
  logic [PART_SLICE_BITS-1:0]        relay_bus_slice;
  logic                              relay_bus_last;
  logic [SB_ADDR_BITS-1:0]           relay_bus_addr;
  logic [SB_DATA_BITS-1:0]           relay_bus_data;
  logic [SB_WAY_BITS-1:0]            relay_cfg_way_mask;
  logic [FAR_PARTITIONS-1:0]          relay_bist_valid;
  logic                              relay_bist_write;
  logic [BIST_ADDR_BITS-1:0]         relay_bist_addr;
  logic                              relay_bist_value;
  logic                              relay_bist_last;
  logic [FAR_SLICES-1:0]              relay_queue_credit;
  logic [FAR_PARTITIONS-1:0]          relay_bist_done;
  logic [FAR_PARTITIONS-1:0]          relay_bist_fail;

  // Partition edge
  logic [SB_SLICES-1:0]              throttle;
  logic [SB_SLICES-1:0]              queue_credit;
  logic [SB_PARTITIONS-1:0]          bist_done;
  logic [SB_PARTITIONS-1:0]          bist_fail;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  sb_clock_mux u_clock_mux_main (
    .clk_func    (clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_main)
  );

  sb_clock_mux u_clock_mux_ring (
    .clk_func    (ring_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_ring)
  );

  sb_reset u_reset (
    .clk_main   (clk_main),
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .rst_main      (rst_main),
    .rst_main_next (rst_main_next),
    .rst_ring      (rst_ring)
  );

  // ==========================================================================
  // South band
  // ==========================================================================

  sb_ingress u_ingress (
    .clk        (clk_main),
    .rst        (rst_main),
    .rst_next   (rst_main_next),
    .cfg_valid  (cfg_valid),
    .mbist_mode (mbist_mode),
    .link_valid (link_valid),
    .link_addr  (link_addr),
    .link_data  (link_data),
    .link_ready (link_ready),
    .head_valid (head_valid),
    .head_slice (head_slice),
    .head_last  (head_last),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .head_take  (head_take),
    .pair_error (pair_error)
  );

  sb_dispatch u_dispatch (
    .clk          (clk_main),
    .rst          (rst_main),
    .head_valid   (head_valid),
    .head_slice   (head_slice),
    .head_last    (head_last),
    .head_addr    (head_addr),
    .head_data    (head_data),
    .head_take    (head_take),
    .queue_credit ({relay_queue_credit, r1_queue_credit, r0_queue_credit}),
    .bus_valid    (bus_valid),
    .bus_slice    (bus_slice),
    .bus_last     (bus_last),
    .bus_addr     (bus_addr),
    .bus_data     (bus_data)
  );

  sb_mbist_ctrl u_mbist (
    .clk         (clk_main),
    .rst         (rst_main),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_last   (bist_last),
    .bist_done   ({relay_bist_done, r1_bist_done, r0_bist_done}),
    .bist_fail   ({relay_bist_fail, r1_bist_fail, r0_bist_fail}),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Stations
  // ==========================================================================

  // One station beside each row drives its two partitions. Rows 2 and 3 take
  // the bus from the relay station, in the same cycle as rows 0 and 1 take
  // it from the spine.
  sb_station #(
    .PARTITIONS (ROW_PARTITIONS)
  ) u_station_0 (
    .clk              (clk_main),
    .rst_in           (rst_main),
    .bus_valid_in     (bus_valid[1:0]),
    .bus_slice_in     (bus_slice),
    .bus_last_in      (bus_last),
    .bus_addr_in      (bus_addr),
    .bus_data_in      (bus_data),
    .cfg_way_mask_in  (cfg_way_mask),
    .bist_valid_in    (bist_valid[1:0]),
    .bist_write_in    (bist_write),
    .bist_addr_in     (bist_addr),
    .bist_value_in    (bist_value),
    .bist_last_in     (bist_last),
    .rst_out          (r0_rst),
    .bus_valid_out    (r0_bus_valid),
    .bus_slice_out    (r0_bus_slice),
    .bus_last_out     (r0_bus_last),
    .bus_addr_out     (r0_bus_addr),
    .bus_data_out     (r0_bus_data),
    .cfg_way_mask_out (r0_cfg_way_mask),
    .bist_valid_out   (r0_bist_valid),
    .bist_write_out   (r0_bist_write),
    .bist_addr_out    (r0_bist_addr),
    .bist_value_out   (r0_bist_value),
    .bist_last_out    (r0_bist_last),
    .queue_credit_in  (queue_credit[0*ROW_SLICES +: ROW_SLICES]),
    .bist_done_in     (bist_done[1:0]),
    .bist_fail_in     (bist_fail[1:0]),
    .queue_credit_out (r0_queue_credit),
    .bist_done_out    (r0_bist_done),
    .bist_fail_out    (r0_bist_fail)
  );

  sb_station #(
    .PARTITIONS (ROW_PARTITIONS)
  ) u_station_1 (
    .clk              (clk_main),
    .rst_in           (rst_main),
    .bus_valid_in     (bus_valid[3:2]),
    .bus_slice_in     (bus_slice),
    .bus_last_in      (bus_last),
    .bus_addr_in      (bus_addr),
    .bus_data_in      (bus_data),
    .cfg_way_mask_in  (cfg_way_mask),
    .bist_valid_in    (bist_valid[3:2]),
    .bist_write_in    (bist_write),
    .bist_addr_in     (bist_addr),
    .bist_value_in    (bist_value),
    .bist_last_in     (bist_last),
    .rst_out          (r1_rst),
    .bus_valid_out    (r1_bus_valid),
    .bus_slice_out    (r1_bus_slice),
    .bus_last_out     (r1_bus_last),
    .bus_addr_out     (r1_bus_addr),
    .bus_data_out     (r1_bus_data),
    .cfg_way_mask_out (r1_cfg_way_mask),
    .bist_valid_out   (r1_bist_valid),
    .bist_write_out   (r1_bist_write),
    .bist_addr_out    (r1_bist_addr),
    .bist_value_out   (r1_bist_value),
    .bist_last_out    (r1_bist_last),
    .queue_credit_in  (queue_credit[1*ROW_SLICES +: ROW_SLICES]),
    .bist_done_in     (bist_done[3:2]),
    .bist_fail_in     (bist_fail[3:2]),
    .queue_credit_out (r1_queue_credit),
    .bist_done_out    (r1_bist_done),
    .bist_fail_out    (r1_bist_fail)
  );

  sb_station #(
    .PARTITIONS (FAR_PARTITIONS)
  ) u_station_relay (
    .clk              (clk_main),
    .rst_in           (rst_main),
    .bus_valid_in     (bus_valid[7:4]),
    .bus_slice_in     (bus_slice),
    .bus_last_in      (bus_last),
    .bus_addr_in      (bus_addr),
    .bus_data_in      (bus_data),
    .cfg_way_mask_in  (cfg_way_mask),
    .bist_valid_in    (bist_valid[7:4]),
    .bist_write_in    (bist_write),
    .bist_addr_in     (bist_addr),
    .bist_value_in    (bist_value),
    .bist_last_in     (bist_last),
    .rst_out          (relay_rst),
    .bus_valid_out    (relay_bus_valid),
    .bus_slice_out    (relay_bus_slice),
    .bus_last_out     (relay_bus_last),
    .bus_addr_out     (relay_bus_addr),
    .bus_data_out     (relay_bus_data),
    .cfg_way_mask_out (relay_cfg_way_mask),
    .bist_valid_out   (relay_bist_valid),
    .bist_write_out   (relay_bist_write),
    .bist_addr_out    (relay_bist_addr),
    .bist_value_out   (relay_bist_value),
    .bist_last_out    (relay_bist_last),
    .queue_credit_in  ({r3_queue_credit, r2_queue_credit}),
    .bist_done_in     ({r3_bist_done, r2_bist_done}),
    .bist_fail_in     ({r3_bist_fail, r2_bist_fail}),
    .queue_credit_out (relay_queue_credit),
    .bist_done_out    (relay_bist_done),
    .bist_fail_out    (relay_bist_fail)
  );

  sb_station #(
    .PARTITIONS (ROW_PARTITIONS)
  ) u_station_2 (
    .clk              (clk_main),
    .rst_in           (relay_rst),
    .bus_valid_in     (relay_bus_valid[1:0]),
    .bus_slice_in     (relay_bus_slice),
    .bus_last_in      (relay_bus_last),
    .bus_addr_in      (relay_bus_addr),
    .bus_data_in      (relay_bus_data),
    .cfg_way_mask_in  (relay_cfg_way_mask),
    .bist_valid_in    (relay_bist_valid[1:0]),
    .bist_write_in    (relay_bist_write),
    .bist_addr_in     (relay_bist_addr),
    .bist_value_in    (relay_bist_value),
    .bist_last_in     (relay_bist_last),
    .rst_out          (r2_rst),
    .bus_valid_out    (r2_bus_valid),
    .bus_slice_out    (r2_bus_slice),
    .bus_last_out     (r2_bus_last),
    .bus_addr_out     (r2_bus_addr),
    .bus_data_out     (r2_bus_data),
    .cfg_way_mask_out (r2_cfg_way_mask),
    .bist_valid_out   (r2_bist_valid),
    .bist_write_out   (r2_bist_write),
    .bist_addr_out    (r2_bist_addr),
    .bist_value_out   (r2_bist_value),
    .bist_last_out    (r2_bist_last),
    .queue_credit_in  (queue_credit[2*ROW_SLICES +: ROW_SLICES]),
    .bist_done_in     (bist_done[5:4]),
    .bist_fail_in     (bist_fail[5:4]),
    .queue_credit_out (r2_queue_credit),
    .bist_done_out    (r2_bist_done),
    .bist_fail_out    (r2_bist_fail)
  );

  sb_station #(
    .PARTITIONS (ROW_PARTITIONS)
  ) u_station_3 (
    .clk              (clk_main),
    .rst_in           (relay_rst),
    .bus_valid_in     (relay_bus_valid[3:2]),
    .bus_slice_in     (relay_bus_slice),
    .bus_last_in      (relay_bus_last),
    .bus_addr_in      (relay_bus_addr),
    .bus_data_in      (relay_bus_data),
    .cfg_way_mask_in  (relay_cfg_way_mask),
    .bist_valid_in    (relay_bist_valid[3:2]),
    .bist_write_in    (relay_bist_write),
    .bist_addr_in     (relay_bist_addr),
    .bist_value_in    (relay_bist_value),
    .bist_last_in     (relay_bist_last),
    .rst_out          (r3_rst),
    .bus_valid_out    (r3_bus_valid),
    .bus_slice_out    (r3_bus_slice),
    .bus_last_out     (r3_bus_last),
    .bus_addr_out     (r3_bus_addr),
    .bus_data_out     (r3_bus_data),
    .cfg_way_mask_out (r3_cfg_way_mask),
    .bist_valid_out   (r3_bist_valid),
    .bist_write_out   (r3_bist_write),
    .bist_addr_out    (r3_bist_addr),
    .bist_value_out   (r3_bist_value),
    .bist_last_out    (r3_bist_last),
    .queue_credit_in  (queue_credit[3*ROW_SLICES +: ROW_SLICES]),
    .bist_done_in     (bist_done[7:6]),
    .bist_fail_in     (bist_fail[7:6]),
    .queue_credit_out (r3_queue_credit),
    .bist_done_out    (r3_bist_done),
    .bist_fail_out    (r3_bist_fail)
  );

  // ==========================================================================
  // Throttle, one per row
  // ==========================================================================

  sb_throttle u_throttle_0 (
    .clk             (clk_main),
    .rst             (rst_main),
    .rst_row         (r0_rst),
    .threshold       (cfg_threshold),
    .slice_occupancy (slice_occupancy[0*ROW_SLICES*SB_OCC_BITS +: ROW_SLICES*SB_OCC_BITS]),
    .throttle        (throttle[0*ROW_SLICES +: ROW_SLICES])
  );

  sb_throttle u_throttle_1 (
    .clk             (clk_main),
    .rst             (rst_main),
    .rst_row         (r1_rst),
    .threshold       (cfg_threshold),
    .slice_occupancy (slice_occupancy[1*ROW_SLICES*SB_OCC_BITS +: ROW_SLICES*SB_OCC_BITS]),
    .throttle        (throttle[1*ROW_SLICES +: ROW_SLICES])
  );

  sb_throttle u_throttle_2 (
    .clk             (clk_main),
    .rst             (rst_main),
    .rst_row         (r2_rst),
    .threshold       (cfg_threshold),
    .slice_occupancy (slice_occupancy[2*ROW_SLICES*SB_OCC_BITS +: ROW_SLICES*SB_OCC_BITS]),
    .throttle        (throttle[2*ROW_SLICES +: ROW_SLICES])
  );

  sb_throttle u_throttle_3 (
    .clk             (clk_main),
    .rst             (rst_main),
    .rst_row         (r3_rst),
    .threshold       (cfg_threshold),
    .slice_occupancy (slice_occupancy[3*ROW_SLICES*SB_OCC_BITS +: ROW_SLICES*SB_OCC_BITS]),
    .throttle        (throttle[3*ROW_SLICES +: ROW_SLICES])
  );

  // ==========================================================================
  // North band
  // ==========================================================================

  sb_ring_station u_ring (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .clk_main       (clk_main),
    .rst_main       (rst_main),
    .pair_error     (pair_error),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .cfg_way_mask   (cfg_way_mask),
    .cfg_threshold  (cfg_threshold),
    .cfg_valid      (cfg_valid)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Partition 0, row 0, west
  stash_partition u_partition_0 (
    .clk                (clk_main),
    .rst                (r0_rst),
    .bus_valid          (r0_bus_valid[0]),
    .bus_slice          (r0_bus_slice),
    .bus_last           (r0_bus_last),
    .bus_addr           (r0_bus_addr),
    .bus_data           (r0_bus_data),
    .cfg_way_mask       (r0_cfg_way_mask),
    .throttle           (throttle[0*4 +: 4]),
    .queue_credit       (queue_credit[0*4 +: 4]),
    .bist_valid         (r0_bist_valid[0]),
    .bist_write         (r0_bist_write),
    .bist_addr          (r0_bist_addr),
    .bist_value         (r0_bist_value),
    .bist_last          (r0_bist_last),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[0]),
    .scan_in            (scan_in[8+0*16 +: 16]),
    .scan_out           (scan_out[8+0*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[0*4 +: 4]),
    .slice_last         (slice_last[0*4 +: 4]),
    .slice_alloc        (slice_alloc[0*4 +: 4]),
    .slice_tag          (slice_tag[0*20 +: 20]),
    .slice_way_mask     (slice_way_mask[0*64 +: 64]),
    .slice_addr         (slice_addr[0*184 +: 184]),
    .slice_data         (slice_data[0*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[0*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[0*20 +: 20])
  );

  // Partition 1, row 0, east
  stash_partition u_partition_1 (
    .clk                (clk_main),
    .rst                (r0_rst),
    .bus_valid          (r0_bus_valid[1]),
    .bus_slice          (r0_bus_slice),
    .bus_last           (r0_bus_last),
    .bus_addr           (r0_bus_addr),
    .bus_data           (r0_bus_data),
    .cfg_way_mask       (r0_cfg_way_mask),
    .throttle           (throttle[1*4 +: 4]),
    .queue_credit       (queue_credit[1*4 +: 4]),
    .bist_valid         (r0_bist_valid[1]),
    .bist_write         (r0_bist_write),
    .bist_addr          (r0_bist_addr),
    .bist_value         (r0_bist_value),
    .bist_last          (r0_bist_last),
    .bist_done          (bist_done[1]),
    .bist_fail          (bist_fail[1]),
    .scan_in            (scan_in[8+1*16 +: 16]),
    .scan_out           (scan_out[8+1*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[1*4 +: 4]),
    .slice_last         (slice_last[1*4 +: 4]),
    .slice_alloc        (slice_alloc[1*4 +: 4]),
    .slice_tag          (slice_tag[1*20 +: 20]),
    .slice_way_mask     (slice_way_mask[1*64 +: 64]),
    .slice_addr         (slice_addr[1*184 +: 184]),
    .slice_data         (slice_data[1*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[1*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[1*20 +: 20])
  );

  // Partition 2, row 1, west
  stash_partition u_partition_2 (
    .clk                (clk_main),
    .rst                (r1_rst),
    .bus_valid          (r1_bus_valid[0]),
    .bus_slice          (r1_bus_slice),
    .bus_last           (r1_bus_last),
    .bus_addr           (r1_bus_addr),
    .bus_data           (r1_bus_data),
    .cfg_way_mask       (r1_cfg_way_mask),
    .throttle           (throttle[2*4 +: 4]),
    .queue_credit       (queue_credit[2*4 +: 4]),
    .bist_valid         (r1_bist_valid[0]),
    .bist_write         (r1_bist_write),
    .bist_addr          (r1_bist_addr),
    .bist_value         (r1_bist_value),
    .bist_last          (r1_bist_last),
    .bist_done          (bist_done[2]),
    .bist_fail          (bist_fail[2]),
    .scan_in            (scan_in[8+2*16 +: 16]),
    .scan_out           (scan_out[8+2*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[2*4 +: 4]),
    .slice_last         (slice_last[2*4 +: 4]),
    .slice_alloc        (slice_alloc[2*4 +: 4]),
    .slice_tag          (slice_tag[2*20 +: 20]),
    .slice_way_mask     (slice_way_mask[2*64 +: 64]),
    .slice_addr         (slice_addr[2*184 +: 184]),
    .slice_data         (slice_data[2*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[2*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[2*20 +: 20])
  );

  // Partition 3, row 1, east
  stash_partition u_partition_3 (
    .clk                (clk_main),
    .rst                (r1_rst),
    .bus_valid          (r1_bus_valid[1]),
    .bus_slice          (r1_bus_slice),
    .bus_last           (r1_bus_last),
    .bus_addr           (r1_bus_addr),
    .bus_data           (r1_bus_data),
    .cfg_way_mask       (r1_cfg_way_mask),
    .throttle           (throttle[3*4 +: 4]),
    .queue_credit       (queue_credit[3*4 +: 4]),
    .bist_valid         (r1_bist_valid[1]),
    .bist_write         (r1_bist_write),
    .bist_addr          (r1_bist_addr),
    .bist_value         (r1_bist_value),
    .bist_last          (r1_bist_last),
    .bist_done          (bist_done[3]),
    .bist_fail          (bist_fail[3]),
    .scan_in            (scan_in[8+3*16 +: 16]),
    .scan_out           (scan_out[8+3*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[3*4 +: 4]),
    .slice_last         (slice_last[3*4 +: 4]),
    .slice_alloc        (slice_alloc[3*4 +: 4]),
    .slice_tag          (slice_tag[3*20 +: 20]),
    .slice_way_mask     (slice_way_mask[3*64 +: 64]),
    .slice_addr         (slice_addr[3*184 +: 184]),
    .slice_data         (slice_data[3*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[3*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[3*20 +: 20])
  );

  // Partition 4, row 2, west
  stash_partition u_partition_4 (
    .clk                (clk_main),
    .rst                (r2_rst),
    .bus_valid          (r2_bus_valid[0]),
    .bus_slice          (r2_bus_slice),
    .bus_last           (r2_bus_last),
    .bus_addr           (r2_bus_addr),
    .bus_data           (r2_bus_data),
    .cfg_way_mask       (r2_cfg_way_mask),
    .throttle           (throttle[4*4 +: 4]),
    .queue_credit       (queue_credit[4*4 +: 4]),
    .bist_valid         (r2_bist_valid[0]),
    .bist_write         (r2_bist_write),
    .bist_addr          (r2_bist_addr),
    .bist_value         (r2_bist_value),
    .bist_last          (r2_bist_last),
    .bist_done          (bist_done[4]),
    .bist_fail          (bist_fail[4]),
    .scan_in            (scan_in[8+4*16 +: 16]),
    .scan_out           (scan_out[8+4*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[4*4 +: 4]),
    .slice_last         (slice_last[4*4 +: 4]),
    .slice_alloc        (slice_alloc[4*4 +: 4]),
    .slice_tag          (slice_tag[4*20 +: 20]),
    .slice_way_mask     (slice_way_mask[4*64 +: 64]),
    .slice_addr         (slice_addr[4*184 +: 184]),
    .slice_data         (slice_data[4*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[4*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[4*20 +: 20])
  );

  // Partition 5, row 2, east
  stash_partition u_partition_5 (
    .clk                (clk_main),
    .rst                (r2_rst),
    .bus_valid          (r2_bus_valid[1]),
    .bus_slice          (r2_bus_slice),
    .bus_last           (r2_bus_last),
    .bus_addr           (r2_bus_addr),
    .bus_data           (r2_bus_data),
    .cfg_way_mask       (r2_cfg_way_mask),
    .throttle           (throttle[5*4 +: 4]),
    .queue_credit       (queue_credit[5*4 +: 4]),
    .bist_valid         (r2_bist_valid[1]),
    .bist_write         (r2_bist_write),
    .bist_addr          (r2_bist_addr),
    .bist_value         (r2_bist_value),
    .bist_last          (r2_bist_last),
    .bist_done          (bist_done[5]),
    .bist_fail          (bist_fail[5]),
    .scan_in            (scan_in[8+5*16 +: 16]),
    .scan_out           (scan_out[8+5*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[5*4 +: 4]),
    .slice_last         (slice_last[5*4 +: 4]),
    .slice_alloc        (slice_alloc[5*4 +: 4]),
    .slice_tag          (slice_tag[5*20 +: 20]),
    .slice_way_mask     (slice_way_mask[5*64 +: 64]),
    .slice_addr         (slice_addr[5*184 +: 184]),
    .slice_data         (slice_data[5*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[5*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[5*20 +: 20])
  );

  // Partition 6, row 3, west
  stash_partition u_partition_6 (
    .clk                (clk_main),
    .rst                (r3_rst),
    .bus_valid          (r3_bus_valid[0]),
    .bus_slice          (r3_bus_slice),
    .bus_last           (r3_bus_last),
    .bus_addr           (r3_bus_addr),
    .bus_data           (r3_bus_data),
    .cfg_way_mask       (r3_cfg_way_mask),
    .throttle           (throttle[6*4 +: 4]),
    .queue_credit       (queue_credit[6*4 +: 4]),
    .bist_valid         (r3_bist_valid[0]),
    .bist_write         (r3_bist_write),
    .bist_addr          (r3_bist_addr),
    .bist_value         (r3_bist_value),
    .bist_last          (r3_bist_last),
    .bist_done          (bist_done[6]),
    .bist_fail          (bist_fail[6]),
    .scan_in            (scan_in[8+6*16 +: 16]),
    .scan_out           (scan_out[8+6*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[6*4 +: 4]),
    .slice_last         (slice_last[6*4 +: 4]),
    .slice_alloc        (slice_alloc[6*4 +: 4]),
    .slice_tag          (slice_tag[6*20 +: 20]),
    .slice_way_mask     (slice_way_mask[6*64 +: 64]),
    .slice_addr         (slice_addr[6*184 +: 184]),
    .slice_data         (slice_data[6*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[6*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[6*20 +: 20])
  );

  // Partition 7, row 3, east
  stash_partition u_partition_7 (
    .clk                (clk_main),
    .rst                (r3_rst),
    .bus_valid          (r3_bus_valid[1]),
    .bus_slice          (r3_bus_slice),
    .bus_last           (r3_bus_last),
    .bus_addr           (r3_bus_addr),
    .bus_data           (r3_bus_data),
    .cfg_way_mask       (r3_cfg_way_mask),
    .throttle           (throttle[7*4 +: 4]),
    .queue_credit       (queue_credit[7*4 +: 4]),
    .bist_valid         (r3_bist_valid[1]),
    .bist_write         (r3_bist_write),
    .bist_addr          (r3_bist_addr),
    .bist_value         (r3_bist_value),
    .bist_last          (r3_bist_last),
    .bist_done          (bist_done[7]),
    .bist_fail          (bist_fail[7]),
    .scan_in            (scan_in[8+7*16 +: 16]),
    .scan_out           (scan_out[8+7*16 +: 16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .slice_valid        (slice_valid[7*4 +: 4]),
    .slice_last         (slice_last[7*4 +: 4]),
    .slice_alloc        (slice_alloc[7*4 +: 4]),
    .slice_tag          (slice_tag[7*20 +: 20]),
    .slice_way_mask     (slice_way_mask[7*64 +: 64]),
    .slice_addr         (slice_addr[7*184 +: 184]),
    .slice_data         (slice_data[7*1024 +: 1024]),
    .slice_credit_valid (slice_credit_valid[7*4 +: 4]),
    .slice_credit_tag   (slice_credit_tag[7*20 +: 20])
  );

  // Top chains, stitched after placement
  assign scan_out[7:0] = 8'h00;

endmodule
