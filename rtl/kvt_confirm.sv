// ============================================================================
// kvt_confirm.sv : key-record reads and their comparison
// ============================================================================

module kvt_confirm
  import kvt_pkg::*;
#(
  parameter int STASH       = STASH_MIN,
  parameter int STASH_INDEX = $clog2(STASH)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  output logic                                          epoch,

  // Retrieve with two or more matches left after the line check
  input  logic                                          start_valid,
  input  logic [TAG_WIDTH-1:0]                          start_tag,
  input  logic [HOST_ID_WIDTH-1:0]                      start_host_id,
  input  logic [KEY_LEN_WIDTH-1:0]                      start_key_len,
  input  logic [CONFIRM_PLACES-1:0]                     start_places,
  input  logic [CONFIRM_PLACES*(SLOT_EXTENT_MSB+1)-1:0] start_slots,
  input  logic [STASH-1:0]                              start_stash,
  output logic                                          busy,
  input  logic [STASH*SLOT_WIDTH-1:0]                   stash_slot,

  // Its completion
  output logic                                          done_valid,
  input  logic                                          done_ready,
  output logic [TAG_WIDTH-1:0]                          done_tag,
  output logic [2:0]                                    done_status,
  output logic [HOST_ID_WIDTH-1:0]                      done_host_id,
  output logic [SLOT_EXTENT_MSB:0]                      done_slot,

  // Record reads of the engine's store or delete
  input  logic                                          engine_read_valid,
  output logic                                          engine_read_ready,
  input  logic [1:0]                                    engine_read_space,
  input  logic [4:0]                                    engine_read_entry,
  input  logic [EXTENT_WIDTH-1:0]                       engine_read_extent,
  input  logic                                          engine_waiting,
  input  logic [TAG_WIDTH-1:0]                          engine_tag,
  input  logic [KEY_LEN_WIDTH-1:0]                      engine_key_len,

  // Outcome of each record reply
  output logic                                          reply_valid,
  output logic [TAG_WIDTH-1:0]                          reply_tag,
  output logic [1:0]                                    reply_space,
  output logic [4:0]                                    reply_entry,
  output logic                                          reply_equal,

  // Record beats from the refill queue
  input  logic                                          beat_valid,
  output logic                                          beat_ready,
  input  logic [TAG_WIDTH-1:0]                          beat_tag,
  input  logic [1:0]                                    beat_space,
  input  logic [4:0]                                    beat_entry,
  input  logic [2:0]                                    beat_number,
  input  logic                                          beat_epoch,
  input  logic [BIO_WIDTH-1:0]                          beat_data,

  // Comparison with the parked key
  output logic                                          check_valid,
  input  logic                                          check_ready,
  output logic [TAG_WIDTH-1:0]                          check_tag,
  output logic [1:0]                                    check_part,
  output logic                                          check_zero,
  output logic [BIO_WIDTH-1:0]                          check_data,
  input  logic                                          check_done,
  input  logic                                          check_equal,

  // RECORD_READ to the block I/O port
  output logic                                          read_valid,
  input  logic                                          read_ready,
  output logic [BIO_WIDTH-1:0]                          read_command
);

  localparam int SLOT_BITS = SLOT_EXTENT_MSB + 1;

  // ==========================================================================
  // Reset epoch
  // ==========================================================================

  // The epoch takes no reset, because it must differ across one. It flips
  // in the first cycle after each core reset. The if form turns an unknown
  // start value into a known one in a four-state simulation. Bucket reads
  // carry it too.
  logic epoch_q;
  logic started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !started_q) begin
      if (epoch_q) begin
        epoch_q <= 1'b0;
      end else begin
        epoch_q <= 1'b1;
      end
    end
  end

  assign epoch = epoch_q;

  // ==========================================================================
  // Retrieve entry
  // ==========================================================================

  logic                      entry_busy_q;
  logic [TAG_WIDTH-1:0]      entry_tag_q;
  logic [HOST_ID_WIDTH-1:0]  entry_host_id_q;
  logic [KEY_LEN_WIDTH-1:0]  entry_key_len_q;
  logic [SLOT_BITS-1:0]      entry_slot_q [CONFIRM_PLACES];
  logic [CONFIRM_PLACES-1:0] place_issue_q;
  logic [CONFIRM_PLACES-1:0] place_wait_q;
  logic [CONFIRM_PLACES-1:0] place_equal_q;
  logic [STASH-1:0]          stash_issue_q;
  logic [STASH-1:0]          stash_wait_q;
  logic [STASH-1:0]          stash_equal_q;
  slot_t                     stash_entry [STASH];

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      stash_entry[i] = slot_t'(stash_slot[i*SLOT_WIDTH +: SLOT_WIDTH]);
    end
  end

  assign busy = entry_busy_q;

  // Next read of the entry, table places first
  logic                   entry_read_valid;
  logic [1:0]             entry_read_space;
  logic [4:0]             entry_read_entry;
  logic [EXTENT_WIDTH-1:0] entry_read_extent;
  logic                   entry_read_stash;
  logic [STASH_INDEX-1:0] entry_read_index;
  logic [1:0]             entry_read_place;

  always_comb begin
    entry_read_stash  = 1'b0;
    entry_read_index  = '0;
    entry_read_place  = '0;
    entry_read_space  = '0;
    entry_read_entry  = '0;
    entry_read_extent = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (stash_issue_q[i]) begin
        entry_read_stash  = 1'b1;
        entry_read_index  = STASH_INDEX'(i);
        entry_read_space  = SPACE_STASH;
        entry_read_entry  = 5'(i);
        entry_read_extent = stash_entry[i].extent;
      end
    end
    for (int p = CONFIRM_PLACES - 1; p >= 0; p--) begin
      if (place_issue_q[p]) begin
        entry_read_stash  = 1'b0;
        entry_read_place  = 2'(p);
        entry_read_space  = 2'(p / 2);
        entry_read_entry  = 5'(p % 2);
        entry_read_extent = entry_slot_q[p][SLOT_EXTENT_MSB:SLOT_EXTENT_LSB];
      end
    end
    entry_read_valid = entry_busy_q && ((place_issue_q != '0) || (stash_issue_q != '0));
  end

  // ==========================================================================
  // RECORD_READ register
  // ==========================================================================

  // The engine and the retrieve entry take turns when both wait
  logic engine_turn_q;
  logic read_load;
  logic pick_engine;
  logic entry_read_take;

  assign read_load         = !read_valid || read_ready;
  assign pick_engine       = engine_read_valid && (!entry_read_valid || engine_turn_q);
  assign engine_read_ready = read_load && pick_engine;
  assign entry_read_take   = read_load && entry_read_valid && !pick_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      engine_turn_q <= 1'b0;
    end else begin
      if (engine_read_ready || entry_read_take) begin
        read_valid    <= 1'b1;
        engine_turn_q <= !pick_engine;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  logic [TAG_WIDTH-1:0]    read_tag_q;
  logic [1:0]              read_space_q;
  logic [4:0]              read_entry_q;
  logic                    read_epoch_q;
  logic [EXTENT_WIDTH-1:0] read_extent_q;

  always_ff @(posedge clk) begin
    if (engine_read_ready || entry_read_take) begin
      read_tag_q    <= pick_engine ? engine_tag : entry_tag_q;
      read_space_q  <= pick_engine ? engine_read_space : entry_read_space;
      read_entry_q  <= pick_engine ? engine_read_entry : entry_read_entry;
      read_epoch_q  <= epoch_q;
      read_extent_q <= pick_engine ? engine_read_extent : entry_read_extent;
    end
  end

  always_comb begin
    read_command                                = '0;
    read_command[BIO_KIND_MSB:BIO_KIND_LSB]     = KIND_RECORD_READ;
    read_command[BIO_TAG_MSB:BIO_TAG_LSB]       = read_tag_q;
    read_command[BIO_SPACE_MSB:BIO_SPACE_LSB]   = read_space_q;
    read_command[BIO_ENTRY_MSB:BIO_ENTRY_LSB]   = read_entry_q;
    read_command[BIO_EPOCH_BIT]                 = read_epoch_q;
    read_command[BIO_EXTENT_MSB:BIO_EXTENT_LSB] = read_extent_q;
  end

  // ==========================================================================
  // Record replies
  // ==========================================================================

  // One reply is compared at a time. Beat 0 is checked here, beats 1 to 4
  // against the parked key, and a one-beat key's beats 3 and 4 against 0.
  // A reply of an old epoch or of no waiting command is taken and dropped,
  // and so is a beat that does not follow a beat 0.
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_ENGINE,
    OWNER_ENTRY
  } owner_t;

  logic                     open_q;
  owner_t                   owner_q;
  logic [TAG_WIDTH-1:0]     open_tag_q;
  logic [1:0]               open_space_q;
  logic [4:0]               open_entry_q;
  logic                     open_two_q;
  logic                     open_equal_q;
  logic                     open_last_q;
  logic [2:0]               checks_q;
  owner_t                   first_owner;
  logic [KEY_LEN_WIDTH-1:0] first_key_len;
  logic                     first_beat;
  logic                     local_beat;
  logic                     first_equal;
  logic                     local_equal;
  logic                     reply_post;
  logic [2:0]               checks_next;

  always_comb begin
    first_owner   = OWNER_NONE;
    first_key_len = engine_key_len;
    if (beat_epoch == epoch_q) begin
      if (engine_waiting && beat_tag == engine_tag) begin
        first_owner = OWNER_ENGINE;
      end else if (entry_busy_q && beat_tag == entry_tag_q) begin
        first_owner   = OWNER_ENTRY;
        first_key_len = entry_key_len_q;
      end
    end
  end

  assign first_beat  = beat_number == 3'd0;
  assign first_equal = beat_data == BIO_WIDTH'(first_key_len);

  // Beats handled without the parked key
  assign local_beat  = (owner_q == OWNER_NONE) || (!open_two_q && beat_number >= 3'd3);
  assign local_equal = (owner_q == OWNER_NONE) || (beat_data == '0);

  always_comb begin
    if (!open_q) begin
      beat_ready = !open_last_q;
    end else begin
      beat_ready = local_beat || check_ready;
    end
  end

  assign check_valid = beat_valid && open_q && !local_beat;
  assign check_tag   = open_tag_q;
  assign check_part  = 2'(beat_number - 3'd1);
  assign check_zero  = 1'b0;
  assign check_data  = beat_data;

  assign checks_next = checks_q + {2'd0, check_valid && check_ready} - {2'd0, check_done};
  assign reply_post  = open_last_q && checks_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      open_last_q <= 1'b0;
      checks_q    <= '0;
      reply_valid <= 1'b0;
    end else begin
      checks_q    <= checks_next;
      reply_valid <= reply_post && (owner_q != OWNER_NONE);
      if (beat_valid && beat_ready) begin
        if (!open_q) begin
          open_q <= first_beat;
        end else if (beat_number == 3'(RECORD_BEATS - 1)) begin
          open_q      <= 1'b0;
          open_last_q <= 1'b1;
        end
      end
      if (reply_post) begin
        open_last_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready && !open_q) begin
      owner_q      <= first_owner;
      open_tag_q   <= beat_tag;
      open_space_q <= beat_space;
      open_entry_q <= beat_entry;
      open_two_q   <= first_key_len[KEY_LEN_WIDTH-1];
      open_equal_q <= first_equal;
    end else begin
      if (beat_valid && beat_ready && local_beat && !local_equal) begin
        open_equal_q <= 1'b0;
      end
      if (check_done && !check_equal) begin
        open_equal_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_post) begin
      reply_tag   <= open_tag_q;
      reply_space <= open_space_q;
      reply_entry <= open_entry_q;
      reply_equal <= open_equal_q && !(check_done && !check_equal);
    end
  end

  // ==========================================================================
  // Retrieve entry state
  // ==========================================================================

  logic                   reply_place;
  logic [1:0]             reply_place_index;
  logic                   reply_stash;
  logic                   entry_idle;
  logic                   found_place;
  logic [1:0]             found_place_index;
  logic                   found_stash;
  logic [STASH_INDEX-1:0] found_stash_index;

  assign reply_place       = reply_valid && reply_tag == entry_tag_q && reply_space != SPACE_STASH;
  assign reply_place_index = {reply_space[0], reply_entry[0]};
  assign reply_stash       = reply_valid && reply_tag == entry_tag_q && reply_space == SPACE_STASH;
  assign entry_idle        = (place_issue_q == '0) && (place_wait_q == '0)
                             && (stash_issue_q == '0) && (stash_wait_q == '0);

  always_comb begin
    found_place       = 1'b0;
    found_place_index = '0;
    found_stash       = 1'b0;
    found_stash_index = '0;
    for (int p = CONFIRM_PLACES - 1; p >= 0; p--) begin
      if (place_equal_q[p]) begin
        found_place       = 1'b1;
        found_place_index = 2'(p);
      end
    end
    for (int i = STASH - 1; i >= 0; i--) begin
      if (stash_equal_q[i]) begin
        found_stash       = 1'b1;
        found_stash_index = STASH_INDEX'(i);
      end
    end
  end

  assign done_valid   = entry_busy_q && entry_idle;
  assign done_tag     = entry_tag_q;
  assign done_host_id = entry_host_id_q;
  assign done_status  = (found_place || found_stash) ? STATUS_OK : STATUS_NOT_FOUND;
  assign done_slot    = found_place ? entry_slot_q[found_place_index]
                      : found_stash ? stash_entry[found_stash_index][SLOT_EXTENT_MSB:0]
                      : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy_q  <= 1'b0;
      place_issue_q <= '0;
      place_wait_q  <= '0;
      stash_issue_q <= '0;
      stash_wait_q  <= '0;
    end else begin
      if (start_valid) begin
        entry_busy_q  <= 1'b1;
        place_issue_q <= start_places;
        place_wait_q  <= '0;
        place_equal_q <= '0;
        stash_issue_q <= start_stash;
        stash_wait_q  <= '0;
        stash_equal_q <= '0;
      end else begin
        if (done_valid && done_ready) begin
          entry_busy_q <= 1'b0;
        end
        if (entry_read_take) begin
          if (entry_read_stash) begin
            stash_issue_q[entry_read_index] <= 1'b0;
            stash_wait_q[entry_read_index]  <= 1'b1;
          end else begin
            place_issue_q[entry_read_place] <= 1'b0;
            place_wait_q[entry_read_place]  <= 1'b1;
          end
        end
        if (reply_place && place_wait_q[reply_place_index]) begin
          place_wait_q[reply_place_index]  <= 1'b0;
          place_equal_q[reply_place_index] <= reply_equal;
        end
        if (reply_stash && stash_wait_q[reply_entry[STASH_INDEX-1:0]]) begin
          stash_wait_q[reply_entry[STASH_INDEX-1:0]]  <= 1'b0;
          stash_equal_q[reply_entry[STASH_INDEX-1:0]] <= reply_equal;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      entry_tag_q     <= start_tag;
      entry_host_id_q <= start_host_id;
      entry_key_len_q <= start_key_len;
      for (int p = 0; p < CONFIRM_PLACES; p++) begin
        entry_slot_q[p] <= start_slots[p*SLOT_BITS +: SLOT_BITS];
      end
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
    if (rst_n & checks_on) begin
      assert (!(start_valid && entry_busy_q));
      assert (!(check_done && checks_q == '0));
    end
  end

endmodule
