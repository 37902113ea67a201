// ============================================================================
// kvt_vcache.sv : direct-mapped value cache of key and value lines
// ============================================================================

module kvt_vcache
  import kvt_pkg::*;
#(
  parameter int LOCKS = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  output logic                               sweep_done,
  output logic                               hold,

  // Lookup in S1, key compare in R1, line tag in S2, value in E1
  input  logic                               lookup_valid,
  input  logic [VINDEX_WIDTH-1:0]            lookup_index,
  input  logic [KEY_ENTRY_WIDTH-1:0]         lookup_entry,
  output logic                               line_valid,
  output logic [EXTENT_WIDTH-1:0]            line_extent,
  output logic                               line_key_equal,
  output logic [VINDEX_WIDTH-1:0]            hit_index,
  output logic [4*ROW_WIDTH-1:0]             line_data,

  // Second read of a value for a response that waited
  input  logic                               reread_valid,
  output logic                               reread_ready,
  input  logic [VINDEX_WIDTH-1:0]            reread_index,
  input  logic [LOCKS-1:0]                   lock_valid,
  input  logic [LOCKS-1:0][VINDEX_WIDTH-1:0] lock_index,

  // Key and value beats from the hasher
  input  logic                               lane_valid,
  input  logic                               lane_key,
  input  logic                               lane_store,
  input  logic [KEY_ENTRY_WIDTH-1:0]         lane_entry,
  input  logic                               lane_second,
  input  logic                               lane_single,
  input  logic [KEY_LEN_WIDTH-1:0]           lane_len,
  input  logic [BEAT_WIDTH-1:0]              lane_data,

  // Store from ingress, line index from its first lookup
  input  logic                               record_valid,
  input  logic [TAG_WIDTH-1:0]               record_tag,
  input  logic [EXTENT_WIDTH-1:0]            record_extent,
  input  logic [LENGTH_WIDTH-1:0]            record_length,
  input  logic                               record_cached,
  input  logic                               index_valid,
  input  logic [VINDEX_WIDTH-1:0]            index,
  output logic                               store_done,

  // RECORD_WRITE and VALUE_WRITE once the engine knows the outcome
  input  logic                               write_go,
  output logic                               write_handed,
  output logic                               write_valid,
  input  logic                               write_ready,
  output logic                               write_record,
  output logic [TAG_WIDTH-1:0]               write_tag,
  output logic [EXTENT_WIDTH-1:0]            write_extent,
  output logic [LENGTH_WIDTH-1:0]            write_length,
  output logic [KEY_LEN_WIDTH-1:0]           write_key_len,
  output logic [4*ROW_WIDTH-1:0]             write_key,
  output logic [4*ROW_WIDTH-1:0]             write_data,
  input  logic                               write_sent,
  output logic                               pending_valid,
  output logic [TAG_WIDTH-1:0]               pending_tag,

  // Invalidate when an extent is freed
  input  logic                               free_valid,
  output logic                               free_ready,
  input  logic [VINDEX_WIDTH-1:0]            free_index,
  input  logic [EXTENT_WIDTH-1:0]            free_extent
);

  localparam int BANKS      = 4;
  localparam int TAG_BITS   = 32;
  localparam int FREE_DEPTH = 4;
  localparam int HALF       = BEAT_WIDTH;
  localparam int ADDRESS    = VINDEX_WIDTH + 1;

  // A line is two words of each bank, the key half at word 0 and the value
  // half at word 1. Each line has two tag words, its valid bit and extent
  // at word 0 and its key length at word 1.
  localparam logic KEY_WORD   = 1'b0;
  localparam logic VALUE_WORD = 1'b1;

  // ==========================================================================
  // Key entries
  // ==========================================================================

  logic [HALF-1:0]          entry_low  [KEY_ENTRIES];
  logic [HALF-1:0]          entry_high [KEY_ENTRIES];
  logic [KEY_LEN_WIDTH-1:0] entry_len  [KEY_ENTRIES];

  for (genvar e = 0; e < KEY_ENTRIES; e++) begin : g_entry
    logic                     low_write;
    logic                     high_write;
    logic                     low_clk;
    logic                     high_clk;
    logic [HALF-1:0]          low_q;
    logic [HALF-1:0]          high_q;
    logic [KEY_LEN_WIDTH-1:0] len_q;

    assign low_write  = lane_valid && lane_key && !lane_store && lane_entry == KEY_ENTRY_WIDTH'(e)
                        && !lane_second;
    assign high_write = lane_valid && lane_key && !lane_store && lane_entry == KEY_ENTRY_WIDTH'(e)
                        && (lane_second || lane_single);

    kvt_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    kvt_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= lane_data;
      len_q <= lane_len;
    end

    always_ff @(posedge high_clk) begin
      high_q <= lane_single ? '0 : lane_data;
    end

    assign entry_low[e]  = low_q;
    assign entry_high[e] = high_q;
    assign entry_len[e]  = len_q;
  end

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  // R0 reads the key half and the key-length word, R1 compares them with
  // the command's key and reads the extent word, S2 offers the line and
  // reads the value half when the tag is valid. A lookup whose R0 falls
  // inside a store's line update is forced to show no line.
  logic                       transition_q;
  logic [VINDEX_WIDTH-1:0]    transition_index_q;

  logic                       s1_valid_q;
  logic [VINDEX_WIDTH-1:0]    s1_index_q;
  logic [KEY_ENTRY_WIDTH-1:0] s1_entry_q;
  logic                       s2_valid_q;
  logic                       s2_forced_q;
  logic [VINDEX_WIDTH-1:0]    s2_index_q;
  logic [KEY_ENTRY_WIDTH-1:0] s2_entry_q;
  logic                       s3_valid_q;
  logic                       s3_forced_q;
  logic                       s3_equal_q;
  logic [VINDEX_WIDTH-1:0]    s3_index_q;
  logic                       s4_valid_q;
  logic                       s4_forced_q;
  logic                       s4_equal_q;
  logic [VINDEX_WIDTH-1:0]    s4_index_q;
  logic [TAG_BITS-1:0]        s4_tag_q;
  logic                       s5_valid_q;
  logic [VINDEX_WIDTH-1:0]    s5_index_q;

  logic [TAG_BITS-1:0]        tag_read_data;
  logic [4*ROW_WIDTH-1:0]     data_read;
  logic                       s4_data_read;
  logic                       key_equal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q    <= 1'b0;
      s2_valid_q    <= 1'b0;
      s3_valid_q    <= 1'b0;
      s4_valid_q    <= 1'b0;
      s5_valid_q    <= 1'b0;
    end else begin
      s1_valid_q    <= lookup_valid;
      s2_valid_q    <= s1_valid_q;
      s3_valid_q    <= s2_valid_q;
      s4_valid_q    <= s3_valid_q;
      s5_valid_q    <= s4_valid_q;
    end
  end

  assign key_equal = {entry_high[s2_entry_q], entry_low[s2_entry_q]} == data_read
                     && entry_len[s2_entry_q] == tag_read_data[KEY_LEN_WIDTH-1:0];

  always_ff @(posedge clk) begin
    s1_index_q    <= lookup_index;
    s1_entry_q    <= lookup_entry;
    s2_index_q    <= s1_index_q;
    s2_entry_q    <= s1_entry_q;
    s2_forced_q   <= transition_q && (transition_index_q == s1_index_q);
    s3_index_q    <= s2_index_q;
    s3_forced_q   <= s2_forced_q;
    s3_equal_q    <= key_equal;
    s4_index_q    <= s3_index_q;
    s4_forced_q   <= s3_forced_q;
    s4_equal_q    <= s3_equal_q;
    s4_tag_q      <= tag_read_data;
    s5_index_q    <= s4_index_q;
  end

  assign s4_data_read   = s4_valid_q && s4_tag_q[TAG_BITS-1] && !s4_forced_q;
  assign line_valid     = s4_data_read;
  assign line_extent    = s4_tag_q[EXTENT_WIDTH-1:0];
  assign line_key_equal = s4_equal_q;
  assign hit_index      = s5_index_q;
  assign line_data      = data_read;
  assign reread_ready   = !s1_valid_q && !s4_data_read;

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic [ADDRESS:0] sweep_count_q;
  logic             sweep_write;

  assign sweep_done  = sweep_count_q[ADDRESS];
  assign sweep_write = !sweep_done && !s1_valid_q && !s2_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count_q <= '0;
    end else if (sweep_write) begin
      sweep_count_q <= sweep_count_q + 1'b1;
    end
  end

  // ==========================================================================
  // Invalidate queue
  // ==========================================================================

  logic [VINDEX_WIDTH-1:0] free_index_q  [FREE_DEPTH];
  logic [EXTENT_WIDTH-1:0] free_extent_q [FREE_DEPTH];
  logic [1:0]              free_write_q;
  logic [1:0]              free_read_q;
  logic [2:0]              free_count_q;
  logic                    free_push;
  logic                    free_pop;

  assign free_ready = free_count_q != 3'(FREE_DEPTH);
  assign free_push  = free_valid && free_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_write_q <= '0;
      free_read_q  <= '0;
      free_count_q <= '0;
    end else begin
      if (free_push) begin
        free_write_q <= free_write_q + 2'd1;
      end
      if (free_pop) begin
        free_read_q <= free_read_q + 2'd1;
      end
      free_count_q <= free_count_q + {2'd0, free_push} - {2'd0, free_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) begin
      free_index_q[free_write_q]  <= free_index;
      free_extent_q[free_write_q] <= free_extent;
    end
  end

  // ==========================================================================
  // Store slot
  // ==========================================================================

  logic                     record_valid_q;
  logic [TAG_WIDTH-1:0]     record_tag_q;
  logic [EXTENT_WIDTH-1:0]  record_extent_q;
  logic [LENGTH_WIDTH-1:0]  record_length_q;
  logic                     record_cached_q;
  logic                     record_second_q;
  logic [KEY_LEN_WIDTH-1:0] key_len_q;
  logic                     key_done_q;
  logic [1:0]               beats_q;
  logic                     index_valid_q;
  logic [VINDEX_WIDTH-1:0]  index_q;
  logic                     line_done_q;
  logic                     go_q;
  logic                     record_handed_q;
  logic                     value_handed_q;
  logic [1:0]               sent_q;
  logic                     data_complete;
  logic                     line_written;
  logic                     record_finish;
  logic                     all_sent;
  logic [1:0]               beats_base;
  logic                     key_beat;
  logic                     key_last_beat;
  logic                     value_beat;
  logic [BEAT_WIDTH-1:0]    key_low_q;
  logic [BEAT_WIDTH-1:0]    key_high_q;
  logic [BEAT_WIDTH-1:0]    value_low_q;
  logic [BEAT_WIDTH-1:0]    value_high_q;

  assign key_beat      = lane_valid && lane_key && lane_store;
  assign key_last_beat = key_beat && (lane_second || lane_single);
  assign value_beat    = lane_valid && !lane_key;

  assign data_complete = key_done_q
                         && (!record_cached_q || (beats_q == (record_second_q ? 2'd2 : 2'd1)));
  assign all_sent      = sent_q == (record_cached_q ? 2'd2 : 2'd1);
  assign record_finish = record_valid_q && line_done_q && value_handed_q && all_sent;
  assign beats_base    = record_valid ? 2'd0 : beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q  <= 1'b0;
      index_valid_q   <= 1'b0;
      line_done_q     <= 1'b0;
      key_done_q      <= 1'b0;
      go_q            <= 1'b0;
      record_handed_q <= 1'b0;
      value_handed_q  <= 1'b0;
      sent_q          <= '0;
      beats_q         <= '0;
      store_done      <= 1'b0;
    end else begin
      store_done <= record_finish;
      if (record_valid) begin
        record_valid_q <= 1'b1;
      end else if (record_finish) begin
        record_valid_q <= 1'b0;
      end
      if (index_valid) begin
        index_valid_q <= 1'b1;
      end else if (record_finish) begin
        index_valid_q <= 1'b0;
      end
      if (line_written) begin
        line_done_q <= 1'b1;
      end else if (record_finish) begin
        line_done_q <= 1'b0;
      end
      if (key_last_beat) begin
        key_done_q <= 1'b1;
      end else if (record_finish) begin
        key_done_q <= 1'b0;
      end
      if (write_go && record_valid_q) begin
        go_q <= 1'b1;
      end else if (record_finish) begin
        go_q <= 1'b0;
      end
      if (write_valid && write_ready && write_record) begin
        record_handed_q <= 1'b1;
      end else if (record_finish) begin
        record_handed_q <= 1'b0;
      end
      if (write_valid && write_ready && (!write_record || !record_cached_q)) begin
        value_handed_q <= 1'b1;
      end else if (record_finish) begin
        value_handed_q <= 1'b0;
      end
      if (record_finish) begin
        sent_q <= '0;
      end else if (write_sent) begin
        sent_q <= sent_q + 2'd1;
      end
      beats_q <= beats_base + {1'b0, value_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_tag_q    <= record_tag;
      record_extent_q <= record_extent;
      record_length_q <= record_length;
      record_cached_q <= record_cached;
      record_second_q <= record_length > LENGTH_WIDTH'(BEAT_WIDTH / 8);
    end
    if (index_valid) begin
      index_q <= index;
    end
  end

  // Key and value buffers. A short key or value leaves its upper half zero.
  logic key_low_clk;
  logic key_high_clk;
  logic value_low_clk;
  logic value_high_clk;

  kvt_clock_gate u_key_low_gate (
    .clk         (clk),
    .enable      (key_beat && !lane_second),
    .test_enable (scan_en),
    .gated_clk   (key_low_clk)
  );

  kvt_clock_gate u_key_high_gate (
    .clk         (clk),
    .enable      (key_beat && (lane_second || lane_single)),
    .test_enable (scan_en),
    .gated_clk   (key_high_clk)
  );

  kvt_clock_gate u_value_low_gate (
    .clk         (clk),
    .enable      (value_beat && !lane_second),
    .test_enable (scan_en),
    .gated_clk   (value_low_clk)
  );

  kvt_clock_gate u_value_high_gate (
    .clk         (clk),
    .enable      (record_valid || (value_beat && lane_second)),
    .test_enable (scan_en),
    .gated_clk   (value_high_clk)
  );

  always_ff @(posedge key_low_clk) begin
    key_low_q <= lane_data;
    key_len_q <= lane_len;
  end

  always_ff @(posedge key_high_clk) begin
    key_high_q <= lane_single ? '0 : lane_data;
  end

  always_ff @(posedge value_low_clk) begin
    value_low_q <= lane_data;
  end

  // A value beat can arrive in the cycle of its record, so the clear gives
  // way to it
  always_ff @(posedge value_high_clk) begin
    value_high_q <= (value_beat && lane_second) ? lane_data : '0;
  end

  // The record goes first, then the value of a cached store
  assign write_valid   = record_valid_q && go_q && data_complete && !value_handed_q;
  assign write_record  = !record_handed_q;
  assign write_tag     = record_tag_q;
  assign write_extent  = record_extent_q;
  assign write_length  = record_length_q;
  assign write_key_len = key_len_q;
  assign write_key     = {key_high_q, key_low_q};
  assign write_data    = {value_high_q, value_low_q};
  assign write_handed  = record_valid_q && value_handed_q;
  assign pending_valid = record_valid_q && !all_sent;
  assign pending_tag   = record_tag_q;

  // ==========================================================================
  // Line maintenance
  // ==========================================================================

  typedef enum logic [2:0] {
    KEEP_IDLE,
    KEEP_STORE_KEY,
    KEEP_STORE_VALUE,
    KEEP_STORE_LENGTH,
    KEEP_STORE_TAG,
    KEEP_FREE_READ,
    KEEP_FREE_CHECK,
    KEEP_FREE_WRITE
  } keep_state_t;

  keep_state_t             keep_state_q;
  logic [VINDEX_WIDTH-1:0] free_line_q;
  logic [EXTENT_WIDTH-1:0] free_match_q;
  logic                    tag_slot;
  logic                    data_slot;
  logic                    line_locked;
  logic                    data_write;
  logic                    store_ready;

  assign tag_slot    = !s1_valid_q && !s2_valid_q && sweep_done;
  assign data_slot   = !s1_valid_q && !s4_data_read && !reread_valid;
  assign store_ready = sweep_done && record_valid_q && index_valid_q && data_complete && !line_done_q;

  always_comb begin
    line_locked = (s1_valid_q && s1_index_q == index_q)
                  || (s2_valid_q && s2_index_q == index_q)
                  || (s3_valid_q && s3_index_q == index_q)
                  || (s4_valid_q && s4_index_q == index_q)
                  || (s5_valid_q && s5_index_q == index_q);
    for (int i = 0; i < LOCKS; i++) begin
      if (lock_valid[i] && lock_index[i] == index_q) begin
        line_locked = 1'b1;
      end
    end
  end

  assign data_write   = ((keep_state_q == KEEP_STORE_KEY) || (keep_state_q == KEEP_STORE_VALUE))
                        && data_slot && !line_locked;
  assign line_written = (keep_state_q == KEEP_STORE_TAG) && tag_slot;
  assign free_pop     = (keep_state_q == KEEP_IDLE) && sweep_done && (free_count_q != '0);

  // Retrieve lookups are held while line work waits, since a stream of
  // them takes every tag and data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= (keep_state_q != KEEP_IDLE) || (free_count_q != '0) || store_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_state_q <= KEEP_IDLE;
      transition_q <= 1'b0;
    end else begin
      case (keep_state_q)
        KEEP_IDLE: begin
          if (free_pop) begin
            keep_state_q <= KEEP_FREE_READ;
          end else if (store_ready) begin
            keep_state_q <= record_cached_q ? KEEP_STORE_KEY : KEEP_STORE_TAG;
          end
        end

        KEEP_STORE_KEY: begin
          if (data_write) begin
            keep_state_q <= KEEP_STORE_VALUE;
            transition_q <= 1'b1;
          end
        end

        KEEP_STORE_VALUE: begin
          if (data_write) begin
            keep_state_q <= KEEP_STORE_LENGTH;
          end
        end

        KEEP_STORE_LENGTH: begin
          if (tag_slot) begin
            keep_state_q <= KEEP_STORE_TAG;
          end
        end

        KEEP_STORE_TAG: begin
          if (tag_slot) begin
            keep_state_q <= KEEP_IDLE;
            transition_q <= 1'b0;
          end
        end

        KEEP_FREE_READ: begin
          if (tag_slot) begin
            keep_state_q <= KEEP_FREE_CHECK;
          end
        end

        KEEP_FREE_CHECK: begin
          if (tag_read_data == {1'b1, free_match_q}) begin
            keep_state_q <= KEEP_FREE_WRITE;
          end else begin
            keep_state_q <= KEEP_IDLE;
          end
        end

        KEEP_FREE_WRITE: begin
          if (tag_slot) begin
            keep_state_q <= KEEP_IDLE;
          end
        end

        default: begin
          keep_state_q <= KEEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (data_write && keep_state_q == KEEP_STORE_KEY) begin
      transition_index_q <= index_q;
    end
    if (free_pop) begin
      free_line_q  <= free_index_q[free_read_q];
      free_match_q <= free_extent_q[free_read_q];
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic                tag_enable;
  logic                tag_write;
  logic [ADDRESS-1:0]  tag_address;
  logic [TAG_BITS-1:0] tag_write_data;

  always_comb begin
    tag_enable     = 1'b1;
    tag_write      = 1'b0;
    tag_address    = {s1_index_q, VALUE_WORD};
    tag_write_data = '0;
    if (s1_valid_q) begin
      tag_address = {s1_index_q, VALUE_WORD};
    end else if (s2_valid_q) begin
      tag_address = {s2_index_q, KEY_WORD};
    end else if (sweep_write) begin
      tag_write   = 1'b1;
      tag_address = sweep_count_q[ADDRESS-1:0];
    end else if (keep_state_q == KEEP_STORE_LENGTH) begin
      tag_write      = 1'b1;
      tag_address    = {index_q, VALUE_WORD};
      tag_write_data = TAG_BITS'(key_len_q);
    end else if (keep_state_q == KEEP_STORE_TAG) begin
      tag_write      = 1'b1;
      tag_address    = {index_q, KEY_WORD};
      tag_write_data = {record_cached_q, record_extent_q};
    end else if (keep_state_q == KEEP_FREE_READ) begin
      tag_address = {free_line_q, KEY_WORD};
    end else if (keep_state_q == KEEP_FREE_WRITE) begin
      tag_write   = 1'b1;
      tag_address = {free_line_q, KEY_WORD};
    end else begin
      tag_enable = 1'b0;
    end
  end

  kvt_sram_256x32 u_tags (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  logic                   data_enable;
  logic [ADDRESS-1:0]     data_address;
  logic [4*ROW_WIDTH-1:0] data_write_data;

  always_comb begin
    data_enable     = s1_valid_q || s4_data_read || reread_valid || data_write;
    data_address    = {index_q, (keep_state_q == KEEP_STORE_VALUE)};
    data_write_data = (keep_state_q == KEEP_STORE_VALUE) ? {value_high_q, value_low_q} : {key_high_q, key_low_q};
    if (s1_valid_q) begin
      data_address = {s1_index_q, KEY_WORD};
    end else if (s4_data_read) begin
      data_address = {s4_index_q, VALUE_WORD};
    end else if (reread_valid) begin
      data_address = {reread_index, VALUE_WORD};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kvt_sram_256x128 u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (data_address),
      .write_data (data_write_data[bank*ROW_WIDTH +: ROW_WIDTH]),
      .read_data  (data_read[bank*ROW_WIDTH +: ROW_WIDTH])
    );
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
    if (rst_n & checks_on) begin
      assert (!(s1_valid_q && s2_valid_q));
      assert (!(record_valid && record_valid_q && !record_finish));
    end
  end

endmodule
