// ============================================================================
// sp_slice.sv
// Queues, tracker and write port of one slice
// ============================================================================

module sp_slice
  import sb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    quiet,
  input  logic                    scan_en,
  input  logic                    mbist_mode,

  input  logic                    write_valid,
  input  logic                    write_last,
  input  logic [SB_ADDR_BITS-1:0] write_address,
  input  logic [SB_DATA_BITS-1:0] write_data,
  input  logic                    throttle,
  input  logic [SB_WAY_BITS-1:0]  way_mask,
  input  logic                    credit_valid,
  input  logic [SB_TAG_BITS-1:0]  credit_tag,

  input  logic                    test_access,
  input  logic                    test_data_read,
  input  logic                    test_data_write,
  input  logic                    test_line_read,
  input  logic                    test_line_write,
  input  logic                    test_line_captured,
  input  logic                    test_data_landed,
  input  logic                    test_data_captured,
  input  logic [5:0]              test_row,
  input  logic                    test_value,

  output logic [SB_DATA_BITS-1:0] capture_data,
  output logic [SB_ADDR_BITS-1:0] capture_address,
  output logic                    queue_credit,
  output logic                    slice_valid,
  output logic                    slice_last,
  output logic                    slice_alloc,
  output logic [SB_TAG_BITS-1:0]  slice_tag,
  output logic [SB_WAY_BITS-1:0]  slice_way_mask,
  output logic [SB_ADDR_BITS-1:0] slice_addr,
  output logic [SB_DATA_BITS-1:0] slice_data
);

  logic                    memory_clock;
  logic                    memory_enable;

  logic                    issue;
  logic                    second_beat;
  logic                    match_load;
  logic [SB_ADDR_BITS-1:0] compare_address;
  logic [SB_ADDR_BITS-1:0] head_address;
  logic                    entry_free;
  logic                    head_blocked;
  logic [SB_TAG_BITS-1:0]  issue_tag;
  logic                    issued_valid;
  logic [SB_TAG_BITS-1:0]  issued_tag;
  logic [SB_ADDR_BITS-1:0] issued_address;

  logic                    data_read_enable;
  logic [5:0]              data_read_row;
  logic [SB_DATA_BITS-1:0] data_read_data;
  logic                    data_write_enable;
  logic [5:0]              data_write_row;
  logic                    line_read_enable;
  logic [4:0]              line_read_slot;
  logic [SB_ADDR_BITS-1:0] line_read_address;
  logic                    line_write_enable;
  logic [4:0]              line_write_slot;

  // Queue clock
  sb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .clk_gated   (memory_clock)
  );

  // Data queue
  sp_sram_64x64 u_data_0 (
    .clk          (memory_clock),
    .mbist_mode   (mbist_mode),
    .scan_en      (scan_en),
    .read_enable  (data_read_enable),
    .read_row     (data_read_row),
    .read_data    (data_read_data[0 +: 64]),
    .write_enable (data_write_enable),
    .write_row    (data_write_row),
    .write_data   (write_data[0 +: 64]),
    .test_read    (test_data_read),
    .test_write   (test_data_write),
    .test_row     (test_row),
    .test_value   (test_value)
  );

  sp_sram_64x64 u_data_1 (
    .clk          (memory_clock),
    .mbist_mode   (mbist_mode),
    .scan_en      (scan_en),
    .read_enable  (data_read_enable),
    .read_row     (data_read_row),
    .read_data    (data_read_data[64 +: 64]),
    .write_enable (data_write_enable),
    .write_row    (data_write_row),
    .write_data   (write_data[64 +: 64]),
    .test_read    (test_data_read),
    .test_write   (test_data_write),
    .test_row     (test_row),
    .test_value   (test_value)
  );

  sp_sram_64x64 u_data_2 (
    .clk          (memory_clock),
    .mbist_mode   (mbist_mode),
    .scan_en      (scan_en),
    .read_enable  (data_read_enable),
    .read_row     (data_read_row),
    .read_data    (data_read_data[128 +: 64]),
    .write_enable (data_write_enable),
    .write_row    (data_write_row),
    .write_data   (write_data[128 +: 64]),
    .test_read    (test_data_read),
    .test_write   (test_data_write),
    .test_row     (test_row),
    .test_value   (test_value)
  );

  sp_sram_64x64 u_data_3 (
    .clk          (memory_clock),
    .mbist_mode   (mbist_mode),
    .scan_en      (scan_en),
    .read_enable  (data_read_enable),
    .read_row     (data_read_row),
    .read_data    (data_read_data[192 +: 64]),
    .write_enable (data_write_enable),
    .write_row    (data_write_row),
    .write_data   (write_data[192 +: 64]),
    .test_read    (test_data_read),
    .test_write   (test_data_write),
    .test_row     (test_row),
    .test_value   (test_value)
  );

  // Address queue
  sp_sram_32x46 u_addr (
    .clk          (memory_clock),
    .mbist_mode   (mbist_mode),
    .scan_en      (scan_en),
    .read_enable  (line_read_enable),
    .read_row     (line_read_slot),
    .read_data    (line_read_address),
    .write_enable (line_write_enable),
    .write_row    (line_write_slot),
    .write_data   (write_address),
    .test_read    (test_line_read),
    .test_write   (test_line_write),
    .test_row     (test_row[4:0]),
    .test_value   (test_value)
  );

  // Head and issue
  sp_head u_head (
    .clk                (clk),
    .rst                (rst),
    .quiet              (quiet),
    .mbist_mode         (mbist_mode),
    .test_access        (test_access),
    .test_line_captured (test_line_captured),
    .write_valid        (write_valid),
    .write_last         (write_last),
    .write_address      (write_address),
    .entry_free         (entry_free),
    .head_blocked       (head_blocked),
    .issue              (issue),
    .second_beat        (second_beat),
    .match_load         (match_load),
    .compare_address    (compare_address),
    .head_address       (head_address),
    .memory_enable      (memory_enable),
    .data_read_enable   (data_read_enable),
    .data_read_row      (data_read_row),
    .data_write_enable  (data_write_enable),
    .data_write_row     (data_write_row),
    .line_read_enable   (line_read_enable),
    .line_read_slot     (line_read_slot),
    .line_read_address  (line_read_address),
    .line_write_enable  (line_write_enable),
    .line_write_slot    (line_write_slot)
  );

  // Tracker
  sp_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .quiet           (quiet),
    .credit_valid    (credit_valid),
    .credit_tag      (credit_tag),
    .issue           (issue),
    .issued_valid    (issued_valid),
    .issued_tag      (issued_tag),
    .issued_address  (issued_address),
    .head_address    (head_address),
    .match_load      (match_load),
    .compare_address (compare_address),
    .entry_free      (entry_free),
    .head_blocked    (head_blocked),
    .issue_tag       (issue_tag)
  );

  // Output stage
  sp_output u_output (
    .clk              (clk),
    .rst              (rst),
    .issue            (issue),
    .issue_tag        (issue_tag),
    .head_address     (head_address),
    .data_read_enable (data_read_enable),
    .second_beat      (second_beat),
    .read_data        (data_read_data),
    .throttle         (throttle),
    .way_mask         (way_mask),
    .test_read        (test_data_landed),
    .test_captured    (test_data_captured),
    .issued_valid     (issued_valid),
    .issued_tag       (issued_tag),
    .issued_address   (issued_address),
    .capture_data     (capture_data),
    .queue_credit     (queue_credit),
    .slice_valid      (slice_valid),
    .slice_last       (slice_last),
    .slice_alloc      (slice_alloc),
    .slice_tag        (slice_tag),
    .slice_way_mask   (slice_way_mask),
    .slice_addr       (slice_addr),
    .slice_data       (slice_data)
  );

  assign capture_address = head_address;

endmodule
