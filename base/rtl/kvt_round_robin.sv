// ============================================================================
// kvt_round_robin.sv : round-robin pick of one request
// ============================================================================

module kvt_round_robin #(
  parameter int WIDTH       = 64,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] pointer,
  output logic                   valid,
  output logic [INDEX_WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper;
  logic             upper_valid;
  logic [INDEX_WIDTH-1:0] upper_grant;
  logic [INDEX_WIDTH-1:0] lower_grant;

  // Requests at or above the pointer first, then from the bottom
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] & (INDEX_WIDTH'(i) >= pointer);
    end
  end

  always_comb begin
    upper_valid = 1'b0;
    upper_grant = '0;
    lower_grant = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_valid = 1'b1;
        upper_grant = INDEX_WIDTH'(i);
      end
      if (request[i]) begin
        lower_grant = INDEX_WIDTH'(i);
      end
    end
  end

  assign valid = |request;
  assign grant = upper_valid ? upper_grant : lower_grant;

endmodule
