// ============================================================================
// kvt_egress.sv : block I/O and response formatting with queues
// ============================================================================

module kvt_egress
  import kvt_pkg::*;
#(
  parameter int LOCKS = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Block I/O port
  output logic                               bio_valid,
  input  logic                               bio_ready,
  output logic [BIO_WIDTH-1:0]               bio_data,

  // Response port
  output logic                               rsp_valid,
  input  logic                               rsp_ready,
  output logic [HEADER_WIDTH-1:0]            rsp_header,
  output logic [RSP_WIDTH-1:0]               rsp_data,

  // Block I/O messages from the core
  input  logic                               core_bio_valid,
  output logic                               core_bio_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BIO_WIDTH-1:0]               core_bio_command,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                               core_bio_has_data,
  input  logic [BIO_WIDTH-1:0]               core_bio_data,

  // Completions from the core, taken in the cycle they are presented
  input  logic                               done_valid,
  output logic                               done_room,
  input  logic [TAG_WIDTH-1:0]               done_tag,
  input  logic [1:0]                         done_op,
  input  logic [2:0]                         done_status,
  input  logic [HOST_ID_WIDTH-1:0]           done_host_id,
  input  logic [EXTENT_WIDTH-1:0]            done_extent,
  input  logic [LENGTH_WIDTH-1:0]            done_length,
  input  logic                               done_value_read,
  input  logic                               done_unconfirmed,
  input  logic                               done_cached,
  input  logic                               done_list,
  input  logic                               list_valid,
  input  logic [RSP_WIDTH-1:0]               list_rows,
  input  logic                               done_free_valid,
  input  logic [EXTENT_WIDTH-1:0]            done_free_extent,
  input  logic [CLASS_WIDTH-1:0]             done_free_class,

  // Value cache line and second read
  input  logic [VINDEX_WIDTH-1:0]            cache_index,
  input  logic [2*RSP_WIDTH-1:0]             cache_line,
  output logic                               reread_valid,
  input  logic                               reread_ready,
  output logic [VINDEX_WIDTH-1:0]            reread_index,
  output logic [LOCKS-1:0]                   lock_valid,
  output logic [LOCKS-1:0][VINDEX_WIDTH-1:0] lock_index,

  // RECORD_WRITE and VALUE_WRITE of a store
  input  logic                               value_valid,
  output logic                               value_ready,
  input  logic                               value_record,
  input  logic [TAG_WIDTH-1:0]               value_tag,
  input  logic [EXTENT_WIDTH-1:0]            value_extent,
  input  logic [LENGTH_WIDTH-1:0]            value_length,
  input  logic [KEY_LEN_WIDTH-1:0]           value_key_len,
  input  logic [2*RSP_WIDTH-1:0]             value_key,
  input  logic [2*RSP_WIDTH-1:0]             value_data,
  output logic                               value_sent,
  input  logic                               pending_valid,
  input  logic [TAG_WIDTH-1:0]               pending_tag,

  // Extent returned after its response
  output logic                               push_valid,
  input  logic                               push_ready,
  output logic [CLASS_WIDTH-1:0]             push_class,
  output logic [EXTENT_WIDTH-1:0]            push_extent,

  // Response accepted
  output logic                               sent_valid,
  output logic [TAG_WIDTH-1:0]               sent_tag
);

  localparam int BIO_DEPTH    = 4;
  localparam int RSP_DEPTH    = LOCKS;
  localparam int ROOM         = 3;
  localparam int SOURCES      = 3;
  localparam int HIGH_WIDTH   = BIO_WIDTH - BIO_EPOCH_BIT;
  localparam int LOW_WIDTH    = BIO_EXTENT_MSB + 1;
  localparam int COUNT_WIDTH  = 4;
  localparam int MAX_CACHED   = 64;

  typedef enum logic [1:0] {
    FORM_PLAIN,
    FORM_CACHED,
    FORM_LIST
  } form_t;

  typedef enum logic [1:0] {
    DATA_ROW,
    DATA_VALUE,
    DATA_RECORD
  } data_t;

  // ==========================================================================
  // Response output buffer
  // ==========================================================================

  // Two entries drive the port through a multiplexer, so rsp_ready moves
  // only the read side and no entry load waits for it. The second beat of a
  // cached value waits in its own register until an entry is free, and a new
  // response loads only when that register is empty.
  logic [HEADER_WIDTH-1:0]       rsp_buffer_header_q [2];
  logic [RSP_WIDTH-1:0]          rsp_buffer_data_q   [2];
  logic [1:0]                    rsp_buffer_free_q;
  logic [1:0]                    rsp_buffer_count_q;
  logic                          rsp_buffer_write_q;
  logic                          rsp_buffer_read_q;
  logic                          rsp_valid_q;
  logic                          second_valid_q;
  logic [RSP_WIDTH-1:0]          second_data_q;
  logic                          out_free_valid_q;
  logic [CLASS_WIDTH-1:0]        out_free_class_q;
  logic [EXTENT_WIDTH-1:0]       out_free_extent_q;
  logic                          rsp_accept;
  logic                          rsp_done;
  logic                          rsp_room;
  logic                          second_move;

  assign rsp_accept  = rsp_valid_q && rsp_ready;
  assign rsp_done    = rsp_accept && rsp_header[RSP_LAST_BIT];
  assign rsp_room    = (rsp_buffer_count_q != 2'd2) && !second_valid_q;
  assign second_move = (rsp_buffer_count_q != 2'd2) && second_valid_q;

  assign rsp_valid  = rsp_valid_q;
  assign rsp_header = rsp_buffer_header_q[rsp_buffer_read_q];
  assign rsp_data   = rsp_buffer_data_q[rsp_buffer_read_q];

  // ==========================================================================
  // Block I/O counters
  // ==========================================================================

  // Every message counts when handed in and again when its last beat is
  // accepted. A response that must follow block I/O keeps the count it has
  // to reach.
  logic [COUNT_WIDTH-1:0] bio_in_count_q;
  logic [COUNT_WIDTH-1:0] bio_out_count_q;
  logic [COUNT_WIDTH-1:0] bio_in_next;
  logic                   bio_message_done;

  // ==========================================================================
  // Completion decode
  // ==========================================================================

  logic       done_is_cached;
  logic       done_needs_read;
  logic       done_fenced;
  form_t      done_form;

  logic [2:0] rsp_count_q;
  logic       reread_busy_q;

  assign done_is_cached  = done_cached && (done_length <= LENGTH_WIDTH'(MAX_CACHED));
  assign done_needs_read = done_value_read || (done_cached && !done_is_cached);
  assign done_fenced     = done_needs_read || (done_op == OP_STORE) || (done_op == OP_DELETE);

  always_comb begin
    if (done_list) begin
      done_form = FORM_LIST;
    end else if (done_is_cached) begin
      done_form = FORM_CACHED;
    end else begin
      done_form = FORM_PLAIN;
    end
  end

  // ==========================================================================
  // Response queue
  // ==========================================================================

  typedef struct packed {
    logic [TAG_WIDTH-1:0]     tag;
    logic [1:0]               op;
    logic [2:0]               status;
    logic [HOST_ID_WIDTH-1:0] host_id;
    logic [EXTENT_WIDTH-1:0]  extent;
    logic [LENGTH_WIDTH-1:0]  length;
    form_t                    form;
    logic [VINDEX_WIDTH-1:0]  index;
    logic                     read;
    logic                     buffered;
    logic                     unconfirmed;
    logic                     fenced;
    logic                     free;
    logic [EXTENT_WIDTH-1:0]  free_extent;
    logic [CLASS_WIDTH-1:0]   free_class;
  } entry_t;

  entry_t                   queue_q [RSP_DEPTH];
  entry_t                   incoming;
  // verilator lint_off UNUSEDSIGNAL
  entry_t                   head;
  // verilator lint_on UNUSEDSIGNAL
  logic [RSP_DEPTH-1:0]     queue_valid_q;
  logic [RSP_DEPTH-1:0]     queue_read_done_q;
  logic [RSP_DEPTH-1:0]     queue_passed_q;
  logic [COUNT_WIDTH-1:0]   queue_fence_q       [RSP_DEPTH];
  logic [2:0]               queue_write_q;
  logic [2:0]               queue_head_q;

  logic [RSP_WIDTH-1:0]     list_data_q;
  logic                     list_full_q;

  logic                     head_incoming;
  logic                     head_present;
  logic                     head_read_done;
  logic                     head_passed;
  logic                     head_read_now;
  logic                     head_ready;
  logic                     head_load;
  logic                     head_reread;
  logic                     head_buffered;
  logic                     head_take;
  logic                     push_valid_q;
  logic                     read_accept;
  logic                     arrive_read;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    if (slot == 3'(RSP_DEPTH - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 3'd1;
    end
  endfunction

  // Every completion is written into the queue. When the queue is empty it
  // is the head in the same cycle, and it loads into the output buffer when
  // an entry is free.
  assign head_incoming  = (rsp_count_q == '0) && done_valid;
  assign head_present   = (rsp_count_q != '0) || done_valid;
  entry_t queue_head_entry;
  logic   queue_head_read_done;
  logic   queue_head_passed;

  always_comb begin
    queue_head_entry     = queue_q[0];
    queue_head_read_done = queue_read_done_q[0];
    queue_head_passed    = queue_passed_q[0];
    for (int i = 1; i < RSP_DEPTH; i++) begin
      if (queue_head_q == 3'(i)) begin
        queue_head_entry     = queue_q[i];
        queue_head_read_done = queue_read_done_q[i];
        queue_head_passed    = queue_passed_q[i];
      end
    end
  end

  assign head           = head_incoming ? incoming : queue_head_entry;
  assign head_read_done = !head_incoming && queue_head_read_done;
  assign head_buffered  = !head_incoming && queue_head_entry.buffered;
  assign head_passed    = !head_incoming && queue_head_passed;

  // Head of the queue: its turn on the port, once its VALUE_READ has gone
  // out. A cached value that was not taken straight from the lookup is read
  // again, and the line is loaded only if the output buffer has room in the
  // cycle the data returns, else the read repeats.
  logic reread_load;

  always_comb begin
    head_read_now = head_present && head.read && !head_read_done && !head_incoming;
    head_ready    = head_present
                    && !reread_busy_q
                    && (!head.read || head_read_done)
                    && (!head.fenced || head_passed)
                    && !(head.op == OP_STORE && pending_valid && pending_tag == head.tag)
                    && (!head.free || (!push_valid_q && !out_free_valid_q));
    head_reread   = head_ready && (head.form == FORM_CACHED) && !head_incoming && !head_buffered;
    head_load     = head_ready && rsp_room && ((head.form != FORM_CACHED) || head_incoming || head_buffered);
  end

  assign reread_valid = head_reread;
  assign reread_index = head.index;
  assign reread_load  = reread_busy_q && rsp_room;
  assign head_take    = head_load || reread_load;

  // A cached value that cannot go out at once is kept in one line buffer,
  // since a second read of its line finds few free bank cycles while
  // retrieves stream. Only when the buffer is in use does it wait for one.
  logic                   buffer_take;
  logic                   buffer_full_q;
  logic                   buffer_clk;
  logic [2*RSP_WIDTH-1:0] buffer_q;

  assign buffer_take = done_valid && done_is_cached && !(head_incoming && head_load)
                       && (!buffer_full_q || (head_load && head_buffered));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full_q <= 1'b0;
    end else if (buffer_take) begin
      buffer_full_q <= 1'b1;
    end else if (head_load && head_buffered) begin
      buffer_full_q <= 1'b0;
    end
  end

  kvt_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_take),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= cache_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_busy_q <= 1'b0;
    end else begin
      reread_busy_q <= head_reread && reread_ready;
    end
  end

  // Queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_write_q <= '0;
      queue_head_q  <= '0;
      rsp_count_q   <= '0;
    end else begin
      if (done_valid) begin
        queue_valid_q[queue_write_q] <= 1'b1;
        queue_write_q                <= next_slot(queue_write_q);
      end
      if (head_take) begin
        queue_valid_q[queue_head_q] <= 1'b0;
        queue_head_q                <= next_slot(queue_head_q);
      end
      rsp_count_q <= rsp_count_q + {2'd0, done_valid} - {2'd0, head_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RSP_DEPTH; i++) begin
      if (queue_valid_q[i] && queue_fence_q[i] == bio_out_count_q) begin
        queue_passed_q[i] <= 1'b1;
      end
    end
    if (done_valid) begin
      queue_read_done_q[queue_write_q] <= 1'b0;
      queue_passed_q[queue_write_q]    <= 1'b0;
      queue_fence_q[queue_write_q]     <= bio_in_next;
    end
    if (arrive_read) begin
      queue_read_done_q[queue_write_q] <= 1'b1;
    end
    if (head_read_now && read_accept) begin
      queue_read_done_q[queue_head_q] <= 1'b1;
      queue_fence_q[queue_head_q]     <= bio_in_count_q + COUNT_WIDTH'(1);
      queue_passed_q[queue_head_q]    <= 1'b0;
    end
  end

  // Fields that stay while an entry waits
  always_comb begin
    incoming.tag         = done_tag;
    incoming.op          = done_op;
    incoming.status      = done_status;
    incoming.host_id     = done_host_id;
    incoming.extent      = done_extent;
    incoming.length      = done_length;
    incoming.form        = done_form;
    incoming.index       = cache_index;
    incoming.read        = done_needs_read;
    incoming.buffered    = buffer_take;
    incoming.unconfirmed = done_unconfirmed;
    incoming.fenced      = done_fenced;
    incoming.free        = done_free_valid;
    incoming.free_extent = done_free_extent;
    incoming.free_class  = done_free_class;
  end

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : g_queue
    logic   entry_clk;
    entry_t entry_q;

    kvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (done_valid && queue_write_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign queue_q[i] = entry_q;
  end

  // The core starts a completion only while done_room is high
  // The checks start with the first reset, because the registered reset
  // holds no value before it
  bit checks_on;

  initial begin
    wait (rst_n == 1'b0);
    checks_on = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n & checks_on) begin
      assert (!(done_valid && rsp_count_q == 3'(RSP_DEPTH)));
      assert (!(list_push && list_full_q && !list_pop));
    end
  end

  // Response queue slots
  always_ff @(posedge clk) begin
    if (rst_n & checks_on & (done_valid | arrive_read)) begin
      assert (queue_write_q < 3'(RSP_DEPTH));
    end
    if (rst_n & checks_on & (head_take | (head_read_now & read_accept))) begin
      assert (queue_head_q < 3'(RSP_DEPTH));
    end
  end

  // List rows arrive one cycle ahead of their completion, from the core's
  // R2 register, and wait in one register. No second list is started while
  // it is in use.
  logic list_push;
  logic list_pop;
  logic list_clk;

  assign list_push = list_valid;
  assign list_pop  = head_load && (head.form == FORM_LIST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_full_q <= 1'b0;
    end else if (list_push) begin
      list_full_q <= 1'b1;
    end else if (list_pop) begin
      list_full_q <= 1'b0;
    end
  end

  kvt_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_push),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_data_q <= list_rows;
  end

  // Room for three more completions of any kind
  logic [2:0] rsp_count_next;
  logic       list_full_next;

  assign rsp_count_next  = rsp_count_q + {2'd0, done_valid} - {2'd0, head_take};
  assign list_full_next  = list_push || (list_full_q && !list_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_room <= 1'b0;
    end else begin
      done_room <= (rsp_count_next <= 3'(RSP_DEPTH - ROOM)) && !list_full_next;
    end
  end

  // Lines held for a second read
  always_comb begin
    for (int i = 0; i < LOCKS; i++) begin
      lock_valid[i] = queue_valid_q[i] && (queue_q[i].form == FORM_CACHED) && !queue_q[i].buffered;
      lock_index[i] = queue_q[i].index;
    end
  end

  // ==========================================================================
  // Response output
  // ==========================================================================

  function automatic logic [HEADER_WIDTH-1:0] header(
    input logic [1:0]               op,
    input logic [2:0]               status,
    input logic                     last,
    input logic [TAG_WIDTH-1:0]     tag,
    input logic                     unconfirmed,
    input logic [HOST_ID_WIDTH-1:0] host_id
  );
    header = {op, status, last, tag, unconfirmed, 8'd0, host_id};
  endfunction

  function automatic logic [RSP_WIDTH-1:0] slot_data(
    input logic [EXTENT_WIDTH-1:0] extent,
    input logic [LENGTH_WIDTH-1:0] length
  );
    slot_data = {{(RSP_WIDTH - EXTENT_WIDTH - LENGTH_WIDTH){1'b0}}, extent, length};
  endfunction

  logic                   head_cached_now;
  logic [RSP_WIDTH-1:0]   head_data;
  logic [2*RSP_WIDTH-1:0] head_line;

  assign head_cached_now = (head_incoming || head_buffered) && (head.form == FORM_CACHED);
  assign head_line       = head_buffered ? buffer_q : cache_line;

  always_comb begin
    case (head.form)
      FORM_CACHED: head_data = head_line[RSP_WIDTH-1:0];
      FORM_LIST:   head_data = list_data_q;
      default:     head_data = slot_data(head.extent, head.length);
    endcase
  end

  // Buffer entry written
  logic                    second_take;
  logic                    rsp_write;
  logic [HEADER_WIDTH-1:0] rsp_write_header;
  logic [RSP_WIDTH-1:0]    rsp_write_data;
  logic [1:0]              rsp_buffer_count_next;

  assign second_take = (head_load && head_cached_now) || reread_load;
  assign rsp_write   = head_take || second_move;

  always_comb begin
    if (second_move) begin
      rsp_write_header               = rsp_buffer_header_q[!rsp_buffer_write_q];
      rsp_write_header[RSP_LAST_BIT] = 1'b1;
      rsp_write_data                 = second_data_q;
    end else begin
      rsp_write_header = header(head.op, head.status, !(head_cached_now || reread_load), head.tag,
                                head.unconfirmed, head.host_id);
      rsp_write_data   = head_data;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_rsp_buffer
    logic                    entry_clk;
    logic [HEADER_WIDTH-1:0] entry_header_q;
    logic [RSP_WIDTH-1:0]    entry_data_q;
    logic                    entry_free_q;

    kvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_write && rsp_buffer_write_q == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_header_q <= rsp_write_header;
      entry_data_q   <= rsp_write_data;
      entry_free_q   <= head.free && !second_move;
    end

    assign rsp_buffer_header_q[i] = entry_header_q;
    assign rsp_buffer_data_q[i]   = entry_data_q;
    assign rsp_buffer_free_q[i]   = entry_free_q;
  end

  // Buffer control
  assign rsp_buffer_count_next = rsp_buffer_count_q + {1'b0, rsp_write} - {1'b0, rsp_accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_buffer_count_q <= '0;
      rsp_buffer_write_q <= 1'b0;
      rsp_buffer_read_q  <= 1'b0;
      rsp_valid_q        <= 1'b0;
      second_valid_q     <= 1'b0;
      out_free_valid_q   <= 1'b0;
    end else begin
      rsp_buffer_count_q <= rsp_buffer_count_next;
      rsp_valid_q        <= rsp_buffer_count_next != '0;
      if (rsp_write) begin
        rsp_buffer_write_q <= !rsp_buffer_write_q;
      end
      if (rsp_accept) begin
        rsp_buffer_read_q <= !rsp_buffer_read_q;
      end
      if (second_take) begin
        second_valid_q <= 1'b1;
      end else if (second_move) begin
        second_valid_q <= 1'b0;
      end
      if (head_take && head.free) begin
        out_free_valid_q <= 1'b1;
      end else if (rsp_accept && rsp_buffer_free_q[rsp_buffer_read_q]) begin
        out_free_valid_q <= 1'b0;
      end
    end
  end

  // Only one response that returns an extent is held at a time, and none
  // loads while its push waits, so the push fields come straight from here.
  always_ff @(posedge clk) begin
    if (head_take && head.free) begin
      out_free_class_q  <= head.free_class;
      out_free_extent_q <= head.free_extent;
    end
  end

  logic second_clk;

  kvt_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_take),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data_q <= head_line[2*RSP_WIDTH-1:RSP_WIDTH];
  end

  // Accepted responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid   <= 1'b0;
      push_valid_q <= 1'b0;
    end else begin
      sent_valid <= rsp_done;
      if (rsp_accept && rsp_buffer_free_q[rsp_buffer_read_q]) begin
        push_valid_q <= 1'b1;
      end else if (push_ready) begin
        push_valid_q <= 1'b0;
      end
    end
  end

  // The tag is taken in every cycle and read only with sent_valid
  always_ff @(posedge clk) begin
    sent_tag <= rsp_header[RSP_TAG_MSB:RSP_TAG_LSB];
  end

  assign push_valid  = push_valid_q;
  assign push_class  = out_free_class_q;
  assign push_extent = out_free_extent_q;

  // ==========================================================================
  // Block I/O queue
  // ==========================================================================

  // Sources in the order they are appended within one cycle: a response's
  // VALUE_READ, a core message, then a VALUE_WRITE. Messages leave in the
  // order they were appended and are never interleaved.
  logic [2:0]               bio_count_q;
  logic [1:0]               bio_write_q;
  logic [1:0]               bio_head_q;
  logic [2:0]               bio_beat_q;
  typedef struct packed {
    logic [HIGH_WIDTH-1:0] high;
    logic [LOW_WIDTH-1:0]  low;
    logic [2:0]            beats;
    data_t                 source;
    logic [BIO_WIDTH-1:0]  row;
  } message_t;

  message_t                 bio_q [BIO_DEPTH];
  message_t                 bio_head;

  logic                     bio_valid_q;
  logic [BIO_WIDTH-1:0]     bio_buffer_data_q       [2];
  logic [1:0]               bio_buffer_last_q;
  logic [1:0]               bio_buffer_last_write_q;
  logic [1:0]               bio_buffer_count_q;
  logic                     bio_buffer_write_q;
  logic                     bio_buffer_read_q;
  logic                     bio_accept;
  logic                     bio_room;

  logic [SOURCES-1:0]       source_fire;
  logic [HIGH_WIDTH-1:0]    source_high  [SOURCES];
  logic [LOW_WIDTH-1:0]     source_low   [SOURCES];
  logic [2:0]               source_beats [SOURCES];
  data_t                    source_data  [SOURCES];
  logic [BIO_WIDTH-1:0]     source_row   [SOURCES];
  logic [1:0]               source_slot  [SOURCES];
  logic [1:0]               appended;
  logic                     incoming_any;
  message_t                 incoming_head;

  logic [TAG_WIDTH-1:0]     read_tag;
  logic [EXTENT_WIDTH-1:0]  read_extent;
  logic [LENGTH_WIDTH-1:0]  read_length;
  logic [2:0]               value_beats;

  assign bio_accept = bio_valid_q && bio_ready;
  assign bio_room   = bio_buffer_count_q != 2'd2;

  // Free entries decide each source's ready, so any mix fits. The engine and
  // command path are admitted only while at most one message waits, so that
  // with two whole messages in the output buffer and a VALUE_READ handed in
  // beside it no more than four stand ahead of a message that won its turn.
  assign read_accept    = bio_count_q < 3'(BIO_DEPTH);
  assign core_bio_ready = bio_count_q < 3'(BIO_DEPTH - 2);
  assign value_ready    = bio_count_q < 3'(BIO_DEPTH - 2);

  // A completion's VALUE_READ is handed in as it arrives. One that found the
  // queue full is sent when its completion reaches the head.
  assign arrive_read = done_valid && done_needs_read && read_accept && !head_read_now;
  assign read_tag    = head_read_now ? head.tag : done_tag;
  assign read_extent = head_read_now ? head.extent : done_extent;
  assign read_length = head_read_now ? head.length : done_length;

  assign value_beats = value_record ? 3'(RECORD_BEATS) : 3'((value_length + LENGTH_WIDTH'(15)) >> 4);

  always_comb begin
    source_fire[0]  = (head_read_now || (done_valid && done_needs_read)) && read_accept;
    source_high[0]  = {KIND_VALUE_READ, read_tag, 19'd0, 3'd0, 1'b0};
    source_low[0]   = {read_extent, read_length};
    source_beats[0] = 3'd0;
    source_data[0]  = DATA_ROW;
    source_row[0]   = '0;

    source_fire[1]  = core_bio_valid && core_bio_ready;
    source_high[1]  = core_bio_command[BIO_WIDTH-1:BIO_EPOCH_BIT];
    source_low[1]   = core_bio_command[LOW_WIDTH-1:0];
    source_beats[1] = {2'd0, core_bio_has_data};
    source_data[1]  = DATA_ROW;
    source_row[1]   = core_bio_data;

    source_fire[2]  = value_valid && value_ready;
    source_high[2]  = {value_record ? KIND_RECORD_WRITE : KIND_VALUE_WRITE, value_tag, 19'd0, value_beats, 1'b0};
    source_low[2]   = {value_extent, value_length};
    source_beats[2] = value_beats;
    source_data[2]  = value_record ? DATA_RECORD : DATA_VALUE;
    source_row[2]   = '0;
  end

  // Every message is written into the queue. When the queue is empty the
  // first of them is also the head in the same cycle, and its first beat
  // loads into the output buffer when an entry is free.
  always_comb begin
    logic [1:0] slot;
    slot          = bio_write_q;
    appended      = '0;
    incoming_any  = 1'b0;
    incoming_head = '{source_high[0], source_low[0], source_beats[0], source_data[0], source_row[0]};
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_fire[s]) begin
        incoming_any  = 1'b1;
        incoming_head = '{source_high[s], source_low[s], source_beats[s], source_data[s], source_row[s]};
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      source_slot[s] = slot;
      if (source_fire[s]) begin
        slot     = slot + 2'd1;
        appended = appended + 2'd1;
      end
    end
  end

  assign bio_in_next = bio_in_count_q + {2'd0, appended};

  // Serializer
  logic                   message_present;
  logic                   message_last_beat;
  logic                   message_send;
  logic [BIO_WIDTH-1:0]   message_beat;
  logic [2:0]             message_beats;

  logic [BIO_WIDTH-1:0]   value_beat  [4];
  logic [BIO_WIDTH-1:0]   record_beat [RECORD_BEATS];

  always_comb begin
    record_beat[0] = BIO_WIDTH'(value_key_len);
    for (int k = 0; k < 4; k++) begin
      value_beat[k]    = value_data[k*BIO_WIDTH +: BIO_WIDTH];
      record_beat[k+1] = value_key[k*BIO_WIDTH +: BIO_WIDTH];
    end
  end

  assign message_present   = (bio_count_q != '0) || incoming_any;
  assign message_beats     = bio_head.beats;
  assign message_last_beat = bio_beat_q == message_beats;
  assign message_send      = message_present && bio_room;

  always_comb begin
    if (bio_beat_q == '0) begin
      message_beat = {bio_head.high, {(BIO_EPOCH_BIT - LOW_WIDTH){1'b0}}, bio_head.low};
    end else if (bio_head.source == DATA_VALUE) begin
      message_beat = value_beat[bio_beat_q[1:0] - 2'd1];
    end else if (bio_head.source == DATA_RECORD) begin
      // Beats past the record are sent as zero
      message_beat = '0;
      for (int k = 0; k < RECORD_BEATS; k++) begin
        if (bio_beat_q == 3'(k + 1)) begin
          message_beat = record_beat[k];
        end
      end
    end else begin
      message_beat = bio_head.row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bio_count_q     <= '0;
      bio_write_q     <= '0;
      bio_head_q      <= '0;
      bio_beat_q      <= '0;
      bio_in_count_q  <= '0;
      bio_out_count_q <= '0;
    end else begin
      bio_write_q    <= bio_write_q + appended;
      bio_in_count_q <= bio_in_next;
      if (bio_message_done) begin
        bio_out_count_q <= bio_out_count_q + COUNT_WIDTH'(1);
      end
      if (message_send && message_last_beat) begin
        bio_head_q  <= bio_head_q + 2'd1;
        bio_beat_q  <= '0;
        bio_count_q <= bio_count_q + {1'b0, appended} - 3'd1;
      end else begin
        if (message_send) begin
          bio_beat_q <= bio_beat_q + 3'd1;
        end
        bio_count_q <= bio_count_q + {1'b0, appended};
      end
    end
  end

  for (genvar i = 0; i < BIO_DEPTH; i++) begin : g_bio
    logic     entry_write;
    logic     entry_clk;
    message_t entry;
    message_t entry_q;

    always_comb begin
      entry_write = 1'b0;
      entry       = '{source_high[0], source_low[0], source_beats[0], source_data[0], source_row[0]};
      for (int s = 0; s < SOURCES; s++) begin
        if (source_fire[s] && source_slot[s] == 2'(i)) begin
          entry_write = 1'b1;
          entry       = '{source_high[s], source_low[s], source_beats[s], source_data[s], source_row[s]};
        end
      end
    end

    kvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry;
    end

    assign bio_q[i] = entry_q;
  end

  assign bio_head = (bio_count_q == '0) ? incoming_head : bio_q[bio_head_q];

  // Output buffer
  logic bio_write_last;

  assign bio_write_last = message_last_beat && (bio_head.source != DATA_ROW);

  for (genvar i = 0; i < 2; i++) begin : g_bio_buffer
    logic                 entry_clk;
    logic [BIO_WIDTH-1:0] entry_data_q;
    logic                 entry_last_q;
    logic                 entry_last_write_q;

    kvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (message_send && bio_buffer_write_q == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q       <= message_beat;
      entry_last_q       <= message_last_beat;
      entry_last_write_q <= bio_write_last;
    end

    assign bio_buffer_data_q[i]       = entry_data_q;
    assign bio_buffer_last_q[i]       = entry_last_q;
    assign bio_buffer_last_write_q[i] = entry_last_write_q;
  end

  logic [1:0] bio_buffer_count_next;

  assign bio_buffer_count_next = bio_buffer_count_q + {1'b0, message_send} - {1'b0, bio_accept};
  assign bio_message_done      = bio_accept && bio_buffer_last_q[bio_buffer_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bio_buffer_count_q <= '0;
      bio_buffer_write_q <= 1'b0;
      bio_buffer_read_q  <= 1'b0;
      bio_valid_q        <= 1'b0;
    end else begin
      bio_buffer_count_q <= bio_buffer_count_next;
      bio_valid_q        <= bio_buffer_count_next != '0;
      if (message_send) begin
        bio_buffer_write_q <= !bio_buffer_write_q;
      end
      if (bio_accept) begin
        bio_buffer_read_q <= !bio_buffer_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_sent <= 1'b0;
    end else begin
      value_sent <= bio_message_done && bio_buffer_last_write_q[bio_buffer_read_q];
    end
  end

  // Record beat sent
  always_ff @(posedge clk) begin
    if (rst_n & checks_on & message_send & (bio_beat_q != '0) & (bio_head.source == DATA_RECORD)) begin
      assert (bio_beat_q <= 3'(RECORD_BEATS));
    end
  end

  assign bio_valid = bio_valid_q;
  assign bio_data  = bio_buffer_data_q[bio_buffer_read_q];

endmodule
