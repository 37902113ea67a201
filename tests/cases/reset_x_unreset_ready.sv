// ============================================================================
// reset_x_unreset_ready.sv : top whose cmd_ready register has no reset
// ============================================================================

// Stands in for rtl/kvt.sv with the same ports. cmd_ready comes from a
// register that no reset reaches, so the four-state reset check must refuse it.
module kvt
  import kvt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ahb_hclk,
  input  logic                     ahb_hresetn,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [HEADER_WIDTH-1:0]  cmd_header,
  input  logic [BEAT_WIDTH-1:0]    cmd_data,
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

  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= ready_q | cmd_valid;
  end

  assign cmd_ready     = ready_q;
  assign scan_out      = '0;
  assign bio_valid     = 1'b0;
  assign bio_data      = '0;
  assign rsp_valid     = 1'b0;
  assign rsp_header    = '0;
  assign rsp_data      = '0;
  assign rfl_ready     = 1'b0;
  assign ahb_hrdata    = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  kvt_table u_table0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (),
    .lkp_valid  (1'b0),
    .lkp_bucket ('0),
    .lkp_fp     ('0),
    .upd_valid  (1'b0),
    .upd_write  (1'b0),
    .upd_sweep  (1'b0),
    .upd_bucket ('0),
    .upd_row    ('0),
    .res_valid  (),
    .res_update (),
    .res_hit    (),
    .res_match  (),
    .res_row    ()
  );

  kvt_table u_table1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (),
    .lkp_valid  (1'b0),
    .lkp_bucket ('0),
    .lkp_fp     ('0),
    .upd_valid  (1'b0),
    .upd_write  (1'b0),
    .upd_sweep  (1'b0),
    .upd_bucket ('0),
    .upd_row    ('0),
    .res_valid  (),
    .res_update (),
    .res_hit    (),
    .res_match  (),
    .res_row    ()
  );

endmodule
