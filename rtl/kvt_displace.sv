// ============================================================================
// kvt_displace.sv : insert engine, refill path and reset sweep
// ============================================================================

module kvt_displace
  import kvt_pkg::*;
#(
  parameter int STASH       = STASH_MIN,
  parameter int STASH_INDEX = $clog2(STASH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          update_next,
  input  logic                          epoch,
  output logic                          core_ready,

  // Tiles
  output logic                          table0_upd_valid,
  output logic                          table0_upd_write,
  output logic                          table0_upd_sweep,
  output logic [BUCKET_WIDTH-1:0]       table0_upd_bucket,
  output logic [ROW_WIDTH-1:0]          table0_upd_row,
  output logic                          table1_upd_valid,
  output logic                          table1_upd_write,
  output logic                          table1_upd_sweep,
  output logic [BUCKET_WIDTH-1:0]       table1_upd_bucket,
  output logic [ROW_WIDTH-1:0]          table1_upd_row,
  input  logic                          table0_res_valid,
  input  logic                          table0_res_update,
  input  logic                          table0_res_hit,
  input  logic [ROW_WIDTH-1:0]          table0_res_row,
  input  logic                          table1_res_valid,
  input  logic                          table1_res_update,
  input  logic                          table1_res_hit,
  input  logic [ROW_WIDTH-1:0]          table1_res_row,

  // Bucket refills from the drive
  input  logic                          rfl_valid,
  output logic                          rfl_ready,
  input  logic [RFL_TAG_WIDTH-1:0]      rfl_tag,
  input  logic [ROW_WIDTH-1:0]          rfl_data,

  // Record beats to the record compare
  output logic                          record_beat_valid,
  input  logic                          record_beat_ready,
  output logic [TAG_WIDTH-1:0]          record_beat_tag,
  output logic [1:0]                    record_beat_space,
  output logic [4:0]                    record_beat_entry,
  output logic [2:0]                    record_beat_number,
  output logic                          record_beat_epoch,
  output logic [ROW_WIDTH-1:0]          record_beat_data,

  // Record reads of a store or delete and their outcomes
  output logic                          record_read_valid,
  input  logic                          record_read_ready,
  output logic [1:0]                    record_read_space,
  output logic [4:0]                    record_read_entry,
  output logic [EXTENT_WIDTH-1:0]       record_read_extent,
  output logic                          record_waiting,
  output logic [KEY_LEN_WIDTH-1:0]      record_key_len,
  input  logic                          reply_valid,
  input  logic [TAG_WIDTH-1:0]          reply_tag,
  input  logic [1:0]                    reply_space,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]                    reply_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          reply_equal,

  // RECORD_WRITE and VALUE_WRITE of the store
  output logic                          write_go,
  input  logic                          write_handed,

  // Refill outcome to the command table
  output logic                          refill_valid,
  output logic [TAG_WIDTH-1:0]          refill_tag,
  output logic                          refill_space,
  output logic [BUCKET_WIDTH-1:0]       refill_bucket,
  output logic                          refill_locked,

  // Insert, overwrite or delete handed over in R2
  input  logic                          start_valid,
  input  logic [TAG_WIDTH-1:0]          start_tag,
  input  logic [1:0]                    start_op,
  input  logic [BUCKET_WIDTH-1:0]       start_b0,
  input  logic [BUCKET_WIDTH-1:0]       start_b1,
  input  logic [FP_WIDTH-1:0]           start_fp,
  input  logic [VINDEX_WIDTH-1:0]       start_vindex,
  input  logic [EXTENT_WIDTH-1:0]       start_extent,
  input  logic [VALUE_LEN_WIDTH-1:0]    start_value_len,
  input  logic [HOST_ID_WIDTH-1:0]      start_host_id,
  input  logic [KEY_LEN_WIDTH-1:0]      start_key_len,
  input  logic                          decision_valid,
  input  logic [TAG_WIDTH-1:0]          decision_tag,
  output logic                          engine_idle,
  output logic                          engine_locked,
  output logic                          return_valid,
  output logic [TAG_WIDTH-1:0]          return_tag,

  // Rows of the guarded retrieve
  input  logic                          guard_valid,
  input  logic [BUCKET_WIDTH-1:0]       guard_b0,
  input  logic [BUCKET_WIDTH-1:0]       guard_b1,

  // Chain bucket not cached
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [TAG_WIDTH-1:0]          miss_tag,
  output logic                          miss_space,
  output logic [BUCKET_WIDTH-1:0]       miss_bucket,

  // Stash
  input  logic [STASH-1:0]              stash_used,
  input  logic [STASH*BUCKET_WIDTH-1:0] stash_b0,
  input  logic [STASH*SLOT_WIDTH-1:0]   stash_slot,
  output logic                          stash_write_valid,
  output logic [STASH_INDEX-1:0]        stash_write_index,
  output logic                          stash_write_used,
  output logic [BUCKET_WIDTH-1:0]       stash_write_b0,
  output logic [SLOT_WIDTH-1:0]         stash_write_slot,

  // Pending rows and displacement register
  output logic                          pending0_valid,
  output logic [9:0]                    pending0_address,
  output logic [ROW_WIDTH-1:0]          pending0_row,
  output logic                          pending1_valid,
  output logic [9:0]                    pending1_address,
  output logic [ROW_WIDTH-1:0]          pending1_row,
  output logic                          displace_valid,
  output logic [BUCKET_WIDTH-1:0]       displace_b0,
  output logic [SLOT_WIDTH-1:0]         displace_slot,

  // Block I/O messages
  output logic                          bio_valid,
  input  logic                          bio_ready,
  output logic [BIO_WIDTH-1:0]          bio_command,
  output logic                          bio_has_data,
  output logic [BIO_WIDTH-1:0]          bio_data,

  // Completion
  output logic                          done_valid,
  input  logic                          done_ready,
  output logic [TAG_WIDTH-1:0]          done_tag,
  output logic [1:0]                    done_op,
  output logic [2:0]                    done_status,
  output logic [HOST_ID_WIDTH-1:0]      done_host_id,
  output logic [EXTENT_WIDTH-1:0]       done_extent,
  output logic [LENGTH_WIDTH-1:0]       done_length,
  output logic                          done_free_valid,
  output logic [EXTENT_WIDTH-1:0]       done_free_extent,
  output logic [CLASS_WIDTH-1:0]        done_free_class,

  // Value-cache line release
  output logic                          cache_free_valid,
  input  logic                          cache_free_ready,
  output logic [VINDEX_WIDTH-1:0]       cache_free_index,
  output logic [EXTENT_WIDTH-1:0]       cache_free_extent
);

  localparam int LOCKS = CHAIN_MOVES + 2;

  // ==========================================================================
  // Reset sweep and stash reload
  // ==========================================================================

  typedef enum logic [1:0] {
    MODE_SWEEP,
    MODE_RELOAD_ISSUE,
    MODE_RELOAD_WAIT,
    MODE_RUN
  } mode_t;

  mode_t                   mode;
  logic [ROW_ADDR_WIDTH:0] mode_count;
  logic [STASH_INDEX:0]    reload_count;
  logic                    reload_issue;
  logic                    reload_load;
  logic                    sweep_valid;

  assign sweep_valid = (mode == MODE_SWEEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_SWEEP;
      mode_count   <= '0;
      reload_count <= '0;
      core_ready   <= 1'b0;
    end else begin
      case (mode)
        MODE_SWEEP: begin
          mode_count <= mode_count + 1'b1;
          if (mode_count == (ROW_ADDR_WIDTH+1)'(SWEEP_ROWS - 1)) begin
            mode       <= MODE_RELOAD_ISSUE;
            mode_count <= '0;
          end
        end
        MODE_RELOAD_ISSUE: begin
          if (reload_issue & bio_ready) begin
            mode_count <= mode_count + 1'b1;
            if (mode_count == (ROW_ADDR_WIDTH+1)'(STASH - 1)) begin
              mode <= MODE_RELOAD_WAIT;
            end
          end
        end
        MODE_RELOAD_WAIT: begin
          if (reload_count == (STASH_INDEX+1)'(STASH)) begin
            mode       <= MODE_RUN;
            core_ready <= 1'b1;
          end
        end
        default: ;
      endcase
      if (reload_load) begin
        reload_count <= reload_count + 1'b1;
      end
    end
  end

  assign reload_issue = (mode == MODE_RELOAD_ISSUE);

  // ==========================================================================
  // Refill queue
  // ==========================================================================

  localparam int REFILL_DEPTH = 2;

  logic [TAG_WIDTH-1:0]    queue_tag    [REFILL_DEPTH];
  logic [1:0]              queue_space  [REFILL_DEPTH];
  logic [BUCKET_WIDTH-1:0] queue_bucket [REFILL_DEPTH];
  logic [ROW_WIDTH-1:0]    queue_data   [REFILL_DEPTH];
  logic                    queue_record [REFILL_DEPTH];
  logic [2:0]              queue_beat   [REFILL_DEPTH];
  logic                    queue_epoch  [REFILL_DEPTH];
  logic                    queue_current [REFILL_DEPTH];
  logic [1:0]              queue_count;
  logic                    queue_head;
  logic                    queue_tail;
  logic                    queue_push;
  logic                    queue_pop;
  logic [1:0]              queue_count_next;

  // Port register
  // A beat is taken into the port register and pushed from there, so that
  // rfl_valid drives only port_valid and rfl_ready. rfl_ready is raised only
  // for a cycle in which the register is empty or pushed, so the register
  // loads on rfl_ready alone.
  logic                     port_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [RFL_TAG_WIDTH-1:0] port_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic [ROW_WIDTH-1:0]     port_data;
  logic                     port_valid_next;
  logic                     port_current;

  assign queue_push       = port_valid & (queue_count < 2'(REFILL_DEPTH));
  assign port_valid_next  = (rfl_valid & rfl_ready) | (port_valid & ~queue_push);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      rfl_ready   <= 1'b0;
    end else begin
      port_valid  <= port_valid_next;
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      rfl_ready <= (mode != MODE_SWEEP) & (~port_valid_next | (queue_count_next < 2'(REFILL_DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    if (rfl_ready) begin
      port_tag  <= rfl_tag;
      port_data <= rfl_data;
    end
  end

  // The epoch is compared behind the port register and kept with the queue
  // entry, so the head takes a register unless it comes from the port. The
  // queue is empty at every epoch change.
  assign port_current = (port_tag[RFL_EPOCH_BIT] == epoch);

  // Queue entries
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_tag[queue_tail]    <= port_tag[RFL_TAG_MSB:RFL_TAG_LSB];
      queue_space[queue_tail]  <= port_tag[RFL_SPACE_MSB:RFL_SPACE_LSB];
      queue_bucket[queue_tail] <= port_tag[RFL_BUCKET_MSB:RFL_BUCKET_LSB];
      queue_data[queue_tail]   <= port_data;
      queue_record[queue_tail] <= port_tag[RFL_RECORD_BIT];
      queue_beat[queue_tail]   <= port_tag[RFL_BEAT_MSB:RFL_BEAT_LSB];
      queue_epoch[queue_tail]  <= port_tag[RFL_EPOCH_BIT];
      queue_current[queue_tail] <= port_current;
    end
  end

  // Queue head
  // With the queue empty the port register is the head. It is pushed in
  // the same cycle, and a pop then passes over its entry, so a beat is
  // applied in the cycle after it is taken, as without the register.
  logic                    head_from_port;
  logic                    head_valid;
  logic [TAG_WIDTH-1:0]    head_tag;
  logic [1:0]              head_space;
  logic [BUCKET_WIDTH-1:0] head_bucket;
  logic [ROW_WIDTH-1:0]    head_data;
  logic                    head_is_record;
  logic [2:0]              head_beat;
  logic                    head_epoch;
  logic                    head_current;
  logic                    head_stash;
  logic                    head_table;
  logic                    head_record;

  assign head_from_port = (queue_count == '0);

  always_comb begin
    if (head_from_port) begin
      head_valid     = port_valid;
      head_tag       = port_tag[RFL_TAG_MSB:RFL_TAG_LSB];
      head_space     = port_tag[RFL_SPACE_MSB:RFL_SPACE_LSB];
      head_bucket    = port_tag[RFL_BUCKET_MSB:RFL_BUCKET_LSB];
      head_data      = port_data;
      head_is_record = port_tag[RFL_RECORD_BIT];
      head_beat      = port_tag[RFL_BEAT_MSB:RFL_BEAT_LSB];
      head_epoch     = port_tag[RFL_EPOCH_BIT];
      head_current   = port_current;
    end else begin
      head_valid     = 1'b1;
      head_tag       = queue_tag[queue_head];
      head_space     = queue_space[queue_head];
      head_bucket    = queue_bucket[queue_head];
      head_data      = queue_data[queue_head];
      head_is_record = queue_record[queue_head];
      head_beat      = queue_beat[queue_head];
      head_epoch     = queue_epoch[queue_head];
      head_current   = queue_current[queue_head];
    end
  end

  assign head_record = head_valid & head_is_record;
  assign head_stash  = head_valid & ~head_is_record & (head_space == SPACE_STASH);
  assign head_table  = head_valid & ~head_is_record & ~head_space[1];

  // Record replies are compared in normal operation and dropped otherwise
  assign record_beat_valid  = head_record & (mode == MODE_RUN);
  assign record_beat_tag    = head_tag;
  assign record_beat_space  = head_space;
  assign record_beat_entry  = head_bucket[4:0];
  assign record_beat_number = head_beat;
  assign record_beat_epoch  = head_epoch;
  assign record_beat_data   = head_data;

  // Only stash refills of the current epoch are loaded and counted, so the
  // reload ends on the answers to its own reads
  assign reload_load = head_stash & head_current & (mode != MODE_RUN);

  // ==========================================================================
  // Row-update path
  // ==========================================================================

  logic                          row_request_valid;
  logic                          row_request_ready;
  logic [1:0]                    row_request_read;
  logic [BUCKET_WIDTH-1:0]       row_request_bucket0;
  logic [BUCKET_WIDTH-1:0]       row_request_bucket1;
  modify_t                       row_request_kind0;
  modify_t                       row_request_kind1;
  logic                          row_request_slot0;
  logic                          row_request_slot1;
  logic                          row_request_from_other;
  logic                          row_request_other_table;
  logic                          row_request_other_slot;
  logic                          row_request_move;
  logic [SLOT_WIDTH-1:0]         row_request_entry;
  logic                          row_done;
  logic [1:0]                    row_done_hit;
  logic [1:0]                    row_done_wrote;
  logic                          row_done_locked;
  logic                          row_bio_valid;
  logic                          row_bio_ready;
  logic                          row_bio_space;
  logic [BUCKET_WIDTH-1:0]       row_bio_bucket;
  logic [ROW_WIDTH-1:0]          row_bio_row;
  logic [LOCKS-1:0]              lock_valid;
  logic [LOCKS-1:0]              lock_table;
  logic [LOCKS*BUCKET_WIDTH-1:0] lock_bucket;
  logic [EXTENT_WIDTH-1:0]       match_extent;
  logic [FP_WIDTH-1:0]           engine_fp;
  logic [EXTENT_WIDTH-1:0]       engine_extent;
  logic [LENGTH_WIDTH-1:0]       engine_value_len;

  logic                    engine_request_valid;
  logic [1:0]              engine_request_read;
  logic [BUCKET_WIDTH-1:0] engine_request_bucket0;
  logic [BUCKET_WIDTH-1:0] engine_request_bucket1;
  modify_t                 engine_request_kind0;
  modify_t                 engine_request_kind1;
  logic                    engine_request_slot0;
  logic                    engine_request_slot1;
  logic                    engine_request_from_other;
  logic                    engine_request_other_table;
  logic                    engine_request_other_slot;
  logic                    engine_request_move;
  logic [SLOT_WIDTH-1:0]   engine_request_entry;

  // Refills and engine steps take turns
  logic refill_owner;
  logic refill_priority;
  logic refill_turn;
  logic refill_request;
  logic engine_owner_done;
  logic refill_owner_done;

  assign refill_request    = head_table & head_current & (mode == MODE_RUN);
  assign refill_turn       = refill_request & (~engine_request_valid | refill_priority);
  assign row_request_valid = refill_turn | engine_request_valid;

  // While an operation runs the fields of its owner stay on the request
  logic refill_fields;

  assign refill_fields = row_request_ready ? refill_turn : refill_owner;

  always_comb begin
    if (refill_fields) begin
      row_request_read        = head_space[0] ? 2'b10 : 2'b01;
      row_request_bucket0     = head_bucket;
      row_request_bucket1     = head_bucket;
      row_request_kind0       = head_space[0] ? MODIFY_NONE : MODIFY_REFILL;
      row_request_kind1       = head_space[0] ? MODIFY_REFILL : MODIFY_NONE;
      row_request_slot0       = 1'b0;
      row_request_slot1       = 1'b0;
      row_request_from_other  = 1'b0;
      row_request_other_table = 1'b0;
      row_request_other_slot  = 1'b0;
      row_request_move        = 1'b0;
      row_request_entry       = '0;
    end else begin
      row_request_read        = engine_request_read;
      row_request_bucket0     = engine_request_bucket0;
      row_request_bucket1     = engine_request_bucket1;
      row_request_kind0       = engine_request_kind0;
      row_request_kind1       = engine_request_kind1;
      row_request_slot0       = engine_request_slot0;
      row_request_slot1       = engine_request_slot1;
      row_request_from_other  = engine_request_from_other;
      row_request_other_table = engine_request_other_table;
      row_request_other_slot  = engine_request_other_slot;
      row_request_move        = engine_request_move;
      row_request_entry       = engine_request_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_owner    <= 1'b0;
      refill_priority <= 1'b0;
    end else if (row_request_valid & row_request_ready) begin
      refill_owner    <= refill_turn;
      refill_priority <= ~refill_turn;
    end
  end

  assign refill_owner_done = row_done & refill_owner;
  assign engine_owner_done = row_done & ~refill_owner;

  // The queue head is popped once applied. Stash pages load straight into
  // the stash, and anything else outside normal operation is dropped, as is
  // a refill of another epoch.
  assign queue_pop = head_stash
                   | (head_valid & ~head_record & (head_space == 2'd3))
                   | (head_table & ((mode != MODE_RUN) | ~head_current))
                   | (head_record & ((mode != MODE_RUN) | record_beat_ready))
                   | refill_owner_done;

  kvt_row_update #(.LOCKS(LOCKS)) u_row_update (
    .clk                  (clk),
    .rst_n                (rst_n),
    .update_next          (update_next),
    .sweep_valid          (sweep_valid),
    .sweep_row            (mode_count[ROW_ADDR_WIDTH-1:0]),
    .request_valid        (row_request_valid),
    .request_ready        (row_request_ready),
    .request_read         (row_request_read),
    .request_bucket0      (row_request_bucket0),
    .request_bucket1      (row_request_bucket1),
    .request_kind0        (row_request_kind0),
    .request_kind1        (row_request_kind1),
    .request_slot0        (row_request_slot0),
    .request_slot1        (row_request_slot1),
    .request_from_other   (row_request_from_other),
    .request_other_table  (row_request_other_table),
    .request_other_slot   (row_request_other_slot),
    .request_move         (row_request_move),
    .request_entry        (row_request_entry),
    .request_fp           (engine_fp),
    .request_match_extent (match_extent),
    .request_new_extent   (engine_extent),
    .request_new_length   (engine_value_len),
    .request_refill_slots (head_data[2*SLOT_WIDTH-1:0]),
    .lock_valid           (lock_valid),
    .lock_table           (lock_table),
    .lock_bucket          (lock_bucket),
    .guard_valid          (guard_valid),
    .guard_bucket0        (guard_b0),
    .guard_bucket1        (guard_b1),
    .done                 (row_done),
    .done_hit             (row_done_hit),
    .done_wrote           (row_done_wrote),
    .done_locked          (row_done_locked),
    .table0_upd_valid     (table0_upd_valid),
    .table0_upd_write     (table0_upd_write),
    .table0_upd_sweep     (table0_upd_sweep),
    .table0_upd_bucket    (table0_upd_bucket),
    .table0_upd_row       (table0_upd_row),
    .table1_upd_valid     (table1_upd_valid),
    .table1_upd_write     (table1_upd_write),
    .table1_upd_sweep     (table1_upd_sweep),
    .table1_upd_bucket    (table1_upd_bucket),
    .table1_upd_row       (table1_upd_row),
    .table0_res_valid     (table0_res_valid),
    .table0_res_update    (table0_res_update),
    .table0_res_hit       (table0_res_hit),
    .table0_res_row       (table0_res_row),
    .table1_res_valid     (table1_res_valid),
    .table1_res_update    (table1_res_update),
    .table1_res_hit       (table1_res_hit),
    .table1_res_row       (table1_res_row),
    .pending0_valid       (pending0_valid),
    .pending0_address     (pending0_address),
    .pending0_row         (pending0_row),
    .pending1_valid       (pending1_valid),
    .pending1_address     (pending1_address),
    .pending1_row         (pending1_row),
    .displace_valid       (displace_valid),
    .displace_b0          (displace_b0),
    .displace_slot        (displace_slot),
    .bio_valid            (row_bio_valid),
    .bio_ready            (row_bio_ready),
    .bio_space            (row_bio_space),
    .bio_bucket           (row_bio_bucket),
    .bio_row              (row_bio_row)
  );

  // Refill outcome, also seen by an engine waiting for a chain bucket
  logic                    refill_done_valid;
  logic                    refill_done_space;
  logic [BUCKET_WIDTH-1:0] refill_done_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= refill_owner_done;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_owner_done) begin
      refill_tag         <= head_tag;
      refill_space       <= head_space[0];
      refill_locked      <= row_done_locked;
      refill_bucket      <= head_bucket;
    end
  end

  assign refill_done_valid  = refill_valid;
  assign refill_done_space  = refill_space;
  assign refill_done_bucket = refill_bucket;

  // ==========================================================================
  // Engine
  // ==========================================================================

  typedef enum logic [4:0] {
    ENGINE_IDLE,
    ENGINE_HOME_READ,
    ENGINE_HOME_DECIDE,
    ENGINE_ROWS,
    ENGINE_STASH_UPDATE,
    ENGINE_INSERT,
    ENGINE_CHAIN_PICK,
    ENGINE_CHAIN_CHOOSE,
    ENGINE_CHAIN_READ,
    ENGINE_CHAIN_CHECK,
    ENGINE_CHAIN_MISS,
    ENGINE_CHAIN_WAIT,
    ENGINE_STASH_INSERT,
    ENGINE_MOVE,
    ENGINE_FINAL,
    ENGINE_INVALIDATE,
    ENGINE_COMPLETE,
    ENGINE_HOLD,
    ENGINE_RECORD_ISSUE,
    ENGINE_RECORD_WAIT
  } engine_state_t;

  engine_state_t            engine_state;
  logic [TAG_WIDTH-1:0]     engine_tag;
  logic [1:0]               engine_op;
  logic [BUCKET_WIDTH-1:0]  engine_b1;
  logic [VINDEX_WIDTH-1:0]  engine_vindex;
  logic [HOST_ID_WIDTH-1:0] engine_host_id;
  logic [KEY_LEN_WIDTH-1:0] engine_key_len;
  slot_t                    engine_entry;

  logic [BUCKET_WIDTH-1:0]  chain        [CHAIN_MOVES+1];
  logic [CHAIN_MOVES-1:0]   chain_slot;
  logic [CHAIN_MOVES:0]     chain_lock;
  logic [3:0]               level;
  logic [3:0]               chain_length;
  logic [FP_WIDTH-1:0]      current_fp   [2];
  logic                     pick;
  logic                     row_issued;
  logic                     home_miss;
  logic                     insert_table;
  logic [STASH-1:0]         stash_todo;

  logic [2:0]               result_status;
  logic [EXTENT_WIDTH-1:0]  result_extent;
  logic [LENGTH_WIDTH-1:0]  result_length;
  logic                     result_free;
  logic [EXTENT_WIDTH-1:0]  free_extent;
  logic [LENGTH_WIDTH-1:0]  free_length;

  assign engine_entry = '{fp: engine_fp, extent: engine_extent, length: engine_value_len};

  // Chain bucket and victim slot at the current level and the one before
  logic [BUCKET_WIDTH-1:0] chain_here;
  logic [BUCKET_WIDTH-1:0] chain_back;
  logic                    slot_here;
  logic                    slot_back;

  always_comb begin
    chain_here = chain[0];
    chain_back = chain[0];
    slot_here  = chain_slot[0];
    slot_back  = chain_slot[0];
    // The bucket at the free end takes its entry in a free slot, so no
    // victim slot is kept for the last level
    for (int i = 1; i <= CHAIN_MOVES; i++) begin
      if (level == 4'(i)) begin
        chain_here = chain[i];
        chain_back = chain[i-1];
        slot_here  = (i < CHAIN_MOVES) ? chain_slot[i % CHAIN_MOVES] : 1'b0;
        slot_back  = chain_slot[i-1];
      end
    end
  end
  assign engine_idle  = (engine_state == ENGINE_IDLE);

  // Locks: home rows, then the chain
  always_comb begin
    lock_valid[0]                = chain_lock[0];
    lock_table[0]                = 1'b0;
    lock_bucket[0 +: BUCKET_WIDTH] = chain[0];
    lock_valid[1]                = chain_lock[0];
    lock_table[1]                = 1'b1;
    lock_bucket[BUCKET_WIDTH +: BUCKET_WIDTH] = engine_b1;
    for (int i = 1; i <= CHAIN_MOVES; i++) begin
      lock_valid[i+1]                            = chain_lock[i];
      lock_table[i+1]                            = 1'(i % 2);
      lock_bucket[(i+1)*BUCKET_WIDTH +: BUCKET_WIDTH] = chain[i];
    end
  end

  assign engine_locked = |chain_lock;

  // ==========================================================================
  // Home rows
  // ==========================================================================

  row_t             home_row [2];
  logic [1:0]       match_row [2];
  logic [STASH-1:0] match_stash;
  logic [STASH-1:0] match_stash_q;
  logic             any_match;
  logic [1:0]       home_free;
  logic [SLOT_EXTENT_MSB:0] found_slot;
  logic [1:0]               found_place;
  logic                     found_row_slot;
  logic [STASH_INDEX-1:0]   found_stash;
  logic [1:0]               keep_place;
  logic                     keep_row_slot;
  logic [STASH_INDEX-1:0]   keep_stash;
  logic [STASH-1:0] match_stash_extent;
  slot_t            stash_entry [STASH];
  logic [BUCKET_WIDTH-1:0] stash_entry_b0 [STASH];

  assign home_row[0] = row_t'(pending0_row);
  assign home_row[1] = row_t'(pending1_row);

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      stash_entry[i]    = slot_t'(stash_slot[i*SLOT_WIDTH +: SLOT_WIDTH]);
      stash_entry_b0[i] = stash_b0[i*BUCKET_WIDTH +: BUCKET_WIDTH];
    end
  end

  // Before its record reads a store or delete sees every slot with its
  // fingerprint. Afterwards it acts only on the copies of the confirmed
  // extent, wherever a move has put them.
  logic [1:0]       fp_row [2];
  logic [STASH-1:0] fp_stash_q;
  logic             checked;
  logic             confirmed;
  logic [EXTENT_WIDTH-1:0] confirmed_extent;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fp_row[t][0]    = (home_row[t].slot0.fp == engine_fp);
      fp_row[t][1]    = (home_row[t].slot1.fp == engine_fp);
      match_row[t][0] = fp_row[t][0] & confirmed & (home_row[t].slot0.extent == confirmed_extent);
      match_row[t][1] = fp_row[t][1] & confirmed & (home_row[t].slot1.extent == confirmed_extent);
      home_free[t]    = (home_row[t].slot0.fp == '0) | (home_row[t].slot1.fp == '0);
    end
    for (int i = 0; i < STASH; i++) begin
      match_stash[i] = stash_used[i] & (stash_entry_b0[i] == chain[0]) & (stash_entry[i].fp == engine_fp);
    end
    any_match   = (|match_row[0]) | (|match_row[1]) | (|match_stash_q);
    found_slot     = '0;
    found_place    = 2'd2;
    found_row_slot = 1'b0;
    found_stash    = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (match_stash_q[i]) begin
        found_slot  = stash_entry[i][SLOT_EXTENT_MSB:0];
        found_stash = STASH_INDEX'(i);
      end
    end
    if (match_row[1][1]) begin
      found_slot     = home_row[1].slot1[SLOT_EXTENT_MSB:0];
      found_place    = 2'd1;
      found_row_slot = 1'b1;
    end
    if (match_row[1][0]) begin
      found_slot     = home_row[1].slot0[SLOT_EXTENT_MSB:0];
      found_place    = 2'd1;
      found_row_slot = 1'b0;
    end
    if (match_row[0][1]) begin
      found_slot     = home_row[0].slot1[SLOT_EXTENT_MSB:0];
      found_place    = 2'd0;
      found_row_slot = 1'b1;
    end
    if (match_row[0][0]) begin
      found_slot     = home_row[0].slot0[SLOT_EXTENT_MSB:0];
      found_place    = 2'd0;
      found_row_slot = 1'b0;
    end
    for (int i = 0; i < STASH; i++) begin
      match_stash_extent[i] = match_stash_q[i] & (stash_entry[i].extent == match_extent);
    end
  end

  // The key and the stash stay fixed while the home rows are read
  always_ff @(posedge clk) begin
    fp_stash_q <= match_stash;
  end

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      match_stash_q[i] = fp_stash_q[i] & confirmed & (stash_entry[i].extent == confirmed_extent);
    end
  end

  // ==========================================================================
  // Record reads
  // ==========================================================================

  // One read goes out for each distinct extent among the slots and stash
  // entries with the fingerprint. Copies arise only between the two rows,
  // since no move involves the stash, so only the slots are compared. The home rows are locked meanwhile, and
  // the rows are read again once every reply is in.
  logic [CONFIRM_PLACES-1:0]   place_issue;
  logic [CONFIRM_PLACES-1:0]   place_wait;
  logic [CONFIRM_PLACES-1:0]   place_equal;
  logic [STASH-1:0]            stash_issue;
  logic [STASH-1:0]            stash_wait;
  logic [STASH-1:0]            stash_equal;
  logic [EXTENT_WIDTH-1:0]     place_extent [CONFIRM_PLACES];
  logic [CONFIRM_PLACES-1:0]   fp_places;
  logic                        pick_stash;
  logic [1:0]                  pick_place;
  logic [STASH_INDEX-1:0]      pick_index;
  logic [EXTENT_WIDTH-1:0]     pick_extent;
  logic [CONFIRM_PLACES-1:0]   same_places;
  logic                        reply_mine;
  logic                        equal_place;
  logic [1:0]                  equal_place_index;
  logic                        equal_stash;
  logic [STASH_INDEX-1:0]      equal_stash_index;

  assign fp_places = {fp_row[1][1], fp_row[1][0], fp_row[0][1], fp_row[0][0]};

  always_comb begin
    pick_stash  = 1'b0;
    pick_place  = '0;
    pick_index  = '0;
    pick_extent = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (stash_issue[i]) begin
        pick_stash  = 1'b1;
        pick_index  = STASH_INDEX'(i);
        pick_extent = stash_entry[i].extent;
      end
    end
    for (int p = CONFIRM_PLACES - 1; p >= 0; p--) begin
      if (place_issue[p]) begin
        pick_stash  = 1'b0;
        pick_place  = 2'(p);
        pick_extent = place_extent[p];
      end
    end
    for (int p = 0; p < CONFIRM_PLACES; p++) begin
      same_places[p] = ~pick_stash & (place_extent[p] == pick_extent);
    end
    equal_place       = 1'b0;
    equal_place_index = '0;
    equal_stash       = 1'b0;
    equal_stash_index = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (stash_equal[i]) begin
        equal_stash       = 1'b1;
        equal_stash_index = STASH_INDEX'(i);
      end
    end
    for (int p = CONFIRM_PLACES - 1; p >= 0; p--) begin
      if (place_equal[p]) begin
        equal_place       = 1'b1;
        equal_place_index = 2'(p);
      end
    end
  end

  assign record_read_valid  = (engine_state == ENGINE_RECORD_ISSUE) & ((place_issue != '0) | (stash_issue != '0));
  assign record_read_space  = pick_stash ? SPACE_STASH : {1'b0, pick_place[1]};
  assign record_read_entry  = pick_stash ? 5'(pick_index) : {4'd0, pick_place[0]};
  assign record_read_extent = pick_extent;
  assign record_waiting     = (engine_state == ENGINE_RECORD_ISSUE) | (engine_state == ENGINE_RECORD_WAIT);
  assign record_key_len     = engine_key_len;
  assign reply_mine         = reply_valid & record_waiting & (reply_tag == engine_tag);

  always_ff @(posedge clk) begin
    if ((engine_state == ENGINE_HOME_DECIDE) & ~checked) begin
      place_issue <= fp_places;
      place_wait  <= '0;
      place_equal <= '0;
      stash_issue <= fp_stash_q;
      stash_wait  <= '0;
      stash_equal <= '0;
      place_extent[0] <= home_row[0].slot0.extent;
      place_extent[1] <= home_row[0].slot1.extent;
      place_extent[2] <= home_row[1].slot0.extent;
      place_extent[3] <= home_row[1].slot1.extent;
    end else begin
      if (record_read_valid & record_read_ready) begin
        place_issue <= place_issue & ~same_places;
        if (pick_stash) begin
          stash_issue[pick_index] <= 1'b0;
          stash_wait[pick_index]  <= 1'b1;
        end else begin
          place_wait[pick_place] <= 1'b1;
        end
      end
      if (reply_mine & (reply_space == SPACE_STASH)) begin
        stash_wait[reply_entry[STASH_INDEX-1:0]]  <= 1'b0;
        stash_equal[reply_entry[STASH_INDEX-1:0]] <= reply_equal;
      end
      if (reply_mine & (reply_space != SPACE_STASH)) begin
        place_wait[{reply_space[0], reply_entry[0]}]  <= 1'b0;
        place_equal[{reply_space[0], reply_entry[0]}] <= reply_equal;
      end
    end
  end

  // The first record that holds the key decides
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked   <= 1'b0;
      confirmed <= 1'b0;
    end else if (engine_idle) begin
      checked   <= 1'b0;
      confirmed <= 1'b0;
    end else if ((engine_state == ENGINE_HOME_DECIDE) & (&row_done_hit) & ~checked
                 & (fp_places == '0) & (fp_stash_q == '0)) begin
      checked <= 1'b1;
    end else if ((engine_state == ENGINE_RECORD_WAIT) & (place_wait == '0) & (stash_wait == '0)) begin
      checked          <= 1'b1;
      confirmed        <= equal_place | equal_stash;
      confirmed_extent <= equal_place ? place_extent[equal_place_index] : stash_entry[equal_stash_index].extent;
    end
  end

  // ==========================================================================
  // Store writes
  // ==========================================================================

  // A store hands in its RECORD_WRITE and VALUE_WRITE once its outcome is
  // known and before its first row change, so a lookup that finds the new
  // extent always reads it after them on the drive
  logic writes_done;
  logic write_wait;

  always_comb begin
    write_wait = 1'b0;
    if ((engine_op == OP_STORE) & ~writes_done) begin
      case (engine_state)
        ENGINE_ROWS, ENGINE_INSERT, ENGINE_MOVE, ENGINE_STASH_INSERT,
        ENGINE_INVALIDATE, ENGINE_COMPLETE: write_wait = 1'b1;
        default: ;
      endcase
    end
  end

  assign write_go = write_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_done <= 1'b0;
    end else if (engine_idle) begin
      writes_done <= 1'b0;
    end else if (write_wait & write_handed) begin
      writes_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Chain step
  // ==========================================================================

  logic                    chain_table;
  logic [BUCKET_WIDTH-1:0] candidate [2];
  logic [1:0]              candidate_held;
  logic [BUCKET_WIDTH-1:0] candidate_q [2];
  logic [1:0]              candidate_held_q;
  logic                    chosen_slot;
  logic                    chain_blocked;
  logic [FP_WIDTH-1:0]     chain_fp [2];
  logic                    chain_hit;
  logic                    chain_free;

  assign chain_table = level[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      candidate[s]      = partner_bucket(chain_back, current_fp[s]);
      candidate_held[s] = 1'b0;
      for (int l = 0; l < LOCKS; l++) begin
        if (lock_valid[l] & (lock_table[l] == chain_table)
            & (lock_bucket[l*BUCKET_WIDTH +: 10] == candidate[s][9:0])) begin
          candidate_held[s] = 1'b1;
        end
      end
    end
    chosen_slot   = candidate_held_q[pick] ? ~pick : pick;
    chain_blocked = &candidate_held_q;
  end

  // Candidates are taken one cycle after they are formed
  always_ff @(posedge clk) begin
    candidate_q[0]   <= candidate[0];
    candidate_q[1]   <= candidate[1];
    candidate_held_q <= candidate_held;
  end

  assign chain_fp[0] = chain_table ? home_row[1].slot0.fp : home_row[0].slot0.fp;
  assign chain_fp[1] = chain_table ? home_row[1].slot1.fp : home_row[0].slot1.fp;
  assign chain_hit   = row_done_hit[chain_table];
  assign chain_free  = (chain_fp[0] == '0) | (chain_fp[1] == '0);

  // ==========================================================================
  // Stash choice
  // ==========================================================================

  logic                   stash_free_found;
  logic [STASH_INDEX-1:0] stash_free_index;
  logic [STASH_INDEX-1:0] stash_todo_index;

  always_comb begin
    stash_free_found = 1'b0;
    stash_free_index = '0;
    stash_todo_index = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (!stash_used[i]) begin
        stash_free_found = 1'b1;
        stash_free_index = STASH_INDEX'(i);
      end
      if (stash_todo[i]) begin
        stash_todo_index = STASH_INDEX'(i);
      end
    end
  end

  // ==========================================================================
  // Engine row requests
  // ==========================================================================

  logic move_table;
  logic last_move;

  assign move_table = level[0];
  assign last_move  = (level == chain_length);

  always_comb begin
    engine_request_valid       = 1'b0;
    engine_request_read        = 2'b11;
    engine_request_bucket0     = chain[0];
    engine_request_bucket1     = engine_b1;
    engine_request_kind0       = MODIFY_NONE;
    engine_request_kind1       = MODIFY_NONE;
    engine_request_slot0       = 1'b0;
    engine_request_slot1       = 1'b0;
    engine_request_from_other  = 1'b0;
    engine_request_other_table = 1'b0;
    engine_request_other_slot  = 1'b0;
    engine_request_move        = 1'b0;
    engine_request_entry       = engine_entry;
    case (engine_state)
      ENGINE_HOME_READ: begin
        engine_request_valid = ~row_issued;
      end
      ENGINE_ROWS: begin
        // A store keeps its first copy and clears the others, a delete clears all
        engine_request_valid = ~row_issued & ~write_wait;
        engine_request_kind0 = ((engine_op == OP_STORE) & (keep_place == 2'd0)) ? MODIFY_OVERWRITE : MODIFY_DELETE;
        engine_request_kind1 = ((engine_op == OP_STORE) & (keep_place == 2'd1)) ? MODIFY_OVERWRITE : MODIFY_DELETE;
        engine_request_slot0 = keep_row_slot;
        engine_request_slot1 = keep_row_slot;
      end
      ENGINE_INSERT: begin
        engine_request_valid = ~row_issued & ~write_wait;
        engine_request_read  = insert_table ? 2'b10 : 2'b01;
        engine_request_kind0 = insert_table ? MODIFY_NONE : MODIFY_INSERT;
        engine_request_kind1 = insert_table ? MODIFY_INSERT : MODIFY_NONE;
      end
      ENGINE_CHAIN_READ: begin
        engine_request_valid   = ~row_issued;
        engine_request_read    = chain_table ? 2'b10 : 2'b01;
        engine_request_bucket0 = chain_here;
        engine_request_bucket1 = chain_here;
      end
      ENGINE_MOVE: begin
        // Entry of chain bucket level-1 goes into chain bucket level
        engine_request_valid       = ~row_issued & ~write_wait;
        engine_request_bucket0     = move_table ? chain_back : chain_here;
        engine_request_bucket1     = move_table ? chain_here : chain_back;
        engine_request_kind0       = move_table ? MODIFY_NONE : (last_move ? MODIFY_INSERT : MODIFY_REPLACE);
        engine_request_kind1       = move_table ? (last_move ? MODIFY_INSERT : MODIFY_REPLACE) : MODIFY_NONE;
        engine_request_slot0       = slot_here;
        engine_request_slot1       = slot_here;
        engine_request_from_other  = 1'b1;
        engine_request_other_table = ~move_table;
        engine_request_other_slot  = slot_back;
        engine_request_move        = 1'b1;
      end
      ENGINE_FINAL: begin
        engine_request_valid = ~row_issued;
        engine_request_read  = 2'b01;
        engine_request_kind0 = MODIFY_REPLACE;
        engine_request_slot0 = chain_slot[0];
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Engine sequence
  // ==========================================================================

  logic stash_bio;
  logic stash_bio_accept;
  logic chain_refill;

  assign stash_bio        = ((engine_state == ENGINE_STASH_UPDATE) & (stash_todo != '0))
                          | ((engine_state == ENGINE_STASH_INSERT) & stash_free_found & ~write_wait);
  assign stash_bio_accept = stash_bio & bio_ready & ~row_bio_valid;
  assign chain_refill     = refill_done_valid & (refill_done_space == miss_space) & (refill_done_bucket == miss_bucket);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      chain_lock   <= '0;
      row_issued   <= 1'b0;
      return_valid  <= 1'b0;
      pick         <= 1'b0;
      stash_todo   <= '0;
    end else begin
      return_valid <= 1'b0;
      if (engine_request_valid & row_request_ready & ~refill_turn) begin
        row_issued <= 1'b1;
      end
      if (engine_owner_done) begin
        row_issued <= 1'b0;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (start_valid) begin
            engine_state  <= ENGINE_HOME_READ;
            chain_lock[0] <= 1'b1;
            pick          <= 1'b0;
          end
        end
        ENGINE_HOME_READ: begin
          if (engine_owner_done) begin
            engine_state <= ENGINE_HOME_DECIDE;
          end
        end
        ENGINE_HOME_DECIDE: begin
          if (!(&row_done_hit)) begin
            engine_state <= ENGINE_CHAIN_MISS;
          end else if ((engine_op == OP_RETRIEVE) | (engine_op == OP_LIST)) begin
            engine_state <= ENGINE_HOLD;
            return_valid  <= 1'b1;
          end else if (~checked & ((fp_places != '0) | (fp_stash_q != '0))) begin
            engine_state <= ENGINE_RECORD_ISSUE;
          end else if (any_match) begin
            engine_state <= ENGINE_ROWS;
          end else if (engine_op == OP_DELETE) begin
            engine_state <= ENGINE_COMPLETE;
          end else if (|home_free) begin
            engine_state <= ENGINE_INSERT;
          end else begin
            engine_state <= ENGINE_CHAIN_PICK;
          end
        end
        ENGINE_ROWS: begin
          stash_todo <= match_stash_extent;
          if (engine_owner_done) begin
            engine_state <= ENGINE_STASH_UPDATE;
          end
        end
        ENGINE_STASH_UPDATE: begin
          if (stash_todo == '0) begin
            engine_state <= ENGINE_INVALIDATE;
          end else if (stash_bio_accept) begin
            stash_todo[stash_todo_index] <= 1'b0;
          end
        end
        ENGINE_INSERT: begin
          if (engine_owner_done) begin
            engine_state <= ENGINE_COMPLETE;
          end
        end
        ENGINE_CHAIN_PICK: begin
          engine_state <= ENGINE_CHAIN_CHOOSE;
        end
        ENGINE_CHAIN_CHOOSE: begin
          if (chain_blocked) begin
            engine_state <= ENGINE_STASH_INSERT;
          end else begin
            engine_state              <= ENGINE_CHAIN_READ;
            pick                      <= ~pick;
            for (int i = 1; i <= CHAIN_MOVES; i++) begin
              if (level == 4'(i)) begin
                chain_lock[i]   <= 1'b1;
                chain_slot[i-1] <= chosen_slot;
              end
            end
          end
        end
        ENGINE_CHAIN_READ: begin
          if (engine_owner_done) begin
            engine_state <= ENGINE_CHAIN_CHECK;
          end
        end
        ENGINE_CHAIN_CHECK: begin
          if (!chain_hit) begin
            engine_state <= ENGINE_CHAIN_MISS;
          end else if (chain_free) begin
            engine_state <= ENGINE_MOVE;
          end else if (level == 4'(CHAIN_MOVES)) begin
            engine_state <= ENGINE_STASH_INSERT;
          end else begin
            engine_state <= ENGINE_CHAIN_PICK;
          end
        end
        // A refill of the bucket ends the miss before its read is taken,
        // so the engine never leaves a read outstanding that it does not
        // wait for. In the refill's cycle its read is still outstanding, so
        // the search finds it and issues no read.
        ENGINE_CHAIN_MISS: begin
          if (chain_refill) begin
            engine_state <= home_miss ? ENGINE_HOME_READ : ENGINE_CHAIN_READ;
          end else if (miss_ready) begin
            engine_state <= ENGINE_CHAIN_WAIT;
          end
        end
        ENGINE_CHAIN_WAIT: begin
          if (chain_refill) begin
            engine_state <= home_miss ? ENGINE_HOME_READ : ENGINE_CHAIN_READ;
          end
        end
        ENGINE_STASH_INSERT: begin
          if (!stash_free_found) begin
            engine_state <= ENGINE_INVALIDATE;
          end else if (stash_bio_accept) begin
            engine_state <= ENGINE_COMPLETE;
          end
        end
        ENGINE_MOVE: begin
          if (engine_owner_done) begin
            if (level == 4'd1) begin
              engine_state <= ENGINE_FINAL;
            end
          end
        end
        ENGINE_FINAL: begin
          if (engine_owner_done) begin
            engine_state <= ENGINE_COMPLETE;
          end
        end
        ENGINE_RECORD_ISSUE: begin
          if (!record_read_valid) begin
            engine_state <= ENGINE_RECORD_WAIT;
          end
        end
        ENGINE_RECORD_WAIT: begin
          if ((place_wait == '0) & (stash_wait == '0)) begin
            engine_state <= ENGINE_HOME_READ;
          end
        end
        ENGINE_INVALIDATE: begin
          if (cache_free_ready & ~write_wait) begin
            engine_state <= ENGINE_COMPLETE;
          end
        end
        ENGINE_COMPLETE: begin
          if (done_ready & ~write_wait) begin
            engine_state <= ENGINE_IDLE;
            chain_lock   <= '0;
          end
        end
        ENGINE_HOLD: begin
          if (decision_valid & (decision_tag == engine_tag)) begin
            engine_state <= ENGINE_IDLE;
            chain_lock   <= '0;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Chain position
  always_ff @(posedge clk) begin
    case (engine_state)
      ENGINE_IDLE: begin
        level    <= 4'd1;
        chain[0] <= start_b0;
      end
      ENGINE_HOME_DECIDE: begin
        current_fp[0] <= home_row[0].slot0.fp;
        current_fp[1] <= home_row[0].slot1.fp;
        insert_table  <= ~home_free[0];
      end
      ENGINE_CHAIN_CHOOSE: begin
        for (int i = 1; i <= CHAIN_MOVES; i++) begin
          if (!chain_blocked & (level == 4'(i))) begin
            chain[i] <= candidate_q[chosen_slot];
          end
        end
      end
      ENGINE_CHAIN_CHECK: begin
        current_fp[0] <= chain_fp[0];
        current_fp[1] <= chain_fp[1];
        if (chain_hit & chain_free) begin
          chain_length <= level;
        end else if (chain_hit & (level != 4'(CHAIN_MOVES))) begin
          level <= level + 4'd1;
        end
      end
      ENGINE_MOVE: begin
        if (engine_owner_done) begin
          level <= level - 4'd1;
        end
      end
      default: ;
    endcase
  end

  // Command and result
  always_ff @(posedge clk) begin
    if (engine_idle & start_valid) begin
      engine_tag       <= start_tag;
      engine_op        <= start_op;
      engine_b1        <= start_b1;
      engine_fp        <= start_fp;
      engine_vindex    <= start_vindex;
      engine_extent    <= start_extent;
      engine_value_len <= start_value_len;
      engine_host_id   <= start_host_id;
      engine_key_len   <= start_key_len;
      result_status    <= STATUS_OK;
      result_extent    <= start_extent;
      result_length    <= start_value_len;
      result_free      <= 1'b0;
    end else if ((engine_state == ENGINE_HOME_DECIDE) & (&row_done_hit)) begin
      keep_place    <= found_place;
      keep_row_slot <= found_row_slot;
      keep_stash    <= found_stash;
      match_extent  <= found_slot[SLOT_EXTENT_MSB:SLOT_EXTENT_LSB];
      free_extent  <= found_slot[SLOT_EXTENT_MSB:SLOT_EXTENT_LSB];
      free_length  <= found_slot[SLOT_LENGTH_MSB:0];
      if (any_match) begin
        result_free   <= 1'b1;
        result_status <= STATUS_OK;
        if (engine_op == OP_DELETE) begin
          result_extent <= found_slot[SLOT_EXTENT_MSB:SLOT_EXTENT_LSB];
          result_length <= found_slot[SLOT_LENGTH_MSB:0];
        end
      end else if (engine_op == OP_DELETE) begin
        result_status <= STATUS_NOT_FOUND;
        result_extent <= '0;
        result_length <= '0;
      end
    end else if ((engine_state == ENGINE_STASH_INSERT) & ~stash_free_found) begin
      result_status <= STATUS_INDEX_FULL;
      result_extent <= '0;
      result_length <= '0;
      result_free   <= 1'b1;
      free_extent   <= engine_extent;
      free_length   <= engine_value_len;
    end
  end

  // ==========================================================================
  // Engine outputs
  // ==========================================================================

  assign return_tag        = engine_tag;
  assign miss_valid       = (engine_state == ENGINE_CHAIN_MISS);
  assign miss_tag         = engine_tag;

  // The miss goes out from registers, since it meets the read search. A
  // home row that is not cached is paged in like a chain bucket.
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_CHAIN_CHECK) begin
      miss_space  <= chain_table;
      miss_bucket <= chain_here;
      home_miss   <= 1'b0;
    end
    if (engine_state == ENGINE_HOME_DECIDE) begin
      miss_space  <= row_done_hit[0];
      miss_bucket <= row_done_hit[0] ? engine_b1 : chain[0];
      home_miss   <= 1'b1;
    end
  end

  assign cache_free_valid    = (engine_state == ENGINE_INVALIDATE) & result_free & ~write_wait;
  assign cache_free_index    = engine_vindex;
  assign cache_free_extent   = free_extent;

  assign done_valid       = (engine_state == ENGINE_COMPLETE) & ~write_wait;
  assign done_tag         = engine_tag;
  assign done_op          = engine_op;
  assign done_status      = result_status;
  assign done_host_id     = engine_host_id;
  assign done_extent      = result_extent;
  assign done_length      = result_length;
  assign done_free_valid  = result_free;
  assign done_free_extent = free_extent;
  assign done_free_class  = size_class(free_length);

  // ==========================================================================
  // Stash writes
  // ==========================================================================

  slot_t stash_new_slot;
  logic  stash_new_used;

  always_comb begin
    stash_new_used = 1'b1;
    stash_new_slot = engine_entry;
    if (engine_state == ENGINE_STASH_UPDATE) begin
      stash_new_used = (engine_op == OP_STORE) & (keep_place == 2'd2) & (stash_todo_index == keep_stash);
      if (!stash_new_used) begin
        stash_new_slot = '0;
      end
    end
  end

  always_comb begin
    if (reload_load) begin
      stash_write_valid = head_bucket < BUCKET_WIDTH'(STASH);
      stash_write_index = head_bucket[STASH_INDEX-1:0];
      stash_write_used  = head_data[STASH_PAGE_USED_BIT];
      stash_write_b0    = head_data[STASH_PAGE_B0_MSB:STASH_PAGE_B0_LSB];
      stash_write_slot  = head_data[SLOT_WIDTH-1:0];
    end else begin
      stash_write_valid = stash_bio_accept;
      stash_write_index = (engine_state == ENGINE_STASH_UPDATE) ? stash_todo_index : stash_free_index;
      stash_write_used  = stash_new_used;
      stash_write_b0    = stash_new_used ? chain[0] : '0;
      stash_write_slot  = stash_new_slot;
    end
  end

  // ==========================================================================
  // Block I/O messages
  // ==========================================================================

  logic [BIO_WIDTH-1:0] command;
  logic [BIO_WIDTH-1:0] page;

  always_comb begin
    command = '0;
    page    = '0;
    if (reload_issue) begin
      command[BIO_KIND_MSB:BIO_KIND_LSB]     = KIND_BUCKET_READ;
      command[BIO_SPACE_MSB:BIO_SPACE_LSB]   = SPACE_STASH;
      command[BIO_BUCKET_MSB:BIO_BUCKET_LSB] = BUCKET_WIDTH'(mode_count);
      command[BIO_EPOCH_BIT]                 = epoch;
    end else begin
      command[BIO_KIND_MSB:BIO_KIND_LSB]     = KIND_BUCKET_WRITE;
      command[BIO_TAG_MSB:BIO_TAG_LSB]       = engine_tag;
      command[BIO_BEATS_MSB:BIO_BEATS_LSB]   = 3'd1;
      if (row_bio_valid) begin
        command[BIO_SPACE_MSB:BIO_SPACE_LSB]   = {1'b0, row_bio_space};
        command[BIO_BUCKET_MSB:BIO_BUCKET_LSB] = row_bio_bucket;
      end else begin
        command[BIO_SPACE_MSB:BIO_SPACE_LSB]   = SPACE_STASH;
        command[BIO_BUCKET_MSB:BIO_BUCKET_LSB] = BUCKET_WIDTH'(stash_write_index);
      end
    end
    page[STASH_PAGE_USED_BIT]                   = stash_write_used;
    page[STASH_PAGE_B0_MSB:STASH_PAGE_B0_LSB]   = stash_write_b0;
    page[SLOT_WIDTH-1:0]                        = stash_write_slot;
  end

  assign bio_valid     = reload_issue | row_bio_valid | stash_bio;
  assign bio_command   = command;
  assign bio_has_data  = ~reload_issue;
  assign bio_data      = row_bio_valid ? row_bio_row : page;
  assign row_bio_ready = bio_ready & ~reload_issue;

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
    if (rst_n & checks_on & start_valid) begin
      assert (engine_idle);
    end
    if (rst_n & checks_on & engine_owner_done & ((engine_state == ENGINE_INSERT) | (engine_state == ENGINE_FINAL) | (engine_state == ENGINE_MOVE))) begin
      assert (row_done_wrote != 2'b00);
    end
  end

endmodule
