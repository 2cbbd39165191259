// ============================================================================
// stash_partition_bist_tb.sv
// Partition BIST engine result at the partition's ports
// ============================================================================

`timescale 1ns/1ps

module stash_partition_bist_tb;

  import sb_pkg::*;

  localparam int ROWS        = 4;
  localparam int DONE_LIMIT  = 20;
  localparam int HOLD_CYCLES = 50;
  localparam int DROP_LIMIT  = 3;

  logic                                   clk;
  logic                                   rst;
  logic                                   bist_valid;
  logic                                   bist_write;
  logic [5:0]                             bist_addr;
  logic                                   bist_value;
  logic                                   bist_last;
  logic                                   bist_done;
  logic                                   bist_fail;
  logic [SB_PART_SLICES-1:0]              queue_credit;
  logic [15:0]                            scan_out;
  logic [SB_PART_SLICES-1:0]              slice_valid;
  logic [SB_PART_SLICES-1:0]              slice_last;
  logic [SB_PART_SLICES-1:0]              slice_alloc;
  logic [SB_PART_SLICES*SB_TAG_BITS-1:0]  slice_tag;
  logic [SB_PART_SLICES*SB_WAY_BITS-1:0]  slice_way_mask;
  logic [SB_PART_SLICES*SB_ADDR_BITS-1:0] slice_addr;
  logic [SB_PART_SLICES*SB_DATA_BITS-1:0] slice_data;

  stash_partition dut (
    .clk                (clk),
    .rst                (rst),
    .bus_valid          (1'b0),
    .bus_slice          (2'd0),
    .bus_last           (1'b0),
    .bus_addr           ('0),
    .bus_data           ('0),
    .cfg_way_mask       (16'hF000),
    .throttle           ('0),
    .queue_credit       (queue_credit),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_last          (bist_last),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .mbist_mode         (1'b1),
    .slice_valid        (slice_valid),
    .slice_last         (slice_last),
    .slice_alloc        (slice_alloc),
    .slice_tag          (slice_tag),
    .slice_way_mask     (slice_way_mask),
    .slice_addr         (slice_addr),
    .slice_data         (slice_data),
    .slice_credit_valid ('0),
    .slice_credit_tag   ('0)
  );

  real period_ns;
  int  errors;

  function automatic void report_error(string text);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  // Inputs change a quarter period after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic command(logic write, int row, logic value, logic last);
    bist_valid = 1'b1;
    bist_write = write;
    bist_addr  = 6'(row);
    bist_value = value;
    bist_last  = last;
    next_cycle();
    bist_valid = 1'b0;
    bist_last  = 1'b0;
  endtask

  // Short March: write the background to a few rows, then read them back
  task automatic short_march(logic value);
    for (int row = 0; row < ROWS; row++)
      command(1'b1, row, value, 1'b0);
    for (int row = 0; row < ROWS; row++)
      command(1'b0, row, value, row == ROWS - 1);
  endtask

  task automatic expect_done(string when);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < DONE_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (bist_done !== 1'b1)
      report_error($sformatf("%s: bist_done not set %0d cycles after the last command", when, DONE_LIMIT));
    if (bist_fail !== 1'b0)
      report_error($sformatf("%s: bist_fail %0d on fault-free macros", when, bist_fail));
  endtask

  // Done holds until the next command
  task automatic expect_done_held(string when);
    for (int i = 0; i < HOLD_CYCLES; i++) begin
      next_cycle();
      if (bist_done !== 1'b1) begin
        report_error($sformatf("%s: bist_done dropped %0d cycles after it was set, with no new command", when, i + 1));
        return;
      end
    end
    $display("%s: bist_done held for %0d cycles", when, HOLD_CYCLES);
  endtask

  initial begin
    clk = 1'b0;
    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(2000.0 * period_ns);
    report_error("watchdog: run still going");
    $finish;
  end

  initial begin
    errors     = 0;
    rst        = 1'b1;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_addr  = '0;
    bist_value = 1'b0;
    bist_last  = 1'b0;
    repeat (12) next_cycle();
    rst = 1'b0;
    repeat (4) next_cycle();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error($sformatf("after reset: bist_done %0d bist_fail %0d, expected 0", bist_done, bist_fail));

    // First March
    short_march(1'b0);
    expect_done("first March");
    expect_done_held("first March");

    // The first command of the next March clears done
    command(1'b1, 0, 1'b1, 1'b0);
    repeat (DROP_LIMIT) next_cycle();
    if (bist_done !== 1'b0)
      report_error($sformatf("bist_done still set %0d cycles after the next March began", DROP_LIMIT + 1));
    for (int row = 1; row < ROWS; row++)
      command(1'b1, row, 1'b1, 1'b0);
    for (int row = 0; row < ROWS; row++)
      command(1'b0, row, 1'b1, row == ROWS - 1);
    expect_done("second March");
    expect_done_held("second March");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
