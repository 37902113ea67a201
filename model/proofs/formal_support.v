// ============================================================================
// formal_support.v : clock, clock gate and SRAM stand-ins for the proofs
// ============================================================================

// Clock and first reset
// The proofs run with every clock domain converted to logic, so the clock
// must toggle on every solver step, and the first edge must see reset.
module formal_clock (
  input clk,
  input rst_n
);

  (* gclk *) wire step;

  reg       clock_past = 1'b1;
  reg [1:0] steps      = 2'd0;

  always @(posedge step) begin
    clock_past <= clk;
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always @* begin
    assume (clk != clock_past);
    if (steps < 2'd2) begin
      assume (!rst_n);
    end
  end

endmodule

// Clock gate cell
// Latch-based, as the kit's cell, so that gated registers keep their
// enable timing.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// SRAM macros
// Read data is left free in every cycle, since no proved property depends
// on what a macro holds.
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  assign rd_out = $anyseq;

endmodule
