// ============================================================================
// kvt_csr.sv : AHB-Lite register slave and core crossing
// ============================================================================

module kvt_csr
  import kvt_pkg::*;
(
  // Fabric domain
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        core_request,
  output logic [11:0] core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_read_data
);

  localparam logic [2:0]  SIZE_WORD       = 3'b010;
  localparam logic [11:0] CORE_FIRST      = REG_FREE_PUSH;
  localparam logic [11:0] CORE_LAST       = REG_STASH_COUNT + 12'd3;
  localparam logic [1:0]  SETTLE_CYCLES   = 2'd3;
  localparam logic [1:0]  ABORT_CYCLES    = 2'd3;

  // ==========================================================================
  // Crossing synchronizers
  // ==========================================================================

  logic cross_request_q;
  logic acknowledge_q;
  logic request_sync;
  logic acknowledge_sync;
  logic core_ready_sync;

  kvt_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_request_q),
    .sync_out (request_sync)
  );

  kvt_sync u_acknowledge_sync (
    .clk      (ahb_hclk),
    .rst_n    (ahb_hresetn),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  kvt_sync u_ready_sync (
    .clk      (ahb_hclk),
    .rst_n    (ahb_hresetn),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_REQUEST,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST,
    BUS_STATUS
  } bus_state_t;

  bus_state_t  bus_state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [31:0] scratch_q;
  logic        scratch_write_q;
  logic [1:0]  settle_q;
  logic [1:0]  abort_q;
  logic [11:0] cross_address_q;
  logic        cross_write_q;
  logic [31:0] cross_write_data_q;
  logic [31:0] answer_data_q;
  logic        answer_error_q;

  logic        take;
  logic        size_error;
  logic        core_access;
  logic        crossing_busy;
  logic        status_wait;
  logic [31:0] fabric_data;

  assign take          = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_error    = ahb_hsize != SIZE_WORD;
  assign core_access   = (ahb_haddr >= CORE_FIRST) && (ahb_haddr <= CORE_LAST);
  assign crossing_busy = (settle_q != 2'd0) || cross_request_q || acknowledge_sync;
  assign status_wait   = (settle_q > 2'd1) && (ahb_haddr[11:2] == REG_STATUS[11:2]);

  // Fabric registers
  // A read right behind a write of SCRATCH takes the write data from the
  // bus, since the register only loads it at the end of that cycle.
  always_comb begin
    case (ahb_haddr[11:2])
      REG_ID[11:2]:      fabric_data = ID_VALUE;
      REG_SCRATCH[11:2]: fabric_data = scratch_write_q ? ahb_hwdata : scratch_q;
      REG_STATUS[11:2]:  fabric_data = {30'd0, crossing_busy, core_ready_sync};
      default:           fabric_data = 32'd0;
    endcase
  end

  // After a fabric reset the synchronizers read 0 until they have refilled,
  // so a crossing waits for them before it trusts the acknowledge.
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      bus_state_q     <= BUS_IDLE;
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
      scratch_q       <= 32'd0;
      scratch_write_q <= 1'b0;
      settle_q        <= SETTLE_CYCLES;
      abort_q         <= '0;
      cross_request_q <= 1'b0;
    end else begin
      scratch_write_q <= 1'b0;
      if (scratch_write_q) begin
        scratch_q <= ahb_hwdata;
      end
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end

      case (bus_state_q)
        BUS_WAIT: begin
          if (!crossing_busy) begin
            if (!core_ready_sync) begin
              bus_state_q <= BUS_ERROR_FIRST;
              hresp_q     <= 1'b1;
            end else begin
              bus_state_q     <= BUS_REQUEST;
              cross_request_q <= 1'b1;
            end
          end
        end

        // A core reset clears the acknowledge at the edge at which the ready
        // flag falls, so an acknowledge that its synchronizer took before
        // the reset shows before the abort count runs out.
        BUS_REQUEST: begin
          if (acknowledge_sync) begin
            cross_request_q <= 1'b0;
            abort_q         <= '0;
            if (answer_error_q) begin
              bus_state_q <= BUS_ERROR_FIRST;
              hresp_q     <= 1'b1;
            end else begin
              bus_state_q <= BUS_IDLE;
              hreadyout_q <= 1'b1;
            end
          end else if (!core_ready_sync) begin
            abort_q <= abort_q + 2'd1;
            if (abort_q == ABORT_CYCLES) begin
              cross_request_q <= 1'b0;
              abort_q         <= '0;
              bus_state_q     <= BUS_ERROR_FIRST;
              hresp_q         <= 1'b1;
            end
          end
        end

        BUS_STATUS: begin
          if (settle_q == 2'd0) begin
            bus_state_q <= BUS_IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        BUS_ERROR_FIRST: begin
          bus_state_q <= BUS_ERROR_LAST;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end

        default: begin
          bus_state_q <= BUS_IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (take) begin
            if (size_error) begin
              bus_state_q <= BUS_ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (core_access) begin
              bus_state_q <= BUS_WAIT;
              hreadyout_q <= 1'b0;
            end else if (status_wait) begin
              bus_state_q <= BUS_STATUS;
              hreadyout_q <= 1'b0;
            end else begin
              scratch_write_q <= ahb_hwrite && (ahb_haddr[11:2] == REG_SCRATCH[11:2]);
            end
          end
        end
      endcase
    end
  end

  // Read data and crossing request fields
  always_ff @(posedge ahb_hclk) begin
    if (bus_state_q == BUS_IDLE || bus_state_q == BUS_ERROR_LAST) begin
      if (take && !size_error && core_access) begin
        cross_address_q <= ahb_haddr;
        cross_write_q   <= ahb_hwrite;
      end
      if (take) begin
        hrdata_q <= fabric_data;
      end
    end
    if (bus_state_q == BUS_WAIT && !crossing_busy) begin
      cross_write_data_q <= ahb_hwdata;
    end
    if (bus_state_q == BUS_REQUEST && acknowledge_sync) begin
      hrdata_q <= answer_data_q;
    end
    if (bus_state_q == BUS_STATUS) begin
      hrdata_q <= {30'd0, crossing_busy, core_ready_sync};
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state_q;
  logic        core_request_q;

  // The fabric holds the request fields steady while its request is high.
  // A request cut by a core reset is dropped by the fabric long before the
  // sweep ends, so the core, which waits for its ready flag, never acts on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state_q   <= CORE_IDLE;
      core_request_q <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      core_request_q <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (request_sync && core_ready) begin
            core_state_q   <= CORE_WAIT;
            core_request_q <= 1'b1;
          end
        end

        CORE_WAIT: begin
          if (core_done) begin
            core_state_q  <= CORE_ANSWER;
            acknowledge_q <= 1'b1;
          end
        end

        default: begin
          if (!request_sync) begin
            core_state_q  <= CORE_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state_q == CORE_IDLE && request_sync) begin
      core_address    <= cross_address_q;
      core_write      <= cross_write_q;
      core_write_data <= cross_write_data_q;
    end
    if (core_state_q == CORE_WAIT && core_done) begin
      answer_data_q  <= core_read_data;
      answer_error_q <= core_error;
    end
  end

  assign core_request = core_request_q;

endmodule
