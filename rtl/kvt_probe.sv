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

  // Extent for the value-cache tag compare (S2)
  output logic [EXTENT_WIDTH-1:0]       cache_compare_extent,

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

  logic                     stash_found;
  logic [SLOT_EXTENT_MSB:0] stash_found_slot;

  always_comb begin
    stash_found      = 1'b0;
    stash_found_slot = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (stash_used[i] & (stash_entry_b0[i] == r1_b0) & (stash_entry_slot[i].fp == r1_fp)) begin
        stash_found      = 1'b1;
        stash_found_slot = stash_entry_slot[i][SLOT_EXTENT_MSB:0];
      end
    end
  end

  logic                       r2_valid;
  logic [TAG_WIDTH-1:0]       r2_tag;
  logic [1:0]                 r2_op;
  logic [BUCKET_WIDTH-1:0]    r2_b0;
  logic [BUCKET_WIDTH-1:0]    r2_b1;
  logic [FP_WIDTH-1:0]        r2_fp;
  logic [VINDEX_WIDTH-1:0]    r2_vindex;
  logic                       r2_stash_found;
  logic [SLOT_EXTENT_MSB:0]   r2_stash_slot;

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
    r2_stash_found <= stash_found;
    r2_stash_slot  <= stash_found_slot;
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
  slot_t displace_entry;
  logic  displace_found;

  assign displace_entry = slot_t'(displace_slot);
  assign displace_found = displace_valid & (displace_b0 == r2_b0) & (displace_entry.fp == r2_fp) & (r2_fp != '0);

  // Slot select
  // Extent and length of the first match
  logic                   found;
  logic [SLOT_EXTENT_MSB:0] selected;

  always_comb begin
    found    = 1'b1;
    selected = '0;
    if (match0[0]) begin
      selected = row0.slot0[SLOT_EXTENT_MSB:0];
    end else if (match0[1]) begin
      selected = row0.slot1[SLOT_EXTENT_MSB:0];
    end else if (match1[0]) begin
      selected = row1.slot0[SLOT_EXTENT_MSB:0];
    end else if (match1[1]) begin
      selected = row1.slot1[SLOT_EXTENT_MSB:0];
    end else if (r2_stash_found) begin
      selected = r2_stash_slot;
    end else if (displace_found) begin
      selected = displace_entry[SLOT_EXTENT_MSB:0];
    end else begin
      found = 1'b0;
    end
  end

  // ==========================================================================
  // R2 decision
  // ==========================================================================

  logic                    both_hit;
  logic                    engine_ok;
  logic                    is_list;
  logic                    is_retrieve;
  action_t                 action;
  logic [2:0]              status;
  logic [RSP_WIDTH-1:0]    data;
  logic                    cache_candidate;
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

  assign engine_ok = engine_idle
                   & ~(decision_valid & (decision_action == ACT_ENGINE))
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

  always_comb begin
    action          = ACT_COMPLETE;
    status          = STATUS_OK;
    data            = '0;
    cache_candidate = 1'b0;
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
      if (found) begin
        data[SLOT_EXTENT_MSB:0] = selected;
        cache_candidate         = (selected[SLOT_LENGTH_MSB:0] <= LENGTH_WIDTH'(64));
      end else if (both_hit) begin
        status = STATUS_NOT_FOUND;
      end else begin
        action = ACT_MISS;
      end
    end else if (!both_hit) begin
      action = ACT_MISS;
    end else if (engine_ok) begin
      action = ACT_ENGINE;
    end else begin
      action = ACT_ENGINE_WAIT;
    end
    // A command that misses again after its refill has its rows paged in
    // and held by the engine, so a row shared by many buckets cannot keep
    // it out
    if ((action == ACT_MISS) & repeat_miss) begin
      action = engine_ok ? ACT_ENGINE : ACT_ENGINE_WAIT;
    end
    if ((action == ACT_COMPLETE) & ~done_room) begin
      action = ACT_RETRY;
    end
  end

  logic                 decision_cache;
  logic [2:0]           decision_status;
  logic [RSP_WIDTH-1:0] decision_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= r2_valid;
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
    decision_status    <= status;
    decision_data      <= data;
    decision_cache     <= cache_candidate;
  end

  // ==========================================================================
  // S2 completion register
  // ==========================================================================

  logic lookup_done;
  logic engine_load;
  logic finish_valid;

  assign lookup_done       = decision_valid & (decision_action == ACT_COMPLETE);
  assign engine_done_ready = ~lookup_done & done_room;
  assign engine_load       = engine_done_valid & engine_done_ready;
  assign cache_compare_extent = decision_data[SLOT_EXTENT_MSB:SLOT_EXTENT_LSB];
  assign list_valid           = lookup_done & (decision_op == OP_LIST);
  assign list_rows            = decision_data;

  assign finish_valid = lookup_done | engine_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      count_hit  <= 1'b0;
      count_full <= 1'b0;
    end else begin
      done_valid <= finish_valid;
      count_hit  <= lookup_done & (decision_op == OP_RETRIEVE) & (decision_status == STATUS_OK);
      count_full <= engine_load & (engine_done_status == STATUS_INDEX_FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      done_tag         <= decision_tag;
      done_op          <= decision_op;
      done_status      <= decision_status;
      done_host_id     <= decision_host_id;
      done_data        <= decision_data[SLOT_EXTENT_MSB:0];
      done_value_read  <= (decision_op == OP_RETRIEVE) & (decision_status == STATUS_OK) & ~decision_cache;
      done_cached      <= decision_cache;
      done_list        <= (decision_op == OP_LIST);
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

  always_ff @(posedge clk) begin
    if (rst_n & r2_valid) begin
      assert (table0_valid & table1_valid);
    end
  end

endmodule
