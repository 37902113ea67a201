// ============================================================================
// kvt_cmd_table.sv : state of the commands in flight
// ============================================================================

module kvt_cmd_table
  import kvt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Descriptor from ingress
  input  logic                       desc_valid,
  input  logic [TAG_WIDTH-1:0]       desc_tag,
  input  logic [1:0]                 desc_op,
  input  logic [KEY_LEN_WIDTH-1:0]   desc_key_len,
  input  logic [VALUE_LEN_WIDTH-1:0] desc_value_len,
  input  logic [HOST_ID_WIDTH-1:0]   desc_host_id,
  input  logic [EXTENT_WIDTH-1:0]    desc_extent,
  input  logic [2:0]                 desc_status,

  // First lookup of a command
  input  logic                       arrive_valid,
  input  logic [TAG_WIDTH-1:0]       arrive_tag,
  input  logic                       arrive_key_valid,
  input  logic [FP_WIDTH-1:0]        arrive_signature,

  // Predecessor check and descriptor read in R2
  input  logic [TAG_WIDTH-1:0]       pred_tag,
  output logic                       pred_busy,
  output logic                       writer_busy,
  output logic                       repeat_miss,
  output logic                       retry_lookup,
  output logic [2:0]                 detail_status,
  output logic [VALUE_LEN_WIDTH-1:0] detail_value_len,
  output logic [HOST_ID_WIDTH-1:0]   detail_host_id,
  output logic [EXTENT_WIDTH-1:0]    detail_extent,

  // Decision from R2
  input  logic                       decision_valid,
  input  logic [TAG_WIDTH-1:0]       decision_tag,
  input  action_t                    decision_action,
  input  logic                       decision_space,
  input  logic [BUCKET_WIDTH-1:0]    decision_bucket,

  // Response accepted on rsp_
  input  logic                       finish_valid,
  input  logic [TAG_WIDTH-1:0]       finish_tag,

  // Displacement engine
  input  logic                       engine_idle,
  input  logic                       engine_locked,
  input  logic                       engine_return_valid,
  input  logic [TAG_WIDTH-1:0]       engine_return_tag,
  input  logic                       engine_miss_valid,
  output logic                       engine_miss_ready,
  input  logic [TAG_WIDTH-1:0]       engine_miss_tag,
  input  logic                       engine_miss_space,
  input  logic [BUCKET_WIDTH-1:0]    engine_miss_bucket,
  output logic                       reserved_valid,
  output logic [TAG_WIDTH-1:0]       reserved_tag,
  output logic                       waiters_any,

  // Refill written or dropped
  input  logic                       refill_valid,
  input  logic [TAG_WIDTH-1:0]       refill_tag,
  input  logic                       refill_space,
  input  logic [BUCKET_WIDTH-1:0]    refill_bucket,
  input  logic                       refill_locked,

  // Bucket read to the block I/O port
  output logic                       read_valid,
  input  logic                       read_ready,
  output logic [TAG_WIDTH-1:0]       read_tag,
  output logic                       read_space,
  output logic [BUCKET_WIDTH-1:0]    read_bucket,

  // Replay through the hasher
  output logic                       replay_valid,
  input  logic                       replay_ready,
  output logic [TAG_WIDTH-1:0]       replay_tag,
  output logic [1:0]                 replay_op,
  output logic [KEY_LEN_WIDTH-1:0]   replay_key_len
);

  localparam int READS           = 16;
  localparam int SIGNATURE_WIDTH = FP_WIDTH;
  localparam int READ_INDEX      = $clog2(READS);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [2:0] STATE_FREE        = 3'd0;
  localparam logic [2:0] STATE_ACTIVE      = 3'd1;
  localparam logic [2:0] STATE_WAIT_PRED   = 3'd2;
  localparam logic [2:0] STATE_WAIT_READ   = 3'd3;
  localparam logic [2:0] STATE_WAIT_LOCK   = 3'd4;
  localparam logic [2:0] STATE_WAIT_ENGINE = 3'd5;
  localparam logic [2:0] STATE_READY       = 3'd6;

  // ==========================================================================
  // Descriptor and key banks
  // ==========================================================================

  logic [1:0]                 entry_op        [TAGS];
  logic [KEY_LEN_WIDTH-1:0]   entry_key_len   [TAGS];
  logic [VALUE_LEN_WIDTH-1:0] entry_value_len [TAGS];
  logic [HOST_ID_WIDTH-1:0]   entry_host_id   [TAGS];
  logic [EXTENT_WIDTH-1:0]    entry_extent    [TAGS];
  logic [2:0]                 entry_status    [TAGS];
  logic                       entry_key_valid [TAGS];
  logic [SIGNATURE_WIDTH-1:0] entry_signature [TAGS];

  for (genvar i = 0; i < TAGS; i++) begin : g_bank
    logic                       desc_clk;
    logic                       key_clk;
    logic [1:0]                 op_q;
    logic [KEY_LEN_WIDTH-1:0]   key_len_q;
    logic [VALUE_LEN_WIDTH-1:0] value_len_q;
    logic [HOST_ID_WIDTH-1:0]   host_id_q;
    logic [EXTENT_WIDTH-1:0]    extent_q;
    logic [2:0]                 status_q;
    logic                       key_valid_q;
    logic [SIGNATURE_WIDTH-1:0] signature_q;

    kvt_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_valid && desc_tag == TAG_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    kvt_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (arrive_valid && arrive_tag == TAG_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge desc_clk) begin
      op_q        <= desc_op;
      key_len_q   <= desc_key_len;
      value_len_q <= desc_value_len;
      host_id_q   <= desc_host_id;
      extent_q    <= desc_extent;
      status_q    <= desc_status;
    end

    always_ff @(posedge key_clk) begin
      key_valid_q <= arrive_key_valid;
      signature_q <= arrive_signature;
    end

    assign entry_op[i]        = op_q;
    assign entry_key_len[i]   = key_len_q;
    assign entry_value_len[i] = value_len_q;
    assign entry_host_id[i]   = host_id_q;
    assign entry_extent[i]    = extent_q;
    assign entry_status[i]    = status_q;
    assign entry_key_valid[i] = key_valid_q;
    assign entry_signature[i] = signature_q;
  end

  assign detail_status    = entry_status[pred_tag];
  assign detail_value_len = entry_value_len[pred_tag];
  assign detail_host_id   = entry_host_id[pred_tag];
  assign detail_extent    = entry_extent[pred_tag];

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [2:0]            state      [TAGS];
  logic                  tail         [TAGS];
  logic                  pred_valid   [TAGS];
  logic [TAG_WIDTH-1:0]  pred         [TAGS];
  logic                  writer_valid [TAGS];
  logic [TAG_WIDTH-1:0]  writer       [TAGS];
  logic [TAGS-1:0]       is_writer;
  logic                  missed       [TAGS];
  logic                  retried      [TAGS];
  logic [READ_INDEX-1:0] wait_read  [TAGS];

  assign pred_busy   = pred_valid[pred_tag];
  assign writer_busy = writer_valid[pred_tag];
  // A command misses again when a refill released it since its last miss
  // parked on a read. A miss that found no free read parks nowhere: it is
  // looked up again as the miss that it was, and retry_lookup tells that
  // lookup from one that a refill released.
  assign repeat_miss  = missed[pred_tag];
  assign retry_lookup = retried[pred_tag];

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      is_writer[i] = (entry_op[i] == OP_STORE) | (entry_op[i] == OP_DELETE);
    end
  end

  // A finished command is taken out of its key's chain: whoever waited on
  // it now waits on its own predecessor, which is still unfinished
  logic                 finish_pred_valid;
  logic [TAG_WIDTH-1:0] finish_pred;

  assign finish_pred_valid = pred_valid[finish_tag];
  assign finish_pred       = pred[finish_tag];

  // ==========================================================================
  // Same-key search at arrival
  // ==========================================================================

  // The youngest unfinished command of a key holds its tail flag. When the
  // tail finishes ahead of its predecessor, the flag passes back to it, also
  // in the cycle of an arrival.
  logic [TAGS-1:0]      key_match;
  logic                 match_found;
  logic [TAG_WIDTH-1:0] match_tag;
  logic                 match_finishing;
  logic                 key_found;
  logic [TAG_WIDTH-1:0] key_found_tag;
  logic                 key_writer_valid;
  logic [TAG_WIDTH-1:0] key_writer;

  // Every field of the matched entry is taken by a one-hot select, with the
  // finishing tests done per entry beforehand, to keep this off a long chain
  logic                 select_finishing;
  logic                 select_pred_valid;
  logic [TAG_WIDTH-1:0] select_pred;
  logic                 select_is_writer;
  logic                 select_writer_valid;
  logic [TAG_WIDTH-1:0] select_writer;

  always_comb begin
    match_tag           = '0;
    select_finishing    = 1'b0;
    select_pred_valid   = 1'b0;
    select_pred         = '0;
    select_is_writer    = 1'b0;
    select_writer_valid = 1'b0;
    select_writer       = '0;
    for (int i = 0; i < TAGS; i++) begin
      key_match[i] = arrive_key_valid
                   & (state[i] != STATE_FREE)
                   & entry_key_valid[i]
                   & tail[i]
                   & (entry_signature[i] == arrive_signature)
                   & (arrive_tag != TAG_WIDTH'(i));
      match_tag           = match_tag | (key_match[i] ? TAG_WIDTH'(i) : '0);
      select_finishing    = select_finishing | (key_match[i] & finish_valid & (finish_tag == TAG_WIDTH'(i)));
      select_pred_valid   = select_pred_valid | (key_match[i] & pred_valid[i]);
      select_pred         = select_pred | (key_match[i] ? pred[i] : '0);
      select_is_writer    = select_is_writer | (key_match[i] & is_writer[i]);
      select_writer_valid = select_writer_valid
                          | (key_match[i] & writer_valid[i] & ~(finish_valid & (writer[i] == finish_tag)));
      select_writer       = select_writer | (key_match[i] ? writer[i] : '0);
    end
    match_found      = |key_match;
    match_finishing  = select_finishing;
    key_found        = match_finishing ? select_pred_valid : match_found;
    key_found_tag    = match_finishing ? select_pred : match_tag;
    key_writer_valid = match_found & (select_is_writer ? ~match_finishing : select_writer_valid);
    key_writer       = select_is_writer ? match_tag : select_writer;
  end

  logic                 handoff_valid;
  logic [TAG_WIDTH-1:0] handoff_tag;

  assign handoff_valid = finish_valid & tail[finish_tag] & pred_valid[finish_tag];
  assign handoff_tag   = pred[finish_tag];

  // ==========================================================================
  // Outstanding bucket reads
  // ==========================================================================

  // One entry per bucket read on its way to the drive. A second command
  // that misses on the same bucket waits on the entry instead of reading
  // again.
  logic                    read_busy   [READS];
  logic                    read_space_q [READS];
  logic [BUCKET_WIDTH-1:0] read_bucket_q [READS];
  logic [TAG_WIDTH-1:0]    read_owner  [READS];

  // Shared by R2 misses and by the engine's chain reads
  logic                    search_from_engine;
  logic                    search_valid;
  logic                    search_space;
  logic [BUCKET_WIDTH-1:0] search_bucket;
  logic [TAG_WIDTH-1:0]    search_tag;
  logic                    out_found;
  logic [READ_INDEX-1:0]   out_index;
  logic                    slot_found;
  logic [READ_INDEX-1:0]   slot_index;
  logic                    refill_found;
  logic [READ_INDEX-1:0]   refill_index;

  assign search_from_engine = ~(decision_valid & (decision_action == ACT_MISS));
  assign search_valid       = search_from_engine ? engine_miss_valid : 1'b1;
  assign search_space       = search_from_engine ? engine_miss_space : decision_space;
  assign search_bucket      = search_from_engine ? engine_miss_bucket : decision_bucket;
  assign search_tag         = search_from_engine ? engine_miss_tag : decision_tag;

  // A refill matches its read by tag, space and bucket
  always_comb begin
    out_found    = 1'b0;
    out_index    = '0;
    slot_found   = 1'b0;
    slot_index   = '0;
    refill_found = 1'b0;
    refill_index = '0;
    for (int r = READS - 1; r >= 0; r--) begin
      if (read_busy[r] & (read_space_q[r] == search_space) & (read_bucket_q[r] == search_bucket)) begin
        out_found = 1'b1;
        out_index = READ_INDEX'(r);
      end
      if (!read_busy[r]) begin
        slot_found = 1'b1;
        slot_index = READ_INDEX'(r);
      end
      if (read_busy[r] & (read_owner[r] == refill_tag) & (read_space_q[r] == refill_space)
          & (read_bucket_q[r] == refill_bucket)) begin
        refill_found = 1'b1;
        refill_index = READ_INDEX'(r);
      end
    end
  end

  // A search that finds no read issues one when a table entry and the
  // issue register are free
  logic issue_free;
  logic issue_new;
  logic refill_done;
  logic refill_hits_found;

  assign issue_free         = (~read_valid | read_ready) & slot_found;
  assign issue_new          = search_valid & ~out_found & issue_free;
  assign engine_miss_ready  = search_from_engine & (out_found | issue_free);
  assign refill_done        = refill_valid & refill_found;
  assign refill_hits_found  = refill_done & (refill_index == out_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      for (int r = 0; r < READS; r++) begin
        read_busy[r] <= 1'b0;
      end
    end else begin
      if (issue_new) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
      for (int r = 0; r < READS; r++) begin
        if (refill_done & (refill_index == READ_INDEX'(r))) begin
          read_busy[r] <= 1'b0;
        end
        if (issue_new & (slot_index == READ_INDEX'(r))) begin
          read_busy[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      read_tag                  <= search_tag;
      read_space                <= search_space;
      read_bucket               <= search_bucket;
      read_space_q[slot_index]  <= search_space;
      read_bucket_q[slot_index] <= search_bucket;
      read_owner[slot_index]    <= search_tag;
    end
  end

  // The miss of a decision is searched and its read issued at once, and the
  // command parks on the result in the next cycle. This keeps the search off
  // the entry updates.
  logic                  park_valid;
  logic [TAG_WIDTH-1:0]  park_tag;
  logic [READ_INDEX-1:0] park_index;
  logic                  park_retry;
  logic                  park_released;
  logic                  park_locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= decision_valid & (decision_action == ACT_MISS);
    end
  end

  always_ff @(posedge clk) begin
    park_tag      <= decision_tag;
    park_index    <= out_found ? out_index : slot_index;
    park_retry    <= ~out_found & ~issue_free;
    park_released <= out_found & refill_hits_found;
    park_locked   <= refill_locked;
  end

  // ==========================================================================
  // Engine reservation
  // ==========================================================================

  logic [TAGS-1:0]      engine_wait_mask;
  logic                 engine_pick_valid;
  logic [TAG_WIDTH-1:0] engine_pick_tag;
  logic                 engine_starting;
  logic                 reserve_now;
  logic [TAG_WIDTH-1:0] engine_pointer;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      engine_wait_mask[i] = (state[i] == STATE_WAIT_ENGINE);
    end
  end

  kvt_round_robin #(.WIDTH(TAGS)) u_engine_pick (
    .request (engine_wait_mask),
    .pointer (engine_pointer),
    .valid   (engine_pick_valid),
    .grant   (engine_pick_tag)
  );

  // The pick is registered. An entry leaves the engine wait only through a
  // reservation, so the registered pick is still waiting when it is used.
  logic                 engine_pick_valid_q;
  logic [TAG_WIDTH-1:0] engine_pick_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pick_valid_q <= 1'b0;
    end else begin
      engine_pick_valid_q <= engine_pick_valid & ~reserve_now;
    end
  end

  always_ff @(posedge clk) begin
    engine_pick_tag_q <= engine_pick_tag;
  end

  assign engine_starting = decision_valid & (decision_action == ACT_ENGINE);
  assign reserve_now     = ~reserved_valid & engine_idle & ~engine_starting & engine_pick_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_valid <= 1'b0;
      reserved_tag   <= '0;
      engine_pointer <= '0;
      waiters_any    <= 1'b0;
    end else begin
      if (reserved_valid & decision_valid & (decision_tag == reserved_tag)) begin
        reserved_valid <= 1'b0;
      end else if (reserve_now) begin
        reserved_valid <= 1'b1;
        reserved_tag   <= engine_pick_tag_q;
        engine_pointer <= engine_pick_tag_q + 1'b1;
      end
      waiters_any <= |engine_wait_mask;
    end
  end

  // ==========================================================================
  // Replay selection
  // ==========================================================================

  logic [TAGS-1:0]      ready_mask;
  logic                 replay_pick_valid;
  logic [TAG_WIDTH-1:0] replay_pick_tag;
  logic [TAG_WIDTH-1:0] replay_pointer;
  logic                 replay_accept;
  logic                 replay_load;

  assign replay_accept = replay_valid & replay_ready;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      ready_mask[i] = (state[i] == STATE_READY);
    end
  end

  kvt_round_robin #(.WIDTH(TAGS)) u_replay_pick (
    .request (ready_mask),
    .pointer (replay_pointer),
    .valid   (replay_pick_valid),
    .grant   (replay_pick_tag)
  );

  // A new pick waits for the cycle after an accept, when the accepted
  // entry has left the ready state
  assign replay_load = replay_pick_valid & ~replay_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid   <= 1'b0;
      replay_pointer <= '0;
    end else if (replay_load) begin
      replay_valid   <= 1'b1;
      replay_pointer <= replay_pick_tag + 1'b1;
    end else if (replay_accept) begin
      replay_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_tag <= replay_pick_tag;
    end
  end

  // Op and key length are read behind the tag register, which keeps the
  // bank select off the pick. A waiting entry is not written again before
  // it finishes, so the read holds until the accept.
  assign replay_op      = entry_op[replay_tag];
  assign replay_key_len = entry_key_len[replay_tag];

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAGS; i++) begin
        state[i]        <= STATE_FREE;
        tail[i]         <= 1'b0;
        pred_valid[i]   <= 1'b0;
        writer_valid[i] <= 1'b0;
        missed[i]       <= 1'b0;
        retried[i]      <= 1'b0;
      end
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        logic [TAG_WIDTH-1:0] tag;
        tag = TAG_WIDTH'(i);

        // Released by level
        if ((state[i] == STATE_WAIT_PRED) & ~(is_writer[i] ? pred_valid[i] : writer_valid[i])) begin
          state[i] <= STATE_READY;
        end
        if ((state[i] == STATE_WAIT_LOCK) & ~engine_locked) begin
          state[i] <= STATE_READY;
        end

        // Released by a refill
        if (refill_done & (state[i] == STATE_WAIT_READ) & (wait_read[i] == refill_index)) begin
          state[i]  <= refill_locked ? STATE_WAIT_LOCK : STATE_READY;
          missed[i] <= 1'b1;
        end

        // Predecessor finished
        if (finish_valid & pred_valid[i] & (pred[i] == finish_tag)) begin
          pred_valid[i] <= finish_pred_valid;
          pred[i]       <= finish_pred;
        end
        if (finish_valid & writer_valid[i] & (writer[i] == finish_tag)) begin
          writer_valid[i] <= 1'b0;
        end

        // Tail passed back, or taken by a new arrival of the key
        if (handoff_valid & (handoff_tag == tag)) begin
          tail[i] <= 1'b1;
        end
        if (arrive_valid & key_found & (key_found_tag == tag)) begin
          tail[i] <= 1'b0;
        end

        // Reservation for the engine
        if (reserve_now & (engine_pick_tag_q == tag)) begin
          state[i] <= STATE_READY;
        end

        // Engine hands the command back for a lookup
        if (engine_return_valid & (engine_return_tag == tag)) begin
          state[i] <= STATE_READY;
        end

        // Replay accepted
        if (replay_accept & (replay_tag == tag)) begin
          state[i] <= STATE_ACTIVE;
        end

        // Decision from R2
        if (decision_valid & (decision_tag == tag)) begin
          case (decision_action)
            ACT_ENGINE_WAIT: state[i] <= STATE_WAIT_ENGINE;
            ACT_PRED:        state[i] <= STATE_WAIT_PRED;
            ACT_RETRY:       state[i] <= STATE_READY;
            default: ;
          endcase
        end

        // Miss parked one cycle after its search. A miss that found neither
        // a read of its bucket nor a free one keeps its miss flag and is
        // looked up again. Otherwise the flag is set by the refill that
        // releases the command, here or while it waits.
        if (park_valid & (park_tag == tag)) begin
          retried[i] <= park_retry;
          if (park_retry) begin
            state[i] <= STATE_READY;
          end else if (park_released | (refill_done & (refill_index == park_index))) begin
            state[i]  <= (park_released ? park_locked : refill_locked) ? STATE_WAIT_LOCK : STATE_READY;
            missed[i] <= 1'b1;
          end else begin
            state[i]     <= STATE_WAIT_READ;
            wait_read[i] <= park_index;
            missed[i]    <= 1'b0;
          end
        end

        // First lookup
        if (arrive_valid & (arrive_tag == tag)) begin
          tail[i]         <= arrive_key_valid;
          pred_valid[i]   <= key_found;
          pred[i]         <= key_found_tag;
          writer_valid[i] <= key_writer_valid;
          writer[i]       <= key_writer;
        end

        // Completion
        if (finish_valid & (finish_tag == tag)) begin
          state[i] <= STATE_FREE;
          tail[i]  <= 1'b0;
        end

        // New command
        if (desc_valid & (desc_tag == tag)) begin
          state[i]        <= STATE_ACTIVE;
          tail[i]         <= 1'b0;
          pred_valid[i]   <= 1'b0;
          writer_valid[i] <= 1'b0;
          missed[i]       <= 1'b0;
          retried[i]      <= 1'b0;
        end
      end
    end
  end

endmodule
