// ============================================================================
// stash_bridge_tb.sv
// Self-checking top-level testbench of the stash bridge
// ============================================================================

`timescale 1ns/1ps

module stash_bridge_tb;

  import stash_bench_pkg::*;

  // ==========================================================================
  // Bridge ports
  // ==========================================================================

  logic                        clk;
  logic                        ring_clk;
  logic                        scan_clk;
  logic                        rst_n;
  logic                        ring_rst_n;

  logic                        link_valid;
  logic [ADDR_BITS-1:0]        link_addr;
  logic [DATA_BITS-1:0]        link_data;
  logic                        link_ready;

  logic [SLICES-1:0]           slice_valid;
  logic [SLICES-1:0]           slice_last;
  logic [SLICES-1:0]           slice_alloc;
  logic [SLICES*TAG_BITS-1:0]  slice_tag;
  logic [SLICES*WAY_BITS-1:0]  slice_way_mask;
  logic [SLICES*ADDR_BITS-1:0] slice_addr;
  logic [SLICES*DATA_BITS-1:0] slice_data;
  logic [SLICES-1:0]           slice_credit_valid;
  logic [SLICES*TAG_BITS-1:0]  slice_credit_tag;
  logic [SLICES*OCC_BITS-1:0]  slice_occupancy;

  logic                        ring_in_valid;
  logic                        ring_in_ready;
  logic [31:0]                 ring_in_data;
  logic                        ring_out_valid;
  logic                        ring_out_ready;
  logic [31:0]                 ring_out_data;

  logic                        test_mode;
  logic                        scan_en;
  logic                        mbist_mode;
  logic                        mbist_start;
  logic                        mbist_done;
  logic                        mbist_fail;
  logic [135:0]                scan_in;
  logic [135:0]                scan_out;

  // The flit layer's sender shares rst_n, so its valid drops with the
  // reset. A synchronous sender holds its valid until the edge that samples
  // rst_n low.
  logic                        link_valid_q;
  bit                          sender_synchronous;

  assign link_valid = link_valid_q & (rst_n | sender_synchronous);

  stash_bridge dut (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .link_valid         (link_valid),
    .link_addr          (link_addr),
    .link_data          (link_data),
    .link_ready         (link_ready),
    .slice_valid        (slice_valid),
    .slice_last         (slice_last),
    .slice_alloc        (slice_alloc),
    .slice_tag          (slice_tag),
    .slice_way_mask     (slice_way_mask),
    .slice_addr         (slice_addr),
    .slice_data         (slice_data),
    .slice_credit_valid (slice_credit_valid),
    .slice_credit_tag   (slice_credit_tag),
    .slice_occupancy    (slice_occupancy),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Partition beside the bridge
  // ==========================================================================

  // A partition of its own shows the engine's result at its ports. In the
  // bridge both partitions of a pair finish in the same cycle, and the
  // controller's AND of their results hides a done that does not hold.
  logic                             side_clock_on;
  logic                             side_clk;
  logic                             side_rst;
  logic                             side_bist_valid;
  logic                             side_bist_write;
  logic [5:0]                       side_bist_addr;
  logic                             side_bist_value;
  logic                             side_bist_last;
  logic                             side_bist_done;
  logic                             side_bist_fail;
  logic [PART_SLICES-1:0]           side_queue_credit;
  logic [15:0]                      side_scan_out;
  logic [PART_SLICES-1:0]           side_slice_valid;
  logic [PART_SLICES-1:0]           side_slice_last;
  logic [PART_SLICES-1:0]           side_slice_alloc;
  logic [PART_SLICES*TAG_BITS-1:0]  side_slice_tag;
  logic [PART_SLICES*WAY_BITS-1:0]  side_slice_way_mask;
  logic [PART_SLICES*ADDR_BITS-1:0] side_slice_addr;
  logic [PART_SLICES*DATA_BITS-1:0] side_slice_data;

  // Its clock runs only while its check does
  assign side_clk = clk & side_clock_on;

  stash_partition u_side_partition (
    .clk                (side_clk),
    .rst                (side_rst),
    .bus_valid          (1'b0),
    .bus_slice          (2'd0),
    .bus_last           (1'b0),
    .bus_addr           ('0),
    .bus_data           ('0),
    .cfg_way_mask       (WAY_MASK_DEFAULT),
    .throttle           ('0),
    .queue_credit       (side_queue_credit),
    .bist_valid         (side_bist_valid),
    .bist_write         (side_bist_write),
    .bist_addr          (side_bist_addr),
    .bist_value         (side_bist_value),
    .bist_last          (side_bist_last),
    .bist_done          (side_bist_done),
    .bist_fail          (side_bist_fail),
    .scan_in            ('0),
    .scan_out           (side_scan_out),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .mbist_mode         (1'b1),
    .slice_valid        (side_slice_valid),
    .slice_last         (side_slice_last),
    .slice_alloc        (side_slice_alloc),
    .slice_tag          (side_slice_tag),
    .slice_way_mask     (side_slice_way_mask),
    .slice_addr         (side_slice_addr),
    .slice_data         (side_slice_data),
    .slice_credit_valid ('0),
    .slice_credit_tag   ('0)
  );

  // ==========================================================================
  // Clocks and run control
  // ==========================================================================

  localparam int NEVER = 32'h7FFF_FFFF;

  real   period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  real   watchdog_ns;
  string test_name;
  int    errors;
  bit    bench_started;
  bit    checks_armed;
  int    cycle;
  int    ring_cycle;

  task automatic start_clocks();
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #1.13;
        forever begin
          ring_clk = 1'b1;
          #2.5;
          ring_clk = 1'b0;
          #2.5;
        end
      end
      begin
        #2.71;
        forever begin
          scan_clk = 1'b1;
          #5.0;
          scan_clk = 1'b0;
          #5.0;
        end
      end
    join_none
  endtask

  function automatic void report_error(string text);
    errors++;
    // The first mismatch may stop the simulator
    if (errors == 1)
      $display("BENCH FAIL");
    $error("[cycle %0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Bench clock edges
  // ==========================================================================

  // The bench follows whichever clock the dut's muxes select. Its processes
  // wait on the clock pins, because in Verilator a process on a mux-derived
  // clock ran late and read the slice data before it had settled.
  event main_rise;
  event ring_rise;

  // rst_n and ring_rst_n as the bridge's registers saw them at the last edge
  bit rst_n_at_edge;
  bit ring_rst_n_at_edge;

  always @(posedge clk) begin
    if (!test_mode) begin
      cycle         <= cycle + 1;
      rst_n_at_edge <= rst_n;
      -> main_rise;
    end
  end

  always @(posedge ring_clk) begin
    if (!test_mode) begin
      ring_rst_n_at_edge <= ring_rst_n;
      -> ring_rise;
    end
  end

  always @(posedge scan_clk) begin
    if (test_mode) begin
      cycle              <= cycle + 1;
      rst_n_at_edge      <= rst_n;
      ring_rst_n_at_edge <= ring_rst_n;
      -> main_rise;
      -> ring_rise;
    end
  end

  always @(negedge clk) begin
    if (!test_mode)
      main_step();
  end

  always @(negedge ring_clk) begin
    if (!test_mode)
      ring_step();
  end

  always @(negedge scan_clk) begin
    if (test_mode) begin
      main_step();
      ring_step();
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  line_t                expected_lines    [SLICES][$];
  credit_t              credit_queue      [SLICES][$];
  bit                   in_line           [SLICES];
  line_t                current_line      [SLICES];
  logic [TAG_BITS-1:0]  current_tag       [SLICES];
  logic                 current_alloc     [SLICES];
  logic [WAY_BITS-1:0]  current_way       [SLICES];
  bit                   outstanding       [SLICES][TAGS];
  logic [ADDR_BITS-1:0] outstanding_addr  [SLICES][TAGS];
  int                   outstanding_count [SLICES];
  sent_credit_t         credits_sent      [SLICES][$];
  bit                   credit_hold       [SLICES];
  int                   stall_until       [SLICES];
  int                   spurious_tags     [SLICES][$];

  // Issue timing
  int                   last_first_beat   [SLICES];

  // Line fields on the pins at the last cycle
  logic                 held_alloc        [SLICES];
  logic [WAY_BITS-1:0]  held_way          [SLICES];
  logic [TAG_BITS-1:0]  held_tag          [SLICES];
  logic [ADDR_BITS-1:0] held_addr         [SLICES];
  bit                   line_due          [SLICES];
  logic [ADDR_BITS-1:0] line_due_addr     [SLICES];
  int                   issue_checks;

  // Credit timing
  bit credit_shuffled;
  int credit_delay_min;
  int credit_delay_max;
  int late_credits;
  int spurious_credits;

  // Statistics
  int          lines_delivered;
  int          slice_lines    [SLICES];
  int          alloc_lines    [SLICES];
  int          nonalloc_lines [SLICES];
  int          last_latency   [SLICES];
  int          measure_from;
  int          measure_to;
  int          measure_from_cycle;
  int          measure_to_cycle;
  int          way_changes;
  logic [15:0] last_way_seen;
  int          first_lines_checked;
  logic [15:0] first_line_way;
  logic        first_line_alloc;

  // Main reset
  bit in_main_reset;
  bit strict_pairs;
  int reset_edge_lines;
  int intact_from_serial;
  int intact_lines;
  int reset_fall_cycle;
  int reset_rise_cycle;
  bit rise_edge_pending;
  int reset_rise_edge;
  int first_write_bound;
  bit first_write_pending;
  bit in_reset_window;
  int epoch;
  bit config_blocked;

  // Configuration that may be in force
  config_span_t way_spans[$];
  config_span_t threshold_spans[$];
  logic [15:0]  mask_choices[$];

  // Occupancy
  logic [OCC_BITS-1:0] occupancy_value         [SLICES];
  logic [OCC_BITS-1:0] occupancy_history       [SLICES][HISTORY];
  bit                  occupancy_request       [SLICES];
  logic [OCC_BITS-1:0] occupancy_request_value [SLICES];
  bit                  occupancy_probe_request [SLICES];
  bit                  loop_probe_armed        [SLICES];
  int                  loop_probe_cycle        [SLICES];
  int                  loop_probe_result       [SLICES];
  bit                  occupancy_random;

  // MBIST
  int mbist_cycles;
  bit mbist_start_seen;
  int mbist_start_cycle;
  bit mbist_done_seen;
  int mbist_done_cycle;

  // Ring master
  ring_request_t ring_requests[$];
  ring_expect_t  ring_expected[$];
  logic          ring_in_ready_seen;
  logic          ring_out_valid_seen;
  logic [31:0]   ring_out_data_seen;
  int            ring_out_ready_percent;
  logic [15:0]   reg_way_mask;
  logic [15:0]   reg_threshold;
  bit            in_ring_reset;
  int            ring_reset_cycles;
  int            ring_release_cycle;
  int            ring_accept_cycle;
  int            ring_high_edges;
  logic [31:0]   ring_last_word;
  int            ring_optional_sent;
  int            ring_optional_lost;

  // ==========================================================================
  // Link driver and the bridge's pairing of beats
  // ==========================================================================

  line_t link_queue[$];
  int    sender_reset;
  bit    link_second;
  int    link_gap_left;
  int    link_rate;
  bit    link_hold;
  logic  link_ready_seen;
  int    link_stall_cycles;
  int    beats_accepted;

  bit    pair_phase;
  line_t pair_line;
  int    beat_slices[$];
  bit    straight_pending;
  int    straight_slice;
  bit    expect_pair_error;
  int    serial_next;
  bit    mark_first_after_reset;

  function automatic void link_take();
    int slice;
    if (!(link_valid_q && link_ready_seen === 1'b1 && rst_n_at_edge))
      return;
    beats_accepted++;
    link_valid_q = 1'b0;

    // Sender
    if (!link_second) begin
      link_second   = 1'b1;
      link_gap_left = link_queue[0].gap;
      if (link_queue[0].pin_offset >= 0)
        pin_credit(fold_slice(link_queue[0].addr), 0, cycle - 1 + link_queue[0].pin_offset);
    end else begin
      link_second = 1'b0;
      void'(link_queue.pop_front());
    end

    // Bridge pairs beats from reset, low half first
    if (!pair_phase) begin
      slice                       = fold_slice(link_addr);
      pair_line.gap               = 0;
      pair_line.addr              = link_addr;
      pair_line.addr_second       = link_addr;
      pair_line.data0             = link_data;
      pair_line.serial            = serial_next;
      pair_line.accept_cycle      = cycle;
      pair_line.last_accept_cycle = NEVER;
      pair_line.straight          = 1'b0;
      pair_line.exclusive         = 1'b1;
      pair_line.droppable         = 1'b0;
      pair_line.first_after_reset = mark_first_after_reset;
      mark_first_after_reset      = 1'b0;
      serial_next++;
      pair_phase = 1'b1;

      // Beats still in ingress ahead of this line, if any, are its own slice's
      foreach (beat_slices[i])
        if (beat_slices[i] != slice)
          pair_line.exclusive = 1'b0;
    end else begin
      slice                       = fold_slice(pair_line.addr);
      pair_line.addr_second       = link_addr;
      pair_line.data1             = link_data;
      pair_line.last_accept_cycle = cycle;
      if (link_addr != pair_line.addr)
        expect_pair_error = 1'b1;
      expected_lines[slice].push_back(pair_line);
      pair_phase       = 1'b0;
      straight_pending = 1'b1;
      straight_slice   = slice;
    end

    // Ingress holds at most three beats: link register and skid buffer
    beat_slices.push_back(slice);
    if (beat_slices.size() > 3)
      void'(beat_slices.pop_front());
  endfunction

  // link_ready high in the cycle after a line's second beat was taken means
  // that beat went straight on to dispatch
  function automatic void note_straight_line();
    int last;
    if (!straight_pending)
      return;
    straight_pending = 1'b0;
    last = expected_lines[straight_slice].size() - 1;
    if (last >= 0)
      expected_lines[straight_slice][last].straight = (link_ready === 1'b1);
  endfunction

  function automatic void drive_link();
    line_t line;
    bit    restart;

    // The sender is reset with rst_n and restarts with the low half. Its
    // reset is released through its own two-flop synchronizer, or, for a
    // synchronous sender, at the first edge that samples rst_n high.
    restart = sender_synchronous ? !rst_n_at_edge : (!rst_n || sender_reset > 0);
    if (restart) begin
      sender_reset  = sender_synchronous ? 0 : (rst_n ? sender_reset - 1 : 2);
      link_valid_q  = 1'b0;
      link_second   = 1'b0;
      link_gap_left = 0;
      return;
    end

    // Hold an offer until it is taken
    if (link_valid_q)
      return;

    link_addr = random_address();
    if (link_queue.size() == 0 || link_hold)
      return;
    if (link_second && link_gap_left > 0) begin
      link_gap_left--;
      return;
    end
    if (!link_second && $urandom_range(99) >= link_rate)
      return;

    line         = link_queue[0];
    link_valid_q = 1'b1;
    link_addr    = link_second ? line.addr_second : line.addr;
    link_data    = link_second ? line.data1 : line.data0;
  endfunction

  // ==========================================================================
  // Scoreboard and slice models
  // ==========================================================================

  function automatic void config_change(ref config_span_t spans[$], input logic [15:0] value,
                                        input int now);
    config_span_t span;
    if (spans[spans.size()-1].value == value)
      return;
    spans[spans.size()-1].to_cycle = now + CONFIG_SETTLE;
    span.value      = value;
    span.from_cycle = now;
    span.to_cycle   = NEVER;
    spans.push_back(span);
    while (spans.size() > 1 && spans[0].to_cycle < now - 4 * LOOP_LIMIT)
      void'(spans.pop_front());
  endfunction

  function automatic bit way_mask_allowed(logic [WAY_BITS-1:0] way);
    foreach (way_spans[i])
      if (way_spans[i].value == way && way_spans[i].from_cycle <= cycle &&
          way_spans[i].to_cycle >= cycle - LOOP_LIMIT)
        return 1'b1;
    return 1'b0;
  endfunction

  // The occupancy on the pins OCCUPANCY_LOOP cycles before beat 0 decides alloc
  function automatic bit alloc_allowed(int s, logic alloc);
    int                  t;
    logic [OCC_BITS-1:0] occupancy;
    t = cycle - OCCUPANCY_LOOP;
    if (t < 0)
      return 1'b1;
    occupancy = occupancy_history[s][t % HISTORY];
    foreach (threshold_spans[i])
      if (threshold_spans[i].from_cycle <= t && threshold_spans[i].to_cycle >= t)
        if (alloc == !(occupancy > threshold_spans[i].value[OCC_BITS-1:0]))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic string occupancy_text(int s);
    string text;
    text = "";
    for (int d = LOOP_LIMIT; d >= 1; d--)
      if (cycle - d >= 0)
        text = {text, $sformatf(" %0d", occupancy_history[s][(cycle - d) % HISTORY])};
    return text;
  endfunction

  function automatic void track_main_reset();
    if (!rst_n && !in_main_reset) begin
      in_main_reset       = 1'b1;
      reset_fall_cycle    = cycle;
      $display("[cycle %0d] rst_n low", cycle);
      pair_phase          = 1'b0;
      expect_pair_error   = 1'b0;
      straight_pending    = 1'b0;
      rise_edge_pending   = 1'b0;
      first_write_pending = 1'b0;
      first_write_bound   = NEVER;
      beat_slices.delete();

      // Lines accepted and not yet sent may be lost
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < expected_lines[s].size(); i++)
          expected_lines[s][i].droppable = 1'b1;
    end else if (rst_n && in_main_reset) begin
      in_main_reset          = 1'b0;
      reset_rise_cycle       = cycle;
      $display("[cycle %0d] rst_n high", cycle);
      config_blocked         = in_ring_reset && ring_reset_cycles >= 8;
      rise_edge_pending      = 1'b1;
      mark_first_after_reset = 1'b1;
      epoch++;
      for (int s = 0; s < SLICES; s++) begin
        outstanding_count[s] = 0;
        for (int t = 0; t < TAGS; t++)
          outstanding[s][t] = 1'b0;
      end
    end
    if (rise_edge_pending && rst_n_at_edge) begin
      rise_edge_pending   = 1'b0;
      reset_rise_edge     = cycle;
      first_write_bound   = cycle + FIRST_WRITE_EDGES;
      first_write_pending = 1'b1;
    end
    in_reset_window = in_main_reset || cycle < reset_rise_cycle + 24;
    if (!in_ring_reset)
      config_blocked = 1'b0;
  endfunction

  function automatic void first_beat(int s);
    logic [TAG_BITS-1:0]  tag;
    logic [WAY_BITS-1:0]  way;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
    logic                 alloc;
    line_t                line;
    bit                   found;
    credit_t              credit;
    int                   lowest;

    last_first_beat[s] = cycle;
    tag   = slice_tag[TAG_BITS*s +: TAG_BITS];
    way   = slice_way_mask[WAY_BITS*s +: WAY_BITS];
    addr  = slice_addr[ADDR_BITS*s +: ADDR_BITS];
    data  = slice_data[DATA_BITS*s +: DATA_BITS];
    alloc = slice_alloc[s];

    if (fold_slice(addr) != 5'(s))
      report_error($sformatf("slice %0d: address %h folds to slice %0d", s, addr, fold_slice(addr)));

    // Tag and tracker rules, the lowest free tag except for lines that left as a reset began
    lowest = -1;
    for (int t = ENTRIES - 1; t >= 0; t--)
      if (!outstanding[s][t])
        lowest = t;
    if (!in_reset_window && lowest >= 0 && int'(tag) != lowest)
      report_error($sformatf("slice %0d: tag %0d, but the lowest free tracker entry is %0d", s, tag, lowest));
    if (int'(tag) >= ENTRIES)
      report_error($sformatf("slice %0d: tag %0d outside the %0d tracker entries", s, tag, ENTRIES));
    else if (outstanding[s][tag])
      report_error($sformatf("slice %0d: tag %0d reused while its line is outstanding", s, tag));
    if (outstanding_count[s] >= ENTRIES)
      report_error($sformatf("slice %0d: more than %0d lines outstanding", s, ENTRIES));
    for (int t = 0; t < TAGS; t++)
      if (outstanding[s][t] && outstanding_addr[s][t] == addr)
        report_error($sformatf("slice %0d: line %h issued while an earlier line to it is outstanding (tag %0d)",
                               s, addr, t));

    // Link order per slice, less lines a main reset dropped
    found = 1'b0;
    while (!found && expected_lines[s].size() > 0) begin
      line = expected_lines[s][0];
      if (line.addr == addr && line.data0 == data) begin
        found = 1'b1;
        void'(expected_lines[s].pop_front());
      end else if (line.droppable) begin
        while (expected_lines[s].size() > 0 && expected_lines[s][0].droppable)
          void'(expected_lines[s].pop_front());
      end else begin
        break;
      end
    end
    if (!found) begin
      if (expected_lines[s].size() == 0)
        report_error($sformatf("slice %0d: line %h was not sent or was already delivered", s, addr));
      else
        report_error($sformatf("slice %0d: line %h data %h out of link order, expected line %h data %h (serial %0d, taken at cycle %0d)",
                               s, addr, data[63:0], expected_lines[s][0].addr, expected_lines[s][0].data0[63:0],
                               expected_lines[s][0].serial, expected_lines[s][0].accept_cycle));
      line.addr         = addr;
      line.data0        = data;
      line.data1        = '0;
      line.serial       = -1;
      line.accept_cycle = cycle;
    end

    // Way mask and throttle sampled with beat 0
    if (!alloc_allowed(s, alloc))
      report_error($sformatf("slice %0d: slice_alloc %0d against occupancy%s (last %0d cycles) and threshold %0d",
                             s, alloc, occupancy_text(s), LOOP_LIMIT, threshold_spans[threshold_spans.size()-1].value));
    if (!way_mask_allowed(way))
      report_error($sformatf("slice %0d: way mask %h is not the configured %h",
                             s, way, way_spans[way_spans.size()-1].value));
    if (mask_choices.size() > 0 && !(way inside {mask_choices}))
      report_error($sformatf("slice %0d: way mask %h is none of the old, written and default masks", s, way));
    if (way != last_way_seen)
      way_changes++;
    last_way_seen = way;
    if (alloc)
      alloc_lines[s]++;
    else
      nonalloc_lines[s]++;

    if (first_write_pending && cycle >= reset_fall_cycle + RESET_REACH) begin
      first_write_pending = 1'b0;
      $display("[cycle %0d] first slice write %0d cycles after the first edge with rst_n high (slice %0d, earliest %0d)",
               cycle, cycle - reset_rise_edge, s, FIRST_WRITE_EDGES + row_delay(s));
    end

    if (strict_pairs && cycle >= reset_fall_cycle && cycle < reset_fall_cycle + RESET_REACH)
      reset_edge_lines++;

    if (line.first_after_reset) begin
      first_lines_checked++;
      first_line_way   = way;
      first_line_alloc = alloc;
      $display("[cycle %0d] first line after reset: slice %0d way mask %h alloc %0d", cycle, s, way, alloc);
    end

    if (loop_probe_armed[s] && !alloc) begin
      loop_probe_armed[s]  = 1'b0;
      loop_probe_result[s] = cycle - loop_probe_cycle[s];
    end

    // Slice model takes the line
    in_line[s]       = 1'b1;
    current_line[s]  = line;
    current_tag[s]   = tag;
    current_alloc[s] = alloc;
    current_way[s]   = way;
    if (!outstanding[s][tag]) begin
      outstanding[s][tag]      = 1'b1;
      outstanding_addr[s][tag] = addr;
      outstanding_count[s]++;
    end

    // Credit on the pins this many cycles after beat 0, and at most the bound after beat 1
    credit.tag      = int'(tag);
    credit.epoch    = epoch;
    credit.deadline = cycle + 1 + CREDIT_BOUND;
    credit.held     = credit_hold[s];
    credit.pinned   = 1'b0;
    if (credit_shuffled)
      credit.due = cycle + $urandom_range(credit_delay_max, credit_delay_min);
    else
      credit.due = cycle + CREDIT_DEFAULT;
    credit_queue[s].push_back(credit);

    if (line.serial >= 0)
      last_latency[s] = cycle - line.accept_cycle + 1;
  endfunction

  function automatic void second_beat(int s);
    logic [TAG_BITS-1:0]  tag;
    logic [WAY_BITS-1:0]  way;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;

    tag  = slice_tag[TAG_BITS*s +: TAG_BITS];
    way  = slice_way_mask[WAY_BITS*s +: WAY_BITS];
    addr = slice_addr[ADDR_BITS*s +: ADDR_BITS];
    data = slice_data[DATA_BITS*s +: DATA_BITS];

    if (tag != current_tag[s])
      report_error($sformatf("slice %0d: beat 1 tag %0d, beat 0 tag %0d", s, tag, current_tag[s]));
    if (slice_alloc[s] != current_alloc[s])
      report_error($sformatf("slice %0d: slice_alloc changed between the beats of line %h", s, addr));
    if (way != current_way[s])
      report_error($sformatf("slice %0d: way mask %h on beat 0 and %h on beat 1", s, current_way[s], way));
    if (addr != current_line[s].addr)
      report_error($sformatf("slice %0d: beat 1 address %h, beat 0 address %h", s, addr, current_line[s].addr));
    if (current_line[s].serial >= 0 && data != current_line[s].data1)
      report_error($sformatf("slice %0d: line %h beat 1 data %h, expected %h",
                             s, addr, data[63:0], current_line[s].data1[63:0]));
    else if (current_line[s].serial >= intact_from_serial)
      intact_lines++;

    in_line[s] = 1'b0;
    lines_delivered++;
    slice_lines[s]++;
    if (lines_delivered == measure_from)
      measure_from_cycle = cycle;
    if (lines_delivered == measure_to)
      measure_to_cycle = cycle;
  endfunction

  // The line fields change only with beat 0 on the pins. A main reset
  // clears alloc, way mask and tag, and can load the address of a line
  // whose beat 0 it cut off in the output stage.
  function automatic void check_fields_held(int s);
    logic                 alloc;
    logic [WAY_BITS-1:0]  way;
    logic [TAG_BITS-1:0]  tag;
    logic [ADDR_BITS-1:0] addr;
    bit                   cleared;
    alloc = slice_alloc[s];
    way   = slice_way_mask[WAY_BITS*s +: WAY_BITS];
    tag   = slice_tag[TAG_BITS*s +: TAG_BITS];
    addr  = slice_addr[ADDR_BITS*s +: ADDR_BITS];
    if (checks_armed && !(slice_valid[s] === 1'b1 && slice_last[s] === 1'b0)) begin
      cleared = in_reset_window && alloc === 1'b0 && way === '0 && tag === '0;
      if (!cleared && (alloc !== held_alloc[s] || way !== held_way[s] || tag !== held_tag[s]))
        report_error($sformatf("slice %0d: line fields changed without beat 0 (alloc %0d way mask %h tag %0d, held %0d %h %0d)",
                               s, alloc, way, tag, held_alloc[s], held_way[s], held_tag[s]));
      if (!in_reset_window && addr !== held_addr[s])
        report_error($sformatf("slice %0d: slice_addr changed to %h without beat 0, held %h", s, addr, held_addr[s]));
    end
    held_alloc[s] = alloc;
    held_way[s]   = way;
    held_tag[s]   = tag;
    held_addr[s]  = addr;
  endfunction

  function automatic void check_slice_ports();
    for (int s = 0; s < SLICES; s++) begin
      check_fields_held(s);
      if (slice_valid[s] === 1'b1 && checks_armed) begin
        if (mbist_cycles >= 2)
          report_error($sformatf("slice %0d: slice_valid in mbist mode", s));
        if (cycle >= reset_fall_cycle + RESET_REACH && cycle < first_write_bound + row_delay(s))
          report_error($sformatf("slice %0d: line issued %0d cycles after rst_n fell, in reset or quiet time",
                                 s, cycle - reset_fall_cycle));
        if (!in_line[s]) begin
          if (slice_last[s] !== 1'b0)
            report_error($sformatf("slice %0d: slice_last on a first beat", s));
          first_beat(s);
        end else if (slice_last[s] !== 1'b1) begin
          report_error($sformatf("slice %0d: a new line started before beat 1 of line %h",
                                 s, current_line[s].addr));
          first_beat(s);
        end else begin
          second_beat(s);
        end
      end else if (in_line[s]) begin
        if (!in_reset_window)
          report_error($sformatf("slice %0d: beat 1 of line %h not on the cycle after beat 0",
                                 s, current_line[s].addr));
        else
          report_error($sformatf("slice %0d: beat 1 of line %h not on the cycle after beat 0, %0d cycles after rst_n fell (rst_n %0d)",
                                 s, current_line[s].addr, cycle - reset_fall_cycle, rst_n));
        in_line[s] = 1'b0;
      end
    end
  endfunction

  // A credit on the pins frees its entry for a line that reaches the pins
  // CREDIT_TO_ISSUE cycles later
  function automatic void apply_credit_frees();
    sent_credit_t sent;
    for (int s = 0; s < SLICES; s++) begin
      while (credits_sent[s].size() > 0 && credits_sent[s][0].cycle <= cycle - CREDIT_TO_ISSUE) begin
        sent = credits_sent[s].pop_front();
        if (sent.epoch == epoch && outstanding[s][sent.tag]) begin
          outstanding[s][sent.tag] = 1'b0;
          outstanding_count[s]--;
        end
      end
    end
  endfunction

  function automatic int row_delay(int s);
    return s >= SLICES / 2 ? 1 : 0;
  endfunction

  function automatic bit issue_checks_on(int s);
    return checks_armed && !in_main_reset && cycle > first_write_bound + row_delay(s) &&
           mbist_cycles == 0 && mbist_mode === 1'b0;
  endfunction

  // Head line that must leave in this cycle: complete in its partition, an
  // entry free, no outstanding line to its address, no beat 1 being read
  function automatic void find_due_lines();
    line_t line;
    bit    found;
    bit    blocked;
    for (int s = 0; s < SLICES; s++) begin
      line_due[s] = 1'b0;
      if (!issue_checks_on(s) || last_first_beat[s] == cycle - 1 || outstanding_count[s] >= ENTRIES)
        continue;
      found = 1'b0;
      for (int i = 0; i < expected_lines[s].size() && !found; i++)
        if (!expected_lines[s][i].droppable) begin
          line  = expected_lines[s][i];
          found = 1'b1;
        end
      if (!found || line.last_accept_cycle > cycle - LINE_SETTLE || !(line.straight || line.exclusive))
        continue;
      blocked = 1'b0;
      for (int t = 0; t < ENTRIES; t++)
        if (outstanding[s][t] && outstanding_addr[s][t] == line.addr)
          blocked = 1'b1;
      if (blocked)
        continue;
      line_due[s]      = 1'b1;
      line_due_addr[s] = line.addr;
    end
  endfunction

  function automatic void check_due_lines();
    for (int s = 0; s < SLICES; s++) begin
      if (!line_due[s])
        continue;
      issue_checks++;
      if (last_first_beat[s] != cycle)
        report_error($sformatf("slice %0d: line %h can issue (complete, entry free, no match) but is not on the port",
                               s, line_due_addr[s]));
    end
  endfunction

  function automatic void drive_credits();
    for (int s = 0; s < SLICES; s++) begin
      int           pick;
      bit           ready;
      credit_t      credit;
      sent_credit_t sent;

      // Pinned credits first, then the nearest deadline
      pick = -1;
      for (int i = 0; i < credit_queue[s].size(); i++) begin
        credit = credit_queue[s][i];
        if (credit.pinned)
          ready = cycle >= credit.due;
        else
          ready = (!credit.held && cycle >= credit.due && cycle >= stall_until[s]) || cycle >= credit.deadline - 4;
        if (ready && (pick < 0 || (credit.pinned && !credit_queue[s][pick].pinned) ||
                      (credit.pinned == credit_queue[s][pick].pinned && credit.deadline < credit_queue[s][pick].deadline)))
          pick = i;
      end

      slice_credit_valid[s]                   = 1'b0;
      slice_credit_tag[TAG_BITS*s +: TAG_BITS] = TAG_BITS'($urandom());
      if (pick >= 0) begin
        credit = credit_queue[s][pick];
        credit_queue[s].delete(pick);
        if (cycle > credit.deadline)
          report_error($sformatf("slice model %0d: credit for tag %0d later than the credit latency bound",
                                 s, credit.tag));
        if (credit.pinned && cycle != credit.due)
          report_error($sformatf("slice model %0d: credit for tag %0d due in cycle %0d", s, credit.tag, credit.due));
        slice_credit_valid[s]                   = 1'b1;
        slice_credit_tag[TAG_BITS*s +: TAG_BITS] = TAG_BITS'(credit.tag);
        sent.cycle = cycle;
        sent.tag   = credit.tag;
        sent.epoch = credit.epoch;
        credits_sent[s].push_back(sent);
        if (credit.epoch != epoch && !in_main_reset)
          late_credits++;
      end else if (spurious_tags[s].size() > 0) begin
        slice_credit_valid[s]                   = 1'b1;
        slice_credit_tag[TAG_BITS*s +: TAG_BITS] = TAG_BITS'(spurious_tags[s].pop_front());
        spurious_credits++;
      end
    end
  endfunction

  function automatic logic [OCC_BITS-1:0] occupancy_near_threshold();
    int value;
    value = int'(reg_threshold[OCC_BITS-1:0]) + $urandom_range(12) - 6;
    if (value < 0)
      value = 0;
    if (value > 63)
      value = 63;
    return OCC_BITS'(value);
  endfunction

  function automatic void drive_occupancy();
    for (int s = 0; s < SLICES; s++) begin
      if (occupancy_request[s]) begin
        occupancy_request[s] = 1'b0;
        occupancy_value[s]   = occupancy_request_value[s];
        if (occupancy_probe_request[s]) begin
          occupancy_probe_request[s] = 1'b0;
          loop_probe_armed[s]        = 1'b1;
          loop_probe_cycle[s]        = cycle;
          loop_probe_result[s]       = -1;
        end
      end else if (occupancy_random && $urandom_range(23) == 0) begin
        occupancy_value[s] = occupancy_near_threshold();
      end
      slice_occupancy[OCC_BITS*s +: OCC_BITS] = occupancy_value[s];
      occupancy_history[s][cycle % HISTORY]    = occupancy_value[s];
    end
  endfunction

  function automatic void check_main_outputs();
    if (!checks_armed)
      return;
    if ($isunknown({link_ready, slice_valid, mbist_done, mbist_fail}))
      report_error("unknown level on link_ready, slice_valid or the MBIST outputs after reset");
    if ((in_main_reset || cycle < reset_rise_cycle + RESET_STRETCH + 2) &&
        cycle >= reset_fall_cycle + 6 && link_ready !== 1'b0)
      report_error("link_ready high during the stretched main reset");
    if (config_blocked && link_ready !== 1'b0)
      report_error("link_ready high while no configuration can have arrived (ring in reset)");
    if (mbist_cycles >= 3 && link_ready !== 1'b0)
      report_error("link_ready high in mbist mode");
    if (link_valid_q && link_ready !== 1'b1)
      link_stall_cycles++;
  endfunction

  function automatic void observe_mbist();
    if (mbist_mode === 1'b1)
      mbist_cycles++;
    else
      mbist_cycles = 0;
    if (mbist_start === 1'b1 && !mbist_start_seen) begin
      mbist_start_seen  = 1'b1;
      mbist_start_cycle = cycle;
    end
    if (mbist_done === 1'b1 && mbist_start_seen && !mbist_done_seen) begin
      mbist_done_seen  = 1'b1;
      mbist_done_cycle = cycle;
    end
  endfunction

  // Outputs launched at the last edge are read half a cycle later
  function automatic void main_step();
    if (!bench_started)
      return;
    note_straight_line();
    link_take();
    track_main_reset();
    apply_credit_frees();
    find_due_lines();
    check_slice_ports();
    check_due_lines();
    drive_credits();
    drive_occupancy();
    drive_link();
    observe_mbist();
    check_main_outputs();
    link_ready_seen = link_ready;
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  function automatic void track_ring_reset();
    if (!ring_rst_n && !in_ring_reset) begin
      // Words inside the station may be lost or may still leave
      in_ring_reset     = 1'b1;
      ring_reset_cycles = 0;
      reg_way_mask      = WAY_MASK_DEFAULT;
      reg_threshold     = THRESHOLD_DEFAULT;
      foreach (ring_expected[i])
        ring_expected[i].optional = 1'b1;
    end else if (ring_rst_n && in_ring_reset) begin
      // A write taken as the reset began is lost, and the defaults go to
      // the main side
      in_ring_reset      = 1'b0;
      ring_release_cycle = ring_cycle;
      reg_way_mask       = WAY_MASK_DEFAULT;
      reg_threshold      = THRESHOLD_DEFAULT;
      config_change(way_spans, WAY_MASK_DEFAULT, cycle);
      config_change(threshold_spans, THRESHOLD_DEFAULT, cycle);
    end
    if (in_ring_reset)
      ring_reset_cycles++;
  endfunction

  // A word taken at an edge that samples ring_rst_n low, or held as the
  // pin falls, is optional. Its write is undone by the reset, though the
  // value may reach the main side for a while. A register read while the
  // station may still be in reset, up to two edges after the pin rises, is
  // checked by a later read instead.
  function automatic void ring_accept(ring_request_t request, bit optional);
    logic [1:0]   kind;
    logic [5:0]   hop;
    logic [7:0]   register;
    logic [15:0]  data;
    logic [15:0]  value;
    bit           unsettled;
    ring_expect_t expect_word;

    {kind, hop, register, data} = request.word;
    ring_accept_cycle      = ring_cycle;
    expect_word.mask       = '1;
    expect_word.word       = request.word;
    expect_word.optional   = optional;
    expect_word.ring_cycle = ring_cycle;
    unsettled              = optional || ring_high_edges <= 2;

    if ((kind == KIND_WRITE || kind == KIND_READ) && hop != 0) begin
      expect_word.word = ring_word(kind, hop - 6'd1, register, data);
    end else if (kind == KIND_WRITE || kind == KIND_READ) begin
      value = '0;
      case (register)
        REG_WAY_MASK: begin
          if (kind == KIND_WRITE) begin
            value = data;
            config_change(way_spans, value, cycle);
            if (optional)
              config_change(way_spans, reg_way_mask, cycle);
            else
              reg_way_mask = value;
          end else begin
            value = reg_way_mask;
            if (unsettled)
              expect_word.mask[15:0] = '0;
          end
        end
        REG_THRESHOLD: begin
          if (kind == KIND_WRITE) begin
            value = {10'd0, data[5:0]};
            config_change(threshold_spans, value, cycle);
            if (optional)
              config_change(threshold_spans, reg_threshold, cycle);
            else
              reg_threshold = value;
          end else begin
            value = reg_threshold;
            if (unsettled)
              expect_word.mask[15:0] = '0;
          end
        end
        REG_STATUS: begin
          value                  = request.status_value;
          expect_word.mask[15:0] = request.status_mask;
        end
        REG_ID: begin
          value = ID_VALUE;
        end
        default: begin
          value = '0;
        end
      endcase
      expect_word.word = ring_word(KIND_RESPONSE, hop, register, value);
    end
    ring_expected.push_back(expect_word);
  endfunction

  function automatic bit ring_matches(logic [31:0] word, ring_expect_t expect_word);
    return (word & expect_word.mask) === (expect_word.word & expect_word.mask);
  endfunction

  // A word on ring_out is the oldest word owed, or a later one when every
  // word before it is optional. A word owed that a later word overtakes was
  // lost.
  function automatic void ring_take(logic [31:0] word);
    int match;
    int owed;
    ring_last_word = word;
    if (ring_expected.size() == 0) begin
      if (!in_ring_reset)
        report_error($sformatf("ring: word %h sent with none expected", word));
      return;
    end

    match = -1;
    owed  = -1;
    foreach (ring_expected[i]) begin
      if (match < 0 && ring_matches(word, ring_expected[i]))
        match = i;
      if (owed < 0 && !ring_expected[i].optional)
        owed = i;
    end

    if (match < 0) begin
      if (owed < 0) begin
        report_error($sformatf("ring: word %h is none of the %0d words the station may hold across the ring reset",
                               word, ring_expected.size()));
        return;
      end
      report_error($sformatf("ring: word %h, expected %h (mask %h)", word, ring_expected[owed].word,
                             ring_expected[owed].mask));
      match = owed;
    end else if (owed >= 0 && owed < match) begin
      for (int i = owed; i < match; i++)
        if (!ring_expected[i].optional)
          report_error($sformatf("ring: no word on ring_out for the word taken at ring cycle %0d (expected %h)",
                                 ring_expected[i].ring_cycle, ring_expected[i].word));
    end

    for (int i = 0; i <= match; i++) begin
      if (ring_expected[0].optional) begin
        if (i == match)
          ring_optional_sent++;
        else
          ring_optional_lost++;
      end
      void'(ring_expected.pop_front());
    end
  endfunction

  function automatic void check_ring_outputs();
    if (!checks_armed)
      return;
    if ($isunknown({ring_in_ready, ring_out_valid}))
      report_error("unknown level on ring_in_ready or ring_out_valid after reset");
    if (in_ring_reset && ring_reset_cycles >= 4) begin
      if (ring_in_ready !== 1'b0)
        report_error("ring_in_ready high while the ring station is in reset");
      if (ring_out_valid !== 1'b0)
        report_error("ring_out_valid high while the ring station is in reset");
    end
  endfunction

  function automatic void ring_step();
    if (!bench_started)
      return;
    ring_cycle++;
    if (!ring_rst_n_at_edge)
      ring_high_edges = 0;
    else if (ring_high_edges < NEVER)
      ring_high_edges++;
    track_ring_reset();

    if (ring_in_valid && ring_in_ready_seen === 1'b1) begin
      ring_accept(ring_requests.pop_front(), !ring_rst_n_at_edge || in_ring_reset);
      ring_in_valid = 1'b0;
    end
    if (ring_out_valid_seen === 1'b1 && ring_out_ready)
      ring_take(ring_out_data_seen);

    if (!ring_in_valid && ring_requests.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_requests[0].word;
    end else if (!ring_in_valid) begin
      ring_in_data = $urandom();
    end
    ring_out_ready = $urandom_range(99) < ring_out_ready_percent;

    check_ring_outputs();
    ring_in_ready_seen  = ring_in_ready;
    ring_out_valid_seen = ring_out_valid;
    ring_out_data_seen  = ring_out_data;
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(main_rise);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_rise);
  endtask

  // Past a rising edge, with the bench's cycle count updated for it
  task automatic next_cycle();
    @(main_rise);
    #(period_ns * 0.1);
  endtask

  task automatic wait_first_beat(int s, int after, int limit);
    int waited;
    waited = 0;
    while (last_first_beat[s] <= after) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        report_error($sformatf("slice %0d: no line on the port within %0d cycles", s, limit));
        return;
      end
    end
  endtask

  task automatic ring_send(logic [31:0] word, logic [15:0] status_value, logic [15:0] status_mask);
    ring_request_t request;
    request.word         = word;
    request.status_value = status_value;
    request.status_mask  = status_mask;
    ring_requests.push_back(request);
  endtask

  task automatic ring_write(logic [7:0] register, logic [15:0] value);
    ring_send(ring_word(KIND_WRITE, 6'd0, register, value), 16'h0, 16'h0);
  endtask

  task automatic ring_read(logic [7:0] register);
    ring_send(ring_word(KIND_READ, 6'd0, register, 16'h0), 16'h0, 16'h0);
  endtask

  // STATUS with cfg_valid set and pair_error as the link has shown it
  function automatic logic [15:0] status_word(bit done, bit fail);
    return {12'h0, fail, done, 1'b1, expect_pair_error};
  endfunction

  task automatic ring_read_status(logic [15:0] value, logic [15:0] mask);
    ring_send(ring_word(KIND_READ, 6'd0, REG_STATUS, 16'h0), value, mask);
  endtask

  function automatic int ring_words_owed();
    int owed;
    owed = 0;
    foreach (ring_expected[i])
      if (!ring_expected[i].optional)
        owed++;
    return owed;
  endfunction

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_requests.size() > 0 || ring_words_owed() > 0 || ring_in_valid) begin
      @(ring_rise);
      waited++;
      if (waited > 400) begin
        report_error($sformatf("ring: %0d words not sent and %0d responses missing",
                               ring_requests.size(), ring_words_owed()));
        foreach (ring_expected[i])
          if (!ring_expected[i].optional)
            report_error($sformatf("ring: no word on ring_out for the word taken at ring cycle %0d (expected %h)",
                                   ring_expected[i].ring_cycle, ring_expected[i].word));
        ring_requests.delete();
        ring_expected.delete();
        return;
      end
    end

    // Optional words still owed are lost once the station has had time to pass them
    if (ring_expected.size() > 0) begin
      wait_ring_cycles(4);
      ring_optional_lost += ring_expected.size();
      ring_expected.delete();
    end
  endtask

  // Ring words other than the station's own registers
  task automatic ring_protocol_words();
    ring_send(ring_word(KIND_WRITE, 6'd2, REG_WAY_MASK, 16'h1234), 16'h0, 16'h0);
    ring_send(ring_word(KIND_READ, 6'd5, REG_THRESHOLD, 16'h0), 16'h0, 16'h0);
    ring_send(ring_word(KIND_NONE, 6'd3, 8'h55, 16'hA5A5), 16'h0, 16'h0);
    ring_send(ring_word(KIND_RESPONSE, 6'd0, REG_WAY_MASK, 16'hBEEF), 16'h0, 16'h0);
    ring_send(ring_word(KIND_RESPONSE, 6'd7, 8'h09, 16'h0042), 16'h0, 16'h0);
    ring_send(ring_word(KIND_WRITE, 6'd0, REG_ID, 16'h0000), 16'h0, 16'h0);
    ring_read(REG_ID);
    ring_send(ring_word(KIND_WRITE, 6'd0, REG_STATUS, 16'hFFFF), status_word(1'b0, 1'b0), 16'h000F);
    ring_read(8'h07);
    ring_send(ring_word(KIND_WRITE, 6'd0, 8'h44, 16'h1234), 16'h0, 16'h0);
    ring_read(8'hFF);
    ring_wait_idle();
  endtask

  task automatic configure(logic [15:0] way_mask, logic [15:0] threshold);
    ring_write(REG_WAY_MASK, way_mask);
    ring_write(REG_THRESHOLD, threshold);
    ring_read(REG_WAY_MASK);
    ring_read(REG_THRESHOLD);
    ring_wait_idle();
    wait_cycles(CONFIG_SETTLE + 20);
  endtask

  function automatic line_t make_line(logic [ADDR_BITS-1:0] addr);
    line_t line;
    line.addr              = addr;
    line.addr_second       = addr;
    line.data0             = random_data();
    line.data1             = random_data();
    line.gap               = 0;
    line.pin_offset        = -1;
    line.serial            = 0;
    line.accept_cycle      = 0;
    line.droppable         = 1'b0;
    line.first_after_reset = 1'b0;
    return line;
  endfunction

  function automatic void send_line(line_t line);
    link_queue.push_back(line);
  endfunction

  function automatic void send_random_lines(int count, int avoid_slice);
    logic [ADDR_BITS-1:0] addr;
    for (int i = 0; i < count; i++) begin
      do
        addr = random_address();
      while (int'(fold_slice(addr)) == avoid_slice);
      send_line(make_line(addr));
    end
  endfunction

  function automatic void send_slice_lines(int count, int slice);
    for (int i = 0; i < count; i++)
      send_line(make_line(address_for_slice(slice)));
  endfunction

  // A line to every slice after a reset passes over the lines the reset
  // dropped, so that the scoreboard can drain
  function automatic void send_line_every_slice();
    int order[SLICES];
    foreach (order[s])
      order[s] = s;
    order.shuffle();
    foreach (order[s])
      send_slice_lines(1, order[s]);
  endfunction

  // Send the oldest credit owed for a tag at exactly the given cycle
  function automatic void pin_credit(int s, int tag, int at);
    for (int i = 0; i < credit_queue[s].size(); i++)
      if (credit_queue[s][i].tag == tag) begin
        credit_queue[s][i].held   = 1'b0;
        credit_queue[s][i].pinned = 1'b1;
        credit_queue[s][i].due    = at;
        return;
      end
    report_error($sformatf("slice model %0d: no credit owed for tag %0d", s, tag));
  endfunction

  // Send every held credit of a slice in a random order
  function automatic void release_credits(int s, int gap_min, int gap_max);
    int order[$];
    int due;
    credit_hold[s] = 1'b0;
    for (int i = 0; i < credit_queue[s].size(); i++)
      if (credit_queue[s][i].held)
        order.push_back(i);
    order.shuffle();
    due = cycle;
    foreach (order[i]) begin
      due += $urandom_range(gap_max, gap_min);
      credit_queue[s][order[i]].held = 1'b0;
      credit_queue[s][order[i]].due  = due;
    end
  endfunction

  function automatic void set_occupancy(int s, int value, bit probe);
    occupancy_request_value[s] = OCC_BITS'(value);
    occupancy_probe_request[s] = probe;
    occupancy_request[s]       = 1'b1;
  endfunction

  function automatic bit bridge_idle();
    if (link_queue.size() > 0 || link_valid_q || pair_phase)
      return 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (expected_lines[s].size() > 0 || in_line[s] || credit_queue[s].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!bridge_idle()) begin
      @(main_rise);
      waited++;
      if (waited > limit) begin
        for (int s = 0; s < SLICES; s++)
          if (expected_lines[s].size() > 0)
            $display("slice %0d: %0d lines not delivered, oldest %h serial %0d, %0d outstanding, %0d credits owed",
                     s, expected_lines[s].size(), expected_lines[s][0].addr, expected_lines[s][0].serial,
                     outstanding_count[s], credit_queue[s].size());
        report_error($sformatf("bridge did not drain in %0d cycles (%0d lines still on the link)",
                               limit, link_queue.size()));
        link_queue.delete();
        for (int s = 0; s < SLICES; s++) begin
          expected_lines[s].delete();
          credit_queue[s].delete();
        end
        return;
      end
    end
  endtask

  task automatic wait_link_ready(int limit);
    int waited;
    waited = 0;
    while (link_ready_seen !== 1'b1) begin
      @(main_rise);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("link_ready did not rise within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_slice_lines(int s, int count, int limit);
    int waited;
    waited = 0;
    while (slice_lines[s] < count) begin
      @(main_rise);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("slice %0d: line %0d not delivered within %0d cycles", s, count, limit));
        return;
      end
    end
  endtask

  // rst_n falls away from the clock edges
  task automatic main_reset(real low_ns);
    @(main_rise);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // rst_n falls phase periods after a clk edge and is low for periods
  task automatic main_reset_at(real phase, real periods);
    @(main_rise);
    #(period_ns * phase);
    rst_n = 1'b0;
    #(period_ns * periods);
    rst_n = 1'b1;
  endtask

  function automatic string pulse_text(string pin, real periods, real phase);
    return $sformatf("%s low for %0.2f periods from %0.2f of a period after an edge", pin, periods, phase);
  endfunction

  task automatic power_on();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    wait_ring_cycles(8);
    checks_armed = 1'b1;
    #0.7;
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    #0.2;
    rst_n = 1'b1;
    wait_link_ready(3000);
  endtask

  task automatic report_rate(string figure);
    real gbps;
    if (measure_to_cycle <= measure_from_cycle) begin
      report_error($sformatf("throughput window not reached (%0d lines delivered)", lines_delivered));
      return;
    end
    // 64 bytes a line at 1.5 GHz
    gbps = 64.0 * 1.5 * real'(measure_to - measure_from) / real'(measure_to_cycle - measure_from_cycle);
    $display("lines %0d to %0d delivered in %0d cycles", measure_from, measure_to,
             measure_to_cycle - measure_from_cycle);
    $display("FIGURE %s %0.2f", figure, gbps);
  endtask

  task automatic measure_window(int from, int to);
    measure_from       = lines_delivered + from;
    measure_to         = lines_delivered + to;
    measure_from_cycle = -1;
    measure_to_cycle   = -1;
  endtask

  // ==========================================================================
  // Macro activity
  // ==========================================================================

  // The register file models count clock edges and accesses per instance.
  // Those of the partition beside the bridge report too, and are left out.
  bit macro_in_bridge[$];
  int bridge_macros;

  function automatic bit in_bridge(int index);
    string path;
    string side;
    bit    beside;
    if (macro_in_bridge.size() != macro_activity_pkg::macro_path.size()) begin
      side = "u_side_partition";
      macro_in_bridge.delete();
      bridge_macros = 0;
      foreach (macro_activity_pkg::macro_path[i]) begin
        path   = macro_activity_pkg::macro_path[i];
        beside = 1'b0;
        for (int k = 0; k + side.len() <= path.len(); k++)
          if (path.substr(k, k + side.len() - 1) == side)
            beside = 1'b1;
        macro_in_bridge.push_back(!beside);
        if (!beside)
          bridge_macros++;
      end
    end
    return macro_in_bridge[index];
  endfunction

  function automatic bit macros_reporting();
    if (macro_activity_pkg::macro_path.size() > 0)
      void'(in_bridge(0));
    if (bridge_macros == MACROS)
      return 1'b1;
    report_error($sformatf("%0d register file models of the bridge report their activity, not %0d",
                           bridge_macros, MACROS));
    return 1'b0;
  endfunction

  function automatic int macro_accesses();
    int total;
    total = 0;
    foreach (macro_activity_pkg::macro_path[i])
      if (in_bridge(i))
        total += macro_activity_pkg::reads[i] + macro_activity_pkg::writes[i];
    return total;
  endfunction

  // Counts restart once the last access has passed the macros
  task automatic open_activity_window();
    wait_cycles(MACRO_SETTLE);
    macro_activity_pkg::clear_counts();
  endtask

  // An idle slice's clock gate holds its macros' clocks
  function automatic void check_macros_still(string when);
    int    moving;
    string first;
    if (!macros_reporting())
      return;
    moving = 0;
    foreach (macro_activity_pkg::macro_path[i])
      if (in_bridge(i))
        if (macro_activity_pkg::read_clocks[i] != 0 || macro_activity_pkg::write_clocks[i] != 0) begin
          if (moving == 0)
            first = $sformatf("%s with %0d read and %0d write clock edges, %0d reads and %0d writes",
                              macro_activity_pkg::macro_path[i], macro_activity_pkg::read_clocks[i],
                              macro_activity_pkg::write_clocks[i], macro_activity_pkg::reads[i],
                              macro_activity_pkg::writes[i]);
          moving++;
        end
    if (moving > 0)
      report_error($sformatf("%s: %0d macros clocked on an idle bridge, first %s", when, moving, first));
    else
      $display("%s: no macro clocked on the idle bridge", when);
  endfunction

  // In shift every enable is low and the clock gates pass the scan clock
  function automatic void check_macros_shifting(int cycles);
    int    wrong;
    string first;
    if (!macros_reporting())
      return;
    wrong = 0;
    foreach (macro_activity_pkg::macro_path[i])
      if (in_bridge(i))
        if (macro_activity_pkg::reads[i] != 0 || macro_activity_pkg::writes[i] != 0 ||
            macro_activity_pkg::read_clocks[i] < cycles - 1 || macro_activity_pkg::write_clocks[i] < cycles - 1) begin
          if (wrong == 0)
            first = $sformatf("%s with %0d reads, %0d writes, %0d read and %0d write clock edges",
                              macro_activity_pkg::macro_path[i], macro_activity_pkg::reads[i],
                              macro_activity_pkg::writes[i], macro_activity_pkg::read_clocks[i],
                              macro_activity_pkg::write_clocks[i]);
          wrong++;
        end
    if (wrong > 0)
      report_error($sformatf("shift for %0d cycles: %0d macros accessed or not clocked, first %s",
                             cycles, wrong, first));
    else
      $display("shift for %0d cycles: %0d macros clocked, none accessed", cycles, MACROS);
  endfunction

  // No enable while scan_en is high, whatever the March drives
  function automatic void check_macros_held(string when);
    int    accessed;
    string first;
    if (!macros_reporting())
      return;
    accessed = 0;
    foreach (macro_activity_pkg::macro_path[i])
      if (in_bridge(i))
        if (macro_activity_pkg::reads[i] != 0 || macro_activity_pkg::writes[i] != 0) begin
          if (accessed == 0)
            first = $sformatf("%s with %0d reads and %0d writes", macro_activity_pkg::macro_path[i],
                              macro_activity_pkg::reads[i], macro_activity_pkg::writes[i]);
          accessed++;
        end
    if (accessed > 0)
      report_error($sformatf("%s: %0d macros accessed, first %s", when, accessed, first));
    else
      $display("%s: no macro accessed", when);
  endfunction

  // March C- reads and writes each row of every macro exactly five times
  function automatic void check_march_accesses();
    int    wrong;
    int    index;
    string first;
    if (!macros_reporting())
      return;
    wrong = 0;
    foreach (macro_activity_pkg::macro_path[i])
      if (in_bridge(i))
        for (int row = 0; row < macro_activity_pkg::macro_rows[i]; row++) begin
          index = i * macro_activity_pkg::MAX_ROWS + row;
          if (macro_activity_pkg::row_reads[index] != MARCH_ROW_READS ||
              macro_activity_pkg::row_writes[index] != MARCH_ROW_WRITES) begin
            if (wrong == 0)
              first = $sformatf("%s row %0d with %0d reads and %0d writes", macro_activity_pkg::macro_path[i],
                                row, macro_activity_pkg::row_reads[index], macro_activity_pkg::row_writes[index]);
            wrong++;
          end
        end
    if (wrong > 0)
      report_error($sformatf("March: %0d macro rows not read %0d and written %0d times, first %s",
                             wrong, MARCH_ROW_READS, MARCH_ROW_WRITES, first));
    else
      $display("March: every row of the %0d macros read %0d and written %0d times",
               MACROS, MARCH_ROW_READS, MARCH_ROW_WRITES);
  endfunction

  // Part way through the first element, up(w0), the pair under test has
  // written rows 0 up to some row of each macro, and no other macro is written
  function automatic void check_march_order();
    int    index;
    int    written;
    int    started;
    int    wrong;
    string first;
    if (!macros_reporting())
      return;
    started = 0;
    wrong   = 0;
    foreach (macro_activity_pkg::macro_path[i])
      if (in_bridge(i)) begin
        written = 0;
        for (int row = 0; row < macro_activity_pkg::macro_rows[i]; row++) begin
          index = i * macro_activity_pkg::MAX_ROWS + row;
          if (row == written && macro_activity_pkg::row_writes[index] == 1 &&
              macro_activity_pkg::row_reads[index] == 0) begin
            written++;
          end else if (macro_activity_pkg::row_writes[index] != 0 || macro_activity_pkg::row_reads[index] != 0) begin
            if (wrong == 0)
              first = $sformatf("%s row %0d with %0d reads and %0d writes after rows 0 to %0d",
                                macro_activity_pkg::macro_path[i], row, macro_activity_pkg::row_reads[index],
                                macro_activity_pkg::row_writes[index], written - 1);
            wrong++;
          end
        end
        if (written > 0)
          started++;
      end
    if (wrong > 0)
      report_error($sformatf("March up(w0): %0d macro rows out of ascending order, first %s", wrong, first));
    else if (started != PAIR_MACROS)
      report_error($sformatf("March up(w0): %0d macros written, not the %0d of one partition pair",
                             started, PAIR_MACROS));
    else
      $display("March up(w0): %0d macros written in ascending row order", started);
  endfunction

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Three addresses of one slice that between them take both values of
  // every address bit
  function automatic void address_set(int s, output logic [ADDR_BITS-1:0] addresses[3]);
    addresses[0]      = address_for_slice(s);
    addresses[1]      = ~addresses[0];
    addresses[1][4:0] ^= fold_slice(addresses[1]) ^ 5'(s);
    addresses[2]      = ~addresses[0];
    addresses[2][9:5] ^= fold_slice(addresses[2]) ^ 5'(s);
  endfunction

  // Three lines to each of three addresses on every slice, back to back
  task automatic same_line_every_slice();
    logic [ADDR_BITS-1:0] addresses[3];
    for (int s = 0; s < SLICES; s++) begin
      address_set(s, addresses);
      for (int round = 0; round < 3; round++)
        foreach (addresses[k])
          send_line(make_line(addresses[k]));
    end
    drain(8000);
  endtask

  // Protocol models, section 6.3: address row read at the edge that writes it.
  // P to X is outstanding and R to X waits at the head. W to Y follows with
  // idle cycles between its beats, and P's credit moves over the eight
  // cycles around W's first beat in the partition input register.
  task automatic case_row_read_at_write(int s);
    logic [ADDR_BITS-1:0] x;
    line_t                w;
    int                   push;
    int                   lines;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int offset = 0; offset < 8; offset++) begin
        x              = address_for_slice(s);
        w              = make_line(address_for_slice(s));
        w.gap          = gap;
        credit_hold[s] = 1'b1;
        lines          = slice_lines[s];
        send_line(make_line(x));
        wait_slice_lines(s, lines + 1, 100);
        send_line(make_line(x));
        wait_cycles(LINE_SETTLE + 8);
        if (slice_lines[s] != lines + 1)
          report_error($sformatf("slice %0d: line to %h left while an earlier line to it was outstanding", s, x));

        // W's first beat is taken at push + 1
        next_cycle();
        push = cycle;
        send_line(w);
        pin_credit(s, 0, push + offset);
        wait_slice_lines(s, lines + 3, 200);
        release_credits(s, 2, 6);
        drain(1000);
      end
    end
  endtask

  // The case above on every slice at once, with one idle cycle inside W.
  // R follows P on the link and waits at the head. Each slice's credit for
  // P is pinned as the link takes W's first beat, so the sweep covers the
  // cycle in which R leaves just after W is written and the address queue
  // holds W alone.
  task automatic row_read_at_write_every_slice();
    logic [ADDR_BITS-1:0] x    [SLICES];
    int                   lines[SLICES];
    line_t                w;
    for (int offset = 2; offset < 8; offset++) begin
      for (int s = 0; s < SLICES; s++) begin
        x[s]           = address_for_slice(s);
        credit_hold[s] = 1'b1;
        lines[s]       = slice_lines[s];
        send_line(make_line(x[s]));
        send_line(make_line(x[s]));
      end
      for (int s = 0; s < SLICES; s++) begin
        w            = make_line(address_for_slice(s));
        w.gap        = 1;
        w.pin_offset = offset;
        send_line(w);
      end
      for (int s = 0; s < SLICES; s++)
        wait_slice_lines(s, lines[s] + 3, 600);
      for (int s = 0; s < SLICES; s++)
        release_credits(s, 2, 6);
      drain(2000);
    end
  endtask

  // Protocol models, section 6.4: credit and allocation on one entry. A, B and
  // C to X back to back, B takes A's entry in the cycle of A's credit, and C
  // waits for B's credit, which is held.
  task automatic case_credit_and_allocation(int s);
    logic [ADDR_BITS-1:0] x;
    int                   lines;
    int                   first;
    int                   credit;
    for (int offset = 2; offset <= 7; offset++) begin
      x              = address_for_slice(s);
      credit_hold[s] = 1'b1;
      lines          = slice_lines[s];
      first          = last_first_beat[s];
      repeat (3)
        send_line(make_line(x));

      // Credit cycles 7 to 12 of the case, with A on the pins from cycle 5
      wait_first_beat(s, first, 100);
      first  = last_first_beat[s];
      credit = first + offset;
      pin_credit(s, 0, credit);
      wait_first_beat(s, first, 100);
      if (last_first_beat[s] != credit + CREDIT_TO_ISSUE)
        report_error($sformatf("slice %0d: line waiting on the same address left %0d cycles after the credit, not %0d",
                               s, last_first_beat[s] - credit, CREDIT_TO_ISSUE));
      wait_cycles(40);
      if (slice_lines[s] != lines + 2)
        report_error($sformatf("slice %0d: third line to %h left before the second line's credit", s, x));
      release_credits(s, 1, 1);
      drain(1000);
    end
  endtask

  // Protocol models, section 6.5: match held while the head waits. B to X waits
  // on A with its second beat held back, A's credit comes while B is
  // incomplete, and B's second beat follows 2 to 6 cycles later.
  task automatic case_match_while_waiting(int s);
    logic [ADDR_BITS-1:0] x;
    line_t                b;
    int                   lines;
    int                   second;
    for (int delay = 2; delay <= 6; delay++) begin
      x              = address_for_slice(s);
      b              = make_line(x);
      b.gap          = 40;
      credit_hold[s] = 1'b1;
      lines          = slice_lines[s];
      send_line(make_line(x));
      send_line(b);
      while (!(pair_phase && link_queue.size() == 1))
        next_cycle();

      // B's second beat is on the link pins at its first beat's cycle plus the gap
      second = pair_line.accept_cycle + b.gap;
      wait_slice_lines(s, lines + 1, 100);
      pin_credit(s, 0, second - delay);
      wait_slice_lines(s, lines + 2, second + 40 - cycle);
      if (last_first_beat[s] > second + 10)
        report_error($sformatf("slice %0d: line left %0d cycles after its second beat, more than 10",
                               s, last_first_beat[s] - second));
      release_credits(s, 1, 1);
      drain(1000);
    end
  endtask

  // Protocol models, sections 6.1 and 6.2: the credit of a line sent before a
  // main reset arrives in the quiet time and frees no new line's entry
  task automatic case_credit_across_reset(int s, bit same_address, int credit_after);
    logic [ADDR_BITS-1:0] x;
    logic [ADDR_BITS-1:0] y;
    int                   lines;
    int                   last_beat;
    x              = address_for_slice(s);
    y              = same_address ? x : address_for_slice(s);
    credit_hold[s] = 1'b1;
    lines          = slice_lines[s];
    send_line(make_line(x));
    wait_slice_lines(s, lines + 1, 200);
    last_beat = last_first_beat[s] + 1;

    // Shortest rst_n pulse right after A's second beat
    main_reset(2.0 * period_ns);
    pin_credit(s, 0, last_beat + credit_after);
    wait_link_ready(3000);
    send_line(make_line(y));
    wait_slice_lines(s, lines + 2, 600);
    send_line(make_line(y));
    wait_cycles(60);
    if (slice_lines[s] != lines + 2)
      report_error($sformatf("slice %0d: line to %h left while the line before it held its entry", s, y));
    release_credits(s, 2, 2);
    drain(2000);
  endtask

  // Tracker and queue of one slice filled until the link stops. The held
  // credits return late and in random order, and the lines behind wait only
  // for an entry.
  task automatic fill_slice(int s);
    int stalls;
    int waited;
    credit_hold[s] = 1'b1;
    stalls         = link_stall_cycles;
    send_slice_lines(ENTRIES + QUEUE_LINES + 4, s);
    waited = 0;
    while (link_stall_cycles - stalls < 16 && waited < 400) begin
      next_cycle();
      waited++;
    end
    if (link_stall_cycles - stalls < 16)
      report_error($sformatf("slice %0d: link not stopped with the tracker and queue full", s));
    if (outstanding_count[s] != ENTRIES)
      report_error($sformatf("slice %0d: %0d lines outstanding with credits held, not %0d",
                             s, outstanding_count[s], ENTRIES));
    release_credits(s, 1, 2);
    drain(3000);
  endtask

  // Every tracker entry holds a line while a line to its address waits at
  // the head with another entry free, so each entry's stored address alone
  // holds the waiting line. One entry in each round holds an unrelated line
  // and is freed first. Over four rounds every entry meets the three
  // addresses of its set, which between them take both values of every bit.
  task automatic match_every_entry(int s);
    localparam int ROUNDS = 4;
    logic [ADDR_BITS-1:0] addresses[ENTRIES][3];
    int                   set_index[ROUNDS][ENTRIES];
    int                   entries[$];
    int                   order[$];
    int                   uses;
    int                   due;

    for (int e = 0; e < ENTRIES; e++) begin
      address_set(s, addresses[e]);
      entries.push_back(e);
    end
    entries.shuffle();
    for (int e = 0; e < ENTRIES; e++) begin
      uses = 0;
      for (int r = 0; r < ROUNDS; r++) begin
        set_index[r][e] = uses % 3;
        if (entries[r] != e)
          uses++;
      end
    end

    for (int r = 0; r < ROUNDS; r++) begin
      credit_hold[s] = 1'b1;
      order.delete();
      for (int e = 0; e < ENTRIES; e++) begin
        if (e == entries[r]) begin
          send_slice_lines(1, s);
        end else begin
          send_line(make_line(addresses[e][set_index[r][e]]));
          order.push_back(e);
        end
      end
      order.shuffle();
      foreach (order[k])
        send_line(make_line(addresses[order[k]][set_index[r][order[k]]]));

      // The first waiting lines are in, and every entry is held
      wait_cycles(2 * (ENTRIES + 2) + LINE_SETTLE);
      if (outstanding_count[s] != ENTRIES)
        report_error($sformatf("slice %0d: %0d lines outstanding with credits held, not %0d",
                               s, outstanding_count[s], ENTRIES));

      // Tag e holds the line to address e. Each waiting line is at the head
      // for a few cycles before its credit, so its match comes from the
      // stored address.
      due = cycle + 1;
      pin_credit(s, entries[r], due);
      foreach (order[k]) begin
        due += $urandom_range(6, 4);
        pin_credit(s, order[k], due);
      end
      credit_hold[s] = 1'b0;
      drain(3000);
    end
  endtask

  // A line waiting on an address ignores credits for tags that are not
  // outstanding, tag 0 and the tags above the tracker among them
  task automatic spurious_while_waiting();
    logic [ADDR_BITS-1:0] first_address [SLICES];
    logic [ADDR_BITS-1:0] second_address[SLICES];
    int                   lines         [SLICES];
    for (int s = 0; s < SLICES; s++) begin
      credit_hold[s]    = 1'b1;
      lines[s]          = slice_lines[s];
      first_address[s]  = address_for_slice(s);
      second_address[s] = address_for_slice(s);
    end
    for (int s = 0; s < SLICES; s++)
      send_line(make_line(first_address[s]));
    for (int s = 0; s < SLICES; s++)
      send_line(make_line(second_address[s]));
    for (int s = 0; s < SLICES; s++)
      wait_slice_lines(s, lines[s] + 2, 400);

    // Tag 0 free again, tag 1 held by the line the third one waits on
    for (int s = 0; s < SLICES; s++)
      pin_credit(s, 0, cycle + 1 + s % 4);
    wait_cycles(8);
    for (int s = 0; s < SLICES; s++)
      send_line(make_line(second_address[s]));
    wait_cycles(2 * SLICES + LINE_SETTLE);
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < TAGS; t++)
        if (t != 1)
          spurious_tags[s].push_back(t);
    wait_cycles(TAGS + 8);
    for (int s = 0; s < SLICES; s++) begin
      if (slice_lines[s] != lines[s] + 2)
        report_error($sformatf("slice %0d: line released by a credit for a tag that is not outstanding", s));
      pin_credit(s, 1, cycle + 1 + s % 3);
      credit_hold[s] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++)
      release_credits(s, 2, 4);
    drain(2000);
  endtask

  // Design review, finding 16: ring resets at phases around a way mask update.
  // The pin falls from 9 ns before to 30 ns after the ring edge that takes
  // the write, so the station's reset lands before the request rises, while
  // the clk side captures, during the acknowledge and after it.
  task automatic ring_reset_during_update();
    logic [15:0] old_mask;
    logic [15:0] new_mask;
    int          defaults;
    int          mask_lines;
    real         offset_ns;
    defaults  = 0;
    link_rate = 25;
    for (int phase = 0; phase < 14; phase++) begin
      new_mask = 16'($urandom());
      if (new_mask == WAY_MASK_DEFAULT || new_mask == ~WAY_MASK_DEFAULT)
        new_mask ^= 16'h0101;
      old_mask = ~new_mask;
      send_random_lines(300, -1);
      configure(old_mask, 16'd32);
      mask_choices = '{old_mask, new_mask, WAY_MASK_DEFAULT};

      // The write is offered at a falling edge and taken at the rising edge
      // two ring cycles after the first edge here
      offset_ns = -9.0 + 3.0 * phase;
      @(ring_rise);
      fork
        begin
          #(10.0 + offset_ns);
          ring_rst_n = 1'b0;
          wait_ring_cycles(4);
          #0.9;
          ring_rst_n = 1'b1;
        end
        begin
          @(ring_rise);
          #1.0;
          ring_write(REG_WAY_MASK, new_mask);
        end
      join
      ring_wait_idle();
      wait_cycles(CONFIG_SETTLE + 20);

      // Defaults in force and read back
      way_changes = 0;
      mask_lines  = lines_delivered;
      wait_cycles(160);
      if (lines_delivered == mask_lines || last_way_seen != reg_way_mask || way_changes != 0)
        report_error($sformatf("ring reset %0.1f ns from the write: way mask %h in force, ring register %h",
                               offset_ns, last_way_seen, reg_way_mask));
      if (reg_way_mask == WAY_MASK_DEFAULT)
        defaults++;
      ring_read(REG_WAY_MASK);
      ring_read(REG_THRESHOLD);
      ring_wait_idle();
      mask_choices.delete();
    end
    link_rate = 100;
    drain(8000);
    $display("ring reset around a way mask update: defaults in force after %0d of 14 phases", defaults);
    if (defaults != 14)
      report_error("a write taken before the ring reset outlived it");
  endtask

  // ==========================================================================
  // Shortest reset pulses
  // ==========================================================================

  // link_ready is low from the third clk edge after rst_n falls, before the
  // port checks of the stretched reset take over
  task automatic check_link_ready_low(string pulse);
    @(negedge rst_n);
    for (int count = 1; count <= 6; count++) begin
      @(main_rise);
      #(period_ns * 0.75);
      if (count >= 3 && link_ready !== 1'b0)
        report_error($sformatf("link_ready %0d after clk edge %0d of the main reset (%s), expected 0 from edge 3",
                               link_ready, count, pulse));
    end
  endtask

  // Shortest rst_n pulses at one beat per cycle. The sender forgets its
  // state at each edge that samples rst_n low and offers beat 0 in the
  // first cycle after the first edge that samples it high. Every beat taken
  // after the rise reaches its slice in its own line, and pair_error stays 0.
  task automatic link_short_resets();
    real   phases [6];
    real   lengths[6];
    string pulse;
    int    beats;
    phases  = '{0.10, 0.37, 0.80, 0.05, 0.37, 0.80};
    lengths = '{2.05, 2.10, 2.05, 2.85, 2.50, 2.10};
    sender_synchronous = 1'b1;
    foreach (phases[k]) begin
      pulse = pulse_text("rst_n", lengths[k], phases[k]);
      send_random_lines(48, -1);
      wait_cycles(30);
      fork
        begin
          main_reset_at(phases[k], lengths[k]);
          intact_from_serial = serial_next;
          intact_lines       = 0;
          beats              = beats_accepted;
          @(main_rise);
          #(period_ns * 0.75);
          if (link_valid !== 1'b1)
            report_error($sformatf("link sender idle in the first cycle after rst_n rose (%s)", pulse));
        end
        check_link_ready_low(pulse);
      join
      send_line_every_slice();
      wait_link_ready(3000);
      drain(1500);
      beats = beats_accepted - beats;
      if (intact_lines != beats / 2)
        report_error($sformatf("%s: %0d beats taken after rst_n rose, %0d of their %0d lines delivered intact",
                               pulse, beats, intact_lines, beats / 2));
      intact_from_serial = NEVER;

      // The read checks cfg_valid, and pair_error is judged here
      ring_read_status(16'h0002, 16'h0002);
      ring_wait_idle();
      if (ring_last_word[0] !== 1'b0)
        report_error($sformatf("pair_error set in STATUS (%h) after %s", ring_last_word[15:0], pulse));
    end
    sender_synchronous = 1'b0;
    $display("%0d short rst_n pulses with the link sender restarting at the first edge with rst_n high",
             $size(phases));
  endtask

  task automatic keep_link_busy();
    if (link_queue.size() < 8)
      send_random_lines(16, -1);
    next_cycle();
  endtask

  // rst_n low for 2, 3 and 4 clk periods in full traffic. From the second
  // pulse on, rst_n falls 2 or 3 cycles after the first slice write that
  // ends the last quiet time. The slices then send the lines queued during
  // the quiet time back to back, so that many ports are between the two
  // beats of a line as the reset reaches their partitions. A line whose
  // beat 0 has left sends beat 1 in the next cycle, inside the reset window
  // as well.
  task automatic slice_short_resets();
    real   phases[3];
    int    pulses;
    int    waited;
    phases           = '{0.10, 0.37, 0.80};
    pulses           = 0;
    strict_pairs     = 1'b1;
    reset_edge_lines = 0;
    repeat (LINE_SETTLE + 20)
      keep_link_busy();
    for (int length = 2; length <= 4; length++)
      foreach (phases[k]) begin
        waited = 0;
        while (first_write_pending && waited < 1000) begin
          keep_link_busy();
          waited++;
        end
        if (first_write_pending)
          report_error("no slice write within 1000 cycles of a short main reset");
        repeat (2 + pulses % 2)
          keep_link_busy();
        main_reset_at(phases[k], real'(length));
        pulses++;
        repeat (RESET_REACH)
          keep_link_busy();
      end
    send_line_every_slice();
    drain(2000);
    strict_pairs = 1'b0;
    $display("%0d lines left the slice ports within %0d cycles of rst_n falling, over %0d short resets",
             reset_edge_lines, RESET_REACH, pulses);
    if (reset_edge_lines == 0)
      report_error("no line left a slice port as a short main reset reached its partition");
  endtask

  // A word for the ring neighbour to offer around a short ring reset
  function automatic logic [31:0] short_reset_word(int kind);
    logic [15:0] data;
    logic [5:0]  hop;
    data = 16'($urandom());
    hop  = 6'($urandom_range(63, 1));
    case (kind)
      0:       return ring_word(KIND_WRITE, 6'd0, REG_WAY_MASK, data);
      1:       return ring_word(KIND_WRITE, hop, 8'($urandom()), data);
      2:       return ring_word(KIND_WRITE, 6'd0, REG_THRESHOLD, data);
      3:       return ring_word(KIND_READ, 6'd0, REG_WAY_MASK, 16'h0);
      4:       return ring_word(KIND_RESPONSE, 6'($urandom()), 8'($urandom()), data);
      5:       return ring_word(KIND_READ, 6'd0, REG_THRESHOLD, 16'h0);
      6:       return ring_word(KIND_NONE, 6'($urandom()), 8'($urandom()), data);
      default: return ring_word(KIND_READ, hop, 8'($urandom()), data);
    endcase
  endfunction

  // ring_rst_n low for two ring periods and a fraction, with a word offered
  // in every ring cycle and ring_out_ready high. Every word taken at an edge
  // that samples the pin high after the rise leaves, and its write is read
  // back. The word on the pins at the first such edge is of a different
  // kind in each of the eight pulses.
  task automatic ring_short_resets();
    localparam real RING_PERIOD_NS = 5.0;
    real phases [8];
    real lengths[8];
    int  pushed;
    bit  feeding;
    phases                 = '{0.10, 0.10, 0.37, 0.37, 0.80, 0.80, 0.55, 0.20};
    lengths                = '{2.05, 2.80, 2.10, 2.50, 2.05, 2.15, 2.30, 2.70};
    ring_out_ready_percent = 100;
    ring_optional_sent     = 0;
    ring_optional_lost     = 0;
    ring_wait_idle();
    foreach (phases[k]) begin
      pushed  = 0;
      feeding = 1'b1;
      fork
        while (feeding) begin
          @(ring_rise);
          while (ring_requests.size() < 2) begin
            ring_send(short_reset_word((pushed + k) % 8), 16'h0, 16'h0);
            pushed++;
          end
        end
        begin
          wait_ring_cycles(3);
          #(RING_PERIOD_NS * phases[k]);
          ring_rst_n = 1'b0;
          #(RING_PERIOD_NS * lengths[k]);
          ring_rst_n = 1'b1;
          @(ring_rise);
          feeding = 1'b0;
        end
      join
      ring_wait_idle();
      ring_read(REG_WAY_MASK);
      ring_read(REG_THRESHOLD);
      ring_wait_idle();
    end
    $display("short ring resets: %0d words taken around the falls left the station and %0d were lost",
             ring_optional_sent, ring_optional_lost);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    power_on();
    configure(16'h00FF, 16'd40);
    occupancy_random = 1'b1;
    measure_window(200, 2200);
    send_random_lines(2400, -1);
    drain(6000);
    report_rate("stash_gbps");
  endtask

  task automatic run_hot_slice();
    power_on();
    configure(16'h0F00, 16'd32);
    measure_window(100, 1300);
    send_slice_lines(1400, 29);
    drain(6000);
    report_rate("hot_slice_gbps");
  endtask

  task automatic run_latency();
    int latency;
    int loop;
    int best;
    int targets[2];

    power_on();
    configure(16'h0F0F, 16'd32);

    // One line at a time into an idle bridge, every slice
    latency = 0;
    for (int s = 0; s < SLICES; s++) begin
      send_line(make_line(address_for_slice(s)));
      wait_slice_lines(s, slice_lines[s] + 1, 100);
      wait_cycles(24);
      $display("slice %0d (row %0d): ingress to slice port %0d cycles", s, s / 8, last_latency[s]);
      if (last_latency[s] > latency)
        latency = last_latency[s];
    end
    $display("FIGURE ingress_latency_cycles %0d", latency);

    // Occupancy step under a stream of lines two cycles apart, four phases
    targets = '{0, 31};
    loop    = 0;
    foreach (targets[i]) begin
      int s;
      s    = targets[i];
      best = NEVER;
      for (int trial = 0; trial < 4; trial++) begin
        int start;
        start = slice_lines[s];
        send_slice_lines(48, s);
        wait_slice_lines(s, start + 16, 400);
        wait_cycles(trial);
        set_occupancy(s, 33, 1'b1);
        wait_cycles(2 * LOOP_LIMIT + 4);
        if (loop_probe_armed[s] || loop_probe_result[s] < 0)
          report_error($sformatf("slice %0d: no non-allocating line after occupancy rose", s));
        else if (loop_probe_result[s] < best)
          best = loop_probe_result[s];
        loop_probe_armed[s] = 1'b0;
        set_occupancy(s, 0, 1'b0);
        drain(2000);
      end
      $display("slice %0d: occupancy pins to first non-allocating write %0d cycles", s, best);
      if (best > loop && best != NEVER)
        loop = best;
    end
    $display("FIGURE occupancy_loop_cycles %0d", loop);
  endtask

  task automatic run_same_line();
    logic [ADDR_BITS-1:0] pool_a[4];
    logic [ADDR_BITS-1:0] pool_b[8];
    logic [ADDR_BITS-1:0] storm;
    line_t                line;
    int                   protocol_slices[2];

    power_on();
    configure(16'h3333, 16'd32);
    protocol_slices = '{6, 21};
    credit_shuffled  = 1'b1;
    credit_delay_min = 2;
    credit_delay_max = 80;

    foreach (pool_a[i])
      pool_a[i] = address_for_slice(12);
    foreach (pool_b[i])
      pool_b[i] = address_for_slice(16 + i % 4);
    storm = address_for_slice(3);

    // Four lines of one slice, mixed with random traffic
    for (int i = 0; i < 300; i++)
      if ($urandom_range(1) == 0)
        send_line(make_line(pool_a[$urandom_range(3)]));
      else
        send_random_lines(1, -1);
    drain(8000);

    // One line back to back, beside traffic to other slices
    for (int i = 0; i < 32; i++) begin
      send_line(make_line(storm));
      send_random_lines(1, 3);
    end
    drain(8000);

    // Eight lines over the four slices of one partition
    for (int i = 0; i < 200; i++)
      send_line(make_line(pool_b[$urandom_range(7)]));
    drain(8000);

    // Sparse link with idle cycles inside lines
    link_rate = 50;
    for (int i = 0; i < 80; i++) begin
      line     = make_line(pool_a[$urandom_range(3)]);
      line.gap = $urandom_range(3);
      send_line(line);
    end
    drain(8000);
    link_rate = 100;

    // Every slice, every address bit
    same_line_every_slice();
    row_read_at_write_every_slice();

    // Protocol model cases on a slice of row 0 and one of row 2
    foreach (protocol_slices[i]) begin
      case_row_read_at_write(protocol_slices[i]);
      case_credit_and_allocation(protocol_slices[i]);
      case_match_while_waiting(protocol_slices[i]);
    end
  endtask

  task automatic run_backpressure();
    int   stalls;
    int   before_alloc;
    int   before_nonalloc;
    int   levels[3];
    line_t line;

    power_on();
    configure(16'h00F0, 16'd20);

    // Queues fill behind two slices that hold credits to the bound
    stalls          = link_stall_cycles;
    stall_until[5]  = cycle + 600;
    stall_until[18] = cycle + 600;
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4: send_slice_lines(1, 5);
        5, 6, 7:       send_slice_lines(1, 18);
        default:       send_random_lines(1, -1);
      endcase
    end
    drain(6000);
    stall_until[5]  = 0;
    stall_until[18] = 0;
    $display("link back-pressure for %0d cycles with queues full", link_stall_cycles - stalls);
    if (link_stall_cycles - stalls < 100)
      report_error("link back-pressure not reached with two stalled slices");

    // Occupancy at, just above and just below the threshold of 20
    levels = '{20, 21, 19};
    foreach (levels[i]) begin
      set_occupancy(9, levels[i], 1'b0);
      wait_cycles(2);
      before_alloc    = alloc_lines[9];
      before_nonalloc = nonalloc_lines[9];
      send_slice_lines(40, 9);
      drain(2000);
      $display("occupancy %0d, threshold 20: %0d allocating, %0d non-allocating", levels[i],
               alloc_lines[9] - before_alloc, nonalloc_lines[9] - before_nonalloc);
      if (levels[i] > 20 && nonalloc_lines[9] - before_nonalloc != 40)
        report_error($sformatf("occupancy %0d over threshold 20 but lines allocate", levels[i]));
      if (levels[i] <= 20 && alloc_lines[9] - before_alloc != 40)
        report_error($sformatf("occupancy %0d not over threshold 20 but lines do not allocate", levels[i]));
    end
    set_occupancy(9, 0, 1'b0);

    // Idle cycles between the two beats of a line
    link_rate = 70;
    for (int i = 0; i < 200; i++) begin
      line     = make_line(random_address());
      line.gap = $urandom_range(5);
      send_line(line);
    end
    drain(4000);
    link_rate = 100;

    // One mismatched pair sets pair_error
    ring_read_status(status_word(1'b0, 1'b0), 16'h000F);
    ring_wait_idle();
    line             = make_line(address_for_slice(7));
    line.addr_second = line.addr ^ 46'h40;
    send_line(line);
    send_random_lines(20, -1);
    drain(2000);
    wait_cycles(40);
    if (!expect_pair_error)
      report_error("the mismatched pair did not reach the link");
    ring_read_status(status_word(1'b0, 1'b0), 16'h000F);
    ring_wait_idle();

    // Credits for tags that are not outstanding are ignored
    spurious_tags[30].push_back(0);
    spurious_tags[2].push_back(ENTRIES - 1);
    wait_cycles(4);
    spurious_tags[30].push_back(5);
    wait_cycles(4);
    send_slice_lines(30, 30);
    send_slice_lines(30, 2);
    drain(2000);

    // Ring output held back by the next station
    ring_out_ready_percent = 30;
    for (int i = 0; i < 6; i++) begin
      ring_read(REG_WAY_MASK);
      ring_read(REG_ID);
    end
    ring_wait_idle();
    ring_out_ready_percent = 100;

    // A main reset clears pair_error
    main_reset(20 * period_ns);
    wait_link_ready(3000);
    wait_cycles(40);
    ring_read_status(status_word(1'b0, 1'b0), 16'h000F);
    ring_wait_idle();
    send_random_lines(40, -1);
    drain(2000);
  endtask

  task automatic run_config_update();
    logic [15:0] thresholds[10];

    power_on();
    configure(16'h00FF, 16'd32);
    occupancy_random = 1'b1;
    send_random_lines(2400, -1);

    thresholds = '{16'd0, 16'd40, 16'd63, 16'd20, 16'd32, 16'd1, 16'd62, 16'd31, 16'd10, 16'd50};
    foreach (thresholds[i]) begin
      wait_cycles(200 + $urandom_range(60));
      ring_write(REG_WAY_MASK, 16'($urandom()));
      ring_write(REG_THRESHOLD, thresholds[i]);
      ring_read(REG_WAY_MASK);
      ring_read(REG_THRESHOLD);
    end
    ring_wait_idle();
    ring_protocol_words();
    drain(8000);

    $display("way mask changed %0d times on the slice ports", way_changes);
    if (way_changes < 8)
      report_error("way mask rewrites did not reach the slice ports");
  endtask

  task automatic run_main_reset();
    line_t line;
    int    late;
    int    stalls;

    // Power-on with the ring held in reset keeps link_ready low
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    wait_ring_cycles(10);
    checks_armed = 1'b1;
    set_occupancy(27, 40, 1'b0);
    send_line(make_line(address_for_slice(27)));
    send_random_lines(10, 27);
    #0.3;
    rst_n = 1'b1;
    wait_cycles(300);
    #0.7;
    ring_rst_n = 1'b1;
    wait_link_ready(3000);
    drain(2000);
    if (first_lines_checked != 1 || first_line_way != WAY_MASK_DEFAULT || first_line_alloc !== 1'b0)
      report_error($sformatf("first line after power-on: way mask %h alloc %0d, expected %h and 0",
                             first_line_way, first_line_alloc, WAY_MASK_DEFAULT));
    set_occupancy(27, 0, 1'b0);

    // Main reset alone in mid-traffic, with earlier lines' credits after it
    configure(16'h0FF0, 16'd10);
    set_occupancy(27, 11, 1'b0);
    credit_shuffled  = 1'b1;
    credit_delay_min = 40;
    credit_delay_max = 150;
    late             = late_credits;
    send_random_lines(800, -1);
    send_slice_lines(4, 27);
    wait_cycles(400);
    main_reset(20 * period_ns);
    wait_link_ready(3000);
    drain(6000);
    $display("%0d credits of lines sent before the reset arrived after it", late_credits - late);
    if (late_credits == late)
      report_error("no credit of a pre-reset line arrived after the reset");
    if (first_lines_checked != 2 || first_line_way != 16'h0FF0)
      report_error($sformatf("first line after the reset: way mask %h, expected 0ff0", first_line_way));
    ring_read_status(status_word(1'b0, 1'b0), 16'h000F);
    ring_wait_idle();

    // Reset between the two beats of a line, which the sender restarts
    credit_shuffled = 1'b0;
    line            = make_line(address_for_slice(5));
    line.gap        = 40;
    send_line(line);
    send_random_lines(30, -1);
    while (!pair_phase)
      @(main_rise);
    wait_cycles(10);
    main_reset(4 * period_ns);
    wait_link_ready(3000);
    drain(3000);

    // Shortest legal rst_n pulse (two clk periods), then one slice stalls
    send_random_lines(400, -1);
    wait_cycles(250);
    main_reset(2.0 * period_ns);
    wait_link_ready(3000);
    wait_cycles(QUIET_CYCLES + 40);
    stalls          = link_stall_cycles;
    stall_until[14] = NEVER;
    send_slice_lines(120, 14);
    drain(8000);
    stall_until[14] = 0;
    $display("link back-pressure for %0d cycles behind the stalled slice", link_stall_cycles - stalls);
    if (link_stall_cycles - stalls < 100)
      report_error("the stalled slice never filled its queue");

    // Protocol model cases of sections 6.1 (other address, credit 100 and
    // 200 cycles after the last beat) and 6.2 (same address, credit at the
    // bound)
    case_credit_across_reset(11, 1'b0, 100);
    case_credit_across_reset(11, 1'b0, CREDIT_BOUND);
    case_credit_across_reset(24, 1'b1, CREDIT_BOUND);

    // Shortest pulses at the link and at the slice ports
    link_short_resets();
    slice_short_resets();
  endtask

  task automatic run_ring_reset();
    int delivered;
    int beats;
    int mask_lines;

    power_on();
    configure(16'h3C3C, 16'd20);
    occupancy_random = 1'b1;
    send_random_lines(1600, -1);
    wait_cycles(300);

    // Ring reset alone, with a read waiting for the first ready cycle
    delivered = lines_delivered;
    beats     = beats_accepted;
    @(ring_rise);
    #1.3;
    ring_rst_n = 1'b0;
    wait_ring_cycles(5);
    ring_read(REG_WAY_MASK);
    wait_ring_cycles(4);
    #0.9;
    ring_rst_n = 1'b1;
    ring_wait_idle();
    $display("ring read taken %0d ring cycles after the ring reset ended",
             ring_accept_cycle - ring_release_cycle);
    $display("%0d beats taken and %0d lines delivered across the ring reset",
             beats_accepted - beats, lines_delivered - delivered);
    if (beats_accepted == beats || lines_delivered == delivered)
      report_error("traffic stopped across the ring reset");

    // Defaults are read back and reach the slice ports
    ring_read(REG_THRESHOLD);
    ring_read_status(status_word(1'b0, 1'b0), 16'h000F);
    ring_wait_idle();
    wait_cycles(CONFIG_SETTLE + 20);
    way_changes = 0;
    mask_lines  = lines_delivered;
    wait_cycles(200);
    if (lines_delivered == mask_lines || last_way_seen != WAY_MASK_DEFAULT || way_changes != 0)
      report_error($sformatf("default way mask not in force after the ring reset (last %h)", last_way_seen));

    ring_out_ready_percent = 60;
    ring_protocol_words();
    ring_out_ready_percent = 100;
    drain(8000);

    ring_reset_during_update();
    ring_short_resets();
  endtask

  task automatic run_tracker_fill();
    power_on();
    configure(16'h0F0F, 16'd32);
    credit_shuffled  = 1'b1;
    credit_delay_min = 10;
    credit_delay_max = 100;

    // One slice at a time
    for (int s = 0; s < SLICES; s++) begin
      fill_slice(s);
      match_every_entry(s);
    end

    spurious_while_waiting();
  endtask

  // Shift on an idle bridge with both resets held. The RTL has no chains
  // yet, so only the macro enables and clocks are checked. A stitched
  // netlist shifts every flop, so the port checks rest until the held
  // resets have cleared what the shift left.
  task automatic shift_on_idle_bridge();
    @(main_rise);
    #0.3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (MACRO_SETTLE) next_cycle();
    checks_armed = 1'b0;
    scan_en      = 1'b1;
    macro_activity_pkg::clear_counts();
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      next_cycle();
      foreach (scan_in[b])
        scan_in[b] = 1'($urandom_range(1));
    end
    check_macros_shifting(SHIFT_CYCLES);
    scan_en = 1'b0;
    scan_in = '0;
    repeat (24) next_cycle();
    checks_armed = 1'b1;
  endtask

  // Shift entered while the March writes pair 0, with mbist_mode still high
  // and the ring held in reset. The wrappers must hold every enable low
  // against the engine's commands, which go on for the whole window in the
  // RTL. A main reset then ends the March.
  task automatic shift_during_march();
    int waited;
    mbist_mode = 1'b1;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (40) next_cycle();
    macro_activity_pkg::clear_counts();
    mbist_start = 1'b1;
    waited      = 0;
    while (macro_accesses() == 0 && waited < 100) begin
      next_cycle();
      waited++;
    end
    if (macro_accesses() == 0)
      report_error("the March wrote no macro on the scan clock");

    checks_armed = 1'b0;
    scan_en      = 1'b1;
    macro_activity_pkg::clear_counts();
    repeat (SHIFT_MARCH) next_cycle();
    check_macros_held($sformatf("shift for %0d cycles during the March", SHIFT_MARCH));
    scan_en = 1'b0;
    rst_n   = 1'b0;
    repeat (24) next_cycle();
    mbist_start  = 1'b0;
    mbist_mode   = 1'b0;
    checks_armed = 1'b1;
  endtask

  // Inputs of the partition beside the bridge change a quarter period after
  // its rising edge
  task automatic side_cycle();
    @(posedge side_clk);
    #(period_ns * 0.25);
  endtask

  task automatic side_command(logic write, int row, logic value, logic last);
    side_bist_valid = 1'b1;
    side_bist_write = write;
    side_bist_addr  = 6'(row);
    side_bist_value = value;
    side_bist_last  = last;
    side_cycle();
    side_bist_valid = 1'b0;
    side_bist_last  = 1'b0;
  endtask

  // Short March: the background to a few rows from first_row up, then read
  // back from row 0
  task automatic side_march(logic value, int first_row);
    for (int row = first_row; row < SIDE_ROWS; row++)
      side_command(1'b1, row, value, 1'b0);
    for (int row = 0; row < SIDE_ROWS; row++)
      side_command(1'b0, row, value, row == SIDE_ROWS - 1);
  endtask

  task automatic side_expect_done(string when);
    int waited;
    waited = 0;
    while (side_bist_done !== 1'b1 && waited < SIDE_DONE_LIMIT) begin
      side_cycle();
      waited++;
    end
    if (side_bist_done !== 1'b1)
      report_error($sformatf("%s: bist_done not set %0d cycles after the last command", when, SIDE_DONE_LIMIT));
    if (side_bist_fail !== 1'b0)
      report_error($sformatf("%s: bist_fail %0d on fault-free macros", when, side_bist_fail));
  endtask

  task automatic side_expect_done_held(string when);
    for (int i = 0; i < SIDE_HOLD_CYCLES; i++) begin
      side_cycle();
      if (side_bist_done !== 1'b1) begin
        report_error($sformatf("%s: bist_done dropped %0d cycles after it was set, with no new command", when, i + 1));
        return;
      end
    end
    $display("%s: bist_done held for %0d cycles", when, SIDE_HOLD_CYCLES);
  endtask

  // The engine's done holds until its next command
  task automatic check_side_engine();
    side_rst        = 1'b1;
    side_bist_valid = 1'b0;
    side_bist_write = 1'b0;
    side_bist_addr  = '0;
    side_bist_value = 1'b0;
    side_bist_last  = 1'b0;
    @(negedge clk);
    side_clock_on = 1'b1;
    repeat (12) side_cycle();
    side_rst = 1'b0;
    repeat (4) side_cycle();
    if (side_bist_done !== 1'b0 || side_bist_fail !== 1'b0)
      report_error($sformatf("side partition after reset: bist_done %0d bist_fail %0d, expected 0",
                             side_bist_done, side_bist_fail));

    side_march(1'b0, 0);
    side_expect_done("side partition, first March");
    side_expect_done_held("side partition, first March");

    // The first command of the next March clears done
    side_command(1'b1, 0, 1'b1, 1'b0);
    repeat (SIDE_DROP_LIMIT) side_cycle();
    if (side_bist_done !== 1'b0)
      report_error($sformatf("side partition: bist_done still set %0d cycles after the next March began",
                             SIDE_DROP_LIMIT + 1));
    side_march(1'b1, 1);
    side_expect_done("side partition, second March");
    side_expect_done_held("side partition, second March");

    @(negedge clk);
    side_clock_on = 1'b0;
  endtask

  task automatic run_mbist();
    string stuck_macro;
    int    stuck_partition;
    int    stuck_local;
    int    avoid;
    bit    expect_fail;

    check_side_engine();

    avoid       = -1;
    expect_fail = 1'b0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      expect_fail = 1'b1;
      if ($sscanf(stuck_macro, "u_partition_%d.u_slice_%d", stuck_partition, stuck_local) == 2)
        avoid = 4 * stuck_partition + stuck_local;
    end

    // Traffic first
    power_on();
    configure(16'h0FF0, 16'd32);
    occupancy_random = 1'b1;
    send_random_lines(300, avoid);
    drain(3000);
    occupancy_random = 1'b0;

    // A start outside mbist mode is ignored
    open_activity_window();
    #0.2;
    mbist_start = 1'b1;
    wait_cycles(6);
    mbist_start = 1'b0;
    wait_cycles(40);
    if (mbist_done !== 1'b0)
      report_error("mbist_start outside mbist mode started the march");
    check_macros_still("mbist_start outside mbist mode");
    send_random_lines(40, avoid);
    drain(1000);

    // March on the idle bridge
    link_hold  = 1'b1;
    mbist_mode = 1'b1;
    send_random_lines(4, avoid);
    wait_cycles(8);
    mbist_start_seen = 1'b0;
    mbist_done_seen  = 1'b0;
    macro_activity_pkg::clear_counts();

    // The start pin stays high until the end, as only its rise starts the March
    #0.2;
    mbist_start = 1'b1;
    for (int waited = 0; macro_accesses() == 0 && waited < MARCH_LIMIT; waited++)
      @(main_rise);
    wait_cycles(MARCH_ORDER_ROWS);
    check_march_order();
    for (int waited = 0; !mbist_done_seen && waited < MARCH_LIMIT; waited++)
      @(main_rise);
    mbist_start = 1'b0;
    if (!mbist_done_seen) begin
      report_error($sformatf("mbist_done did not rise within %0d cycles of the start", MARCH_LIMIT));
    end else begin
      $display("MBIST done after %0d cycles, mbist_fail %0d", mbist_done_cycle - mbist_start_cycle, mbist_fail);
      $display("FIGURE mbist_cycles %0d", mbist_done_cycle - mbist_start_cycle);
      if (mbist_done_cycle - mbist_start_cycle < MARCH_CYCLES)
        report_error($sformatf("March done in %0d cycles, fewer than its %0d commands",
                               mbist_done_cycle - mbist_start_cycle, MARCH_CYCLES));
    end
    if (mbist_fail !== expect_fail)
      report_error($sformatf("mbist_fail %0d, expected %0d", mbist_fail, expect_fail));
    wait_cycles(50);
    if (mbist_done !== 1'b1)
      report_error("mbist_done did not hold until the next reset");
    check_march_accesses();
    ring_read_status(status_word(1'b1, expect_fail), 16'h000F);
    ring_wait_idle();

    // Main reset, then traffic again
    @(main_rise);
    #0.3;
    rst_n = 1'b0;
    wait_cycles(10);
    mbist_mode = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(20);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report_error("main reset did not clear mbist_done and mbist_fail");
    link_hold = 1'b0;
    wait_link_ready(3000);
    occupancy_random = 1'b1;
    send_random_lines(300, avoid);
    drain(3000);
    if (expect_fail)
      return;

    // Functional path on the scan clock
    occupancy_random = 1'b0;
    rst_n            = 1'b0;
    ring_rst_n       = 1'b0;
    wait_cycles(10);
    test_mode = 1'b1;
    wait_cycles(24);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    rst_n = 1'b1;
    wait_link_ready(500);
    configure(16'h5555, 16'd32);
    send_random_lines(120, -1);
    drain(2000);

    shift_on_idle_bridge();
    shift_during_march();

    // Functional mode again after a main reset
    @(main_rise);
    #0.3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(10);
    test_mode = 1'b0;
    wait_cycles(24);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    rst_n = 1'b1;
    wait_link_ready(3000);
    configure(16'h0FF0, 16'd32);
    send_random_lines(120, -1);
    drain(2000);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    errors         = 0;
    bench_started  = 1'b0;
    checks_armed   = 1'b0;
    cycle          = 0;
    ring_cycle     = 0;
    clk            = 1'b0;
    ring_clk       = 1'b0;
    scan_clk       = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    rst_n_at_edge  = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    mbist_mode     = 1'b0;
    mbist_start    = 1'b0;
    scan_in        = '0;

    side_clock_on   = 1'b0;
    side_rst        = 1'b1;
    side_bist_valid = 1'b0;
    side_bist_write = 1'b0;
    side_bist_addr  = '0;
    side_bist_value = 1'b0;
    side_bist_last  = 1'b0;

    link_valid_q           = 1'b0;
    sender_synchronous     = 1'b0;
    sender_reset           = 0;
    link_addr              = '0;
    link_data              = '0;
    link_second            = 1'b0;
    link_gap_left          = 0;
    link_rate              = 100;
    link_hold              = 1'b0;
    link_ready_seen        = 1'b0;
    link_stall_cycles      = 0;
    beats_accepted         = 0;
    pair_phase             = 1'b0;
    expect_pair_error      = 1'b0;
    serial_next            = 0;
    mark_first_after_reset = 1'b0;

    slice_credit_valid = '0;
    slice_credit_tag   = '0;
    slice_occupancy    = '0;
    credit_shuffled    = 1'b0;
    credit_delay_min   = CREDIT_DEFAULT;
    credit_delay_max   = CREDIT_DEFAULT;
    late_credits       = 0;
    spurious_credits   = 0;
    lines_delivered    = 0;
    measure_from       = -1;
    measure_to         = -1;
    measure_from_cycle = -1;
    measure_to_cycle   = -1;
    way_changes        = 0;
    last_way_seen      = '0;
    first_lines_checked = 0;
    first_line_way     = '0;
    first_line_alloc   = 1'b1;
    occupancy_random   = 1'b0;

    in_main_reset       = 1'b0;
    strict_pairs        = 1'b0;
    reset_edge_lines    = 0;
    intact_from_serial  = NEVER;
    intact_lines        = 0;
    reset_fall_cycle    = 0;
    reset_rise_cycle    = -1000;
    rise_edge_pending   = 1'b0;
    reset_rise_edge     = 0;
    first_write_bound   = 0;
    first_write_pending = 1'b0;
    issue_checks        = 0;
    straight_pending    = 1'b0;
    straight_slice      = 0;
    in_reset_window     = 1'b1;
    epoch               = 0;
    config_blocked      = 1'b0;

    mbist_cycles      = 0;
    mbist_start_seen  = 1'b0;
    mbist_start_cycle = 0;
    mbist_done_seen   = 1'b0;
    mbist_done_cycle  = 0;

    for (int s = 0; s < SLICES; s++) begin
      in_line[s]                 = 1'b0;
      current_tag[s]             = '0;
      current_alloc[s]           = 1'b0;
      current_way[s]             = '0;
      outstanding_count[s]       = 0;
      credit_hold[s]             = 1'b0;
      stall_until[s]             = 0;
      last_first_beat[s]         = -1000;
      held_alloc[s]              = 1'b0;
      held_way[s]                = '0;
      held_tag[s]                = '0;
      held_addr[s]               = '0;
      line_due[s]                = 1'b0;
      line_due_addr[s]           = '0;
      slice_lines[s]             = 0;
      alloc_lines[s]             = 0;
      nonalloc_lines[s]          = 0;
      last_latency[s]            = 0;
      occupancy_value[s]         = '0;
      occupancy_request[s]       = 1'b0;
      occupancy_request_value[s] = '0;
      occupancy_probe_request[s] = 1'b0;
      loop_probe_armed[s]        = 1'b0;
      loop_probe_cycle[s]        = 0;
      loop_probe_result[s]       = -1;
      for (int t = 0; t < TAGS; t++) begin
        outstanding[s][t]      = 1'b0;
        outstanding_addr[s][t] = '0;
      end
      for (int h = 0; h < HISTORY; h++)
        occupancy_history[s][h] = '0;
    end

    way_spans.delete();
    threshold_spans.delete();
    way_spans.push_back('{WAY_MASK_DEFAULT, 0, NEVER});
    threshold_spans.push_back('{THRESHOLD_DEFAULT, 0, NEVER});

    ring_in_valid          = 1'b0;
    ring_in_data           = '0;
    ring_out_ready         = 1'b1;
    ring_in_ready_seen     = 1'b0;
    ring_out_valid_seen    = 1'b0;
    ring_out_data_seen     = '0;
    ring_out_ready_percent = 100;
    reg_way_mask           = WAY_MASK_DEFAULT;
    reg_threshold          = THRESHOLD_DEFAULT;
    in_ring_reset          = 1'b0;
    ring_reset_cycles      = 0;
    ring_release_cycle     = 0;
    ring_accept_cycle      = 0;
    ring_rst_n_at_edge     = 1'b0;
    ring_high_edges        = 0;
    ring_last_word         = '0;
    ring_optional_sent     = 0;
    ring_optional_lost     = 0;

    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 45000.0 * period_ns + (test_name == "mbist" ? 30000.0 : 0.0);
    $display("run %s, clk period %0.4f ns", test_name, period_ns);

    start_clocks();
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    bench_started = 1'b1;

    case (test_name)
      "workload":      run_workload();
      "hot_slice":     run_hot_slice();
      "latency":       run_latency();
      "same_line":     run_same_line();
      "backpressure":  run_backpressure();
      "config_update": run_config_update();
      "main_reset":    run_main_reset();
      "ring_reset":    run_ring_reset();
      "mbist":         run_mbist();
      "tracker_fill":  run_tracker_fill();
      default:         report_error($sformatf("no run named %s", test_name));
    endcase

    // Nothing left behind, and the macros stand still
    wait_cycles(10);
    if (!bridge_idle()) begin
      report_error("lines or credits still pending at the end of the run");
    end else begin
      open_activity_window();
      wait_cycles(IDLE_WINDOW);
      check_macros_still("end of the run");
    end
    if (pair_phase)
      report_error("half a line left on the link at the end of the run");
    if (ring_requests.size() > 0 || ring_expected.size() > 0)
      report_error("ring words pending at the end of the run");
    $display("%0d lines delivered, %0d beats taken, %0d late credits, %0d spurious credits, %0d issue cycles checked",
             lines_delivered, beats_accepted, late_credits, spurious_credits, issue_checks);
    finish_run();
  end

endmodule
