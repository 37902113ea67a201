// ============================================================================
// reset_x_bench.sv : control outputs known after both resets
// ============================================================================

module reset_x_bench;
  import kvt_pkg::*;

  // Time unit of 100 ps: clk 1.0 ns, ahb_hclk 2.5 ns
  localparam int CORE_HALF      = 5;
  localparam int FABRIC_HALF    = 12;
  localparam int CORE_RESET     = 8;
  localparam int FABRIC_RESET   = 4;
  localparam int CHECKED_CYCLES = 600;

  logic                     clk;
  logic                     ahb_hclk;
  logic                     rst_n;
  logic                     ahb_hresetn;
  logic [7:0]               scan_out;
  logic                     cmd_ready;
  logic                     bio_valid;
  logic [BIO_WIDTH-1:0]     bio_data;
  logic                     rsp_valid;
  logic [HEADER_WIDTH-1:0]  rsp_header;
  logic [RSP_WIDTH-1:0]     rsp_data;
  logic                     rfl_ready;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;

  int core_cycle;
  int fabric_cycle;
  int unknown;
  int checked;

  // ==========================================================================
  // Design with idle inputs
  // ==========================================================================

  kvt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_header    ('0),
    .cmd_data      ('0),
    .bio_valid     (bio_valid),
    .bio_ready     (1'b1),
    .bio_data      (bio_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (1'b1),
    .rsp_header    (rsp_header),
    .rsp_data      (rsp_data),
    .rfl_valid     (1'b0),
    .rfl_ready     (rfl_ready),
    .rfl_tag       ('0),
    .rfl_data      ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #CORE_HALF clk = ~clk;
  end

  // Half periods of 1.2 and 1.3 ns keep the 2.5 ns period in whole time
  // units, and the 200 ps offset keeps every fabric edge off the core edges
  initial begin
    ahb_hclk = 1'b0;
    #2;
    forever begin
      #FABRIC_HALF ahb_hclk = 1'b1;
      #(FABRIC_HALF + 1) ahb_hclk = 1'b0;
    end
  end

  // Each reset is held for exactly its minimum length
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
  end

  // ==========================================================================
  // Checks from the last cycle of each reset on
  // ==========================================================================

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= CORE_RESET) begin
      checked <= checked + 1;
      if ($isunknown({cmd_ready, bio_valid, rsp_valid, rfl_ready,
                      dut.u_table0.res_valid, dut.u_table1.res_valid})) begin
        unknown <= unknown + 1;
        $display("RESET_X unknown core output at cycle %0d: cmd_ready %b bio_valid %b rsp_valid %b rfl_ready %b res_valid %b %b",
                 core_cycle, cmd_ready, bio_valid, rsp_valid, rfl_ready,
                 dut.u_table0.res_valid, dut.u_table1.res_valid);
      end
    end
  end

  always @(negedge ahb_hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_cycle >= FABRIC_RESET) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown <= unknown + 1;
        $display("RESET_X unknown fabric output at cycle %0d: ahb_hreadyout %b ahb_hresp %b",
                 fabric_cycle, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    core_cycle = 0;
    fabric_cycle = 0;
    unknown = 0;
    checked = 0;
    repeat (CORE_RESET + CHECKED_CYCLES) @(posedge clk);
    #1;
    if (unknown == 0) begin
      $display("RESET_X PASS %0d core cycles and %0d fabric cycles without an unknown control output",
               checked, fabric_cycle - FABRIC_RESET);
    end else begin
      $display("RESET_X FAIL %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
