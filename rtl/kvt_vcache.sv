// ============================================================================
// kvt_vcache.sv : direct-mapped value cache of 64-byte lines
// ============================================================================

module kvt_vcache
  import kvt_pkg::*;
#(
  parameter int LOCKS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  output logic                             sweep_done,

  // Lookup in S1, compare in S2, result in E1
  input  logic                             lookup_valid,
  input  logic [VINDEX_WIDTH-1:0]          lookup_index,
  input  logic [EXTENT_WIDTH-1:0]          compare_extent,
  output logic                             hit,
  output logic [VINDEX_WIDTH-1:0]          hit_index,
  output logic [4*ROW_WIDTH-1:0]           line_data,

  // Second read of a line for a response that waited
  input  logic                             reread_valid,
  output logic                             reread_ready,
  input  logic [VINDEX_WIDTH-1:0]          reread_index,
  input  logic [LOCKS-1:0]                 lock_valid,
  input  logic [LOCKS-1:0][VINDEX_WIDTH-1:0] lock_index,

  // Store from ingress, line index from the hasher
  input  logic                             record_valid,
  input  logic [TAG_WIDTH-1:0]             record_tag,
  input  logic [EXTENT_WIDTH-1:0]          record_extent,
  input  logic [LENGTH_WIDTH-1:0]          record_length,
  input  logic                             record_cached,
  input  logic                             value_valid,
  input  logic                             value_second,
  input  logic [BEAT_WIDTH-1:0]            value_data,
  input  logic                             index_valid,
  input  logic [VINDEX_WIDTH-1:0]          index,
  output logic                             store_done,

  // VALUE_WRITE to egress
  output logic                             write_valid,
  input  logic                             write_ready,
  output logic [TAG_WIDTH-1:0]             write_tag,
  output logic [EXTENT_WIDTH-1:0]          write_extent,
  output logic [LENGTH_WIDTH-1:0]          write_length,
  output logic [4*ROW_WIDTH-1:0]           write_data,
  input  logic                             write_sent,
  output logic                             pending_valid,
  output logic [TAG_WIDTH-1:0]             pending_tag,

  // Invalidate when an extent is freed
  input  logic                             free_valid,
  output logic                             free_ready,
  input  logic [VINDEX_WIDTH-1:0]          free_index,
  input  logic [EXTENT_WIDTH-1:0]          free_extent
);

  localparam int BANKS      = 4;
  localparam int TAG_BITS   = 32;
  localparam int FREE_DEPTH = 4;

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  // A store writes the data banks first and the tag later. A lookup whose
  // tag read falls between the two is forced to miss, and a data write waits
  // while a lookup or a waiting response holds its line.
  logic                    transition_q;
  logic [VINDEX_WIDTH-1:0] transition_index_q;

  logic                    s1_valid_q;
  logic [VINDEX_WIDTH-1:0] s1_index_q;
  logic                    s2_valid_q;
  logic                    s2_forced_q;
  logic [VINDEX_WIDTH-1:0] s2_index_q;
  logic                    s3_valid_q;
  logic                    s3_forced_q;
  logic [VINDEX_WIDTH-1:0] s3_index_q;
  logic [TAG_BITS-1:0]     s3_tag_q;
  logic                    s4_valid_q;
  logic                    s4_forced_q;
  logic [VINDEX_WIDTH-1:0] s4_index_q;
  logic [TAG_BITS-1:0]     s4_tag_q;
  logic                    s5_valid_q;
  logic                    hit_q;
  logic [VINDEX_WIDTH-1:0] hit_index_q;

  logic [TAG_BITS-1:0]     tag_read_data;
  logic                    s4_data_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      hit_q      <= 1'b0;
    end else begin
      s1_valid_q <= lookup_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      hit_q      <= s4_valid_q && s4_tag_q[TAG_BITS-1] && !s4_forced_q
                    && (s4_tag_q[EXTENT_WIDTH-1:0] == compare_extent);
    end
  end

  always_ff @(posedge clk) begin
    s1_index_q  <= lookup_index;
    s2_index_q  <= s1_index_q;
    s2_forced_q <= transition_q && (transition_index_q == s1_index_q);
    s3_index_q  <= s2_index_q;
    s3_forced_q <= s2_forced_q;
    s3_tag_q    <= tag_read_data;
    s4_index_q  <= s3_index_q;
    s4_forced_q <= s3_forced_q;
    s4_tag_q    <= s3_tag_q;
    hit_index_q <= s4_index_q;
  end

  assign s4_data_read = s4_valid_q && s4_tag_q[TAG_BITS-1] && !s4_forced_q;
  assign hit          = hit_q;
  assign hit_index    = hit_index_q;
  assign reread_ready = !s4_data_read;

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic [8:0] sweep_count_q;
  logic       sweep_write;

  assign sweep_done  = sweep_count_q[8];
  assign sweep_write = !sweep_done && !s1_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count_q <= '0;
    end else if (sweep_write) begin
      sweep_count_q <= sweep_count_q + 9'd1;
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
  // Store record
  // ==========================================================================

  logic                    record_valid_q;
  logic [TAG_WIDTH-1:0]    record_tag_q;
  logic [EXTENT_WIDTH-1:0] record_extent_q;
  logic [LENGTH_WIDTH-1:0] record_length_q;
  logic                    record_cached_q;
  logic                    record_second_q;
  logic [1:0]              beats_q;
  logic                    index_valid_q;
  logic [VINDEX_WIDTH-1:0] index_q;
  logic                    line_done_q;
  logic                    handed_q;
  logic                    sent_q;
  logic [BEAT_WIDTH-1:0]   buffer_low_q;
  logic [BEAT_WIDTH-1:0]   buffer_high_q;
  logic                    data_complete;
  logic                    line_written;
  logic                    record_finish;
  logic [1:0]              beats_base;

  assign data_complete = !record_cached_q || (beats_q == (record_second_q ? 2'd2 : 2'd1));
  assign record_finish = record_valid_q && line_done_q && (!record_cached_q || sent_q);
  assign beats_base    = record_valid ? 2'd0 : beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      index_valid_q  <= 1'b0;
      line_done_q    <= 1'b0;
      handed_q       <= 1'b0;
      sent_q         <= 1'b0;
      beats_q        <= '0;
      store_done     <= 1'b0;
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
      if (write_valid && write_ready) begin
        handed_q <= 1'b1;
      end else if (record_finish) begin
        handed_q <= 1'b0;
      end
      if (write_sent) begin
        sent_q <= 1'b1;
      end else if (record_finish) begin
        sent_q <= 1'b0;
      end
      beats_q <= beats_base + {1'b0, value_valid};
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

  // Value buffer. A value of 32 bytes or less leaves the upper half of its
  // line zero.
  logic low_clk;
  logic high_clk;

  kvt_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (value_valid && !value_second),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  kvt_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (record_valid || (value_valid && value_second)),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    buffer_low_q <= value_data;
  end

  always_ff @(posedge high_clk) begin
    buffer_high_q <= record_valid ? '0 : value_data;
  end

  assign write_valid   = record_valid_q && record_cached_q && data_complete && !handed_q;
  assign write_tag     = record_tag_q;
  assign write_extent  = record_extent_q;
  assign write_length  = record_length_q;
  assign write_data    = {buffer_high_q, buffer_low_q};
  assign pending_valid = record_valid_q && record_cached_q && !sent_q;
  assign pending_tag   = record_tag_q;

  // ==========================================================================
  // Line maintenance
  // ==========================================================================

  typedef enum logic [2:0] {
    KEEP_IDLE,
    KEEP_STORE_DATA,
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

  assign tag_slot  = !s1_valid_q && sweep_done;
  assign data_slot = !s4_data_read && !reread_valid;

  always_comb begin
    line_locked = (s1_valid_q && s1_index_q == index_q)
                  || (s2_valid_q && s2_index_q == index_q)
                  || (s3_valid_q && s3_index_q == index_q)
                  || (s4_valid_q && s4_index_q == index_q)
                  || (s5_valid_q && hit_index_q == index_q);
    for (int i = 0; i < LOCKS; i++) begin
      if (lock_valid[i] && lock_index[i] == index_q) begin
        line_locked = 1'b1;
      end
    end
  end

  assign data_write   = (keep_state_q == KEEP_STORE_DATA) && data_slot && !line_locked;
  assign line_written = (keep_state_q == KEEP_STORE_TAG) && tag_slot;
  assign free_pop     = (keep_state_q == KEEP_IDLE) && sweep_done && (free_count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_state_q <= KEEP_IDLE;
      transition_q <= 1'b0;
    end else begin
      case (keep_state_q)
        KEEP_IDLE: begin
          if (free_pop) begin
            keep_state_q <= KEEP_FREE_READ;
          end else if (sweep_done && record_valid_q && index_valid_q && data_complete && !line_done_q) begin
            keep_state_q <= record_cached_q ? KEEP_STORE_DATA : KEEP_STORE_TAG;
          end
        end

        KEEP_STORE_DATA: begin
          if (data_write) begin
            keep_state_q <= KEEP_STORE_TAG;
            transition_q <= 1'b1;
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
    if (data_write) begin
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

  logic                    tag_enable;
  logic                    tag_write;
  logic [VINDEX_WIDTH-1:0] tag_address;
  logic [TAG_BITS-1:0]     tag_write_data;

  always_comb begin
    tag_enable     = 1'b1;
    tag_write      = 1'b0;
    tag_address    = s1_index_q;
    tag_write_data = '0;
    if (s1_valid_q) begin
      tag_write = 1'b0;
    end else if (sweep_write) begin
      tag_write   = 1'b1;
      tag_address = sweep_count_q[VINDEX_WIDTH-1:0];
    end else if (keep_state_q == KEEP_STORE_TAG) begin
      tag_write      = 1'b1;
      tag_address    = index_q;
      tag_write_data = {record_cached_q, record_extent_q};
    end else if (keep_state_q == KEEP_FREE_READ) begin
      tag_address = free_line_q;
    end else if (keep_state_q == KEEP_FREE_WRITE) begin
      tag_write   = 1'b1;
      tag_address = free_line_q;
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

  logic                    data_enable;
  logic [VINDEX_WIDTH-1:0] data_address;

  always_comb begin
    data_enable  = s4_data_read || reread_valid || data_write;
    data_address = index_q;
    if (s4_data_read) begin
      data_address = s4_index_q;
    end else if (reread_valid) begin
      data_address = reread_index;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kvt_sram_256x128 u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (data_address),
      .write_data (write_data[bank*ROW_WIDTH +: ROW_WIDTH]),
      .read_data  (line_data[bank*ROW_WIDTH +: ROW_WIDTH])
    );
  end

endmodule
