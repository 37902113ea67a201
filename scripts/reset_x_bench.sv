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
  localparam int POWER_UP_RESET = 2000;
  localparam int LATE_RESET     = 3000;

  // A core-register access made after the fall of rst_n ends with ERROR after
  // at most seven wait states, however long the core reset lasts
  localparam int ERROR_WAIT     = 7;
  localparam int ACCESS_LIMIT   = 2000;
  localparam int REFILL_DELAY   = 6;

  logic                     clk;
  logic                     ahb_hclk;
  logic                     rst_n;
  logic                     ahb_hresetn;
  logic [7:0]               scan_out;
  logic                     cmd_valid;
  logic                     cmd_ready;
  logic [31:0]              cmd_header;
  logic [255:0]             cmd_data;
  logic                     bio_valid;
  logic [BIO_WIDTH-1:0]     bio_data;
  logic                     rsp_valid;
  logic [HEADER_WIDTH-1:0]  rsp_header;
  logic [RSP_WIDTH-1:0]     rsp_data;
  logic                     rfl_valid;
  logic                     rfl_ready;
  logic [31:0]              rfl_tag;
  logic [127:0]             rfl_data;
  logic                     ahb_hsel;
  logic [11:0]              ahb_haddr;
  logic [1:0]               ahb_htrans;
  logic                     ahb_hwrite;
  logic [31:0]              ahb_hwdata;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;

  int core_cycle;
  int fabric_cycle;
  int unknown;
  int errors;
  int checked;

  // ==========================================================================
  // Design
  // ==========================================================================

  kvt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_header    (cmd_header),
    .cmd_data      (cmd_data),
    .bio_valid     (bio_valid),
    .bio_ready     (1'b1),
    .bio_data      (bio_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (1'b1),
    .rsp_header    (rsp_header),
    .rsp_data      (rsp_data),
    .rfl_valid     (rfl_valid),
    .rfl_ready     (rfl_ready),
    .rfl_tag       (rfl_tag),
    .rfl_data      (rfl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  task automatic fail(string text);
    errors++;
    $display("RESET_X error at core cycle %0d: %s", core_cycle, text);
  endtask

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

  // Both resets low from the first edge. The core reset outlasts the fabric
  // reset, so firmware can reach the block while the core is in reset.
  initial begin
    rst_n = 1'b0;
    repeat (POWER_UP_RESET) @(posedge clk);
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
  // Host-queue block: every bucket page is empty
  // ==========================================================================

  logic [31:0] refill_tags[$];
  longint      refill_due[$];
  int          data_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_tags.delete();
      refill_due.delete();
      data_left = 0;
      rfl_valid <= 1'b0;
    end else begin
      if (bio_valid === 1'b1) begin
        if (data_left > 0) begin
          data_left--;
        end else begin
          data_left = int'(bio_data[BIO_BEATS_MSB:BIO_BEATS_LSB]);
          if (bio_data[BIO_KIND_MSB:BIO_KIND_LSB] == KIND_BUCKET_READ) begin
            refill_tags.push_back({1'b0, 3'd0, bio_data[BIO_EPOCH_BIT], 2'd0, bio_data[BIO_TAG_MSB:BIO_TAG_LSB],
                                   bio_data[BIO_SPACE_MSB:BIO_SPACE_LSB], bio_data[BIO_BUCKET_MSB:BIO_BUCKET_LSB]});
            refill_due.push_back(core_cycle + REFILL_DELAY);
          end
        end
      end
      if (rfl_valid && rfl_ready === 1'b1) begin
        void'(refill_tags.pop_front());
        void'(refill_due.pop_front());
      end
      if (refill_tags.size() > 0 && refill_due[0] <= core_cycle) begin
        rfl_valid <= 1'b1;
        rfl_tag   <= refill_tags[0];
      end else begin
        rfl_valid <= 1'b0;
        rfl_tag   <= '0;
      end
    end
    rfl_data <= '0;
  end

  // ==========================================================================
  // Checks of every cycle from the last cycle of each first reset on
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

  // ==========================================================================
  // Firmware
  // ==========================================================================

  // One transfer. Returns the data phase's wait states, or ACCESS_LIMIT when
  // it did not end.
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp, output int waits);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(posedge ahb_hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge ahb_hclk);
    end
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    @(posedge ahb_hclk);
    while (ahb_hreadyout !== 1'b1 && waits < ACCESS_LIMIT) begin
      waits++;
      @(posedge ahb_hclk);
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
  endtask

  task automatic read_status(string when);
    logic [31:0] data;
    logic        resp;
    int          waits;
    ahb_transfer(REG_STATUS, 1'b0, '0, data, resp, waits);
    if (resp !== 1'b0 || data !== 32'h0) begin
      fail($sformatf("STATUS %s reads %h with response %b, expected 0 with OKAY", when, data, resp));
    end
  endtask

  task automatic core_read_refused(string when);
    logic [31:0] data;
    logic        resp;
    int          waits;
    ahb_transfer(REG_CMD_COUNT, 1'b0, '0, data, resp, waits);
    if (waits >= ACCESS_LIMIT) begin
      fail($sformatf("CMD_COUNT read %s still waiting after %0d fabric cycles", when, waits));
    end else if (resp !== 1'b1) begin
      fail($sformatf("CMD_COUNT read %s ended with response %b after %0d wait states, expected ERROR", when, resp, waits));
    end else if (waits > ERROR_WAIT) begin
      fail($sformatf("CMD_COUNT read %s ended with ERROR after %0d wait states, expected at most %0d", when, waits,
                     ERROR_WAIT));
    end
  endtask

  task automatic wait_core_ready(string when);
    logic [31:0] data;
    logic        resp;
    int          waits;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_transfer(REG_STATUS, 1'b0, '0, data, resp, waits);
      if (resp === 1'b0 && data[0] === 1'b1) begin
        return;
      end
      repeat (4) @(posedge ahb_hclk);
    end
    fail($sformatf("core not ready %s", when));
  endtask

  // A store of a 16-byte value under an 8-byte key
  task automatic store_after_reset();
    logic [31:0] data;
    logic        resp;
    int          waits;
    int          beat;
    ahb_transfer(REG_FREE_PUSH, 1'b1, 32'h0000_1000, data, resp, waits);
    if (resp !== 1'b0) begin
      fail("FREE_PUSH0 after the core reset did not end OKAY");
    end
    @(negedge clk);
    beat = 0;
    cmd_valid  = 1'b1;
    cmd_header = {2'd0, 6'd7, 13'd16, 11'd5};
    cmd_data   = {192'd0, 64'h0123_4567_89AB_CDEF};
    for (int i = 0; i < 4000 && beat < 2; i++) begin
      @(posedge clk);
      if (cmd_ready === 1'b1) begin
        beat++;
        @(negedge clk);
        cmd_data = {128'd0, 128'h0F0E_0D0C_0B0A_0908_0706_0504_0302_0100};
      end
    end
    cmd_valid = 1'b0;
    if (beat < 2) begin
      fail("store after the core reset not accepted");
      return;
    end
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      if (rsp_valid === 1'b1) begin
        if (rsp_header[31:30] !== 2'd0 || rsp_header[29:27] !== 3'd0 || rsp_header[26] !== 1'b1 ||
            rsp_header[10:0] !== 11'd5) begin
          fail($sformatf("store after the core reset answered with header %h, expected an OK store response", rsp_header));
        end
        return;
      end
    end
    fail("store after the core reset not answered");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic        resp;
    int          waits;
    int          crossing;
    int          fall;
    int          fall_cycle;
    core_cycle   = 0;
    fabric_cycle = 0;
    unknown      = 0;
    errors       = 0;
    checked      = 0;
    cmd_valid    = 1'b0;
    cmd_header   = '0;
    cmd_data     = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hwdata   = '0;

    // Registers while the core stays in its power-up reset
    while (ahb_hresetn !== 1'b1) begin
      @(posedge ahb_hclk);
    end
    repeat (30) @(posedge ahb_hclk);
    read_status("during the power-up core reset");
    core_read_refused("during the power-up core reset");
    wait_core_ready("after the power-up reset");

    // A read acknowledged before a core reset ends OKAY. The reset falls in
    // the last core cycles of the crossing, after the acknowledge has
    // reached the fabric side.
    ahb_transfer(REG_CMD_COUNT, 1'b0, '0, data, resp, waits);
    crossing = (waits * 5) / 2;
    fall = (crossing - 4 < 5) ? 5 : ((crossing - 4 > 12) ? 12 : crossing - 4);
    fork
      ahb_transfer(REG_CMD_COUNT, 1'b0, '0, data, resp, waits);
      begin
        @(posedge ahb_hclk);
        while (ahb_hsel !== 1'b0) begin
          @(posedge ahb_hclk);
        end
        repeat (fall) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        fall_cycle = core_cycle;
      end
    join
    if (resp !== 1'b0 || waits >= ACCESS_LIMIT) begin
      fail($sformatf("CMD_COUNT read with the core reset %0d core cycles after its address phase ended with response %b after %0d wait states, expected OKAY",
                     fall, resp, waits));
    end
    repeat (50) @(posedge ahb_hclk);
    if (rst_n !== 1'b0) begin
      fail("the core reset ended before the accesses made during it");
    end
    read_status("during a core reset");
    core_read_refused("during a core reset");
    while (core_cycle < fall_cycle + LATE_RESET) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready("after the second core reset");

    // A store after a core reset of the minimum length
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready("after the third core reset");
    store_after_reset();
    repeat (100) @(posedge clk);
    #1;
    if (unknown == 0 && errors == 0) begin
      $display("RESET_X PASS %0d core cycles and %0d fabric cycles without an unknown control output, accesses during core resets and a store after them",
               checked, fabric_cycle - FABRIC_RESET);
    end else begin
      $display("RESET_X FAIL %0d samples with an unknown control output, %0d failed checks", unknown, errors);
    end
    $finish;
  end

endmodule
