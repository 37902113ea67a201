// ============================================================================
// kvt_table.sv : bucket table tile with four banks
// ============================================================================

module kvt_table
  import kvt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_en,
  input  logic                    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    scan_out,

  input  logic                    lkp_valid,
  input  logic [BUCKET_WIDTH-1:0] lkp_bucket,
  input  logic [FP_WIDTH-1:0]     lkp_fp,

  input  logic                    upd_valid,
  input  logic                    upd_write,
  input  logic                    upd_sweep,
  input  logic [BUCKET_WIDTH-1:0] upd_bucket,
  input  logic [ROW_WIDTH-1:0]    upd_row,

  output logic                    res_valid,
  output logic                    res_update,
  output logic                    res_hit,
  output logic [1:0]              res_match,
  output logic [ROW_WIDTH-1:0]    res_row
);

  localparam int BANKS = 4;

  // The chain through the tile is stitched by the flow
  assign scan_out = 1'b0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                      lookup_valid_q;
  logic [BUCKET_WIDTH-1:0]   lookup_bucket_q;
  logic [FP_WIDTH-1:0]       lookup_fp_q;
  logic                      update_valid_q;
  logic                      update_write_q;
  logic                      update_sweep_q;
  logic [BUCKET_WIDTH-1:0]   update_bucket_q;
  logic [ROW_WIDTH-1:0]      update_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lkp_valid;
      update_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bucket_q <= lkp_bucket;
    lookup_fp_q     <= lkp_fp;
    update_write_q  <= upd_write;
    update_sweep_q  <= upd_sweep;
    update_bucket_q <= upd_bucket;
    update_row_q    <= upd_row;
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  logic [BUCKET_WIDTH-1:0]   access_bucket;
  logic [BANK_WIDTH-1:0]     access_bank;
  logic [ROW_ADDR_WIDTH-1:0] access_row;
  logic                      access_write;
  logic [BANKS-1:0]          bank_enable;
  logic [ROW_WIDTH-1:0]      bank_data [BANKS];

  assign access_bucket = update_valid_q ? update_bucket_q : lookup_bucket_q;
  assign access_bank   = access_bucket[BANK_WIDTH-1:0];
  assign access_row    = access_bucket[BANK_WIDTH+ROW_ADDR_WIDTH-1:BANK_WIDTH];
  assign access_write  = update_valid_q & update_write_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = (lookup_valid_q | update_valid_q) & (access_bank == BANK_WIDTH'(b));
      if (access_write & update_sweep_q) begin
        bank_enable[b] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kvt_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (access_write),
      .address    (access_row),
      .write_data (update_row_q),
      .read_data  (bank_data[b])
    );
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic                      read_valid_q;
  logic                      read_update_q;
  logic [BANK_WIDTH-1:0]     read_bank_q;
  logic [ROW_TAG_WIDTH-1:0]  read_tag_q;
  logic [FP_WIDTH-1:0]       read_fp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= lookup_valid_q | (update_valid_q & ~update_write_q);
    end
  end

  always_ff @(posedge clk) begin
    read_update_q <= update_valid_q;
    read_bank_q   <= access_bank;
    read_tag_q    <= access_bucket[BUCKET_WIDTH-1:BANK_WIDTH+ROW_ADDR_WIDTH];
    read_fp_q     <= lookup_fp_q;
  end

  // ==========================================================================
  // Bank select and compare
  // ==========================================================================

  row_t        selected_row;
  logic        row_hit;
  logic [1:0]  slot_match;

  assign selected_row = row_t'(bank_data[read_bank_q]);
  assign row_hit      = selected_row.valid & (selected_row.tag == read_tag_q);
  assign slot_match[0] = row_hit & (read_fp_q != '0) & (selected_row.slot0.fp == read_fp_q);
  assign slot_match[1] = row_hit & (read_fp_q != '0) & (selected_row.slot1.fp == read_fp_q);

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    res_update <= read_update_q;
    res_hit    <= row_hit;
    res_match  <= slot_match;
    res_row    <= selected_row;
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
      assert (!(lkp_valid && upd_valid));
    end
  end

endmodule
