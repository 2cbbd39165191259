// ============================================================================
// sp_tracker.sv
// Outstanding lines of one slice and head match
// ============================================================================

module sp_tracker
  import sb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    quiet,

  input  logic                    credit_valid,
  input  logic [SB_TAG_BITS-1:0]  credit_tag,

  input  logic                    issue,
  input  logic                    issued_valid,
  input  logic [SB_TAG_BITS-1:0]  issued_tag,
  input  logic [SB_ADDR_BITS-1:0] issued_address,
  input  logic [SB_ADDR_BITS-1:0] head_address,
  input  logic                    match_load,
  input  logic [SB_ADDR_BITS-1:0] compare_address,

  output logic                    entry_free,
  output logic                    head_blocked,
  output logic [SB_TAG_BITS-1:0]  issue_tag
);

  localparam int ENTRIES = SB_TRACKER_ENTRIES;

  logic [ENTRIES-1:0]      entry_valid_q;
  logic [SB_ADDR_BITS-1:0] entry_address_q [ENTRIES];
  logic [ENTRIES-1:0]      head_match_q;

  logic [ENTRIES-1:0]      credit_hit;
  logic [ENTRIES-1:0]      free;
  logic [ENTRIES-1:0]      free_below;
  logic [ENTRIES-1:0]      lowest_free;
  logic [ENTRIES-1:0]      allocate;
  logic [ENTRIES-1:0]      issued_entry;
  logic [ENTRIES-1:0]      stored_equal;
  logic [ENTRIES-1:0]      address_equal;
  logic                    issued_equal;
  logic [ENTRIES-1:0]      next_match;
  logic                    follows_head;

  // Credit decode
  // A credit counts only for a valid entry, so a spurious tag changes nothing.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      credit_hit[e] = credit_valid & ~quiet & entry_valid_q[e] & (credit_tag == SB_TAG_BITS'(e));
    end
  end

  // Lowest free entry
  assign free = ~entry_valid_q | credit_hit;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_below[e] = seen;
      seen          = seen | free[e];
    end
  end

  assign lowest_free = free & ~free_below;
  assign allocate    = lowest_free & {ENTRIES{issue}};
  assign entry_free  = |free;

  always_comb begin
    issue_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_tag = issue_tag | (SB_TAG_BITS'(e) & {SB_TAG_BITS{lowest_free[e]}});
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= allocate | (entry_valid_q & ~credit_hit);
    end
  end

  // Entry addresses
  // An entry's address is written at the edge after the one that allocates
  // it, from the output stage's register of the issued line. The write
  // enable then comes from registers alone, so that each entry's 46 bits sit
  // behind a clock gate that opens only for that write (Specification,
  // clock gating). No issue can follow at that edge, since an issue is
  // always followed by its second beat.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      issued_entry[e] = issued_valid & (issued_tag == SB_TAG_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (issued_entry[e]) begin
        entry_address_q[e] <= issued_address;
      end
    end
  end

  // Head match
  // The next head is compared while the current head may be taking an
  // entry at the same edge, so that entry matches on the head address. The
  // entry allocated at the edge before still waits for its address, and
  // matches on the issued line's address.
  assign issued_equal = issued_address == compare_address;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      stored_equal[e]  = entry_address_q[e] == compare_address;
      address_equal[e] = issued_entry[e] ? issued_equal : stored_equal[e];
    end
  end

  assign follows_head = compare_address == head_address;
  assign next_match   = (allocate & {ENTRIES{follows_head}}) | (entry_valid_q & ~credit_hit & address_equal);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_match_q <= '0;
    end else if (match_load) begin
      head_match_q <= next_match;
    end else begin
      head_match_q <= head_match_q & ~credit_hit;
    end
  end

  assign head_blocked = |(head_match_q & ~credit_hit);

endmodule
