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

  logic [WIDTH-1:0]       upper;
  logic                   upper_valid;
  logic [INDEX_WIDTH-1:0] upper_grant;
  logic                   lower_valid;
  logic [INDEX_WIDTH-1:0] lower_grant;

  // Lowest request by halves, so the search is a tree of INDEX_WIDTH
  // levels rather than a chain of WIDTH. WIDTH is a power of two.
  function automatic logic [INDEX_WIDTH:0] lowest(input logic [WIDTH-1:0] bits);
    logic                   any   [INDEX_WIDTH+1][WIDTH];
    logic [INDEX_WIDTH-1:0] index [INDEX_WIDTH+1][WIDTH];
    for (int i = 0; i < WIDTH; i++) begin
      any[0][i]   = bits[i];
      index[0][i] = '0;
    end
    for (int level = 1; level <= INDEX_WIDTH; level++) begin
      for (int i = 0; i < (WIDTH >> level); i++) begin
        any[level][i] = any[level-1][2*i] | any[level-1][2*i+1];
        if (any[level-1][2*i]) begin
          index[level][i] = index[level-1][2*i];
        end else begin
          index[level][i] = index[level-1][2*i+1] | (INDEX_WIDTH'(1) << (level - 1));
        end
      end
    end
    lowest = {any[INDEX_WIDTH][0], index[INDEX_WIDTH][0]};
  endfunction

  // Requests at or above the pointer first, then from the bottom
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] & (INDEX_WIDTH'(i) >= pointer);
    end
    {upper_valid, upper_grant} = lowest(upper);
    {lower_valid, lower_grant} = lowest(request);
  end

  assign valid = lower_valid;
  assign grant = upper_valid ? upper_grant : lower_grant;

endmodule
