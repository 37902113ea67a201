// ============================================================================
// kvt_counters.sv : core event counters and core register access
// ============================================================================

module kvt_counters
  import kvt_pkg::*;
#(
  parameter int STASH = STASH_MIN
) (
  input  logic             clk,
  input  logic             rst_n,

  // Events
  input  logic             count_command,
  input  logic             count_hit,
  input  logic             count_miss,
  input  logic             count_full,
  input  logic [STASH-1:0] stash_used,

  // Core register access from the crossing
  input  logic             core_request,
  input  logic [11:0]      core_address,
  input  logic             core_write,
  output logic             core_done,
  output logic             core_error,
  output logic [31:0]      core_read_data,

  // Free-list registers, answered by the allocator
  output logic             free_request,
  input  logic             free_done,
  input  logic             free_error,
  input  logic [31:0]      free_read_data
);

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] command_count;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] full_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= '0;
      hit_count     <= '0;
      miss_count    <= '0;
      full_count    <= '0;
    end else begin
      if (count_command) begin
        command_count <= command_count + 32'd1;
      end
      if (count_hit) begin
        hit_count <= hit_count + 32'd1;
      end
      if (count_miss) begin
        miss_count <= miss_count + 32'd1;
      end
      if (count_full) begin
        full_count <= full_count + 32'd1;
      end
    end
  end

  // Stash entries in use
  logic [31:0] stash_count;

  always_comb begin
    stash_count = '0;
    for (int i = 0; i < STASH; i++) begin
      stash_count = stash_count + 32'(stash_used[i]);
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        free_range;
  logic        local_done;
  logic [31:0] local_data;

  assign free_range   = (core_address >= REG_FREE_PUSH) & (core_address < REG_CMD_COUNT);
  assign free_request = core_request & free_range;

  // Counters answer one cycle after the request and ignore writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
    end else begin
      local_done <= core_request & ~free_range;
    end
  end

  always_ff @(posedge clk) begin
    if (core_request) begin
      local_data <= '0;
      if (!core_write) begin
        case (core_address)
          REG_CMD_COUNT:   local_data <= command_count;
          REG_HIT_COUNT:   local_data <= hit_count;
          REG_MISS_COUNT:  local_data <= miss_count;
          REG_FULL_COUNT:  local_data <= full_count;
          REG_STASH_COUNT: local_data <= stash_count;
          default:         local_data <= '0;
        endcase
      end
    end
  end

  assign core_done      = local_done | free_done;
  assign core_error     = free_done & free_error;
  assign core_read_data = free_done ? free_read_data : local_data;

endmodule
