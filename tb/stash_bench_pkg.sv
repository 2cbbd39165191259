// ============================================================================
// stash_bench_pkg.sv
// Types and helpers of the stash bridge testbench
// ============================================================================

`timescale 1ns/1ps

package stash_bench_pkg;

  import sb_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLICES        = SB_SLICES;
  localparam int ADDR_BITS     = SB_ADDR_BITS;
  localparam int DATA_BITS     = SB_DATA_BITS;
  localparam int TAG_BITS      = SB_TAG_BITS;
  localparam int WAY_BITS      = SB_WAY_BITS;
  localparam int OCC_BITS      = SB_OCC_BITS;
  localparam int ENTRIES       = SB_TRACKER_ENTRIES;
  localparam int QUIET_CYCLES  = SB_QUIET_CYCLES;
  localparam int RESET_STRETCH = SB_RESET_STRETCH;
  localparam int TAGS          = 1 << SB_TAG_BITS;
  localparam int QUEUE_LINES   = SB_QUEUE_LINES;

  // Edges from rst_n low at the pins until every slice output is held in
  // reset: synchronizer, reset stretch, two stations, partition input
  localparam int RESET_REACH = 10;

  // Earliest first beat on a slice port after rst_n rises, counted from the
  // first edge that samples rst_n high: second synchronizer stage, reset
  // stretch, station S0, partition input register, quiet time, and issue,
  // read and capture. Rows 2 and 3 add station S1. A line waiting through
  // the reset leaves then or one cycle later, because the specification
  // leaves open whether the stretch ends in a register.
  localparam int FIRST_WRITE_EDGES = 1 + RESET_STRETCH + 1 + 1 + QUIET_CYCLES + 3;

  // Interface limits
  localparam int CREDIT_BOUND   = 200;
  localparam int CREDIT_DEFAULT = 40;
  localparam int LOOP_LIMIT     = 8;
  localparam int OCCUPANCY_LOOP = 4;
  localparam int HISTORY        = 16;

  // Credit on the slice pins to the first beat of the line it lets issue (r)
  localparam int CREDIT_TO_ISSUE = 4;

  // A line whose second beat was taken this long ago, and that passed
  // ingress without waiting, is in its partition and can issue
  localparam int LINE_SETTLE = 12;

  // March C-: ten operations on each of 64 rows, one partition pair at a time
  localparam int MARCH_CYCLES = (SB_PARTITIONS / 2) * 10 * SB_QUEUE_BEATS;
  localparam int MARCH_LIMIT  = 20000;

  // A configuration value may still be in force this long after a ring
  // write or ring reset: response, 4-phase handshake and distribution
  localparam int CONFIG_SETTLE = 200;

  // Register file macros, four for data and one for addresses per slice
  localparam int MACROS      = SB_PARTITIONS * SB_PART_SLICES * 5;
  localparam int PAIR_MACROS = 2 * SB_PART_SLICES * 5;

  // March C- reads and writes every row five times
  localparam int MARCH_ROW_READS  = 5;
  localparam int MARCH_ROW_WRITES = 5;

  // Rows written by the first element when its order is checked, counted
  // from the first macro write of the March
  localparam int MARCH_ORDER_ROWS = 24;

  // Engine result on the partition beside the bridge: rows of its short
  // March, cycles to done, cycles done must hold, cycles for a new March to
  // clear it
  localparam int PART_SLICES      = SB_PART_SLICES;
  localparam int SIDE_ROWS        = 4;
  localparam int SIDE_DONE_LIMIT  = 20;
  localparam int SIDE_HOLD_CYCLES = 50;
  localparam int SIDE_DROP_LIMIT  = 3;

  // Macro activity windows: settling after the last access, an idle
  // stretch, scan shift, and a March cut short by shift
  localparam int MACRO_SETTLE = 8;
  localparam int IDLE_WINDOW  = 40;
  localparam int SHIFT_CYCLES = 200;
  localparam int SHIFT_MARCH  = 150;

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  localparam logic [1:0] KIND_NONE     = 2'b00;
  localparam logic [1:0] KIND_WRITE    = 2'b01;
  localparam logic [1:0] KIND_READ     = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [7:0] REG_WAY_MASK  = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_ID        = 8'h03;

  localparam logic [15:0] WAY_MASK_DEFAULT  = 16'hF000;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'd32;
  localparam logic [15:0] ID_VALUE          = 16'h5B01;

  // ==========================================================================
  // Records
  // ==========================================================================

  // One line as the link sends it. A pin offset of 0 or more pins the
  // slice's credit for tag 0 that many cycles after the cycle before the
  // link takes beat 0.
  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [ADDR_BITS-1:0] addr_second;
    logic [DATA_BITS-1:0] data0;
    logic [DATA_BITS-1:0] data1;
    int                   gap;
    int                   pin_offset;
    int                   serial;
    int                   accept_cycle;
    int                   last_accept_cycle;
    bit                   straight;
    bit                   exclusive;
    bit                   droppable;
    bit                   first_after_reset;
  } line_t;

  // A credit the slice model owes, sent exactly at due once pinned
  typedef struct {
    int tag;
    int due;
    int deadline;
    int epoch;
    bit held;
    bit pinned;
  } credit_t;

  // A credit on the slice pins, until it frees its entry for issue
  typedef struct {
    int cycle;
    int tag;
    int epoch;
  } sent_credit_t;

  // A configuration value and the cycles it may be in force
  typedef struct {
    logic [15:0] value;
    int          from_cycle;
    int          to_cycle;
  } config_span_t;

  // A word the ring master sends, and what the ring must give back
  typedef struct {
    logic [31:0] word;
    logic [15:0] status_value;
    logic [15:0] status_mask;
  } ring_request_t;

  // An optional word was taken around a ring reset and may be lost
  typedef struct {
    logic [31:0] word;
    logic [31:0] mask;
    bit          optional;
    int          ring_cycle;
  } ring_expect_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Slice number: bit i is the XOR of addr[5j+i]
  function automatic logic [4:0] fold_slice(logic [ADDR_BITS-1:0] addr);
    logic [4:0] slice;
    slice = '0;
    for (int b = 0; b < ADDR_BITS; b++)
      slice[b % 5] ^= addr[b];
    return slice;
  endfunction

  function automatic logic [31:0] ring_word(logic [1:0] kind, logic [5:0] hop,
                                            logic [7:0] register, logic [15:0] data);
    return {kind, hop, register, data};
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_address();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    return value[ADDR_BITS-1:0];
  endfunction

  // Random address whose fold is the given slice
  function automatic logic [ADDR_BITS-1:0] address_for_slice(int slice);
    logic [ADDR_BITS-1:0] addr;
    addr       = random_address();
    addr[4:0] ^= fold_slice(addr) ^ 5'(slice);
    return addr;
  endfunction

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] value;
    for (int w = 0; w < DATA_BITS / 32; w++)
      value[32*w +: 32] = $urandom();
    return value;
  endfunction

endpackage
