// ============================================================================
// kvt_hasher_entry.sv : key entry of every issued lookup
// ============================================================================

module kvt_hasher_entry
  import kvt_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,

  // Key beats of both sources
  input logic                       key_valid,
  input logic                       key_ready,
  input logic                       key_first,
  input logic                       key_last,
  input logic                       replay_valid,
  input logic                       replay_ready,
  input logic                       replay_first,
  input logic                       replay_last,

  // Entries held on the way to the lookup
  input logic [KEY_ENTRY_WIDTH-1:0] key_entry_q,
  input logic [KEY_ENTRY_WIDTH-1:0] replay_entry_q,
  input logic                       h1_valid_q,
  input logic [KEY_ENTRY_WIDTH-1:0] h1_entry_q,
  input logic                       hash_valid,
  input logic [KEY_ENTRY_WIDTH-1:0] hash_entry
);

  formal_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n)
  );

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b1;
    end
  end

  // Keys open on each source
  logic key_open_q;
  logic replay_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_open_q    <= 1'b0;
      replay_open_q <= 1'b0;
    end else begin
      if (key_valid & key_ready) begin
        key_open_q <= !key_last;
      end
      if (replay_valid & replay_ready) begin
        replay_open_q <= !replay_last;
      end
    end
  end

  // Key framing
  // Ingress and the replay path each send a key as its first beat and then
  // the rest of that key, so a later beat is offered only while its key is
  // open on the same source.
  always_comb begin
    if (started_q & key_valid & !key_first) begin
      assume (key_open_q);
    end
    if (started_q & replay_valid & !replay_first) begin
      assume (replay_open_q);
    end
  end

  // Lookup key entry, the value cache's lookup assumption
  always_comb begin
    if (started_q & hash_valid) begin
      assert (hash_entry < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
    end
  end

`ifndef NO_LEMMAS
  // Lemmas for the induction
  always_comb begin
    if (started_q) begin
      assert (!key_open_q || key_entry_q < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
      assert (!replay_open_q || replay_entry_q < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
      assert (!h1_valid_q || h1_entry_q < KEY_ENTRY_WIDTH'(KEY_ENTRIES));
    end
  end
`endif

endmodule

bind kvt_hasher kvt_hasher_entry u_entry (
  .clk            (clk),
  .rst_n          (rst_n),
  .key_valid      (key_valid),
  .key_ready      (key_ready),
  .key_first      (key_first),
  .key_last       (key_last),
  .replay_valid   (replay_valid),
  .replay_ready   (replay_ready),
  .replay_first   (replay_first),
  .replay_last    (replay_last),
  .key_entry_q    (key_entry_q),
  .replay_entry_q (replay_entry_q),
  .h1_valid_q     (h1_valid_q),
  .h1_entry_q     (h1_entry_q),
  .hash_valid     (hash_valid),
  .hash_entry     (hash_entry)
);
