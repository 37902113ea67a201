// ============================================================================
// kvt_alloc.sv : size-class free lists of extent starts
// ============================================================================

module kvt_alloc
  import kvt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Extent taken by a store at ingress
  input  logic                                  take_valid,
  input  logic [CLASS_WIDTH-1:0]                take_class,
  output logic [CLASSES-1:0]                    class_ready,
  output logic [CLASSES-1:0]                    class_empty,
  output logic [CLASSES-1:0][EXTENT_WIDTH-1:0]  class_extent,

  // Extent returned by a delete, an overwrite or a failed store
  input  logic                                  push_valid,
  output logic                                  push_ready,
  input  logic [CLASS_WIDTH-1:0]                push_class,
  input  logic [EXTENT_WIDTH-1:0]               push_extent,

  // Firmware registers FREE_PUSH, FREE_POP and FREE_COUNT
  input  logic                                  fw_request,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                           fw_address,
  input  logic                                  fw_write,
  input  logic [31:0]                           fw_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                  fw_done,
  output logic                                  fw_error,
  output logic [31:0]                           fw_read_data
);

  localparam int MEMORIES     = 2;
  localparam int INDEX_WIDTH  = 8;
  localparam int COUNT_WIDTH  = 9;
  localparam int PREFETCH     = 2;
  localparam int WORD_WIDTH   = 64;
  localparam int LANE_WIDTH   = 32;

  // An even entry is written with an empty odd lane, so the list must never
  // reach 255 entries in its memory or that write would erase the head.
  localparam logic [COUNT_WIDTH-1:0] STORED_LIMIT = 9'd254;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [INDEX_WIDTH-1:0]  head_q       [CLASSES];
  logic [INDEX_WIDTH-1:0]  tail_q       [CLASSES];
  logic [COUNT_WIDTH-1:0]  stored_q     [CLASSES];
  logic [EXTENT_WIDTH-1:0] staged_q     [CLASSES];
  logic [COUNT_WIDTH-1:0]  count_q      [CLASSES];
  logic [CLASSES-1:0]      empty_q;
  logic [1:0]              ahead_q      [CLASSES];
  logic [EXTENT_WIDTH-1:0] ahead_first_q  [CLASSES];
  logic [EXTENT_WIDTH-1:0] ahead_second_q [CLASSES];
  logic [CLASSES-1:0]      inflight_q;

  logic                    push_pending_q;
  logic [CLASS_WIDTH-1:0]  push_class_q;
  logic [EXTENT_WIDTH-1:0] push_extent_q;

  // ==========================================================================
  // Memory schedule
  // ==========================================================================

  // Each memory holds two classes, one word per two entries. A read that
  // refills a class's prefetch registers goes ahead of a write.
  logic [CLASSES-1:0]      want_read;
  logic [CLASSES-1:0]      read_now;
  logic [MEMORIES-1:0]     write_now;
  logic [MEMORIES-1:0]     memory_enable;
  logic [MEMORIES-1:0]     memory_write;
  logic [7:0]              memory_address [MEMORIES];
  logic [WORD_WIDTH-1:0]   memory_write_data [MEMORIES];
  logic [WORD_WIDTH-1:0]   memory_read_data  [MEMORIES];

  logic [MEMORIES-1:0]     arrive_q;
  logic [MEMORIES-1:0]     arrive_odd_class_q;
  logic [MEMORIES-1:0]     arrive_lane_q;
  logic [EXTENT_WIDTH-1:0] arrive_extent [MEMORIES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      want_read[c] = (stored_q[c] != '0) && ((ahead_q[c] + {1'b0, inflight_q[c]}) < 2'(PREFETCH));
    end
    for (int m = 0; m < MEMORIES; m++) begin
      read_now[2*m]     = want_read[2*m];
      read_now[2*m + 1] = want_read[2*m + 1] && !want_read[2*m];
      write_now[m]      = push_pending_q
                          && (push_class_q[1] == m[0])
                          && (stored_q[push_class_q] <= STORED_LIMIT)
                          && !want_read[2*m]
                          && !want_read[2*m + 1];
    end
  end

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      memory_enable[m]     = read_now[2*m] || read_now[2*m + 1] || write_now[m];
      memory_write[m]      = write_now[m];
      memory_write_data[m] = '0;
      if (write_now[m]) begin
        memory_address[m] = {push_class_q[0], tail_q[push_class_q][INDEX_WIDTH-1:1]};
        if (tail_q[push_class_q][0]) begin
          memory_write_data[m] = {1'b0, push_extent_q, 1'b0, staged_q[push_class_q]};
        end else begin
          memory_write_data[m] = {{LANE_WIDTH{1'b0}}, 1'b0, push_extent_q};
        end
      end else if (read_now[2*m + 1]) begin
        memory_address[m] = {1'b1, head_q[2*m + 1][INDEX_WIDTH-1:1]};
      end else begin
        memory_address[m] = {1'b0, head_q[2*m][INDEX_WIDTH-1:1]};
      end
    end
  end

  kvt_sram_256x64 u_list_low (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (memory_read_data[0])
  );

  kvt_sram_256x64 u_list_high (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (memory_read_data[1])
  );

  // Read data arrives one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= '0;
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        arrive_q[m] <= read_now[2*m] || read_now[2*m + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      arrive_odd_class_q[m] <= read_now[2*m + 1];
      arrive_lane_q[m]      <= read_now[2*m + 1] ? head_q[2*m + 1][0] : head_q[2*m][0];
    end
  end

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (arrive_lane_q[m]) begin
        arrive_extent[m] = memory_read_data[m][LANE_WIDTH +: EXTENT_WIDTH];
      end else begin
        arrive_extent[m] = memory_read_data[m][EXTENT_WIDTH-1:0];
      end
    end
  end

  // ==========================================================================
  // Firmware requests
  // ==========================================================================

  typedef enum logic [1:0] {
    FIRMWARE_OTHER,
    FIRMWARE_PUSH,
    FIRMWARE_POP,
    FIRMWARE_COUNT
  } firmware_op_t;

  logic                    fw_pending_q;
  firmware_op_t            fw_op_q;
  logic [CLASS_WIDTH-1:0]  fw_class_q;
  logic [EXTENT_WIDTH-1:0] fw_extent_q;
  firmware_op_t            request_op;

  always_comb begin
    request_op = FIRMWARE_OTHER;
    if (fw_address[11:4] == REG_FREE_PUSH[11:4] && fw_write) begin
      request_op = FIRMWARE_PUSH;
    end else if (fw_address[11:4] == REG_FREE_POP[11:4] && !fw_write) begin
      request_op = FIRMWARE_POP;
    end else if (fw_address[11:4] == REG_FREE_COUNT[11:4] && !fw_write) begin
      request_op = FIRMWARE_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (fw_request) begin
      fw_op_q     <= request_op;
      fw_class_q  <= fw_address[3:2];
      fw_extent_q <= fw_write_data[EXTENT_WIDTH-1:0];
    end
  end

  logic                    core_push;
  logic                    firmware_push;
  logic                    firmware_full;
  logic                    firmware_pop;
  logic                    firmware_empty;
  logic                    firmware_finish;
  logic [CLASSES-1:0]      taking;

  assign push_ready     = !push_pending_q && !count_q[push_class][COUNT_WIDTH-1];
  assign core_push      = push_valid && push_ready;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      taking[c] = take_valid && (take_class == c[CLASS_WIDTH-1:0]);
    end
  end

  assign firmware_full   = count_q[fw_class_q][COUNT_WIDTH-1];
  assign firmware_empty  = count_q[fw_class_q] == '0;
  assign firmware_push   = fw_pending_q && (fw_op_q == FIRMWARE_PUSH) && !firmware_full
                           && !push_pending_q && !core_push;
  assign firmware_pop    = fw_pending_q && (fw_op_q == FIRMWARE_POP) && (ahead_q[fw_class_q] != '0)
                           && !taking[fw_class_q];

  always_comb begin
    firmware_finish = 1'b0;
    if (fw_pending_q) begin
      case (fw_op_q)
        FIRMWARE_PUSH: firmware_finish = firmware_full || firmware_push;
        FIRMWARE_POP:  firmware_finish = firmware_empty || firmware_pop;
        default:       firmware_finish = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_pending_q <= 1'b0;
      fw_done      <= 1'b0;
    end else begin
      fw_done <= firmware_finish;
      if (fw_request) begin
        fw_pending_q <= 1'b1;
      end else if (firmware_finish) begin
        fw_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (firmware_finish) begin
      fw_error     <= (fw_op_q == FIRMWARE_PUSH) && firmware_full;
      fw_read_data <= '0;
      if (fw_op_q == FIRMWARE_COUNT) begin
        fw_read_data <= {{(32 - COUNT_WIDTH){1'b0}}, count_q[fw_class_q]};
      end
      if (firmware_pop) begin
        fw_read_data <= {1'b1, ahead_first_q[fw_class_q]};
      end
    end
  end

  // ==========================================================================
  // Push register
  // ==========================================================================

  logic push_written;

  assign push_written = |write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending_q <= 1'b0;
    end else if (core_push || firmware_push) begin
      push_pending_q <= 1'b1;
    end else if (push_written) begin
      push_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_push) begin
      push_class_q  <= push_class;
      push_extent_q <= push_extent;
    end else if (firmware_push) begin
      push_class_q  <= fw_class_q;
      push_extent_q <= fw_extent_q;
    end
  end

  // ==========================================================================
  // Lists
  // ==========================================================================

  logic [CLASSES-1:0]      removing;
  logic [CLASSES-1:0]      adding;
  logic [CLASSES-1:0]      arriving;
  logic [CLASSES-1:0]      writing;
  logic [EXTENT_WIDTH-1:0] arriving_extent [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      removing[c]        = taking[c] || (firmware_pop && fw_class_q == c[CLASS_WIDTH-1:0]);
      adding[c]          = (core_push && push_class == c[CLASS_WIDTH-1:0])
                           || (firmware_push && fw_class_q == c[CLASS_WIDTH-1:0]);
      arriving[c]        = arrive_q[c / 2] && (arrive_odd_class_q[c / 2] == c[0]);
      writing[c]         = write_now[c / 2] && (push_class_q == c[CLASS_WIDTH-1:0]);
      arriving_extent[c] = arrive_extent[c / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        head_q[c]   <= '0;
        tail_q[c]   <= '0;
        stored_q[c] <= '0;
        count_q[c]  <= '0;
        empty_q[c]  <= 1'b1;
        ahead_q[c]  <= '0;
      end
      inflight_q <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        inflight_q[c] <= read_now[c];
        if (read_now[c]) begin
          head_q[c] <= head_q[c] + 8'd1;
        end
        if (writing[c]) begin
          tail_q[c] <= tail_q[c] + 8'd1;
        end
        stored_q[c] <= stored_q[c] + {8'd0, writing[c]} - {8'd0, read_now[c]};

        // A take arrives late in the cycle, so it only selects between
        // sums formed from registers
        case ({adding[c], removing[c]})
          2'b10:   count_q[c] <= count_q[c] + 9'd1;
          2'b01:   count_q[c] <= count_q[c] - 9'd1;
          default: count_q[c] <= count_q[c];
        endcase

        // Emptiness is registered beside the count, since the ingress
        // reads it early in its key decision
        case ({adding[c], removing[c]})
          2'b10:   empty_q[c] <= &count_q[c];
          2'b01:   empty_q[c] <= count_q[c] == 9'd1;
          default: empty_q[c] <= empty_q[c];
        endcase
        case ({arriving[c], removing[c]})
          2'b10:   ahead_q[c] <= ahead_q[c] + 2'd1;
          2'b01:   ahead_q[c] <= ahead_q[c] - 2'd1;
          default: ahead_q[c] <= ahead_q[c];
        endcase
      end
    end
  end

  // Prefetch registers, oldest first
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (writing[c] && !tail_q[c][0]) begin
        staged_q[c] <= push_extent_q;
      end
      if (removing[c]) begin
        ahead_first_q[c] <= ahead_second_q[c];
        if (arriving[c] && ahead_q[c] == 2'd1) begin
          ahead_first_q[c] <= arriving_extent[c];
        end
        if (arriving[c] && ahead_q[c] == 2'd2) begin
          ahead_second_q[c] <= arriving_extent[c];
        end
      end else if (arriving[c]) begin
        if (ahead_q[c] == 2'd0) begin
          ahead_first_q[c] <= arriving_extent[c];
        end else begin
          ahead_second_q[c] <= arriving_extent[c];
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_ready[c]  = ahead_q[c] != '0;
      class_empty[c]  = empty_q[c];
      class_extent[c] = ahead_first_q[c];
    end
  end

endmodule
