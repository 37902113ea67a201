// ============================================================================
// kvt_egress_sites.sv : record beat and response queue index proofs
// ============================================================================

module kvt_egress_sites
  import kvt_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,

  // Response queue
  input logic                 done_valid,
  input logic                 arrive_read,
  input logic                 head_take,
  input logic                 head_read_now,
  input logic                 read_accept,
  input logic [2:0]           queue_write_q,
  input logic [2:0]           queue_head_q,

  // Block I/O queue and serializer
  input logic                 message_send,
  input logic                 head_record,
  input logic [2:0]           bio_beat_q,
  input logic [2:0]           bio_count_q,
  input logic [1:0]           bio_write_q,
  input logic [1:0]           bio_head_q,
  input logic [3:0]           slot_record,
  input logic [3:0][2:0]      slot_beats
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

  // Site C: response queue writes
  always_ff @(posedge clk) begin
    if (started_q & rst_n & (done_valid | arrive_read)) begin
      assert (queue_write_q < 3'(DEPTH));
    end
    if (started_q & rst_n & (head_take | (head_read_now & read_accept))) begin
      assert (queue_head_q < 3'(DEPTH));
    end
  end

  // Site B: record beats
  always_ff @(posedge clk) begin
    if (started_q & rst_n & message_send & (bio_beat_q != '0) & head_record) begin
      assert (bio_beat_q <= 3'(RECORD_BEATS));
    end
  end

`ifndef NO_LEMMAS
  // Lemmas for the induction
  // Queue slots from the head up to the count hold live messages, and only
  // the head message can be part sent.
  logic [3:0] live;
  logic [1:0] offset;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      offset  = 2'(j) - bio_head_q;
      live[j] = {1'b0, offset} < bio_count_q;
    end
  end

  always_comb begin
    if (started_q) begin
      assert (queue_write_q < 3'(DEPTH));
      assert (queue_head_q < 3'(DEPTH));
      assert (bio_count_q <= 3'd4);
      assert (bio_write_q == 2'(bio_head_q + bio_count_q[1:0]));
      assert (bio_beat_q == '0 || bio_count_q != '0);
      assert (bio_count_q == '0 || bio_beat_q <= slot_beats[bio_head_q]);
      for (int j = 0; j < 4; j++) begin
        assert (!(live[j] && slot_record[j]) || slot_beats[j] == 3'(RECORD_BEATS));
      end
    end
  end
`endif

endmodule

bind kvt_egress kvt_egress_sites #(.DEPTH(RSP_DEPTH)) u_sites (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .done_valid    (done_valid),
  .arrive_read   (arrive_read),
  .head_take     (head_take),
  .head_read_now (head_read_now),
  .read_accept   (read_accept),
  .queue_write_q (queue_write_q),
  .queue_head_q  (queue_head_q),
  .message_send  (message_send),
  .head_record   (bio_head.source == DATA_RECORD),
  .bio_beat_q    (bio_beat_q),
  .bio_count_q   (bio_count_q),
  .bio_write_q   (bio_write_q),
  .bio_head_q    (bio_head_q),
  .slot_record   ({bio_q[3].source == DATA_RECORD, bio_q[2].source == DATA_RECORD,
                   bio_q[1].source == DATA_RECORD, bio_q[0].source == DATA_RECORD}),
  .slot_beats    ({bio_q[3].beats, bio_q[2].beats, bio_q[1].beats, bio_q[0].beats})
);
