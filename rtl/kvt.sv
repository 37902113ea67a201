// ============================================================================
// kvt.sv : key-value command translator top
// ============================================================================

module kvt
  import kvt_pkg::*;
#(
  // Stash entries, 8, 16 or 32
  parameter int STASH_ENTRIES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ahb_hclk,
  input  logic                     ahb_hresetn,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]               scan_out,

  // West: commands
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [HEADER_WIDTH-1:0]  cmd_header,
  input  logic [BEAT_WIDTH-1:0]    cmd_data,

  // East: block I/O, responses and refills
  output logic                     bio_valid,
  input  logic                     bio_ready,
  output logic [BIO_WIDTH-1:0]     bio_data,
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [HEADER_WIDTH-1:0]  rsp_header,
  output logic [RSP_WIDTH-1:0]     rsp_data,
  input  logic                     rfl_valid,
  output logic                     rfl_ready,
  input  logic [RFL_TAG_WIDTH-1:0] rfl_tag,
  input  logic [ROW_WIDTH-1:0]     rfl_data,

  // North: AHB-Lite
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp
);

  localparam int VC_LOCKS = 6;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // rst_n is registered once for each region, so the core reset starts and
  // ends one cycle after the port and no port path runs into the logic
  logic reset_west_n;
  logic reset_centre_n;
  logic reset_east_n;
  logic reset_north_n;
  logic reset_table0_n;
  logic reset_table1_n;

  always_ff @(posedge clk) begin
    reset_west_n   <= rst_n;
    reset_centre_n <= rst_n;
    reset_east_n   <= rst_n;
    reset_north_n  <= rst_n;
    reset_table0_n <= rst_n;
    reset_table1_n <= rst_n;
  end

  // ==========================================================================
  // Core readiness
  // ==========================================================================

  // Commands wait for both the index sweep with its stash reload and the
  // value-cache tag sweep
  logic index_ready;
  logic cache_ready;
  logic core_ready;

  assign core_ready = index_ready & cache_ready;

  // The register block synchronizes readiness into the fabric domain, so it
  // gets one flop rather than the gate that joins the two sweeps
  logic register_ready;

  always_ff @(posedge clk) begin
    if (!reset_north_n) begin
      register_ready <= 1'b0;
    end else begin
      register_ready <= core_ready;
    end
  end

  // ==========================================================================
  // Ingress and hasher
  // ==========================================================================

  logic                                 take_valid;
  logic [CLASS_WIDTH-1:0]               take_class;
  logic [CLASSES-1:0]                   class_ready;
  logic [CLASSES-1:0]                   class_empty;
  logic [CLASSES-1:0][EXTENT_WIDTH-1:0] class_extent;
  logic                                 key_valid;
  logic                                 key_ready;
  logic                                 key_first;
  logic                                 key_last;
  logic [1:0]                           key_op;
  logic [KEY_LEN_WIDTH-1:0]             key_len;
  logic [TAG_WIDTH-1:0]                 key_tag;
  logic                                 key_store;
  logic [BEAT_WIDTH-1:0]                key_data;
  logic                                 desc_valid;
  logic [TAG_WIDTH-1:0]                 desc_tag;
  logic [1:0]                           desc_op;
  logic [KEY_LEN_WIDTH-1:0]             desc_key_len;
  logic [VALUE_LEN_WIDTH-1:0]           desc_value_len;
  logic [HOST_ID_WIDTH-1:0]             desc_host_id;
  logic [EXTENT_WIDTH-1:0]              desc_extent;
  // verilator lint_off UNUSEDSIGNAL
  logic [CLASS_WIDTH-1:0]               desc_class;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]                           desc_status;
  logic                                 record_valid;
  logic [TAG_WIDTH-1:0]                 record_tag;
  logic [EXTENT_WIDTH-1:0]              record_extent;
  logic [LENGTH_WIDTH-1:0]              record_length;
  logic                                 record_cached;
  logic                                 value_valid;
  logic                                 value_second;
  logic [BEAT_WIDTH-1:0]                value_data;
  logic                                 store_done;
  logic                                 lane_busy;
  logic                                 lane_valid;
  logic                                 lane_key;
  logic                                 lane_store;
  logic [KEY_ENTRY_WIDTH-1:0]           lane_entry;
  logic                                 lane_second;
  logic                                 lane_single;
  logic [KEY_LEN_WIDTH-1:0]             lane_len;
  logic [BEAT_WIDTH-1:0]                lane_data;
  logic                                 check_valid;
  logic                                 check_ready;
  logic [TAG_WIDTH-1:0]                 check_tag;
  logic [1:0]                           check_part;
  logic                                 check_zero;
  logic [BIO_WIDTH-1:0]                 check_data;
  logic                                 check_done;
  logic                                 check_equal;
  logic                                 replay_valid;
  logic                                 replay_ready;
  logic [TAG_WIDTH-1:0]                 replay_tag;
  logic [1:0]                           replay_op;
  logic [KEY_LEN_WIDTH-1:0]             replay_key_len;
  logic                                 replay_beat_valid;
  logic                                 replay_beat_ready;
  logic                                 replay_beat_first;
  logic                                 replay_beat_last;
  logic [1:0]                           replay_beat_op;
  logic [KEY_LEN_WIDTH-1:0]             replay_beat_len;
  logic [TAG_WIDTH-1:0]                 replay_beat_tag;
  logic [BEAT_WIDTH-1:0]                replay_beat_data;
  logic                                 sent_valid;
  logic [TAG_WIDTH-1:0]                 sent_tag;

  logic                                 hash_valid;
  logic                                 hash_ready;
  logic [TAG_WIDTH-1:0]                 hash_tag;
  logic                                 hash_replay;
  logic                                 hash_store;
  logic [1:0]                           hash_op;
  logic [BUCKET_WIDTH-1:0]              hash_b0;
  logic [BUCKET_WIDTH-1:0]              hash_b1;
  logic [FP_WIDTH-1:0]                  hash_fp;
  logic [VINDEX_WIDTH-1:0]              hash_vindex;
  logic [KEY_ENTRY_WIDTH-1:0]           hash_entry;
  logic [KEY_LEN_WIDTH-1:0]             hash_key_len;

  kvt_ingress u_ingress (
    .clk               (clk),
    .rst_n             (reset_west_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_header        (cmd_header),
    .cmd_data          (cmd_data),
    .core_ready        (core_ready),
    .tag_free_valid    (sent_valid),
    .tag_free          (sent_tag),
    .take_valid        (take_valid),
    .take_class        (take_class),
    .class_ready       (class_ready),
    .class_empty       (class_empty),
    .class_extent      (class_extent),
    .key_valid         (key_valid),
    .key_ready         (key_ready),
    .key_first         (key_first),
    .key_last          (key_last),
    .key_op            (key_op),
    .key_len           (key_len),
    .key_tag           (key_tag),
    .key_store         (key_store),
    .key_data          (key_data),
    .desc_valid        (desc_valid),
    .desc_tag          (desc_tag),
    .desc_op           (desc_op),
    .desc_key_len      (desc_key_len),
    .desc_value_len    (desc_value_len),
    .desc_host_id      (desc_host_id),
    .desc_extent       (desc_extent),
    .desc_class        (desc_class),
    .desc_status       (desc_status),
    .record_valid      (record_valid),
    .record_tag        (record_tag),
    .record_extent     (record_extent),
    .record_length     (record_length),
    .record_cached     (record_cached),
    .value_valid       (value_valid),
    .value_second      (value_second),
    .value_data        (value_data),
    .lane_busy         (lane_busy),
    .store_done        (store_done),
    .check_valid       (check_valid),
    .check_ready       (check_ready),
    .check_tag         (check_tag),
    .check_part        (check_part),
    .check_zero        (check_zero),
    .check_data        (check_data),
    .check_done        (check_done),
    .check_equal       (check_equal),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_tag        (replay_tag),
    .replay_op         (replay_op),
    .replay_key_len    (replay_key_len),
    .replay_beat_valid (replay_beat_valid),
    .replay_beat_ready (replay_beat_ready),
    .replay_beat_first (replay_beat_first),
    .replay_beat_last  (replay_beat_last),
    .replay_beat_op    (replay_beat_op),
    .replay_beat_len   (replay_beat_len),
    .replay_beat_tag   (replay_beat_tag),
    .replay_beat_data  (replay_beat_data)
  );

  kvt_hasher u_hasher (
    .clk          (clk),
    .rst_n        (reset_west_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_first    (key_first),
    .key_last     (key_last),
    .key_op       (key_op),
    .key_len      (key_len),
    .key_tag      (key_tag),
    .key_store    (key_store),
    .key_data     (key_data),
    .replay_valid (replay_beat_valid),
    .replay_ready (replay_beat_ready),
    .replay_first (replay_beat_first),
    .replay_last  (replay_beat_last),
    .replay_op    (replay_beat_op),
    .replay_len   (replay_beat_len),
    .replay_tag   (replay_beat_tag),
    .replay_data  (replay_beat_data),
    .value_valid  (value_valid),
    .value_second (value_second),
    .value_data   (value_data),
    .lane_busy    (lane_busy),
    .lane_valid   (lane_valid),
    .lane_key     (lane_key),
    .lane_store   (lane_store),
    .lane_entry   (lane_entry),
    .lane_second  (lane_second),
    .lane_single  (lane_single),
    .lane_len     (lane_len),
    .lane_data    (lane_data),
    .hash_valid   (hash_valid),
    .hash_ready   (hash_ready),
    .hash_tag     (hash_tag),
    .hash_replay  (hash_replay),
    .hash_store   (hash_store),
    .hash_op      (hash_op),
    .hash_b0      (hash_b0),
    .hash_b1      (hash_b1),
    .hash_fp      (hash_fp),
    .hash_vindex  (hash_vindex),
    .hash_entry   (hash_entry),
    .hash_key_len (hash_key_len)
  );

  // ==========================================================================
  // Core results to the periphery
  // ==========================================================================

  logic                    core_bio_valid;
  logic                    core_bio_ready;
  logic [BIO_WIDTH-1:0]    core_bio_command;
  logic                    core_bio_has_data;
  logic [BIO_WIDTH-1:0]    core_bio_data;
  logic                    done_room;
  logic                    done_valid;
  logic [TAG_WIDTH-1:0]    done_tag;
  logic [1:0]              done_op;
  logic [2:0]              done_status;
  logic [HOST_ID_WIDTH-1:0] done_host_id;
  logic [SLOT_EXTENT_MSB:0] done_data;
  logic                    list_valid;
  logic [RSP_WIDTH-1:0]    list_rows;
  logic                    done_value_read;
  logic                    done_unconfirmed;
  logic                    done_cached;
  logic                    done_list;
  logic                    done_free_valid;
  logic [EXTENT_WIDTH-1:0] done_free_extent;
  logic [CLASS_WIDTH-1:0]  done_free_class;
  logic                    cache_hold;
  logic                    line_valid;
  logic [EXTENT_WIDTH-1:0] line_extent;
  logic                    line_key_equal;
  logic                    cache_free_valid;
  logic                    cache_free_ready;
  logic [VINDEX_WIDTH-1:0] cache_free_index;
  logic [EXTENT_WIDTH-1:0] cache_free_extent;

  // ==========================================================================
  // Lookup and update slots
  // ==========================================================================

  logic slot_update;
  logic lookup_fire;

  always_ff @(posedge clk) begin
    if (!reset_centre_n) begin
      slot_update <= 1'b0;
    end else begin
      slot_update <= ~slot_update;
    end
  end

  // Lookups are held while egress has little room, so completions are
  // rarely turned back in R2 and lookup slots are not spent on replays.
  // Retrieves also give way while the value cache has line work waiting.
  assign hash_ready  = ~slot_update & core_ready & done_room & ~(cache_hold & (hash_op == OP_RETRIEVE));
  assign lookup_fire = hash_valid & hash_ready;

  // ==========================================================================
  // Bucket table tiles
  // ==========================================================================

  logic                    table0_upd_valid;
  logic                    table0_upd_write;
  logic                    table0_upd_sweep;
  logic [BUCKET_WIDTH-1:0] table0_upd_bucket;
  logic [ROW_WIDTH-1:0]    table0_upd_row;
  logic                    table0_res_valid;
  logic                    table0_res_update;
  logic                    table0_res_hit;
  logic [1:0]              table0_res_match;
  logic [ROW_WIDTH-1:0]    table0_res_row;
  // verilator lint_off UNUSEDSIGNAL
  logic                    table0_scan_out;
  logic                    table1_scan_out;
  // verilator lint_on UNUSEDSIGNAL
  logic                    table1_upd_valid;
  logic                    table1_upd_write;
  logic                    table1_upd_sweep;
  logic [BUCKET_WIDTH-1:0] table1_upd_bucket;
  logic [ROW_WIDTH-1:0]    table1_upd_row;
  logic                    table1_res_valid;
  logic                    table1_res_update;
  logic                    table1_res_hit;
  logic [1:0]              table1_res_match;
  logic [ROW_WIDTH-1:0]    table1_res_row;

  kvt_table u_table0 (
    .clk        (clk),
    .rst_n      (reset_table0_n),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (table0_scan_out),
    .lkp_valid  (lookup_fire),
    .lkp_bucket (hash_b0),
    .lkp_fp     (hash_fp),
    .upd_valid  (table0_upd_valid),
    .upd_write  (table0_upd_write),
    .upd_sweep  (table0_upd_sweep),
    .upd_bucket (table0_upd_bucket),
    .upd_row    (table0_upd_row),
    .res_valid  (table0_res_valid),
    .res_update (table0_res_update),
    .res_hit    (table0_res_hit),
    .res_match  (table0_res_match),
    .res_row    (table0_res_row)
  );

  kvt_table u_table1 (
    .clk        (clk),
    .rst_n      (reset_table1_n),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (table1_scan_out),
    .lkp_valid  (lookup_fire),
    .lkp_bucket (hash_b1),
    .lkp_fp     (hash_fp),
    .upd_valid  (table1_upd_valid),
    .upd_write  (table1_upd_write),
    .upd_sweep  (table1_upd_sweep),
    .upd_bucket (table1_upd_bucket),
    .upd_row    (table1_upd_row),
    .res_valid  (table1_res_valid),
    .res_update (table1_res_update),
    .res_hit    (table1_res_hit),
    .res_match  (table1_res_match),
    .res_row    (table1_res_row)
  );

  // ==========================================================================
  // Command table, probe and displacement engine
  // ==========================================================================

  logic                          arrive_valid;
  logic [TAG_WIDTH-1:0]          arrive_tag;
  logic                          arrive_key_valid;
  logic [FP_WIDTH-1:0]           arrive_signature;
  logic [2:0]                    detail_status;
  logic [VALUE_LEN_WIDTH-1:0]    detail_value_len;
  logic [HOST_ID_WIDTH-1:0]      detail_host_id;
  logic [EXTENT_WIDTH-1:0]       detail_extent;
  logic [TAG_WIDTH-1:0]          pred_tag;
  logic                          pred_busy;
  logic                          writer_busy;
  logic                          repeat_miss;
  logic                          retry_lookup;
  logic                          decision_valid;
  logic [TAG_WIDTH-1:0]          decision_tag;
  action_t                       decision_action;
  logic                          decision_engine;
  logic                          decision_space;
  logic [BUCKET_WIDTH-1:0]       decision_bucket;
  logic [1:0]                    decision_op;
  logic [BUCKET_WIDTH-1:0]       decision_b0;
  logic [BUCKET_WIDTH-1:0]       decision_b1;
  logic [FP_WIDTH-1:0]           decision_fp;
  logic [VINDEX_WIDTH-1:0]       decision_vindex;
  logic [EXTENT_WIDTH-1:0]       decision_extent;
  logic [VALUE_LEN_WIDTH-1:0]    decision_value_len;
  logic [HOST_ID_WIDTH-1:0]      decision_host_id;
  logic [KEY_LEN_WIDTH-1:0]      decision_key_len;
  logic                          guard_valid;
  logic [BUCKET_WIDTH-1:0]       guard_b0;
  logic [BUCKET_WIDTH-1:0]       guard_b1;
  logic                          count_hit;
  logic                          count_full;
  logic                          engine_idle;
  logic                          engine_locked;
  logic                          engine_return_valid;
  logic [TAG_WIDTH-1:0]          engine_return_tag;
  logic                          engine_miss_valid;
  logic                          engine_miss_ready;
  logic [TAG_WIDTH-1:0]          engine_miss_tag;
  logic                          engine_miss_space;
  logic [BUCKET_WIDTH-1:0]       engine_miss_bucket;
  logic                          reserved_valid;
  logic [TAG_WIDTH-1:0]          reserved_tag;
  logic                          waiters_any;
  logic                          refill_valid;
  logic [TAG_WIDTH-1:0]          refill_tag;
  logic                          refill_space;
  logic [BUCKET_WIDTH-1:0]       refill_bucket;
  logic                          refill_locked;
  logic                          read_valid;
  logic                          read_ready;
  logic [TAG_WIDTH-1:0]          read_tag;
  logic                          read_space;
  logic [BUCKET_WIDTH-1:0]       read_bucket;
  logic                          pending0_valid;
  logic [9:0]                    pending0_address;
  logic [ROW_WIDTH-1:0]          pending0_row;
  logic                          pending1_valid;
  logic [9:0]                    pending1_address;
  logic [ROW_WIDTH-1:0]          pending1_row;
  logic                          displace_valid;
  logic [BUCKET_WIDTH-1:0]       displace_b0;
  logic [SLOT_WIDTH-1:0]         displace_slot;
  logic                          stash_write_valid;
  logic [$clog2(STASH_ENTRIES)-1:0] stash_write_index;
  logic                          stash_write_used;
  logic [BUCKET_WIDTH-1:0]       stash_write_b0;
  logic [SLOT_WIDTH-1:0]         stash_write_slot;
  logic [STASH_ENTRIES-1:0]      stash_used;
  logic [STASH_ENTRIES*BUCKET_WIDTH-1:0] stash_b0;
  logic [STASH_ENTRIES*SLOT_WIDTH-1:0]   stash_slot;
  logic                          engine_done_valid;
  logic                          engine_done_ready;
  logic [TAG_WIDTH-1:0]          engine_done_tag;
  logic [1:0]                    engine_done_op;
  logic [2:0]                    engine_done_status;
  logic [HOST_ID_WIDTH-1:0]      engine_done_host_id;
  logic [EXTENT_WIDTH-1:0]       engine_done_extent;
  logic [LENGTH_WIDTH-1:0]       engine_done_length;
  logic                          engine_done_free_valid;
  logic [EXTENT_WIDTH-1:0]       engine_done_free_extent;
  logic [CLASS_WIDTH-1:0]        engine_done_free_class;
  logic                          engine_bio_valid;
  logic                          engine_bio_ready;
  logic [BIO_WIDTH-1:0]          engine_bio_command;
  logic                          engine_bio_has_data;
  logic [BIO_WIDTH-1:0]          engine_bio_data;

  logic                    record_beat_valid;
  logic                    record_beat_ready;
  logic [TAG_WIDTH-1:0]    record_beat_tag;
  logic [1:0]              record_beat_space;
  logic [4:0]              record_beat_entry;
  logic [2:0]              record_beat_number;
  logic                    record_beat_epoch;
  logic [ROW_WIDTH-1:0]    record_beat_data;
  logic                    engine_read_valid;
  logic                    engine_read_ready;
  logic [1:0]              engine_read_space;
  logic [4:0]              engine_read_entry;
  logic [EXTENT_WIDTH-1:0] engine_read_extent;
  logic                    engine_waiting;
  logic [KEY_LEN_WIDTH-1:0] engine_key_len;
  logic                    reply_valid;
  logic [TAG_WIDTH-1:0]    reply_tag;
  logic [1:0]              reply_space;
  logic [4:0]              reply_entry;
  logic                    reply_equal;
  logic                    write_go;
  logic                    write_handed;
  logic                    confirm_busy;
  logic                    confirm_start;
  logic [TAG_WIDTH-1:0]    confirm_tag;
  logic [HOST_ID_WIDTH-1:0] confirm_host_id;
  logic [KEY_LEN_WIDTH-1:0] confirm_key_len;
  logic [CONFIRM_PLACES-1:0] confirm_places;
  logic [CONFIRM_PLACES*(SLOT_EXTENT_MSB+1)-1:0] confirm_slots;
  logic [STASH_ENTRIES-1:0] confirm_stash;
  logic                    confirm_done_valid;
  logic                    confirm_done_ready;
  logic [TAG_WIDTH-1:0]    confirm_done_tag;
  logic [2:0]              confirm_done_status;
  logic [HOST_ID_WIDTH-1:0] confirm_done_host_id;
  logic [SLOT_EXTENT_MSB:0] confirm_done_slot;
  logic                    record_read_valid;
  logic                    record_read_ready;
  logic [BIO_WIDTH-1:0]    record_read_command;
  logic                    epoch;

  // A command finishes for its key when its response is accepted on rsp_,
  // not when it is handed to egress. The accept comes from the east edge and
  // is registered again here to keep that wire off the command table's
  // compares. Ingress hands the tag out again two cycles after this finish at
  // the earliest, so the finish still lands first.
  logic                 finish_valid;
  logic [TAG_WIDTH-1:0] finish_tag;

  always_ff @(posedge clk) begin
    if (!reset_centre_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_tag <= sent_tag;
  end

  kvt_cmd_table u_cmd_table (
    .clk                 (clk),
    .rst_n               (reset_centre_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_tag            (desc_tag),
    .desc_op             (desc_op),
    .desc_key_len        (desc_key_len),
    .desc_value_len      (desc_value_len),
    .desc_host_id        (desc_host_id),
    .desc_extent         (desc_extent),
    .desc_status         (desc_status),
    .arrive_valid        (arrive_valid),
    .arrive_tag          (arrive_tag),
    .arrive_key_valid    (arrive_key_valid),
    .arrive_signature    (arrive_signature),
    .detail_status       (detail_status),
    .detail_value_len    (detail_value_len),
    .detail_host_id      (detail_host_id),
    .detail_extent       (detail_extent),
    .pred_tag            (pred_tag),
    .pred_busy           (pred_busy),
    .writer_busy         (writer_busy),
    .repeat_miss         (repeat_miss),
    .retry_lookup        (retry_lookup),
    .decision_valid      (decision_valid),
    .decision_tag        (decision_tag),
    .decision_action     (decision_action),
    .decision_space      (decision_space),
    .decision_bucket     (decision_bucket),
    .finish_valid        (finish_valid),
    .finish_tag          (finish_tag),
    .engine_idle         (engine_idle),
    .engine_locked       (engine_locked),
    .engine_return_valid (engine_return_valid),
    .engine_return_tag   (engine_return_tag),
    .engine_miss_valid   (engine_miss_valid),
    .engine_miss_ready   (engine_miss_ready),
    .engine_miss_tag     (engine_miss_tag),
    .engine_miss_space   (engine_miss_space),
    .engine_miss_bucket  (engine_miss_bucket),
    .reserved_valid      (reserved_valid),
    .reserved_tag        (reserved_tag),
    .waiters_any         (waiters_any),
    .refill_valid        (refill_valid),
    .refill_tag          (refill_tag),
    .refill_space        (refill_space),
    .refill_bucket       (refill_bucket),
    .refill_locked       (refill_locked),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_tag            (read_tag),
    .read_space          (read_space),
    .read_bucket         (read_bucket),
    .replay_valid        (replay_valid),
    .replay_ready        (replay_ready),
    .replay_tag          (replay_tag),
    .replay_op           (replay_op),
    .replay_key_len      (replay_key_len)
  );

  kvt_probe #(.STASH(STASH_ENTRIES)) u_probe (
    .clk                     (clk),
    .rst_n                   (reset_centre_n),
    .scan_en                 (scan_en),
    .issue_valid             (lookup_fire),
    .issue_tag               (hash_tag),
    .issue_replay            (hash_replay),
    .issue_op                (hash_op),
    .issue_b0                (hash_b0),
    .issue_fp                (hash_fp),
    .issue_vindex            (hash_vindex),
    .issue_key_len           (hash_key_len),
    .arrive_valid            (arrive_valid),
    .arrive_tag              (arrive_tag),
    .arrive_key_valid        (arrive_key_valid),
    .arrive_signature        (arrive_signature),
    .detail_status           (detail_status),
    .detail_value_len        (detail_value_len),
    .detail_host_id          (detail_host_id),
    .detail_extent           (detail_extent),
    .table0_valid            (table0_res_valid & ~table0_res_update),
    .table0_hit              (table0_res_hit),
    .table0_match            (table0_res_match),
    .table0_row              (table0_res_row),
    .table1_valid            (table1_res_valid & ~table1_res_update),
    .table1_hit              (table1_res_hit),
    .table1_match            (table1_res_match),
    .table1_row              (table1_res_row),
    .pending0_valid          (pending0_valid),
    .pending0_address        (pending0_address),
    .pending0_row            (pending0_row),
    .pending1_valid          (pending1_valid),
    .pending1_address        (pending1_address),
    .pending1_row            (pending1_row),
    .displace_valid          (displace_valid),
    .displace_b0             (displace_b0),
    .displace_slot           (displace_slot),
    .pred_tag                (pred_tag),
    .pred_busy               (pred_busy),
    .writer_busy             (writer_busy),
    .repeat_miss             (repeat_miss),
    .retry_lookup            (retry_lookup),
    .engine_idle             (engine_idle),
    .reserved_valid          (reserved_valid),
    .reserved_tag            (reserved_tag),
    .waiters_any             (waiters_any),
    .done_room               (done_room),
    .decision_valid          (decision_valid),
    .decision_tag            (decision_tag),
    .decision_action         (decision_action),
    .decision_engine         (decision_engine),
    .decision_space          (decision_space),
    .decision_bucket         (decision_bucket),
    .decision_op             (decision_op),
    .decision_b0             (decision_b0),
    .decision_b1             (decision_b1),
    .decision_fp             (decision_fp),
    .decision_vindex         (decision_vindex),
    .decision_extent         (decision_extent),
    .decision_value_len      (decision_value_len),
    .decision_host_id        (decision_host_id),
    .decision_key_len        (decision_key_len),
    .guard_valid             (guard_valid),
    .guard_b0                (guard_b0),
    .guard_b1                (guard_b1),
    .stash_write_valid       (stash_write_valid),
    .stash_write_index       (stash_write_index),
    .stash_write_used        (stash_write_used),
    .stash_write_b0          (stash_write_b0),
    .stash_write_slot        (stash_write_slot),
    .stash_used              (stash_used),
    .stash_b0                (stash_b0),
    .stash_slot              (stash_slot),
    .engine_done_valid       (engine_done_valid),
    .engine_done_ready       (engine_done_ready),
    .engine_done_tag         (engine_done_tag),
    .engine_done_op          (engine_done_op),
    .engine_done_status      (engine_done_status),
    .engine_done_host_id     (engine_done_host_id),
    .engine_done_extent      (engine_done_extent),
    .engine_done_length      (engine_done_length),
    .engine_done_free_valid  (engine_done_free_valid),
    .engine_done_free_extent (engine_done_free_extent),
    .engine_done_free_class  (engine_done_free_class),
    .line_valid              (line_valid),
    .line_extent             (line_extent),
    .line_key_equal          (line_key_equal),
    .confirm_busy            (confirm_busy),
    .confirm_start           (confirm_start),
    .confirm_tag             (confirm_tag),
    .confirm_host_id         (confirm_host_id),
    .confirm_key_len         (confirm_key_len),
    .confirm_places          (confirm_places),
    .confirm_slots           (confirm_slots),
    .confirm_stash           (confirm_stash),
    .confirm_done_valid      (confirm_done_valid),
    .confirm_done_ready      (confirm_done_ready),
    .confirm_done_tag        (confirm_done_tag),
    .confirm_done_status     (confirm_done_status),
    .confirm_done_host_id    (confirm_done_host_id),
    .confirm_done_slot       (confirm_done_slot),
    .done_valid              (done_valid),
    .done_tag                (done_tag),
    .done_op                 (done_op),
    .done_status             (done_status),
    .done_host_id            (done_host_id),
    .done_data               (done_data),
    .done_value_read         (done_value_read),
    .done_unconfirmed        (done_unconfirmed),
    .done_cached             (done_cached),
    .done_list               (done_list),
    .done_free_valid         (done_free_valid),
    .done_free_extent        (done_free_extent),
    .done_free_class         (done_free_class),
    .list_valid              (list_valid),
    .list_rows               (list_rows),
    .count_hit               (count_hit),
    .count_full              (count_full)
  );

  kvt_displace #(.STASH(STASH_ENTRIES)) u_displace (
    .clk               (clk),
    .rst_n             (reset_centre_n),
    .update_next       (~slot_update),
    .epoch             (epoch),
    .core_ready        (index_ready),
    .table0_upd_valid  (table0_upd_valid),
    .table0_upd_write  (table0_upd_write),
    .table0_upd_sweep  (table0_upd_sweep),
    .table0_upd_bucket (table0_upd_bucket),
    .table0_upd_row    (table0_upd_row),
    .table1_upd_valid  (table1_upd_valid),
    .table1_upd_write  (table1_upd_write),
    .table1_upd_sweep  (table1_upd_sweep),
    .table1_upd_bucket (table1_upd_bucket),
    .table1_upd_row    (table1_upd_row),
    .table0_res_valid  (table0_res_valid),
    .table0_res_update (table0_res_update),
    .table0_res_hit    (table0_res_hit),
    .table0_res_row    (table0_res_row),
    .table1_res_valid  (table1_res_valid),
    .table1_res_update (table1_res_update),
    .table1_res_hit    (table1_res_hit),
    .table1_res_row    (table1_res_row),
    .rfl_valid         (rfl_valid),
    .rfl_ready         (rfl_ready),
    .rfl_tag           (rfl_tag),
    .rfl_data          (rfl_data),
    .record_beat_valid  (record_beat_valid),
    .record_beat_ready  (record_beat_ready),
    .record_beat_tag    (record_beat_tag),
    .record_beat_space  (record_beat_space),
    .record_beat_entry  (record_beat_entry),
    .record_beat_number (record_beat_number),
    .record_beat_epoch  (record_beat_epoch),
    .record_beat_data   (record_beat_data),
    .record_read_valid  (engine_read_valid),
    .record_read_ready  (engine_read_ready),
    .record_read_space  (engine_read_space),
    .record_read_entry  (engine_read_entry),
    .record_read_extent (engine_read_extent),
    .record_waiting     (engine_waiting),
    .record_key_len     (engine_key_len),
    .reply_valid        (reply_valid),
    .reply_tag          (reply_tag),
    .reply_space        (reply_space),
    .reply_entry        (reply_entry),
    .reply_equal        (reply_equal),
    .write_go           (write_go),
    .write_handed       (write_handed),
    .refill_valid      (refill_valid),
    .refill_tag        (refill_tag),
    .refill_space      (refill_space),
    .refill_bucket     (refill_bucket),
    .refill_locked     (refill_locked),
    .start_valid       (decision_engine),
    .start_tag         (decision_tag),
    .start_op          (decision_op),
    .start_b0          (decision_b0),
    .start_b1          (decision_b1),
    .start_fp          (decision_fp),
    .start_vindex      (decision_vindex),
    .start_extent      (decision_extent),
    .start_value_len   (decision_value_len),
    .start_host_id     (decision_host_id),
    .start_key_len     (decision_key_len),
    .guard_valid       (guard_valid),
    .guard_b0          (guard_b0),
    .guard_b1          (guard_b1),
    .decision_valid    (decision_valid),
    .decision_tag      (decision_tag),
    .engine_idle       (engine_idle),
    .engine_locked     (engine_locked),
    .return_valid      (engine_return_valid),
    .return_tag        (engine_return_tag),
    .miss_valid        (engine_miss_valid),
    .miss_ready        (engine_miss_ready),
    .miss_tag          (engine_miss_tag),
    .miss_space        (engine_miss_space),
    .miss_bucket       (engine_miss_bucket),
    .stash_used        (stash_used),
    .stash_b0          (stash_b0),
    .stash_slot        (stash_slot),
    .stash_write_valid (stash_write_valid),
    .stash_write_index (stash_write_index),
    .stash_write_used  (stash_write_used),
    .stash_write_b0    (stash_write_b0),
    .stash_write_slot  (stash_write_slot),
    .pending0_valid    (pending0_valid),
    .pending0_address  (pending0_address),
    .pending0_row      (pending0_row),
    .pending1_valid    (pending1_valid),
    .pending1_address  (pending1_address),
    .pending1_row      (pending1_row),
    .displace_valid    (displace_valid),
    .displace_b0       (displace_b0),
    .displace_slot     (displace_slot),
    .bio_valid         (engine_bio_valid),
    .bio_ready         (engine_bio_ready),
    .bio_command       (engine_bio_command),
    .bio_has_data      (engine_bio_has_data),
    .bio_data          (engine_bio_data),
    .done_valid        (engine_done_valid),
    .done_ready        (engine_done_ready),
    .done_tag          (engine_done_tag),
    .done_op           (engine_done_op),
    .done_status       (engine_done_status),
    .done_host_id      (engine_done_host_id),
    .done_extent       (engine_done_extent),
    .done_length       (engine_done_length),
    .done_free_valid   (engine_done_free_valid),
    .done_free_extent  (engine_done_free_extent),
    .done_free_class   (engine_done_free_class),
    .cache_free_valid  (cache_free_valid),
    .cache_free_ready  (cache_free_ready),
    .cache_free_index  (cache_free_index),
    .cache_free_extent (cache_free_extent)
  );

  // ==========================================================================
  // Record reads and their replies
  // ==========================================================================

  kvt_confirm #(.STASH(STASH_ENTRIES)) u_confirm (
    .clk                (clk),
    .rst_n              (reset_centre_n),
    .epoch              (epoch),
    .start_valid        (confirm_start),
    .start_tag          (confirm_tag),
    .start_host_id      (confirm_host_id),
    .start_key_len      (confirm_key_len),
    .start_places       (confirm_places),
    .start_slots        (confirm_slots),
    .start_stash        (confirm_stash),
    .busy               (confirm_busy),
    .stash_slot         (stash_slot),
    .done_valid         (confirm_done_valid),
    .done_ready         (confirm_done_ready),
    .done_tag           (confirm_done_tag),
    .done_status        (confirm_done_status),
    .done_host_id       (confirm_done_host_id),
    .done_slot          (confirm_done_slot),
    .engine_read_valid  (engine_read_valid),
    .engine_read_ready  (engine_read_ready),
    .engine_read_space  (engine_read_space),
    .engine_read_entry  (engine_read_entry),
    .engine_read_extent (engine_read_extent),
    .engine_waiting     (engine_waiting),
    .engine_tag         (engine_done_tag),
    .engine_key_len     (engine_key_len),
    .reply_valid        (reply_valid),
    .reply_tag          (reply_tag),
    .reply_space        (reply_space),
    .reply_entry        (reply_entry),
    .reply_equal        (reply_equal),
    .beat_valid         (record_beat_valid),
    .beat_ready         (record_beat_ready),
    .beat_tag           (record_beat_tag),
    .beat_space         (record_beat_space),
    .beat_entry         (record_beat_entry),
    .beat_number        (record_beat_number),
    .beat_epoch         (record_beat_epoch),
    .beat_data          (record_beat_data),
    .check_valid        (check_valid),
    .check_ready        (check_ready),
    .check_tag          (check_tag),
    .check_part         (check_part),
    .check_zero         (check_zero),
    .check_data         (check_data),
    .check_done         (check_done),
    .check_equal        (check_equal),
    .read_valid         (record_read_valid),
    .read_ready         (record_read_ready),
    .read_command       (record_read_command)
  );

  // ==========================================================================
  // Block I/O merge
  // ==========================================================================

  // The command path (bucket reads and record reads) and the engine's
  // messages share the egress input. Each message is passed whole, and
  // while both sides wait they alternate message by message, as do the
  // two kinds of read within the command path.
  logic                 bio_engine_turn;
  logic                 bio_prefer_engine;
  logic                 read_prefer_record;
  logic                 read_pick_record;
  logic                 path_valid;
  logic [BIO_WIDTH-1:0] path_command;
  logic [BIO_WIDTH-1:0] read_command;

  always_comb begin
    read_command                                 = '0;
    read_command[BIO_KIND_MSB:BIO_KIND_LSB]     = KIND_BUCKET_READ;
    read_command[BIO_TAG_MSB:BIO_TAG_LSB]       = read_tag;
    read_command[BIO_SPACE_MSB:BIO_SPACE_LSB]   = {1'b0, read_space};
    read_command[BIO_BUCKET_MSB:BIO_BUCKET_LSB] = read_bucket;
    read_command[BIO_EPOCH_BIT]                 = epoch;
  end

  assign read_pick_record  = record_read_valid & (~read_valid | read_prefer_record);
  assign path_valid        = read_valid | record_read_valid;
  assign path_command      = read_pick_record ? record_read_command : read_command;

  assign bio_engine_turn   = engine_bio_valid & (~path_valid | bio_prefer_engine);
  assign core_bio_valid    = path_valid | engine_bio_valid;
  assign core_bio_command  = bio_engine_turn ? engine_bio_command : path_command;
  assign core_bio_has_data = bio_engine_turn & engine_bio_has_data;
  assign core_bio_data     = engine_bio_data;
  assign read_ready        = core_bio_ready & ~bio_engine_turn & ~read_pick_record;
  assign record_read_ready = core_bio_ready & ~bio_engine_turn & read_pick_record;
  assign engine_bio_ready  = core_bio_ready & bio_engine_turn;

  always_ff @(posedge clk) begin
    if (!reset_centre_n) begin
      bio_prefer_engine  <= 1'b0;
      read_prefer_record <= 1'b0;
    end else if (core_bio_valid & core_bio_ready) begin
      bio_prefer_engine <= ~bio_engine_turn;
      if (~bio_engine_turn) begin
        read_prefer_record <= ~read_pick_record;
      end
    end
  end

  // ==========================================================================
  // Value cache
  // ==========================================================================

  logic [VINDEX_WIDTH-1:0]               cache_hit_index;
  logic [4*ROW_WIDTH-1:0]                cache_line;
  logic                                  reread_valid;
  logic                                  reread_ready;
  logic [VINDEX_WIDTH-1:0]               reread_index;
  logic [VC_LOCKS-1:0]                   line_lock_valid;
  logic [VC_LOCKS-1:0][VINDEX_WIDTH-1:0] line_lock_index;
  logic                                  value_write_valid;
  logic                                  value_write_ready;
  logic                                  value_write_record;
  logic [TAG_WIDTH-1:0]                  value_write_tag;
  logic [EXTENT_WIDTH-1:0]               value_write_extent;
  logic [LENGTH_WIDTH-1:0]               value_write_length;
  logic [KEY_LEN_WIDTH-1:0]              value_write_key_len;
  logic [4*ROW_WIDTH-1:0]                value_write_key;
  logic [4*ROW_WIDTH-1:0]                value_write_data;
  logic                                  value_write_sent;
  logic                                  value_pending_valid;
  logic [TAG_WIDTH-1:0]                  value_pending_tag;

  kvt_vcache #(.LOCKS(VC_LOCKS)) u_vcache (
    .clk            (clk),
    .rst_n          (reset_east_n),
    .scan_en        (scan_en),
    .sweep_done     (cache_ready),
    .hold           (cache_hold),
    .lookup_valid   (lookup_fire & (hash_op == OP_RETRIEVE)),
    .lookup_index   (hash_vindex),
    .lookup_entry   (hash_entry),
    .line_valid     (line_valid),
    .line_extent    (line_extent),
    .line_key_equal (line_key_equal),
    .hit_index      (cache_hit_index),
    .line_data      (cache_line),
    .reread_valid   (reread_valid),
    .reread_ready   (reread_ready),
    .reread_index   (reread_index),
    .lock_valid     (line_lock_valid),
    .lock_index     (line_lock_index),
    .lane_valid     (lane_valid),
    .lane_key       (lane_key),
    .lane_store     (lane_store),
    .lane_entry     (lane_entry),
    .lane_second    (lane_second),
    .lane_single    (lane_single),
    .lane_len       (lane_len),
    .lane_data      (lane_data),
    .record_valid   (record_valid),
    .record_tag     (record_tag),
    .record_extent  (record_extent),
    .record_length  (record_length),
    .record_cached  (record_cached),
    .index_valid    (lookup_fire & hash_store & ~hash_replay),
    .index          (hash_vindex),
    .store_done     (store_done),
    .write_go       (write_go),
    .write_handed   (write_handed),
    .write_valid    (value_write_valid),
    .write_ready    (value_write_ready),
    .write_record   (value_write_record),
    .write_tag      (value_write_tag),
    .write_extent   (value_write_extent),
    .write_length   (value_write_length),
    .write_key_len  (value_write_key_len),
    .write_key      (value_write_key),
    .write_data     (value_write_data),
    .write_sent     (value_write_sent),
    .pending_valid  (value_pending_valid),
    .pending_tag    (value_pending_tag),
    .free_valid     (cache_free_valid),
    .free_ready     (cache_free_ready),
    .free_index     (cache_free_index),
    .free_extent    (cache_free_extent)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  logic                    push_valid;
  logic                    push_ready;
  logic [CLASS_WIDTH-1:0]  push_class;
  logic [EXTENT_WIDTH-1:0] push_extent;

  kvt_egress #(.LOCKS(VC_LOCKS)) u_egress (
    .clk               (clk),
    .rst_n             (reset_east_n),
    .scan_en           (scan_en),
    .bio_valid         (bio_valid),
    .bio_ready         (bio_ready),
    .bio_data          (bio_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_header        (rsp_header),
    .rsp_data          (rsp_data),
    .core_bio_valid    (core_bio_valid),
    .core_bio_ready    (core_bio_ready),
    .core_bio_command  (core_bio_command),
    .core_bio_has_data (core_bio_has_data),
    .core_bio_data     (core_bio_data),
    .done_valid        (done_valid),
    .done_room         (done_room),
    .done_tag          (done_tag),
    .done_op           (done_op),
    .done_status       (done_status),
    .done_host_id      (done_host_id),
    .done_extent       (done_data[SLOT_EXTENT_MSB:SLOT_EXTENT_LSB]),
    .done_length       (done_data[SLOT_LENGTH_MSB:SLOT_LENGTH_LSB]),
    .done_value_read   (done_value_read),
    .done_unconfirmed  (done_unconfirmed),
    .done_cached       (done_cached),
    .done_list         (done_list),
    .list_valid        (list_valid),
    .list_rows         (list_rows),
    .done_free_valid   (done_free_valid),
    .done_free_extent  (done_free_extent),
    .done_free_class   (done_free_class),
    .cache_index       (cache_hit_index),
    .cache_line        (cache_line),
    .reread_valid      (reread_valid),
    .reread_ready      (reread_ready),
    .reread_index      (reread_index),
    .lock_valid        (line_lock_valid),
    .lock_index        (line_lock_index),
    .value_valid       (value_write_valid),
    .value_ready       (value_write_ready),
    .value_record      (value_write_record),
    .value_tag         (value_write_tag),
    .value_extent      (value_write_extent),
    .value_length      (value_write_length),
    .value_key_len     (value_write_key_len),
    .value_key         (value_write_key),
    .value_data        (value_write_data),
    .value_sent        (value_write_sent),
    .pending_valid     (value_pending_valid),
    .pending_tag       (value_pending_tag),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_class        (push_class),
    .push_extent       (push_extent),
    .sent_valid        (sent_valid),
    .sent_tag          (sent_tag)
  );

  // ==========================================================================
  // Extent allocator
  // ==========================================================================

  logic        free_request;
  logic        free_done;
  logic        free_error;
  logic [31:0] free_read_data;
  logic        core_request;
  logic [11:0] core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_read_data;

  kvt_alloc u_alloc (
    .clk           (clk),
    .rst_n         (reset_north_n),
    .take_valid    (take_valid),
    .take_class    (take_class),
    .class_ready   (class_ready),
    .class_empty   (class_empty),
    .class_extent  (class_extent),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_class    (push_class),
    .push_extent   (push_extent),
    .fw_request    (free_request),
    .fw_address    (core_address),
    .fw_write      (core_write),
    .fw_write_data (core_write_data),
    .fw_done       (free_done),
    .fw_error      (free_error),
    .fw_read_data  (free_read_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  kvt_csr u_csr (
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .clk             (clk),
    .rst_n           (reset_north_n),
    .core_ready      (register_ready),
    .core_request    (core_request),
    .core_address    (core_address),
    .core_write      (core_write),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_error      (core_error),
    .core_read_data  (core_read_data)
  );

  kvt_counters #(.STASH(STASH_ENTRIES)) u_counters (
    .clk            (clk),
    .rst_n          (reset_north_n),
    .count_command  (desc_valid),
    .count_hit      (count_hit),
    .count_miss     (core_bio_valid & core_bio_ready & (core_bio_command[BIO_KIND_MSB:BIO_KIND_LSB] == KIND_BUCKET_READ)),
    .count_full     (count_full),
    .stash_used     (stash_used),
    .core_request   (core_request),
    .core_address   (core_address),
    .core_write     (core_write),
    .core_done      (core_done),
    .core_error     (core_error),
    .core_read_data (core_read_data),
    .free_request   (free_request),
    .free_done      (free_done),
    .free_error     (free_error),
    .free_read_data (free_read_data)
  );

endmodule
