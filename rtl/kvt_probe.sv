// ============================================================================
// kvt_probe.sv : lookup merge, stash search and slot select
// ============================================================================

module kvt_probe
  import kvt_pkg::*;
#(
  parameter int STASH       = STASH_MIN,
  parameter int STASH_INDEX = $clog2(STASH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Lookup issued to both tiles (S1)
  input  logic                          issue_valid,
  input  logic [TAG_WIDTH-1:0]          issue_tag,
  input  logic                          issue_replay,
  input  logic [1:0]                    issue_op,
  input  logic [BUCKET_WIDTH-1:0]       issue_b0,
  input  logic [FP_WIDTH-1:0]           issue_fp,
  input  logic [VINDEX_WIDTH-1:0]       issue_vindex,
  input  logic [KEY_LEN_WIDTH-1:0]      issue_key_len,

  // First lookup of a command (R0)
  output logic                          arrive_valid,
  output logic [TAG_WIDTH-1:0]          arrive_tag,
  output logic                          arrive_key_valid,
  output logic [FP_WIDTH-1:0]           arrive_signature,

  // Tile results (R2)
  input  logic                          table0_valid,
  input  logic                          table0_hit,
  input  logic [1:0]                    table0_match,
  input  logic [ROW_WIDTH-1:0]          table0_row,
  input  logic                          table1_valid,
  input  logic                          table1_hit,
  input  logic [1:0]                    table1_match,
  input  logic [ROW_WIDTH-1:0]          table1_row,

  // Pending row writes and displacement register (R2)
  input  logic                          pending0_valid,
  input  logic [9:0]                    pending0_address,
  input  logic [ROW_WIDTH-1:0]          pending0_row,
  input  logic                          pending1_valid,
  input  logic [9:0]                    pending1_address,
  input  logic [ROW_WIDTH-1:0]          pending1_row,
  input  logic                          displace_valid,
  input  logic [BUCKET_WIDTH-1:0]       displace_b0,
  input  logic [SLOT_WIDTH-1:0]         displace_slot,

  // Command state (R2)
  output logic [TAG_WIDTH-1:0]          pred_tag,
  input  logic                          pred_busy,
  input  logic                          writer_busy,
  input  logic                          repeat_miss,
  input  logic                          retry_lookup,
  input  logic [2:0]                    detail_status,
  input  logic [VALUE_LEN_WIDTH-1:0]    detail_value_len,
  input  logic [HOST_ID_WIDTH-1:0]      detail_host_id,
  input  logic [EXTENT_WIDTH-1:0]       detail_extent,
  input  logic                          engine_idle,
  input  logic                          reserved_valid,
  input  logic [TAG_WIDTH-1:0]          reserved_tag,
  input  logic                          waiters_any,
  input  logic                          done_room,

  // Decision (end of R2)
  output logic                          decision_valid,
  output logic [TAG_WIDTH-1:0]          decision_tag,
  output action_t                       decision_action,
  output logic                          decision_engine,
  output logic                          decision_space,
  output logic [BUCKET_WIDTH-1:0]       decision_bucket,
  output logic [1:0]                    decision_op,
  output logic [BUCKET_WIDTH-1:0]       decision_b0,
  output logic [BUCKET_WIDTH-1:0]       decision_b1,
  output logic [FP_WIDTH-1:0]           decision_fp,
  output logic [VINDEX_WIDTH-1:0]       decision_vindex,
  output logic [EXTENT_WIDTH-1:0]       decision_extent,
  output logic [VALUE_LEN_WIDTH-1:0]    decision_value_len,
  output logic [HOST_ID_WIDTH-1:0]      decision_host_id,
  output logic [KEY_LEN_WIDTH-1:0]      decision_key_len,

  // Rows of the guarded retrieve
  output logic                          guard_valid,
  output logic [BUCKET_WIDTH-1:0]       guard_b0,
  output logic [BUCKET_WIDTH-1:0]       guard_b1,

  // Stash
  input  logic                          stash_write_valid,
  input  logic [STASH_INDEX-1:0]        stash_write_index,
  input  logic                          stash_write_used,
  input  logic [BUCKET_WIDTH-1:0]       stash_write_b0,
  input  logic [SLOT_WIDTH-1:0]         stash_write_slot,
  output logic [STASH-1:0]              stash_used,
  output logic [STASH*BUCKET_WIDTH-1:0] stash_b0,
  output logic [STASH*SLOT_WIDTH-1:0]   stash_slot,

  // Completion from the displacement engine
  input  logic                          engine_done_valid,
  output logic                          engine_done_ready,
  input  logic [TAG_WIDTH-1:0]          engine_done_tag,
  input  logic [1:0]                    engine_done_op,
  input  logic [2:0]                    engine_done_status,
  input  logic [HOST_ID_WIDTH-1:0]      engine_done_host_id,
  input  logic [EXTENT_WIDTH-1:0]       engine_done_extent,
  input  logic [LENGTH_WIDTH-1:0]       engine_done_length,
  input  logic                          engine_done_free_valid,
  input  logic [EXTENT_WIDTH-1:0]       engine_done_free_extent,
  input  logic [CLASS_WIDTH-1:0]        engine_done_free_class,

  // Value-cache line of the lookup (S2)
  input  logic                          line_valid,
  input  logic [EXTENT_WIDTH-1:0]       line_extent,
  input  logic                          line_key_equal,

  // Retrieve left with two or more matches, handed to the record reads
  input  logic                          confirm_busy,
  output logic                          confirm_start,
  output logic [TAG_WIDTH-1:0]          confirm_tag,
  output logic [HOST_ID_WIDTH-1:0]      confirm_host_id,
  output logic [KEY_LEN_WIDTH-1:0]      confirm_key_len,
  output logic [CONFIRM_PLACES-1:0]     confirm_places,
  output logic [CONFIRM_PLACES*(SLOT_EXTENT_MSB+1)-1:0] confirm_slots,
  output logic [STASH-1:0]              confirm_stash,

  // Completion of a retrieve after its record reads
  input  logic                          confirm_done_valid,
  output logic                          confirm_done_ready,
  input  logic [TAG_WIDTH-1:0]          confirm_done_tag,
  input  logic [2:0]                    confirm_done_status,
  input  logic [HOST_ID_WIDTH-1:0]      confirm_done_host_id,
  input  logic [SLOT_EXTENT_MSB:0]      confirm_done_slot,

  // List rows to egress, one cycle ahead of their completion
  output logic                          list_valid,
  output logic [RSP_WIDTH-1:0]          list_rows,

  // Completion to egress (S2 register)
  output logic                          done_valid,
  output logic [TAG_WIDTH-1:0]          done_tag,
  output logic [1:0]                    done_op,
  output logic [2:0]                    done_status,
  output logic [HOST_ID_WIDTH-1:0]      done_host_id,
  output logic [SLOT_EXTENT_MSB:0]      done_data,
  output logic                          done_value_read,
  output logic                          done_unconfirmed,
  output logic                          done_cached,
  output logic                          done_list,
  output logic                          done_free_valid,
  output logic [EXTENT_WIDTH-1:0]       done_free_extent,
  output logic [CLASS_WIDTH-1:0]        done_free_class,

  // Counter events
  output logic                          count_hit,
  output logic                          count_full
);

  // ==========================================================================
  // Issue registers (R0)
  // ==========================================================================

  logic                    r0_valid;
  logic [TAG_WIDTH-1:0]    r0_tag;
  logic                    r0_replay;
  logic [1:0]              r0_op;
  logic [BUCKET_WIDTH-1:0] r0_b0;
  logic [FP_WIDTH-1:0]     r0_fp;
  logic [VINDEX_WIDTH-1:0] r0_vindex;
  logic [FP_WIDTH-1:0]     r0_signature;
  logic [KEY_LEN_WIDTH-1:0] r0_key_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_tag       <= issue_tag;
    r0_replay    <= issue_replay;
    r0_op        <= issue_op;
    r0_b0        <= issue_b0;
    r0_fp        <= issue_fp;
    r0_vindex    <= issue_vindex;
    r0_key_len   <= issue_key_len;
    r0_signature <= issue_fp ^ issue_b0[FP_WIDTH-1:0] ^ {issue_b0[BUCKET_WIDTH-1], {(FP_WIDTH-1){1'b0}}};
  end

  // First pass records the key. Keys are compared by a signature of b0 and
  // the fingerprint, and two keys with equal signatures are ordered as one
  // key. That costs latency but never correctness, since a command only
  // waits on older ones.
  assign arrive_valid     = r0_valid & ~r0_replay;
  assign arrive_tag       = r0_tag;
  assign arrive_key_valid = (r0_op != OP_LIST);
  assign arrive_signature = r0_signature;

  // ==========================================================================
  // R1 registers
  // ==========================================================================

  logic                       r1_valid;
  logic [TAG_WIDTH-1:0]       r1_tag;
  logic [1:0]                 r1_op;
  logic [BUCKET_WIDTH-1:0]    r1_b0;
  logic [FP_WIDTH-1:0]        r1_fp;
  logic [VINDEX_WIDTH-1:0]    r1_vindex;
  logic [KEY_LEN_WIDTH-1:0]   r1_key_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag       <= r0_tag;
    r1_op        <= r0_op;
    r1_b0        <= r0_b0;
    r1_fp        <= r0_fp;
    r1_vindex    <= r0_vindex;
    r1_key_len   <= r0_key_len;
  end

  // ==========================================================================
  // Stash
  // ==========================================================================

  slot_t                   stash_entry_slot [STASH];
  logic [BUCKET_WIDTH-1:0] stash_entry_b0   [STASH];

  for (genvar i = 0; i < STASH; i++) begin : g_stash
    logic                    entry_clk;
    logic                    write_this;
    logic [BUCKET_WIDTH-1:0] b0_q;
    logic [SLOT_WIDTH-1:0]   slot_q;

    assign write_this = stash_write_valid & (stash_write_index == STASH_INDEX'(i));

    kvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_this),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      b0_q   <= stash_write_b0;
      slot_q <= stash_write_slot;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stash_used[i] <= 1'b0;
      end else if (write_this) begin
        stash_used[i] <= stash_write_used;
      end
    end

    assign stash_entry_b0[i]                               = b0_q;
    assign stash_entry_slot[i]                             = slot_t'(slot_q);
    assign stash_b0[i*BUCKET_WIDTH +: BUCKET_WIDTH]        = b0_q;
    assign stash_slot[i*SLOT_WIDTH +: SLOT_WIDTH]          = slot_q;
  end

  // ==========================================================================
  // R1 stash search
  // ==========================================================================

  logic [STASH-1:0] stash_match;

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      stash_match[i] = stash_used[i] & (stash_entry_b0[i] == r1_b0) & (stash_entry_slot[i].fp == r1_fp);
    end
  end

  logic                       r2_valid;
  logic [TAG_WIDTH-1:0]       r2_tag;
  logic [1:0]                 r2_op;
  logic [BUCKET_WIDTH-1:0]    r2_b0;
  logic [BUCKET_WIDTH-1:0]    r2_b1;
  logic [FP_WIDTH-1:0]        r2_fp;
  logic [VINDEX_WIDTH-1:0]    r2_vindex;
  logic [KEY_LEN_WIDTH-1:0]   r2_key_len;
  logic [STASH-1:0]           r2_stash_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_tag         <= r1_tag;
    r2_op          <= r1_op;
    r2_b0          <= r1_b0;
    r2_fp          <= r1_fp;
    r2_vindex      <= r1_vindex;
    r2_key_len     <= r1_key_len;
    r2_stash_match <= stash_match;
  end

  // ==========================================================================
  // R2 merge
  // ==========================================================================

  // A list carries a fingerprint of 0, so its partner bucket is its own
  assign r2_b1 = partner_bucket(r2_b0, r2_fp);

  // Pending rows take the place of the tile's row
  row_t       row0;
  row_t       row1;
  row_t       pending_row0;
  row_t       pending_row1;
  logic       use_pending0;
  logic       use_pending1;
  logic       hit0;
  logic       hit1;
  logic [1:0] match0;
  logic [1:0] match1;
  logic       pending_hit0;
  logic       pending_hit1;

  assign pending_row0 = row_t'(pending0_row);
  assign pending_row1 = row_t'(pending1_row);
  assign use_pending0 = pending0_valid & (pending0_address == r2_b0[9:0]);
  assign use_pending1 = pending1_valid & (pending1_address == r2_b1[9:0]);
  assign pending_hit0 = pending_row0.valid & (pending_row0.tag == r2_b0[16:10]);
  assign pending_hit1 = pending_row1.valid & (pending_row1.tag == r2_b1[16:10]);

  always_comb begin
    if (use_pending0) begin
      row0      = pending_row0;
      hit0      = pending_hit0;
      match0[0] = pending_hit0 & (pending_row0.slot0.fp == r2_fp) & (r2_fp != '0);
      match0[1] = pending_hit0 & (pending_row0.slot1.fp == r2_fp) & (r2_fp != '0);
    end else begin
      row0   = row_t'(table0_row);
      hit0   = table0_hit;
      match0 = table0_match;
    end
    if (use_pending1) begin
      row1      = pending_row1;
      hit1      = pending_hit1;
      match1[0] = pending_hit1 & (pending_row1.slot0.fp == r2_fp) & (r2_fp != '0);
      match1[1] = pending_hit1 & (pending_row1.slot1.fp == r2_fp) & (r2_fp != '0);
    end else begin
      row1   = row_t'(table1_row);
      hit1   = table1_hit;
      match1 = table1_match;
    end
  end

  // Entry being moved
  // verilator lint_off UNUSEDSIGNAL
  slot_t displace_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic  displace_found;
  logic  displace_alone;

  assign displace_entry = slot_t'(displace_slot);
  assign displace_found = displace_valid & (displace_b0 == r2_b0) & (displace_entry.fp == r2_fp) & (r2_fp != '0);

  // Matches in the two rows, table 0 slots first
  slot_t                     place_slot [CONFIRM_PLACES];
  logic [CONFIRM_PLACES-1:0] place_match;
  logic                      stash_any;
  logic                      stash_many;
  logic                      places_many;
  logic                      many_matches;

  assign place_slot[0] = row0.slot0;
  assign place_slot[1] = row0.slot1;
  assign place_slot[2] = row1.slot0;
  assign place_slot[3] = row1.slot1;
  assign place_match   = {match1[1], match1[0], match0[1], match0[0]};

  // A moving entry is nearly always seen in one of its rows as well. One
  // seen only in the displacement register sends its retrieve round again,
  // so that every match has a slot to name in a record read.
  always_comb begin
    displace_alone = displace_found;
    for (int p = 0; p < CONFIRM_PLACES; p++) begin
      if (place_match[p] & (place_slot[p].extent == displace_entry.extent)) begin
        displace_alone = 1'b0;
      end
    end
  end

  assign stash_any    = |r2_stash_match;
  assign stash_many   = (r2_stash_match & (r2_stash_match - 1'b1)) != '0;
  assign places_many  = (place_match & (place_match - 1'b1)) != '0;
  assign many_matches = places_many | stash_many | (stash_any & (place_match != '0));

  // ==========================================================================
  // R2 decision
  // ==========================================================================

  logic [TAG_WIDTH-1:0]    guard_tag;
  logic                    both_hit;
  logic                    engine_ok;
  logic                    is_list;
  logic                    is_retrieve;
  logic                    holds_guard;
  logic                    engine_turn;
  action_t                 action;
  logic [2:0]              status;
  logic [RSP_WIDTH-1:0]    data;
  logic                    miss_space;
  logic [BUCKET_WIDTH-1:0] miss_bucket;
  row_t                    drive_row0;
  row_t                    drive_row1;

  assign pred_tag    = r2_tag;
  assign both_hit    = hit0 & hit1;
  assign is_list     = (r2_op == OP_LIST);
  assign is_retrieve = (r2_op == OP_RETRIEVE);
  assign miss_space  = hit0;
  assign miss_bucket = hit0 ? r2_b1 : r2_b0;

  assign holds_guard = guard_valid & (guard_tag == r2_tag);
  assign engine_turn = reserved_valid & (reserved_tag == r2_tag);

  assign engine_ok = engine_idle
                   & ~decision_engine
                   & (reserved_valid ? (reserved_tag == r2_tag) : ~waiters_any);

  // Rows go out as the drive holds them
  always_comb begin
    drive_row0       = row0;
    drive_row0.valid = 1'b0;
    drive_row0.tag   = '0;
    drive_row1       = row1;
    drive_row1.valid = 1'b0;
    drive_row1.tag   = '0;
  end

  // A retrieve needs both rows, since a match in a row that is not cached
  // could be its own. Its outcome is settled in S2 against the line.
  always_comb begin
    action = ACT_COMPLETE;
    status = STATUS_OK;
    data   = '0;
    if (is_list) begin
      data = {drive_row1, drive_row0};
      if (!both_hit) begin
        action = ACT_MISS;
      end
    end else if (is_retrieve ? writer_busy : pred_busy) begin
      action = ACT_PRED;
    end else if (detail_status != STATUS_OK) begin
      status = detail_status;
    end else if (is_retrieve) begin
      for (int p = 0; p < CONFIRM_PLACES; p++) begin
        data[p*(SLOT_EXTENT_MSB+1) +: SLOT_EXTENT_MSB+1] = place_slot[p][SLOT_EXTENT_MSB:0];
      end
      if (!both_hit) begin
        action = ACT_MISS;
      end else if (displace_alone | (many_matches & confirm_busy)) begin
        action = ACT_RETRY;
      end
    end else if (!both_hit) begin
      action = ACT_MISS;
    end else if (engine_ok) begin
      action = ACT_ENGINE;
    end else begin
      action = ACT_ENGINE_WAIT;
    end
    // A store, delete or list that misses again after its refill has its
    // rows paged in and held by the engine, so a row shared by many buckets
    // cannot keep it out. A retrieve relies on the guard below instead. Only
    // the guard's holder, whose row an engine lock took, goes there, and it
    // stays with the engine once its reserved turn replays it. The lookup
    // after a miss that found no free read is that miss again: a holder
    // that misses in it has lost nothing and keeps the guard.
    if ((action == ACT_MISS) & repeat_miss
        & (~is_retrieve | (holds_guard & ~retry_lookup) | engine_turn)) begin
      action = engine_ok ? ACT_ENGINE : ACT_ENGINE_WAIT;
    end
    if ((action == ACT_COMPLETE) & ~done_room) begin
      action = ACT_RETRY;
    end
  end

  logic [2:0]                decision_status;
  logic [RSP_WIDTH-1:0]      decision_data;
  logic [CONFIRM_PLACES-1:0] decision_places;
  logic [STASH-1:0]          decision_stash;
  logic                      decision_repeat;

  // The engine start has its own register, so the engine's next state
  // does not wait for the action decode behind its wide fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid  <= 1'b0;
      decision_engine <= 1'b0;
    end else begin
      decision_valid  <= r2_valid;
      decision_engine <= r2_valid & (action == ACT_ENGINE);
    end
  end

  always_ff @(posedge clk) begin
    decision_tag       <= r2_tag;
    decision_action    <= action;
    decision_space     <= miss_space;
    decision_bucket    <= miss_bucket;
    decision_op        <= r2_op;
    decision_b0        <= r2_b0;
    decision_b1        <= r2_b1;
    decision_fp        <= r2_fp;
    decision_vindex    <= r2_vindex;
    decision_extent    <= detail_extent;
    decision_value_len <= detail_value_len;
    decision_host_id   <= detail_host_id;
    decision_key_len   <= r2_key_len;
    decision_status    <= status;
    decision_data      <= data;
    decision_places    <= place_match;
    decision_stash     <= r2_stash_match;
    decision_repeat    <= repeat_miss;
  end

  // ==========================================================================
  // Guard
  // ==========================================================================

  // The first retrieve that misses again while the guard is free takes it.
  // Its two rows then take no refill of another bucket until its lookup
  // finds both, so refills of one row cannot replace each other without
  // end. A retry keeps the guard, because its next lookup must find the
  // rows again. A holder that misses once more after a refill lost a row
  // and gives the guard up as it joins the engine's queue.
  logic                 guard_claim;
  logic                 guard_release;

  assign guard_claim   = decision_valid & ~guard_valid
                       & (decision_action == ACT_MISS) & (decision_op == OP_RETRIEVE) & decision_repeat;
  assign guard_release = decision_valid & guard_valid & (decision_tag == guard_tag)
                       & (decision_action != ACT_MISS) & (decision_action != ACT_RETRY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_valid <= 1'b0;
    end else if (guard_claim) begin
      guard_valid <= 1'b1;
    end else if (guard_release) begin
      guard_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (guard_claim) begin
      guard_tag <= decision_tag;
      guard_b0  <= decision_b0;
      guard_b1  <= decision_b1;
    end
  end

  // ==========================================================================
  // S2 line check
  // ==========================================================================

  // Copies of one entry count once. The line can hold at most one of the
  // distinct matches, and it confirms it or rules it out by its key.
  logic [SLOT_EXTENT_MSB:0]  s2_slot [CONFIRM_PLACES];
  logic [CONFIRM_PLACES-1:0] place_copy;
  logic [CONFIRM_PLACES-1:0] place_distinct;
  logic [CONFIRM_PLACES-1:0] place_line;
  logic [CONFIRM_PLACES-1:0] place_left;
  logic [STASH-1:0]          stash_line;
  logic [STASH-1:0]          stash_left;
  logic                      line_holds;
  logic                      line_confirms;
  logic                      left_any;
  logic                      left_many;
  logic [SLOT_EXTENT_MSB:0]  held_slot;
  logic [SLOT_EXTENT_MSB:0]  left_slot;

  always_comb begin
    for (int p = 0; p < CONFIRM_PLACES; p++) begin
      s2_slot[p]    = decision_data[p*(SLOT_EXTENT_MSB+1) +: SLOT_EXTENT_MSB+1];
      place_copy[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (decision_places[q] & (s2_slot[q][SLOT_EXTENT_MSB:SLOT_EXTENT_LSB] == s2_slot[p][SLOT_EXTENT_MSB:SLOT_EXTENT_LSB])) begin
          place_copy[p] = 1'b1;
        end
      end
    end
    place_distinct = decision_places & ~place_copy;
    held_slot      = '0;
    left_slot      = '0;
    for (int p = 0; p < CONFIRM_PLACES; p++) begin
      place_line[p] = place_distinct[p] & line_valid
                    & (s2_slot[p][SLOT_EXTENT_MSB:SLOT_EXTENT_LSB] == line_extent);
      held_slot     = held_slot | (place_line[p] ? s2_slot[p] : '0);
    end
    for (int i = 0; i < STASH; i++) begin
      stash_line[i] = decision_stash[i] & line_valid & (stash_entry_slot[i].extent == line_extent);
      held_slot     = held_slot | (stash_line[i] ? stash_entry_slot[i][SLOT_EXTENT_MSB:0] : '0);
    end
    place_left = place_distinct & ~place_line;
    stash_left = decision_stash & ~stash_line;
    for (int p = 0; p < CONFIRM_PLACES; p++) begin
      left_slot = left_slot | (place_left[p] ? s2_slot[p] : '0);
    end
    for (int i = 0; i < STASH; i++) begin
      left_slot = left_slot | (stash_left[i] ? stash_entry_slot[i][SLOT_EXTENT_MSB:0] : '0);
    end
    line_holds    = (place_line != '0) | (stash_line != '0);
    line_confirms = line_holds & line_key_equal;
    left_any      = (place_left != '0) | (stash_left != '0);
    left_many     = ((place_left & (place_left - 1'b1)) != '0)
                  | ((stash_left & (stash_left - 1'b1)) != '0)
                  | ((place_left != '0) & (stash_left != '0));
  end

  // ==========================================================================
  // S2 completion register
  // ==========================================================================

  logic lookup_done;
  logic retrieve_lookup;
  logic lookup_finish;
  logic confirm_load;
  logic engine_load;
  logic finish_valid;
  logic found_now;

  assign lookup_done     = decision_valid & (decision_action == ACT_COMPLETE);
  assign retrieve_lookup = lookup_done & (decision_op == OP_RETRIEVE) & (decision_status == STATUS_OK);
  assign found_now       = line_confirms | (left_any & ~left_many);
  assign confirm_start   = retrieve_lookup & ~line_confirms & left_many;
  assign lookup_finish   = lookup_done & ~confirm_start;

  assign confirm_done_ready = ~lookup_done & done_room;
  assign confirm_load       = confirm_done_valid & confirm_done_ready;
  assign engine_done_ready  = ~lookup_done & ~confirm_done_valid & done_room;
  assign engine_load        = engine_done_valid & engine_done_ready;
  assign list_valid         = lookup_done & (decision_op == OP_LIST);
  assign list_rows          = decision_data;

  assign confirm_tag     = decision_tag;
  assign confirm_host_id = decision_host_id;
  assign confirm_key_len = decision_key_len;
  assign confirm_places  = place_left;
  assign confirm_slots   = decision_data[CONFIRM_PLACES*(SLOT_EXTENT_MSB+1)-1:0];
  assign confirm_stash   = stash_left;

  assign finish_valid = lookup_finish | confirm_load | engine_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      count_hit  <= 1'b0;
      count_full <= 1'b0;
    end else begin
      done_valid <= finish_valid;
      count_hit  <= (lookup_finish & retrieve_lookup & found_now)
                  | (confirm_load & (confirm_done_status == STATUS_OK));
      count_full <= engine_load & (engine_done_status == STATUS_INDEX_FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      done_tag         <= decision_tag;
      done_op          <= decision_op;
      done_host_id     <= decision_host_id;
      done_list        <= (decision_op == OP_LIST);
      done_free_valid  <= 1'b0;
      done_free_extent <= '0;
      done_free_class  <= '0;
      if (!retrieve_lookup) begin
        done_status      <= decision_status;
        done_data        <= '0;
        done_value_read  <= 1'b0;
        done_unconfirmed <= 1'b0;
        done_cached      <= 1'b0;
      end else if (line_confirms) begin
        done_status      <= STATUS_OK;
        done_data        <= held_slot;
        done_value_read  <= 1'b0;
        done_unconfirmed <= 1'b0;
        done_cached      <= 1'b1;
      end else if (left_any) begin
        done_status      <= STATUS_OK;
        done_data        <= left_slot;
        done_value_read  <= 1'b1;
        done_unconfirmed <= 1'b1;
        done_cached      <= 1'b0;
      end else begin
        done_status      <= STATUS_NOT_FOUND;
        done_data        <= '0;
        done_value_read  <= 1'b0;
        done_unconfirmed <= 1'b0;
        done_cached      <= 1'b0;
      end
    end else if (confirm_done_valid) begin
      done_tag         <= confirm_done_tag;
      done_op          <= OP_RETRIEVE;
      done_status      <= confirm_done_status;
      done_host_id     <= confirm_done_host_id;
      done_data        <= confirm_done_slot;
      done_value_read  <= confirm_done_status == STATUS_OK;
      done_unconfirmed <= 1'b0;
      done_cached      <= 1'b0;
      done_list        <= 1'b0;
      done_free_valid  <= 1'b0;
      done_free_extent <= '0;
      done_free_class  <= '0;
    end else begin
      done_tag         <= engine_done_tag;
      done_op          <= engine_done_op;
      done_status      <= engine_done_status;
      done_host_id     <= engine_done_host_id;
      done_data        <= {engine_done_extent, engine_done_length};
      done_value_read  <= 1'b0;
      done_unconfirmed <= 1'b0;
      done_cached      <= 1'b0;
      done_list        <= 1'b0;
      done_free_valid  <= engine_done_free_valid;
      done_free_extent <= engine_done_free_extent;
      done_free_class  <= engine_done_free_class;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start with the first reset, because the registered reset
  // holds no value before it
  bit checks_on;

  initial begin
    wait (rst_n == 1'b0);
    checks_on = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n & checks_on & r2_valid) begin
      assert (table0_valid & table1_valid);
    end
    if (rst_n & checks_on & confirm_start) begin
      assert (!confirm_busy);
    end
  end

endmodule
