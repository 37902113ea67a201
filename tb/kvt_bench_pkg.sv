// ============================================================================
// kvt_bench_pkg.sv : bus transfer and refill records of the testbench
// ============================================================================

package kvt_bench_pkg;

  // One AHB-Lite transfer
  class kvt_transfer;
    logic [11:0] address = '0;
    bit          write = '0;
    logic [31:0] wdata = '0;
    logic [2:0]  size = '0;
    bit          idle = '0;
    bit          other = '0;
    int          other_wait = '0;
    bit          done = '0;
    bit          error = '0;
    bit          aborted = '0;
    logic [31:0] rdata = '0;
    longint      start_cycle = '0;
    longint      end_cycle = '0;
    longint      start_fabric = '0;
    longint      end_fabric = '0;

    function new(logic [11:0] address = '0, bit write = 1'b0, logic [31:0] wdata = '0, logic [2:0] size = 3'd2);
      this.address    = address;
      this.write      = write;
      this.wdata      = wdata;
      this.size       = size;
      this.idle       = 1'b0;
      this.other      = 1'b0;
      this.other_wait = 0;
      this.done       = 1'b0;
      this.error      = 1'b0;
      this.aborted    = 1'b0;
      this.rdata      = '0;
    endfunction
  endclass

  // One bucket refill or record reply waiting on the drive
  class kvt_refill;
    logic [31:0]  tag = '0;
    logic [127:0] data = '0;
    longint       ready_cycle = '0;
    int           address = '0;
    bit           reload = '0;

    // A record reply carries five beats and answers one read
    bit           record = '0;
    logic [127:0] beats[5];
    int           read_id = '0;
    bit           stale = '0;
    bit           late = '0;
    bit           twin = '0;
    longint       order = '0;
  endclass

endpackage
