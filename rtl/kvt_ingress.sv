// ============================================================================
// kvt_ingress.sv : command intake, tags, parked keys and extents
// ============================================================================

module kvt_ingress
  import kvt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Command port
  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  logic [HEADER_WIDTH-1:0]              cmd_header,
  input  logic [BEAT_WIDTH-1:0]                cmd_data,
  input  logic                                 core_ready,

  // Command tags
  input  logic                                 tag_free_valid,
  input  logic [TAG_WIDTH-1:0]                 tag_free,

  // Extent allocator
  output logic                                 take_valid,
  output logic [CLASS_WIDTH-1:0]               take_class,
  input  logic [CLASSES-1:0]                   class_ready,
  input  logic [CLASSES-1:0]                   class_empty,
  input  logic [CLASSES-1:0][EXTENT_WIDTH-1:0] class_extent,

  // Key beats to the hasher
  output logic                                 key_valid,
  input  logic                                 key_ready,
  output logic                                 key_first,
  output logic                                 key_last,
  output logic [1:0]                           key_op,
  output logic [KEY_LEN_WIDTH-1:0]             key_len,
  output logic [TAG_WIDTH-1:0]                 key_tag,
  output logic                                 key_store,
  output logic [BEAT_WIDTH-1:0]                key_data,

  // Command descriptor
  output logic                                 desc_valid,
  output logic [TAG_WIDTH-1:0]                 desc_tag,
  output logic [1:0]                           desc_op,
  output logic [KEY_LEN_WIDTH-1:0]             desc_key_len,
  output logic [VALUE_LEN_WIDTH-1:0]           desc_value_len,
  output logic [HOST_ID_WIDTH-1:0]             desc_host_id,
  output logic [EXTENT_WIDTH-1:0]              desc_extent,
  output logic [CLASS_WIDTH-1:0]               desc_class,
  output logic [2:0]                           desc_status,

  // Store record and value beats to the value cache
  output logic                                 record_valid,
  output logic [TAG_WIDTH-1:0]                 record_tag,
  output logic [EXTENT_WIDTH-1:0]              record_extent,
  output logic [LENGTH_WIDTH-1:0]              record_length,
  output logic                                 record_cached,
  output logic                                 value_valid,
  output logic                                 value_second,
  output logic [BEAT_WIDTH-1:0]                value_data,
  input  logic                                 lane_busy,
  input  logic                                 store_done,

  // Record beat compared with a parked key
  input  logic                                 check_valid,
  output logic                                 check_ready,
  input  logic [TAG_WIDTH-1:0]                 check_tag,
  input  logic [1:0]                           check_part,
  input  logic                                 check_zero,
  input  logic [BIO_WIDTH-1:0]                 check_data,
  output logic                                 check_done,
  output logic                                 check_equal,

  // Replay of a parked key
  input  logic                                 replay_valid,
  output logic                                 replay_ready,
  input  logic [TAG_WIDTH-1:0]                 replay_tag,
  input  logic [1:0]                           replay_op,
  input  logic [KEY_LEN_WIDTH-1:0]             replay_key_len,
  output logic                                 replay_beat_valid,
  input  logic                                 replay_beat_ready,
  output logic                                 replay_beat_first,
  output logic                                 replay_beat_last,
  output logic [1:0]                           replay_beat_op,
  output logic [KEY_LEN_WIDTH-1:0]             replay_beat_len,
  output logic [TAG_WIDTH-1:0]                 replay_beat_tag,
  output logic [BEAT_WIDTH-1:0]                replay_beat_data
);

  localparam int                         SKID       = 2;
  localparam logic [VALUE_LEN_WIDTH-1:0] CACHED_MAX = 13'd64;
  localparam logic [VALUE_LEN_WIDTH-1:0] BEAT_BYTES = 13'd32;

  typedef enum logic [1:0] {
    BEAT_FIRST,
    BEAT_KEY,
    BEAT_VALUE
  } beat_kind_t;

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  // Each beat is classified as it arrives, so the pop side reads flags
  // instead of decoding the header late in the cycle.
  typedef struct packed {
    beat_kind_t                   kind;
    logic                         single_key;
    logic                         has_value;
    logic                         second_value;
    logic                         bad_length;
    logic [CLASS_WIDTH-1:0]       size;
    logic [HEADER_WIDTH-1:0]      header;
    logic [BEAT_WIDTH-1:0]        data;
  } entry_t;

  entry_t               entry_q [SKID];
  entry_t               arriving;
  // verilator lint_off UNUSEDSIGNAL
  entry_t               head;
  entry_t               head_flags;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]           count_q;
  logic                 write_q;
  logic                 read_q;
  logic                 read_flags_q;
  logic                 cmd_ready_q;
  logic                 accept;
  logic                 pop;
  logic                 head_valid;

  // Classification of arriving beats
  logic                       key_left_q;
  logic [1:0]                 value_left_q;
  logic                       two_values_q;
  logic                       arriving_first;
  logic [1:0]                 arriving_op;
  logic [VALUE_LEN_WIDTH-1:0] arriving_value_len;
  logic                       arriving_two_keys;
  logic                       arriving_has_value;
  logic                       arriving_two_values;

  assign accept              = cmd_valid && cmd_ready_q;
  assign arriving_first      = !key_left_q && (value_left_q == '0);
  assign arriving_op         = cmd_header[HDR_OP_MSB:HDR_OP_LSB];
  assign arriving_value_len  = cmd_header[HDR_VALUE_LEN_MSB:HDR_VALUE_LEN_LSB];
  assign arriving_two_keys   = (arriving_op != OP_LIST) && cmd_header[HDR_KEY_LEN_MSB];
  assign arriving_has_value  = (arriving_op == OP_STORE) && (arriving_value_len <= CACHED_MAX);
  assign arriving_two_values = arriving_value_len > BEAT_BYTES;

  always_comb begin
    if (arriving_first) begin
      arriving.kind = BEAT_FIRST;
    end else if (key_left_q) begin
      arriving.kind = BEAT_KEY;
    end else begin
      arriving.kind = BEAT_VALUE;
    end
    arriving.single_key   = !arriving_two_keys;
    arriving.has_value    = arriving_has_value;
    arriving.second_value = !arriving_first && !key_left_q && two_values_q && (value_left_q == 2'd1);
    arriving.bad_length   = arriving_value_len == '0;
    arriving.size         = size_class(arriving_value_len);
    arriving.header       = cmd_header;
    arriving.data         = cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_left_q   <= 1'b0;
      value_left_q <= '0;
      two_values_q <= 1'b0;
    end else if (accept) begin
      if (arriving_first) begin
        key_left_q   <= arriving_two_keys;
        value_left_q <= arriving_has_value ? (arriving_two_values ? 2'd2 : 2'd1) : 2'd0;
        two_values_q <= arriving_two_values;
      end else if (key_left_q) begin
        key_left_q <= 1'b0;
      end else begin
        value_left_q <= value_left_q - 2'd1;
      end
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic   entry_clk;
    entry_t stored_q;

    kvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_q == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= arriving;
    end

    assign entry_q[i] = stored_q;
  end

  // The key decision reads the head's flags through a copy of the read
  // pointer, so it does not wait behind the pointer's load on the data
  assign head       = entry_q[read_q];
  assign head_flags = entry_q[read_flags_q];
  assign head_valid = count_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= '0;
      write_q      <= 1'b0;
      read_q       <= 1'b0;
      read_flags_q <= 1'b0;
      cmd_ready_q  <= 1'b0;
    end else begin
      if (accept) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q       <= !read_q;
        read_flags_q <= !read_flags_q;
      end
      count_q     <= count_q + {1'b0, accept} - {1'b0, pop};
      cmd_ready_q <= core_ready && ((count_q + {1'b0, accept} - {1'b0, pop}) < 2'(SKID));
    end
  end

  assign cmd_ready = cmd_ready_q;

  // ==========================================================================
  // Command tags
  // ==========================================================================

  logic [TAGS-1:0]      free_mask_q;
  logic [TAG_WIDTH-1:0] next_tag_q;
  logic                 next_valid_q;
  logic                 next_valid_key_q;
  logic [TAGS-1:0]      released;
  logic [TAGS-1:0]      candidates;
  logic [TAGS-1:0]      candidates_after;
  logic [TAG_WIDTH-1:0] lowest;
  logic [TAG_WIDTH-1:0] lowest_after;
  logic                 allocate;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

  // Eight groups of eight, so the search is two short chains
  function automatic logic [TAG_WIDTH-1:0] lowest_set(input logic [TAGS-1:0] mask);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |mask[8*g +: 8];
    end
    group      = lowest_of_eight(group_any);
    lowest_set = {group, lowest_of_eight(mask[8*group +: 8])};
  endfunction

  // Released tags are registered first, which keeps the priority encoder
  // off the core's timing
  logic                 free_valid_q;
  logic [TAG_WIDTH-1:0] free_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= tag_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_tag_q <= tag_free;
  end

  always_comb begin
    released                   = '0;
    released[free_tag_q]       = free_valid_q;
    candidates                 = free_mask_q | released;
    candidates_after           = candidates;
    candidates_after[next_tag_q] = 1'b0;
    lowest                     = lowest_set(candidates);
    lowest_after               = lowest_set(candidates_after);
  end

  // The next tag is chosen a cycle ahead, so a pop only selects it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask_q  <= '1;
      next_tag_q   <= '0;
      next_valid_q <= 1'b1;
    end else begin
      free_mask_q <= candidates;
      if (allocate) begin
        free_mask_q[next_tag_q] <= 1'b0;
        next_tag_q              <= lowest_after;
        next_valid_q            <= candidates_after != '0;
      end else if (!next_valid_q) begin
        next_tag_q   <= lowest;
        next_valid_q <= candidates != '0;
      end
    end
  end

  // Copy of the tag's valid flag for the key decision, placed apart from
  // the tag search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_key_q <= 1'b1;
    end else begin
      if (allocate) begin
        next_valid_key_q <= candidates_after != '0;
      end else if (!next_valid_q) begin
        next_valid_key_q <= candidates != '0;
      end
    end
  end

  // ==========================================================================
  // Beat handling
  // ==========================================================================

  logic [TAG_WIDTH-1:0]   current_tag_q;
  logic [1:0]             current_op_q;
  logic [KEY_LEN_WIDTH-1:0] current_len_q;
  logic                   current_store_q;
  logic                   store_open_q;

  logic                   head_first;
  logic                   head_key;
  logic                   head_value;
  logic [1:0]             head_op;
  logic [VALUE_LEN_WIDTH-1:0] head_value_len;
  logic                   head_store;
  logic                   no_extent;
  logic                   have_extent;
  logic                   first_ok;
  logic                   part_a_busy;
  logic                   part_b_busy;
  logic                   check_read_a;
  logic                   check_read_b;
  logic                   pop_first;
  logic                   pop_key;

  assign head_first     = head_valid && head_flags.kind == BEAT_FIRST;
  assign head_key       = head_valid && head_flags.kind == BEAT_KEY;
  assign head_value     = head_valid && head_flags.kind == BEAT_VALUE;
  assign head_op        = head_flags.header[HDR_OP_MSB:HDR_OP_LSB];
  assign head_value_len = head.header[HDR_VALUE_LEN_MSB:HDR_VALUE_LEN_LSB];
  assign head_store     = head_op == OP_STORE;
  assign no_extent      = head_store && !head_flags.bad_length && class_empty[head_flags.size];
  assign have_extent    = head_store && !head_flags.bad_length && !class_empty[head_flags.size];

  // A store that takes an extent also waits for the value cache's single
  // store slot and for the extent to be at the head of its list
  assign first_ok = next_valid_key_q && !part_a_busy && !check_read_a
                    && (!have_extent || (class_ready[head_flags.size] && !store_open_q));

  always_comb begin
    key_valid = 1'b0;
    key_first = 1'b1;
    key_last  = head_flags.single_key;
    key_op    = head_op;
    key_len   = head.header[HDR_KEY_LEN_MSB:HDR_KEY_LEN_LSB];
    key_tag   = next_tag_q;
    key_store = have_extent;
    if (head_first) begin
      key_valid = first_ok;
    end else if (head_key) begin
      key_valid = !part_b_busy && !check_read_b;
      key_first = 1'b0;
      key_last  = 1'b1;
      key_op    = current_op_q;
      key_len   = current_len_q;
      key_tag   = current_tag_q;
      key_store = current_store_q;
    end
  end

  assign key_data     = head.data;
  assign pop_key      = key_valid && key_ready;
  assign pop_first    = pop_key && head_first;
  assign pop          = pop_key || (head_value && !lane_busy);
  assign allocate     = pop_first;
  assign take_valid   = pop_first && have_extent;
  assign take_class   = head.size;

  // Value beats of a store without an extent are dropped
  assign value_valid  = head_value && current_store_q && !lane_busy;
  assign value_second = head.second_value;
  assign value_data   = head.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_open_q <= 1'b0;
    end else begin
      if (take_valid) begin
        store_open_q <= 1'b1;
      end else if (store_done) begin
        store_open_q <= 1'b0;
      end
    end
  end

  logic first_clk;

  kvt_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pop_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    current_tag_q   <= next_tag_q;
    current_op_q    <= head_op;
    current_len_q   <= head.header[HDR_KEY_LEN_MSB:HDR_KEY_LEN_LSB];
    current_store_q <= have_extent;
  end

  // ==========================================================================
  // Descriptor and store record
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid   <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      desc_valid   <= pop_first;
      record_valid <= take_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    desc_tag       <= next_tag_q;
    desc_op        <= head_op;
    desc_key_len   <= head.header[HDR_KEY_LEN_MSB:HDR_KEY_LEN_LSB];
    desc_value_len <= head_value_len;
    desc_host_id   <= head.header[HDR_HOST_ID_MSB:HDR_HOST_ID_LSB];
    desc_extent    <= have_extent ? class_extent[head.size] : '0;
    desc_class     <= head.size;
    if (head_store && head.bad_length) begin
      desc_status <= STATUS_BAD_LENGTH;
    end else if (no_extent) begin
      desc_status <= STATUS_NO_EXTENT;
    end else begin
      desc_status <= STATUS_OK;
    end
    record_tag    <= next_tag_q;
    record_extent <= class_extent[head.size];
    record_length <= head_value_len;
    record_cached <= head.has_value;
  end

  // ==========================================================================
  // Parked keys
  // ==========================================================================

  // Record check state
  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_READ,
    CHECK_COMPARE
  } check_state_t;

  check_state_t          check_state_q;
  logic [TAG_WIDTH-1:0]  check_tag_q;
  logic [1:0]            check_part_q;
  logic                  check_zero_q;
  logic [BIO_WIDTH-1:0]  check_data_q;
  logic                  check_granted;
  logic [BIO_WIDTH-1:0]  check_word;

  // Replay reads have the memories first, and a replay holds a memory from
  // its read until the hasher has taken the beat on that memory's output.
  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_READ,
    REPLAY_FIRST,
    REPLAY_SECOND
  } replay_state_t;

  replay_state_t            replay_state_q;
  logic [TAG_WIDTH-1:0]     replay_tag_q;
  logic [1:0]               replay_op_q;
  logic [KEY_LEN_WIDTH-1:0] replay_len_q;
  logic                     replay_two_q;
  logic [BEAT_WIDTH-1:0]    part_a_data;
  logic [BEAT_WIDTH-1:0]    part_b_data;
  logic                     part_a_enable;
  logic                     part_a_write;
  logic [TAG_WIDTH-1:0]     part_a_address;
  logic                     part_b_enable;
  logic                     part_b_write;
  logic [TAG_WIDTH-1:0]     part_b_address;

  assign replay_ready = replay_state_q == REPLAY_IDLE;
  assign part_a_busy  = (replay_state_q == REPLAY_READ) || (replay_state_q == REPLAY_FIRST);
  assign part_b_busy  = replay_state_q != REPLAY_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_state_q <= REPLAY_IDLE;
    end else begin
      case (replay_state_q)
        REPLAY_IDLE: begin
          if (replay_valid) begin
            replay_state_q <= REPLAY_READ;
          end
        end
        REPLAY_READ: begin
          replay_state_q <= REPLAY_FIRST;
        end
        REPLAY_FIRST: begin
          if (replay_beat_ready) begin
            replay_state_q <= replay_two_q ? REPLAY_SECOND : REPLAY_IDLE;
          end
        end
        default: begin
          if (replay_beat_ready) begin
            replay_state_q <= REPLAY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid && replay_ready) begin
      replay_tag_q <= replay_tag;
      replay_op_q  <= replay_op;
      replay_len_q <= replay_key_len;
      replay_two_q <= (replay_op != OP_LIST) && replay_key_len[KEY_LEN_WIDTH-1];
    end
  end

  assign replay_beat_valid = (replay_state_q == REPLAY_FIRST) || (replay_state_q == REPLAY_SECOND);
  assign replay_beat_first = replay_state_q == REPLAY_FIRST;
  assign replay_beat_last  = (replay_state_q == REPLAY_SECOND) || !replay_two_q;
  assign replay_beat_op    = replay_op_q;
  assign replay_beat_len   = replay_len_q;
  assign replay_beat_tag   = replay_tag_q;
  assign replay_beat_data  = (replay_state_q == REPLAY_FIRST) ? part_a_data : part_b_data;

  // A waiting key beat rewrites its word each cycle until the hasher takes
  // it, which keeps the write off the hasher's ready.
  always_comb begin
    if (replay_state_q == REPLAY_READ) begin
      part_a_enable  = 1'b1;
      part_a_write   = 1'b0;
      part_a_address = replay_tag_q;
      part_b_enable  = replay_two_q;
      part_b_write   = 1'b0;
      part_b_address = replay_tag_q;
    end else begin
      part_a_enable  = check_read_a || (head_first && key_valid);
      part_a_write   = !check_read_a;
      part_a_address = check_read_a ? check_tag_q : next_tag_q;
      part_b_enable  = check_read_b || (head_key && key_valid);
      part_b_write   = !check_read_b;
      part_b_address = check_read_b ? check_tag_q : current_tag_q;
    end
  end

  // ==========================================================================
  // Record check
  // ==========================================================================

  // A record beat is compared with 16 bytes of the parked key. The read
  // takes a memory only when no replay holds it, and it goes ahead of a new
  // key beat, so the check cannot starve.

  assign check_ready   = check_state_q == CHECK_IDLE;
  assign check_granted = check_state_q == CHECK_READ
                         && (check_zero_q || (check_part_q[1] ? !part_b_busy : !part_a_busy));
  assign check_read_a  = check_granted && !check_zero_q && !check_part_q[1];
  assign check_read_b  = check_granted && !check_zero_q && check_part_q[1];

  always_comb begin
    case ({check_zero_q, check_part_q})
      3'b000:  check_word = part_a_data[BIO_WIDTH-1:0];
      3'b001:  check_word = part_a_data[2*BIO_WIDTH-1:BIO_WIDTH];
      3'b010:  check_word = part_b_data[BIO_WIDTH-1:0];
      3'b011:  check_word = part_b_data[2*BIO_WIDTH-1:BIO_WIDTH];
      default: check_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_state_q <= CHECK_IDLE;
      check_done    <= 1'b0;
    end else begin
      check_done <= check_state_q == CHECK_COMPARE;
      case (check_state_q)
        CHECK_IDLE: begin
          if (check_valid) begin
            check_state_q <= CHECK_READ;
          end
        end
        CHECK_READ: begin
          if (check_granted) begin
            check_state_q <= CHECK_COMPARE;
          end
        end
        default: begin
          check_state_q <= CHECK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && check_ready) begin
      check_tag_q  <= check_tag;
      check_part_q <= check_part;
      check_zero_q <= check_zero;
      check_data_q <= check_data;
    end
    if (check_state_q == CHECK_COMPARE) begin
      check_equal <= check_word == check_data_q;
    end
  end

  kvt_sram_64x256 u_key_low (
    .clk        (clk),
    .enable     (part_a_enable),
    .write      (part_a_write),
    .address    (part_a_address),
    .write_data (head.data),
    .read_data  (part_a_data)
  );

  kvt_sram_64x256 u_key_high (
    .clk        (clk),
    .enable     (part_b_enable),
    .write      (part_b_write),
    .address    (part_b_address),
    .write_data (head.data),
    .read_data  (part_b_data)
  );

endmodule
