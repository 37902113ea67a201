// ============================================================================
// kvt_row_update.sv : read-modify-write of bucket rows in the update slot
// ============================================================================

module kvt_row_update
  import kvt_pkg::*;
#(
  parameter int LOCKS = 10
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          update_next,

  // Reset sweep, one row of all banks per cycle
  input  logic                          sweep_valid,
  input  logic [ROW_ADDR_WIDTH-1:0]     sweep_row,

  // Row operation
  input  logic                          request_valid,
  output logic                          request_ready,
  input  logic [1:0]                    request_read,
  input  logic [BUCKET_WIDTH-1:0]       request_bucket0,
  input  logic [BUCKET_WIDTH-1:0]       request_bucket1,
  input  modify_t                       request_kind0,
  input  modify_t                       request_kind1,
  input  logic                          request_slot0,
  input  logic                          request_slot1,
  input  logic                          request_from_other,
  input  logic                          request_other_table,
  input  logic                          request_other_slot,
  input  logic                          request_move,
  input  logic [SLOT_WIDTH-1:0]         request_entry,
  input  logic [FP_WIDTH-1:0]           request_fp,
  input  logic [EXTENT_WIDTH-1:0]       request_match_extent,
  input  logic [EXTENT_WIDTH-1:0]       request_new_extent,
  input  logic [LENGTH_WIDTH-1:0]       request_new_length,
  input  logic [2*SLOT_WIDTH-1:0]       request_refill_slots,

  // Rows held by the running insert
  input  logic [LOCKS-1:0]              lock_valid,
  input  logic [LOCKS-1:0]              lock_table,
  input  logic [LOCKS*BUCKET_WIDTH-1:0] lock_bucket,

  // Rows of the guarded retrieve
  input  logic                          guard_valid,
  input  logic [BUCKET_WIDTH-1:0]       guard_bucket0,
  input  logic [BUCKET_WIDTH-1:0]       guard_bucket1,

  // Result of the operation
  output logic                          done,
  output logic [1:0]                    done_hit,
  output logic [1:0]                    done_wrote,
  output logic                          done_locked,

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

  // Pending rows, also the rows last read
  output logic                          pending0_valid,
  output logic [9:0]                    pending0_address,
  output logic [ROW_WIDTH-1:0]          pending0_row,
  output logic                          pending1_valid,
  output logic [9:0]                    pending1_address,
  output logic [ROW_WIDTH-1:0]          pending1_row,
  output logic                          displace_valid,
  output logic [BUCKET_WIDTH-1:0]       displace_b0,
  output logic [SLOT_WIDTH-1:0]         displace_slot,

  // Bucket write of a changed row
  output logic                          bio_valid,
  input  logic                          bio_ready,
  output logic                          bio_space,
  output logic [BUCKET_WIDTH-1:0]       bio_bucket,
  output logic [ROW_WIDTH-1:0]          bio_row
);

  // ==========================================================================
  // Modify kinds
  // ==========================================================================

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_READ,
    UPDATE_WAIT,
    UPDATE_BIO0,
    UPDATE_BIO1,
    UPDATE_WRITE,
    UPDATE_DONE
  } update_state_t;

  update_state_t state;

  // ==========================================================================
  // Request
  // ==========================================================================

  // The requester holds every field steady from the accept to the end of
  // the operation, so none is copied here
  logic [1:0]              op_read;
  logic [BUCKET_WIDTH-1:0] op_bucket [2];
  modify_t                 op_kind   [2];
  logic                    op_slot   [2];
  slot_t                   op_entry;
  logic                    accept;

  assign request_ready = (state == UPDATE_IDLE) & ~sweep_valid;
  assign accept        = request_valid & request_ready;
  assign op_read       = request_read;
  assign op_bucket[0]  = request_bucket0;
  assign op_bucket[1]  = request_bucket1;
  assign op_kind[0]    = request_kind0;
  assign op_kind[1]    = request_kind1;
  assign op_slot[0]    = request_slot0;
  assign op_slot[1]    = request_slot1;
  assign op_entry      = slot_t'(request_entry);

  // ==========================================================================
  // Guard
  // ==========================================================================

  // A refill of another bucket into a row of the guarded retrieve is
  // dropped, and its commands look up again. A chain bucket that the engine
  // pages in is written all the same, because the engine may wait for it
  // while the guarded retrieve waits for the engine's locks. The drop is
  // decided from a register one cycle after the accept, well before the
  // update read returns, so the engine's request path gains no logic.
  logic [BUCKET_WIDTH-1:0] guard_bucket [2];
  logic [1:0]              chain_own;
  logic [1:0]              guard_drop;

  assign guard_bucket[0] = guard_bucket0;
  assign guard_bucket[1] = guard_bucket1;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      chain_own[t] = 1'b0;
      for (int l = 0; l < LOCKS; l++) begin
        if (lock_valid[l] & (lock_table[l] == 1'(t)) & (lock_bucket[l*BUCKET_WIDTH +: BUCKET_WIDTH] == op_bucket[t])) begin
          chain_own[t] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      guard_drop[t] <= guard_valid
                     & (guard_bucket[t][9:0] == op_bucket[t][9:0])
                     & (guard_bucket[t] != op_bucket[t])
                     & ~chain_own[t];
    end
  end

  // ==========================================================================
  // Modify
  // ==========================================================================

  row_t       read_row    [2];
  row_t       new_row     [2];
  logic [1:0] write_row;
  logic [1:0] refill_row;
  logic [1:0] refill_kept;
  logic [1:0] refill_locked;
  logic       results;
  slot_t      moving;
  logic [BUCKET_WIDTH-1:0] moving_b0;

  assign read_row[0] = row_t'(table0_res_row);
  assign read_row[1] = row_t'(table1_res_row);
  assign results     = (state == UPDATE_WAIT)
                     & ((table0_res_valid & table0_res_update) | (table1_res_valid & table1_res_update));

  // Entry taken from the other table's row, or the request's own
  always_comb begin
    slot_t source [2];
    source[0] = request_other_table ? read_row[1].slot0 : read_row[0].slot0;
    source[1] = request_other_table ? read_row[1].slot1 : read_row[0].slot1;
    moving    = op_entry;
    if (request_from_other) begin
      moving = source[request_other_slot];
    end
    moving_b0 = request_other_table ? partner_bucket(op_bucket[1], moving.fp) : op_bucket[0];
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [LOCKS-1:0] held;
      row_t             row;
      row = read_row[t];
      new_row[t]       = row;
      write_row[t]     = 1'b0;
      refill_row[t]    = (op_kind[t] == MODIFY_REFILL);
      refill_kept[t]   = 1'b0;
      refill_locked[t] = 1'b0;
      for (int l = 0; l < LOCKS; l++) begin
        held[l] = lock_valid[l]
                & (lock_table[l] == 1'(t))
                & (lock_bucket[l*BUCKET_WIDTH +: 10] == op_bucket[t][9:0])
                & (lock_bucket[l*BUCKET_WIDTH +: BUCKET_WIDTH] != op_bucket[t]);
      end
      case (op_kind[t])
        MODIFY_REFILL: begin
          refill_kept[t]   = row.valid & (row.tag == op_bucket[t][16:10]);
          refill_locked[t] = |held;
          write_row[t]     = ~refill_kept[t] & ~refill_locked[t] & ~guard_drop[t];
          new_row[t]       = row_t'({1'b1, op_bucket[t][16:10], request_refill_slots});
        end
        MODIFY_OVERWRITE: begin
          // The requested slot takes the new extent, and any other copy of the
          // entry in the row is cleared
          if ((row.slot0.fp == request_fp) & (row.slot0.extent == request_match_extent)) begin
            if (op_slot[t]) begin
              new_row[t].slot0 = '0;
            end else begin
              new_row[t].slot0.extent = request_new_extent;
              new_row[t].slot0.length = request_new_length;
            end
            write_row[t] = 1'b1;
          end
          if ((row.slot1.fp == request_fp) & (row.slot1.extent == request_match_extent)) begin
            if (op_slot[t]) begin
              new_row[t].slot1.extent = request_new_extent;
              new_row[t].slot1.length = request_new_length;
            end else begin
              new_row[t].slot1 = '0;
            end
            write_row[t] = 1'b1;
          end
        end
        MODIFY_DELETE: begin
          if ((row.slot0.fp == request_fp) & (row.slot0.extent == request_match_extent)) begin
            new_row[t].slot0 = '0;
            write_row[t]     = 1'b1;
          end
          if ((row.slot1.fp == request_fp) & (row.slot1.extent == request_match_extent)) begin
            new_row[t].slot1 = '0;
            write_row[t]     = 1'b1;
          end
        end
        MODIFY_INSERT: begin
          if (row.slot0.fp == '0) begin
            new_row[t].slot0 = moving;
            write_row[t]     = 1'b1;
          end else if (row.slot1.fp == '0) begin
            new_row[t].slot1 = moving;
            write_row[t]     = 1'b1;
          end
        end
        MODIFY_REPLACE: begin
          if (op_slot[t]) begin
            new_row[t].slot1 = moving;
          end else begin
            new_row[t].slot0 = moving;
          end
          write_row[t] = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0] wrote;
  logic       write_now;
  logic       clear_first;
  logic       cleared_first;

  // A store that keeps its copy in table 0 sends the clear of its table 1
  // copy first, so a core reset between the two writes never leaves the
  // new extent beside the old one on the drive
  assign clear_first = (op_kind[0] == MODIFY_OVERWRITE) & op_read[0] & write_row[0]
                     & (op_kind[1] == MODIFY_DELETE) & op_read[1] & write_row[1];

  assign write_now = (state == UPDATE_WRITE) & update_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UPDATE_IDLE;
    end else begin
      case (state)
        UPDATE_IDLE: begin
          if (accept) begin
            state <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          if (update_next) begin
            state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (results) begin
            if (clear_first) begin
              state <= UPDATE_BIO1;
            end else if (op_read[0] & write_row[0] & ~refill_row[0]) begin
              state <= UPDATE_BIO0;
            end else if (op_read[1] & write_row[1] & ~refill_row[1]) begin
              state <= UPDATE_BIO1;
            end else if (|(op_read & write_row)) begin
              state <= UPDATE_WRITE;
            end else begin
              state <= UPDATE_DONE;
            end
          end
        end
        UPDATE_BIO0: begin
          if (bio_ready) begin
            state <= (wrote[1] & ~refill_row[1] & ~cleared_first) ? UPDATE_BIO1 : UPDATE_WRITE;
          end
        end
        UPDATE_BIO1: begin
          if (bio_ready) begin
            state <= (wrote[0] & cleared_first) ? UPDATE_BIO0 : UPDATE_WRITE;
          end
        end
        UPDATE_WRITE: begin
          if (update_next) begin
            state <= UPDATE_DONE;
          end
        end
        default: begin
          state <= UPDATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Results and pending rows
  // ==========================================================================

  // Each pending row stays until the last lookup that read the bank before
  // its write has passed R2, which is two cycles after the write is issued.
  logic       pending_armed;
  logic [1:0] pending_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending0_valid <= 1'b0;
      pending1_valid <= 1'b0;
      displace_valid <= 1'b0;
      pending_armed  <= 1'b0;
      pending_count  <= '0;
      wrote          <= '0;
      cleared_first  <= 1'b0;
      done_hit       <= '0;
      done_locked    <= 1'b0;
    end else if (results) begin
      pending0_valid <= op_read[0] & write_row[0];
      pending1_valid <= op_read[1] & write_row[1];
      displace_valid <= request_move;
      wrote          <= op_read & write_row;
      cleared_first  <= clear_first;
      done_hit[0]    <= table0_res_hit;
      done_hit[1]    <= table1_res_hit;
      done_locked    <= |refill_locked;
    end else if (write_now) begin
      pending_armed <= 1'b1;
      pending_count <= 2'd3;
    end else if (pending_armed) begin
      if (pending_count == 2'd1) begin
        pending0_valid <= 1'b0;
        pending1_valid <= 1'b0;
        displace_valid <= 1'b0;
        pending_armed  <= 1'b0;
      end
      pending_count <= pending_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (results) begin
      if (op_read[0]) begin
        pending0_row     <= new_row[0];
        pending0_address <= op_bucket[0][9:0];
      end
      if (op_read[1]) begin
        pending1_row     <= new_row[1];
        pending1_address <= op_bucket[1][9:0];
      end
      displace_b0   <= moving_b0;
      displace_slot <= moving;
    end
  end

  assign done = (state == UPDATE_DONE);

  assign done_wrote = wrote;

  // ==========================================================================
  // Bucket writes
  // ==========================================================================

  assign bio_valid  = (state == UPDATE_BIO0) | (state == UPDATE_BIO1);
  assign bio_space  = (state == UPDATE_BIO1);
  assign bio_bucket = (state == UPDATE_BIO1) ? op_bucket[1] : op_bucket[0];
  // The drive keeps no valid bit or tag
  always_comb begin
    bio_row                          = (state == UPDATE_BIO1) ? pending1_row : pending0_row;
    bio_row[ROW_VALID_BIT:ROW_TAG_LSB] = '0;
  end

  // ==========================================================================
  // Tile update ports
  // ==========================================================================

  // The tile registers its inputs, so the row and bucket come straight
  // from the request and pending registers
  logic [1:0]                port_valid;
  logic                      port_write;
  logic                      port_sweep;
  logic [ROW_ADDR_WIDTH-1:0] port_sweep_row;
  logic [BUCKET_WIDTH-1:0]   sweep_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_write <= 1'b0;
      port_sweep <= 1'b0;
    end else if (sweep_valid) begin
      port_valid <= 2'b11;
      port_write <= 1'b1;
      port_sweep <= 1'b1;
    end else if ((state == UPDATE_READ) & update_next) begin
      port_valid <= op_read;
      port_write <= 1'b0;
      port_sweep <= 1'b0;
    end else if (write_now) begin
      port_valid <= wrote;
      port_write <= 1'b1;
      port_sweep <= 1'b0;
    end else begin
      port_valid <= '0;
      port_write <= 1'b0;
      port_sweep <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    port_sweep_row <= sweep_row;
  end

  assign sweep_bucket = {{(BUCKET_WIDTH-ROW_ADDR_WIDTH-BANK_WIDTH){1'b0}}, port_sweep_row, {BANK_WIDTH{1'b0}}};

  assign table0_upd_valid  = port_valid[0];
  assign table1_upd_valid  = port_valid[1];
  assign table0_upd_write  = port_write;
  assign table1_upd_write  = port_write;
  assign table0_upd_sweep  = port_sweep;
  assign table1_upd_sweep  = port_sweep;
  assign table0_upd_bucket = port_sweep ? sweep_bucket : op_bucket[0];
  assign table1_upd_bucket = port_sweep ? sweep_bucket : op_bucket[1];
  assign table0_upd_row    = port_sweep ? '0 : pending0_row;
  assign table1_upd_row    = port_sweep ? '0 : pending1_row;

endmodule
