// ============================================================================
// kvt_vcache_entry.sv : key entry of every S2 lookup
// ============================================================================

module kvt_vcache_entry
  import kvt_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       scan_en,
  input logic                       lookup_valid,
  input logic [KEY_ENTRY_WIDTH-1:0] lookup_entry,
  input logic                       s1_valid_q,
  input logic [KEY_ENTRY_WIDTH-1:0] s1_entry_q,
  input logic                       s2_valid_q,
  input logic [KEY_ENTRY_WIDTH-1:0] s2_entry_q
);

  formal_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // Functional mode
  // A scan shift loads every gated register, so the unit has no function
  // while scan_en is high.
  always_comb begin
    assume (!scan_en);
  end

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b1;
    end
  end

  // Lookup key entry, as proved of the hasher
  // At the top lookup_valid is a retrieve's issue, which needs hash_valid,
  // and lookup_entry is hash_entry. Both units leave their first reset at
  // the same edge, because their resets are copies of rst_n registered in
  // the same cycle.
  always_comb begin
    if (started_q & lookup_valid) begin
      assume (lookup_entry < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
    end
  end

  // Site A: key entry read in S2
  always_ff @(posedge clk) begin
    if (started_q & rst_n & s2_valid_q) begin
      assert (s2_entry_q < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
    end
  end

`ifndef NO_LEMMAS
  // Lemmas for the induction
  always_comb begin
    if (started_q) begin
      assert (!s1_valid_q || s1_entry_q < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
      assert (!s2_valid_q || s2_entry_q < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
    end
  end
`endif

endmodule

bind kvt_vcache kvt_vcache_entry u_entry (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .lookup_valid (lookup_valid),
  .lookup_entry (lookup_entry),
  .s1_valid_q   (s1_valid_q),
  .s1_entry_q   (s1_entry_q),
  .s2_valid_q   (s2_valid_q),
  .s2_entry_q   (s2_entry_q)
);
