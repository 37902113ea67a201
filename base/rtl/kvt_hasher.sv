// ============================================================================
// kvt_hasher.sv : two CRC-32 key hashes and bucket derivation
// ============================================================================

module kvt_hasher
  import kvt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Key beats from ingress
  input  logic                     key_valid,
  output logic                     key_ready,
  input  logic                     key_first,
  input  logic                     key_last,
  input  logic [1:0]               key_op,
  input  logic [KEY_LEN_WIDTH-1:0] key_len,
  input  logic [TAG_WIDTH-1:0]     key_tag,
  input  logic                     key_store,
  input  logic [BEAT_WIDTH-1:0]    key_data,

  // Key beats replayed from the parked-key store
  input  logic                     replay_valid,
  output logic                     replay_ready,
  input  logic                     replay_first,
  input  logic                     replay_last,
  input  logic [1:0]               replay_op,
  input  logic [KEY_LEN_WIDTH-1:0] replay_len,
  input  logic [TAG_WIDTH-1:0]     replay_tag,
  input  logic [BEAT_WIDTH-1:0]    replay_data,

  // Value beats of a store from ingress
  input  logic                     value_valid,
  input  logic                     value_second,
  input  logic [BEAT_WIDTH-1:0]    value_data,
  output logic                     lane_busy,

  // Key and value beats to the value cache, one register stage
  output logic                     lane_valid,
  output logic                     lane_key,
  output logic                     lane_store,
  output logic [KEY_ENTRY_WIDTH-1:0] lane_entry,
  output logic                     lane_second,
  output logic                     lane_single,
  output logic [KEY_LEN_WIDTH-1:0] lane_len,
  output logic [BEAT_WIDTH-1:0]    lane_data,

  // Lookup issue register
  output logic                     hash_valid,
  input  logic                     hash_ready,
  output logic [TAG_WIDTH-1:0]     hash_tag,
  output logic                     hash_replay,
  output logic                     hash_store,
  output logic [1:0]               hash_op,
  output logic [BUCKET_WIDTH-1:0]  hash_b0,
  output logic [BUCKET_WIDTH-1:0]  hash_b1,
  output logic [FP_WIDTH-1:0]      hash_fp,
  output logic [VINDEX_WIDTH-1:0]  hash_vindex,
  output logic [KEY_ENTRY_WIDTH-1:0] hash_entry,
  output logic [KEY_LEN_WIDTH-1:0] hash_key_len
);

  localparam int CRC_WIDTH = 32;

  // ==========================================================================
  // CRC matrices
  // ==========================================================================

  // One beat of the bit-serial update is linear in the register and the
  // data, so each result bit is the parity of a fixed subset of both.
  typedef logic [CRC_WIDTH-1:0][BEAT_WIDTH-1:0] data_matrix_t;
  typedef logic [CRC_WIDTH-1:0][CRC_WIDTH-1:0]  state_matrix_t;

  function automatic logic [CRC_WIDTH-1:0] zero_step(
    input logic [CRC_WIDTH-1:0] value,
    input logic [CRC_WIDTH-1:0] poly
  );
    zero_step = (value >> 1) ^ (value[0] ? poly : '0);
  endfunction

  function automatic data_matrix_t data_matrix(input logic [CRC_WIDTH-1:0] poly);
    logic [CRC_WIDTH-1:0] column;
    column = poly;
    data_matrix = '0;
    for (int k = BEAT_WIDTH - 1; k >= 0; k--) begin
      for (int i = 0; i < CRC_WIDTH; i++) begin
        data_matrix[i][k] = column[i];
      end
      column = zero_step(column, poly);
    end
  endfunction

  function automatic state_matrix_t state_matrix(input logic [CRC_WIDTH-1:0] poly);
    logic [CRC_WIDTH-1:0] column;
    state_matrix = '0;
    for (int j = 0; j < CRC_WIDTH; j++) begin
      column = '0;
      column[j] = 1'b1;
      for (int k = 0; k < BEAT_WIDTH; k++) begin
        column = zero_step(column, poly);
      end
      for (int i = 0; i < CRC_WIDTH; i++) begin
        state_matrix[i][j] = column[i];
      end
    end
  endfunction

  localparam data_matrix_t  DATA_A  = data_matrix(CRC_A_POLY);
  localparam data_matrix_t  DATA_B  = data_matrix(CRC_B_POLY);
  localparam state_matrix_t STATE_A = state_matrix(CRC_A_POLY);
  localparam state_matrix_t STATE_B = state_matrix(CRC_B_POLY);

  // ==========================================================================
  // Source select
  // ==========================================================================

  // The two sources alternate when both wait, and each keeps its own first
  // beat state, so their beats may interleave.
  logic                     replay_turn_q;
  logic                     select_replay;
  logic                     beat_valid;
  logic                     beat_first;
  logic                     beat_last;
  logic [1:0]               beat_op;
  logic [KEY_LEN_WIDTH-1:0] beat_len;
  logic [TAG_WIDTH-1:0]     beat_tag;
  logic                     beat_store;
  logic [BEAT_WIDTH-1:0]    beat_data;
  logic                     beat_accept;

  logic                     h1_valid_q;
  logic                     h2_valid_q;
  logic                     h1_space;
  logic                     h2_space;

  assign select_replay = replay_valid && (replay_turn_q || !key_valid);

  always_comb begin
    if (select_replay) begin
      beat_valid = replay_valid;
      beat_first = replay_first;
      beat_last  = replay_last;
      beat_op    = replay_op;
      beat_len   = replay_len;
      beat_tag   = replay_tag;
      beat_store = 1'b0;
      beat_data  = replay_data;
    end else begin
      beat_valid = key_valid;
      beat_first = key_first;
      beat_last  = key_last;
      beat_op    = key_op;
      beat_len   = key_len;
      beat_tag   = key_tag;
      beat_store = key_store;
      beat_data  = key_data;
    end
  end

  // Key entries
  // The first beat of a retrieve takes a key entry for the line compare
  // and waits while none is free. The entry is free again once its lookup
  // is issued, because a new key reaches the entry two cycles later, after
  // the compare in R1 has read it.
  logic [KEY_ENTRIES-1:0]     entry_free_q;
  logic                       entry_any;
  logic [KEY_ENTRY_WIDTH-1:0] entry_next;
  logic [KEY_ENTRY_WIDTH-1:0] key_entry_q;
  logic [KEY_ENTRY_WIDTH-1:0] replay_entry_q;
  logic [KEY_ENTRY_WIDTH-1:0] beat_entry;
  logic                       key_entry_ok;
  logic                       replay_entry_ok;
  logic                       beat_takes_entry;

  always_comb begin
    entry_any  = |entry_free_q;
    entry_next = '0;
    for (int e = KEY_ENTRIES - 1; e >= 0; e--) begin
      if (entry_free_q[e]) begin
        entry_next = KEY_ENTRY_WIDTH'(e);
      end
    end
  end

  assign key_entry_ok     = !(key_first && key_op == OP_RETRIEVE) || entry_any;
  assign replay_entry_ok  = !(replay_first && replay_op == OP_RETRIEVE) || entry_any;
  assign beat_takes_entry = beat_first && beat_op == OP_RETRIEVE;

  always_comb begin
    if (beat_first) begin
      beat_entry = entry_next;
    end else if (select_replay) begin
      beat_entry = replay_entry_q;
    end else begin
      beat_entry = key_entry_q;
    end
  end

  assign h2_space     = !h2_valid_q || hash_ready;
  assign h1_space     = !h1_valid_q || h2_space;
  assign beat_accept  = beat_valid && (!beat_last || h1_space)
                        && (select_replay ? replay_entry_ok : key_entry_ok);
  assign key_ready    = !select_replay && (!key_last || h1_space) && key_entry_ok;
  assign replay_ready = select_replay && (!replay_last || h1_space) && replay_entry_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free_q <= '1;
    end else begin
      for (int e = 0; e < KEY_ENTRIES; e++) begin
        if (hash_valid && hash_ready && hash_op == OP_RETRIEVE && hash_entry == KEY_ENTRY_WIDTH'(e)) begin
          entry_free_q[e] <= 1'b1;
        end
        if (beat_accept && beat_takes_entry && entry_next == KEY_ENTRY_WIDTH'(e)) begin
          entry_free_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && !beat_last && !select_replay) begin
      key_entry_q <= beat_entry;
    end
    if (beat_accept && !beat_last && select_replay) begin
      replay_entry_q <= beat_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_turn_q <= 1'b0;
    end else if (beat_accept && key_valid && replay_valid) begin
      replay_turn_q <= !select_replay;
    end
  end

  // ==========================================================================
  // H1: both CRCs over the beat
  // ==========================================================================

  logic [CRC_WIDTH-1:0] first_state_a_q;
  logic [CRC_WIDTH-1:0] first_state_b_q;
  logic [CRC_WIDTH-1:0] replay_state_a_q;
  logic [CRC_WIDTH-1:0] replay_state_b_q;
  logic [CRC_WIDTH-1:0] start_a;
  logic [CRC_WIDTH-1:0] start_b;
  logic [CRC_WIDTH-1:0] crc_a;
  logic [CRC_WIDTH-1:0] crc_b;

  always_comb begin
    if (beat_first) begin
      start_a = CRC_INIT ^ {{(CRC_WIDTH - KEY_LEN_WIDTH){1'b0}}, beat_len};
      start_b = CRC_INIT ^ {{(CRC_WIDTH - KEY_LEN_WIDTH){1'b0}}, beat_len};
    end else if (select_replay) begin
      start_a = replay_state_a_q;
      start_b = replay_state_b_q;
    end else begin
      start_a = first_state_a_q;
      start_b = first_state_b_q;
    end
  end

  always_comb begin
    for (int i = 0; i < CRC_WIDTH; i++) begin
      crc_a[i] = ^(beat_data & DATA_A[i]) ^ ^(start_a & STATE_A[i]);
      crc_b[i] = ^(beat_data & DATA_B[i]) ^ ^(start_b & STATE_B[i]);
    end
  end

  // First beat state of each source
  always_ff @(posedge clk) begin
    if (beat_accept && !beat_last && !select_replay) begin
      first_state_a_q <= crc_a;
      first_state_b_q <= crc_b;
    end
    if (beat_accept && !beat_last && select_replay) begin
      replay_state_a_q <= crc_a;
      replay_state_b_q <= crc_b;
    end
  end

  // H1 register
  logic [BUCKET_WIDTH-1:0] h1_b0_q;
  logic [FP_WIDTH-1:0]     h1_fp_q;
  logic [VINDEX_WIDTH-1:0] h1_vindex_q;
  logic [TAG_WIDTH-1:0]    h1_tag_q;
  logic                    h1_replay_q;
  logic                    h1_store_q;
  logic [1:0]              h1_op_q;
  logic [KEY_ENTRY_WIDTH-1:0] h1_entry_q;
  logic [KEY_LEN_WIDTH-1:0]   h1_len_q;
  logic                    h1_load;

  assign h1_load = beat_accept && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid_q <= 1'b0;
    end else if (h1_load) begin
      h1_valid_q <= 1'b1;
    end else if (h2_space) begin
      h1_valid_q <= 1'b0;
    end
  end

  // A list beat carries its bucket number instead of a key
  always_ff @(posedge clk) begin
    if (h1_load) begin
      if (beat_op == OP_LIST) begin
        h1_b0_q <= beat_data[BUCKET_WIDTH-1:0];
      end else begin
        h1_b0_q <= crc_a[BUCKET_WIDTH-1:0];
      end
      h1_fp_q     <= crc_b[FP_WIDTH-1:0];
      h1_vindex_q <= crc_a[CRC_WIDTH-1 -: VINDEX_WIDTH];
      h1_tag_q    <= beat_tag;
      h1_replay_q <= select_replay;
      h1_store_q  <= beat_store;
      h1_op_q     <= beat_op;
      h1_entry_q  <= beat_entry;
      h1_len_q    <= beat_len;
    end
  end

  // ==========================================================================
  // H2: bucket numbers, fingerprint and value index
  // ==========================================================================

  logic [BUCKET_WIDTH-1:0] b0;
  logic [FP_WIDTH-1:0]     fp;
  logic [BUCKET_WIDTH-1:0] b1;
  logic [VINDEX_WIDTH-1:0] vindex;
  logic                    h2_load;

  always_comb begin
    b0 = h1_b0_q;
    if (h1_op_q == OP_LIST) begin
      fp     = '0;
      b1     = b0;
      vindex = '0;
    end else begin
      fp = h1_fp_q;
      if (fp == '0) begin
        fp = 16'd1;
      end
      b1     = partner_bucket(b0, fp);
      vindex = h1_vindex_q;
    end
  end

  assign h2_load = h1_valid_q && h2_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid_q <= 1'b0;
    end else if (h2_space) begin
      h2_valid_q <= h1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (h2_load) begin
      hash_tag    <= h1_tag_q;
      hash_replay <= h1_replay_q;
      hash_store  <= h1_store_q;
      hash_op     <= h1_op_q;
      hash_b0     <= b0;
      hash_b1     <= b1;
      hash_fp     <= fp;
      hash_vindex <= vindex;
      hash_entry  <= h1_entry_q;
      hash_key_len <= h1_len_q;
    end
  end

  assign hash_valid = h2_valid_q;

  // ==========================================================================
  // Key and value lane
  // ==========================================================================

  // Retrieve keys fill their key entry and a new store's key fills the
  // store buffer. A value beat waits while a replayed retrieve beat holds
  // the lane, which is the only beat that can meet it.
  logic key_take;

  assign key_take  = beat_accept && ((beat_op == OP_RETRIEVE) || beat_store);
  assign lane_busy = beat_accept && select_replay && (beat_op == OP_RETRIEVE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= key_take || value_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (key_take || value_valid) begin
      lane_key    <= key_take;
      lane_store  <= key_take ? beat_store : 1'b1;
      lane_entry  <= beat_entry;
      lane_second <= key_take ? !beat_first : value_second;
      lane_single <= key_take && beat_first && beat_last;
      lane_len    <= beat_len;
      lane_data   <= key_take ? beat_data : value_data;
    end
  end

endmodule
