// ============================================================================
// kvt_tb.sv : self-checking testbench of kvt
// ============================================================================

module kvt_tb;

  import kvt_model::*;
  import kvt_bench_pkg::*;

  // ==========================================================================
  // Run selection and clocks
  // ==========================================================================

  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  real    fabric_period_ns = 2.5;
  longint cycle = 0;
  longint fabric_cycle = 0;
  longint cycle_limit = 400000;

  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    fabric_period_ns = 2.5 * period_ns;
    if (test_name != "workload") begin
      fabric_period_ns = fabric_period_ns * (1.0 + 0.0011 * real'(seed % 7));
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts out of phase so that no edges coincide
  initial begin
    #(0.13 * period_ns);
    forever begin
      #(fabric_period_ns / 2.0);
      ahb_hclk = ~ahb_hclk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_header = '0;
  logic [255:0] cmd_data = '0;

  logic         bio_valid;
  logic         bio_ready = 1'b0;
  logic [127:0] bio_data;

  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [31:0]  rsp_header;
  logic [255:0] rsp_data;

  logic         rfl_valid = 1'b0;
  logic         rfl_ready;
  logic [31:0]  rfl_tag = '0;
  logic [127:0] rfl_data = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  kvt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_header    (cmd_header),
    .cmd_data      (cmd_data),
    .bio_valid     (bio_valid),
    .bio_ready     (bio_ready),
    .bio_data      (bio_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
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
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  kvt_reference model = new();

  // Traffic settings
  bit          noisy = 1'b1;
  int          cmd_gap_percent = 0;
  int          cmd_gap_max = 4;
  int          bio_ready_percent = 100;
  int          rsp_ready_percent = 100;
  int          bio_stall_left = 0;
  int          rsp_stall_left = 0;
  int          refill_delay_min = 4;
  int          refill_delay_max = 40;
  bit          offer_in_reset = 1'b0;
  bit          random_in_reset = 1'b0;
  bit          held_address[int];

  // Command driver
  kvt_command  cmd_queue[$];
  kvt_command  cmd_current;
  bit          cmd_active = 1'b0;
  int          cmd_beat = 0;
  int          cmd_gap = 0;
  bit          cmd_presenting = 1'b0;
  bit          host_busy[2048];
  int          host_next = 0;

  // Response monitor
  int          rsp_count = 0;
  logic [31:0] rsp_beat_header[2];
  wide_t       rsp_beat_data[2];
  longint      rsp_since = 0;
  longint      rsp_first_since = 0;
  longint      rsp_first_accept = 0;
  bit          rsp_waiting = 1'b0;
  longint      responses = 0;
  longint      response_cycle_log[$];

  // Block I/O monitor and drive
  kvt_message  bio_current;
  bit          bio_active = 1'b0;
  int          bio_left = 0;
  int          bio_beats_seen = 0;
  longint      bio_since = 0;
  bit          bio_waiting = 1'b0;
  kvt_message  tag_messages[64][$];
  int          read_outstanding[int];
  kvt_refill   refill_queue[$];
  kvt_refill   refill_current;
  bit          refill_active = 1'b0;
  int          refill_beat = 0;
  bit          refill_offered = 1'b0;
  longint      refill_order = 0;
  longint      bus_activity = 0;
  longint      bio_beat_total = 0;

  // Record reads waiting for their replies, and the reset epoch
  kvt_message  read_message[int];
  int          read_count = 0;
  int          record_delay_min = 4;
  int          record_delay_max = 60;
  bit          reply_reverse = 1'b0;
  bit          hold_records = 1'b0;
  int          keep_stale = 0;
  int          stale_late = 50;
  bit          hold_reload = 1'b0;
  bit          keep_reload = 1'b0;
  int          slow_stash_from = -1;
  int          slow_stash_delay = 3000;
  bit          keep_bucket[int];
  bit          epoch_known = 1'b0;
  bit          epoch_expected = 1'b0;
  bit          epoch_failed[2] = '{1'b0, 1'b0};
  int          stale_delivered = 0;

  // Bypassed payloads, written by the network side when the store's response
  // is accepted
  longint      payload_cycle[extent_t];

  // Turn between the engine's and the command path's messages
  bit          turn_watch = 1'b0;
  int          turn_position = 0;
  int          turn_first_engine = -1;

  // Previous output values for the stability checks
  logic         last_bio_valid = 1'b0;
  logic         last_bio_ready = 1'b0;
  logic [127:0] last_bio_data = '0;
  logic         last_rsp_valid = 1'b0;
  logic         last_rsp_ready = 1'b0;
  logic [31:0]  last_rsp_header = '0;
  logic [255:0] last_rsp_data = '0;

  // Core reset control
  int          core_reset_request = 0;
  int          core_reset_left = 10;
  bit          core_was_reset = 1'b0;
  bit          core_in_reset = 1'b1;
  longint      core_fall_cycle = 0;
  longint      core_release_cycle = -1;
  longint      ready_confirm_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  int          core_resets = 0;
  bit          reload_phase = 1'b0;
  int          reload_read[int];
  int          reload_answered = 0;
  int          reset_edges = 0;
  bit          offer_added = 1'b0;
  int          added_seen[4];

  // Cut of a transfer by a core reset
  localparam int CUT_NONE = 0;
  localparam int CUT_CMD  = 1;
  localparam int CUT_BIO  = 2;
  localparam int CUT_RSP  = 3;
  localparam int CUT_WRITES = 4;
  int          cut_port = CUT_NONE;
  int          cut_kind = 0;
  int          cut_after = 0;
  int          cut_writes = 0;
  bit          cut_done = 1'b0;

  // Fabric side
  kvt_transfer ahb_queue[$];
  kvt_transfer address_transfer;
  kvt_transfer data_transfer;
  localparam int DATA_NONE  = 0;
  localparam int DATA_IDLE  = 1;
  localparam int DATA_OURS  = 2;
  localparam int DATA_OTHER = 3;
  int          data_kind = DATA_NONE;
  int          address_kind = DATA_NONE;
  bit          error_first = 1'b0;
  int          data_wait = 0;
  int          other_left = 0;
  logic        data_ours = 1'b0;
  logic        other_ready = 1'b1;
  int          fabric_reset_request = 0;
  int          fabric_reset_left = 6;
  bit          fabric_was_reset = 1'b0;
  longint      fabric_reset_end = 0;
  longint      last_core_access_end = -1000;
  logic [31:0] scratch_shadow = '0;
  bit          scratch_known = 1'b1;
  int          idle_select_percent = 50;
  bit          maybe_pushed[logic [32:0]];

  // Extents handed to firmware
  bit          used_extent[extent_t];
  bit          keeper_on = 1'b0;
  int          keeper_low = 24;
  int          keeper_batch = 16;

  // Figures
  bit          background_done = 1'b0;
  bit          traffic_stop = 1'b0;
  int          outcome_count[4][5];
  int          kind_count[7];
  int          max_in_flight = 0;
  int          max_stash = 0;
  string       phase = "start";
  bit          trace = 1'b0;
  int          latency_max = 0;
  int          latency_moving = 0;
  bit          partner_used[logic [16:0]];
  longint      stalled_since = 0;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic int allocate_host();
    int id;
    for (int attempt = 0; attempt < 2048; attempt++) begin
      id = (host_next + random_range(0, 63)) % 2048;
      if (!host_busy[id]) begin
        host_busy[id] = 1'b1;
        host_next = (id + 1) % 2048;
        return id;
      end
      host_next = (host_next + 1) % 2048;
    end
    $fatal(1, "no free host id");
    return 0;
  endfunction

  function automatic int space_address(int space, logic [16:0] bucket);
    return (space << 17) | int'(bucket);
  endfunction

  // Extents spread over all 31 bits, each handed out once
  function automatic extent_t fresh_extent(int c);
    extent_t extent;
    barrier();
    extent = extent_t'(random32());
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (extent == '0 || used_extent.exists(extent)) begin
        extent = extent_t'(random32());
      end
    end
    used_extent[extent] = 1'b1;
    return extent;
  endfunction

  function automatic int random_length(int profile);
    int pick;
    pick = random_range(0, 99);
    if (profile == 1) begin
      return random_range(1, 64);
    end
    if (profile == 2) begin
      return (pick < 50) ? random_range(1, 64) : random_range(65, 512);
    end
    if (pick < 30) begin
      return random_range(1, 32);
    end
    if (pick < 55) begin
      return random_range(33, 64);
    end
    if (pick < 70) begin
      return random_range(65, 512);
    end
    if (pick < 80) begin
      return random_range(513, 1024);
    end
    if (pick < 90) begin
      return random_range(1025, 2048);
    end
    return random_range(2049, 8191);
  endfunction

  function automatic logic [15:0] fp_for_pair(logic [16:0] first, logic [16:0] second);
    logic [16:0] offset;
    logic [15:0] fp;
    offset = first ^ second;
    fp[0] = offset[0];
    for (int j = 1; j < 16; j++) begin
      fp[j] = offset[j] ^ fp[j - 1];
    end
    return fp;
  endfunction

  function automatic logic [16:0] even_bucket(logic [16:0] bucket);
    if ((^bucket) == 1'b1) begin
      bucket[16] = ~bucket[16];
    end
    return bucket;
  endfunction

  // Keys whose b0 and b1 lie in the given bucket sets, one per usable pair
  function automatic void cluster_keys(logic [16:0] first[$], logic [16:0] second[$], int key_length,
                                       ref int ids[$]);
    kvt_constraint rules;
    kvt_key        key;
    barrier();
    for (int i = 0; i < first.size(); i++) begin
      for (int j = 0; j < second.size(); j++) begin
        if (first[i] == second[j] || (^(first[i] ^ second[j])) == 1'b1) begin
          continue;
        end
        rules = new();
        rules.add_b0(first[i]);
        rules.add_fp(fp_for_pair(first[i], second[j]));
        key = model.new_key((key_length > 0) ? key_length : random_range(8, 64), rules);
        ids.push_back(key.id);
      end
    end
  endfunction

  function automatic kvt_key random_key(int low = 1, int high = 64);
    kvt_constraint rules;
    rules = new();
    return model.new_key(random_range(low, high), rules);
  endfunction

  // ==========================================================================
  // Core domain: monitors, drive and host-queue block
  // ==========================================================================

  always @(posedge clk) begin : core_domain
    bit in_reset;
    barrier();
    in_reset = (rst_n == 1'b0);
    cycle    = cycle + 1;
    model.now = cycle;

    if (in_reset) begin
      reset_edges++;
      if (!core_was_reset) begin
        reset_edges = 1;
        core_reset_begins();
      end else if (reset_edges == 2) begin
        note_added_cycle();
      end else begin
        check_reset_outputs();
      end
    end else begin
      if (core_was_reset) begin
        core_released();
      end else begin
        check_stability();
      end
      sweep_checks();
      cmd_handshake();
      rsp_handshake();
      bio_handshake();
      rfl_handshake();
      watch_stream();
    end

    last_bio_valid  = bio_valid;
    last_bio_ready  = bio_ready;
    last_bio_data   = bio_data;
    last_rsp_valid  = rsp_valid;
    last_rsp_ready  = rsp_ready;
    last_rsp_header = rsp_header;
    last_rsp_data   = rsp_data;
    core_was_reset  = in_reset;

    core_reset_control(in_reset);
    drive_cmd();
    drive_readies();
    drive_refill();
    watchdog();
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  function automatic void core_reset_begins();
    barrier();
    core_in_reset   = 1'b1;
    core_fall_cycle = cycle;
    core_release_cycle  = -1;
    ready_confirm_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    core_resets++;
    reload_phase = 1'b0;

    // Transfers cut here are dropped on both sides
    model.core_reset();
    foreach (host_busy[i]) begin
      host_busy[i] = 1'b0;
    end
    // Commands not yet offered are dropped with the parser's own reset
    foreach (cmd_queue[i]) begin
      cmd_queue[i].cut = 1'b1;
    end
    cmd_queue.delete();
    if (cmd_active) begin
      cmd_current.cut = 1'b1;
      cmd_active = 1'b0;
    end
    traffic_stop = 1'b1;
    cmd_beat       = 0;
    cmd_presenting = 1'b0;
    rsp_count      = 0;
    bio_active     = 1'b0;
    bio_left       = 0;
    for (int t = 0; t < 64; t++) begin
      tag_messages[t].delete();
    end
    read_outstanding.delete();
    read_message.delete();
    keep_stale_replies();
    refill_active  = 1'b0;
    refill_offered = 1'b0;
    rsp_waiting = 1'b0;
    bio_waiting = 1'b0;
    if (epoch_known) begin
      epoch_expected = !epoch_expected;
    end
    epoch_failed[0] = 1'b0;
    epoch_failed[1] = 1'b0;
  endfunction

  // Replies to reads sent before the reset may still come, and are kept at
  // the rate keep_stale. Bucket refills come only while the stash is read
  // back, record replies then or after the sweep. A reply cut by the reset is
  // dropped whole, and none is kept across a second reset, because a one-bit
  // epoch could not tell it from a current one. Some cases keep the answers
  // to a cut stash reload (keep_reload), or the refill of a chosen bucket
  // (keep_bucket), which is then given after the sweep: when a current read
  // with its command tag and space is outstanding (a twin), or when the case
  // releases it.
  function automatic void keep_stale_replies();
    kvt_refill kept[$];
    barrier();
    foreach (refill_queue[i]) begin
      if (refill_queue[i].stale) begin
        continue;
      end
      if (refill_queue[i].reload && keep_reload) begin
        refill_queue[i].reload = 1'b0;
        refill_queue[i].stale  = 1'b1;
        kept.push_back(refill_queue[i]);
        continue;
      end
      if (!refill_queue[i].record && !refill_queue[i].reload && keep_bucket.exists(refill_queue[i].address)) begin
        refill_queue[i].stale = 1'b1;
        refill_queue[i].late  = 1'b1;
        refill_queue[i].twin  = keep_bucket[refill_queue[i].address];
        if (!refill_queue[i].twin) begin
          refill_queue[i].ready_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        kept.push_back(refill_queue[i]);
        continue;
      end
      if (refill_queue[i].reload || !random_chance(keep_stale)) begin
        continue;
      end
      if (!refill_queue[i].record && (refill_queue[i].address >> 17) == SPACE_STASH) begin
        continue;
      end
      refill_queue[i].stale = 1'b1;
      refill_queue[i].late  = refill_queue[i].record && random_chance(stale_late);
      kept.push_back(refill_queue[i]);
    end
    refill_queue = kept;
  endfunction

  // The added cycle: ports run on, and nothing offered there transfers
  function automatic void note_added_cycle();
    barrier();
    if (cmd_ready === 1'b1) begin
      added_seen[0]++;
    end
    if (rfl_ready === 1'b1) begin
      added_seen[1]++;
    end
    if (bio_valid === 1'b1) begin
      added_seen[2]++;
    end
    if (rsp_valid === 1'b1) begin
      added_seen[3]++;
    end
  endfunction

  function automatic void check_reset_outputs();
    barrier();
    if (cmd_ready !== 1'b0) begin
      fail("cmd_ready high during core reset");
    end
    if (rfl_ready !== 1'b0) begin
      fail("rfl_ready high during core reset");
    end
    if (bio_valid !== 1'b0) begin
      fail("bio_valid high during core reset");
    end
    if (rsp_valid !== 1'b0) begin
      fail("rsp_valid high during core reset");
    end
  endfunction

  function automatic void core_released();
    check_reset_outputs();
    offer_added        = 1'b0;
    core_in_reset      = 1'b0;
    core_release_cycle = cycle;
    reload_phase       = 1'b1;
    reload_read.delete();
    reload_answered    = 0;
  endfunction

  function automatic void sweep_checks();
    barrier();
    if (cycle < core_release_cycle + 256 && cmd_ready === 1'b1) begin
      fail($sformatf("cmd_ready high %0d cycles after the core reset, during the sweep", cycle - core_release_cycle));
    end
    if (cycle <= core_release_cycle + 256 && rfl_ready === 1'b1) begin
      fail($sformatf("rfl_ready high %0d cycles after the core reset, during the invalidation", cycle - core_release_cycle));
    end
    if (reload_phase && cmd_ready === 1'b1) begin
      end_reload("cmd_ready");
    end
  endfunction

  function automatic void end_reload(string why);
    int entries;
    barrier();
    if (!reload_phase) begin
      return;
    end
    reload_phase = 1'b0;
    drop_stale_refills();
    entries = reload_read.size();
    if (reload_answered != entries) begin
      fail($sformatf("core ready (%s) with %0d of %0d stash pages read back", why, reload_answered, entries));
    end
    if (entries < STASH_MIN || entries > STASH_MAX) begin
      fail($sformatf("%0d stash pages read back after the core reset", entries));
    end
    foreach (reload_read[entry]) begin
      if (entry >= entries) begin
        fail($sformatf("stash page %0d read back, beyond the %0d entries", entry, entries));
      end
    end
    if (model.stash_entries != 0 && model.stash_entries != entries) begin
      fail($sformatf("%0d stash pages read back, %0d after an earlier reset", entries, model.stash_entries));
    end
    model.stash_entries = entries;
  endfunction

  function automatic void core_reset_control(bit in_reset);
    barrier();
    if (core_reset_request > 0) begin
      rst_n           <= 1'b0;
      core_reset_left  = core_reset_request;
      core_reset_request = 0;
    end else if (in_reset && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
      end
    end
  endfunction

  function automatic void cut_now();
    barrier();
    if (!cut_done) begin
      cut_done           = 1'b1;
      core_reset_request = 8;
    end
  endfunction

  // ==========================================================================
  // Output stability
  // ==========================================================================

  function automatic void check_stability();
    barrier();
    if (last_bio_valid && !last_bio_ready) begin
      if (bio_valid !== 1'b1) begin
        fail("bio_valid dropped before its beat was accepted");
      end else if (bio_data !== last_bio_data) begin
        fail($sformatf("bio_data changed while stalled: %h to %h", last_bio_data, bio_data));
      end
    end
    if (last_rsp_valid && !last_rsp_ready) begin
      if (rsp_valid !== 1'b1) begin
        fail("rsp_valid dropped before its beat was accepted");
      end else if (rsp_header !== last_rsp_header || rsp_data !== last_rsp_data) begin
        fail("rsp_header or rsp_data changed while stalled");
      end
    end
  endfunction

  // ==========================================================================
  // Command port
  // ==========================================================================

  function automatic kvt_command issue(int op, int key_id, int value_len = 0);
    kvt_command command;
    command         = model.make_command(op, key_id, value_len);
    command.host_id = allocate_host();
    model.build_beats(command, noisy);
    cmd_queue.push_back(command);
    return command;
  endfunction

  function automatic kvt_command issue_list(logic [16:0] bucket);
    kvt_command command;
    command             = model.make_command(OP_LIST, -1, 0);
    command.list_bucket = bucket;
    command.host_id     = allocate_host();
    model.build_beats(command, noisy);
    cmd_queue.push_back(command);
    return command;
  endfunction

  function automatic void cmd_handshake();
    kvt_command command;
    barrier();
    if (!(cmd_valid && cmd_ready)) begin
      return;
    end
    command = cmd_current;
    if (!cmd_active) begin
      fail("command beat accepted with no command presented");
      return;
    end
    if (cmd_beat == 0) begin
      model.begin_command(command);
    end
    if (trace) begin
      $display("TRACE %0d cmd beat %0d of %0d: %s", cycle, cmd_beat, command.beats.size(), command.describe());
    end
    cmd_beat++;
    cmd_presenting = 1'b0;
    bus_activity   = cycle;
    if (cmd_beat == command.beats.size()) begin
      model.accept_command(command);
      command.accept_bio_beats = int'(bio_beat_total);
      cmd_active  = 1'b0;
      cmd_beat    = 0;
    end else if (cut_port == CUT_CMD && cmd_beat == cut_after && command.beats.size() > cut_after) begin
      cut_now();
    end
    if (random_chance(cmd_gap_percent)) begin
      cmd_gap = random_range(1, cmd_gap_max);
    end
  endfunction

  function automatic void drive_cmd();
    bit show;
    barrier();
    if (!cmd_active && cmd_queue.size() > 0 && cmd_gap == 0) begin
      cmd_current = cmd_queue.pop_front();
      cmd_active  = 1'b1;
      cmd_beat    = 0;
      if (trace) begin
        $display("TRACE %0d cmd present %s", cycle, cmd_current.describe());
      end
    end
    if (cmd_gap > 0 && !cmd_presenting) begin
      cmd_gap--;
    end
    show = (cmd_active) && (cmd_presenting || cmd_gap == 0);
    if (core_in_reset || core_reset_request > 0) begin
      show = show && (offer_in_reset || offer_added);
    end
    if ((core_in_reset || core_reset_request > 0) && offer_added && !show) begin
      cmd_valid      <= 1'b1;
      cmd_header     <= {2'(OP_RETRIEVE), 6'd15, 13'd0, 11'(random32())};
      cmd_data       <= {128'h0, random_wide() >> 128};
      cmd_presenting  = 1'b0;
    end else if (show) begin
      cmd_valid      <= 1'b1;
      cmd_header     <= (cmd_beat == 0 || !noisy) ? cmd_current.header : random32();
      cmd_data       <= cmd_current.beats[cmd_beat];
      cmd_presenting  = 1'b1;
    end else if ((core_in_reset || core_reset_request > 0) && random_in_reset) begin
      cmd_valid      <= random_chance(50);
      cmd_header     <= random32();
      cmd_data       <= random_wide();
      cmd_presenting  = 1'b0;
    end else begin
      cmd_valid      <= 1'b0;
      cmd_header     <= noisy ? random32() : '0;
      cmd_data       <= noisy ? random_wide() : '0;
      cmd_presenting  = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Response port
  // ==========================================================================

  function automatic void rsp_handshake();
    logic [31:0] header;
    kvt_command  command;
    int          host;
    kvt_message  messages[$];
    int          tag;
    barrier();
    if (rsp_valid && !rsp_waiting) begin
      rsp_since = cycle;
    end
    rsp_waiting = rsp_valid && !rsp_ready;
    if (!(rsp_valid && rsp_ready)) begin
      return;
    end
    bus_activity = cycle;
    header = rsp_header;
    if (rsp_count == 0) begin
      rsp_first_since  = rsp_since;
      rsp_first_accept = cycle;
    end
    if (rsp_count >= 2) begin
      fail("response longer than two beats");
      rsp_count = 0;
      return;
    end
    rsp_beat_header[rsp_count] = header;
    rsp_beat_data[rsp_count]   = rsp_data;
    rsp_count++;
    if (header[18:11] != '0) begin
      fail($sformatf("response header reserved bits set: %08h", header));
    end
    if (rsp_count == 2 && (rsp_beat_header[0] | 32'h0400_0000) != header) begin
      fail($sformatf("second response beat header %08h differs from the first %08h", header, rsp_beat_header[0]));
    end
    if (!header[26]) begin
      if (cut_port == CUT_RSP) begin
        cut_now();
      end
      return;
    end

    // Whole response
    host = int'(header[10:0]);
    tag  = int'(header[25:20]);
    responses++;
    response_cycle_log.push_back(cycle);
    stream_response(tag);
    messages = tag_messages[tag];
    tag_messages[tag].delete();
    if (trace) begin
      foreach (messages[i]) begin
        $display("TRACE %0d   tagged %s kind %0d", cycle, messages[i].describe(), messages[i].kind);
      end
    end
    if (!model.in_flight.exists(host)) begin
      fail($sformatf("response %08h for host id %0d, which has no command in flight", header, host));
      rsp_count = 0;
      return;
    end
    command = model.in_flight[host];
    if (!command.accepted) begin
      fail($sformatf("%s: response before the last command beat", command.describe()));
    end
    if (int'(header[31:30]) != command.op) begin
      fail($sformatf("%s: response op %0d", command.describe(), header[31:30]));
    end
    model.respond(command, int'(header[29:27]), tag, rsp_count, rsp_beat_data[0],
                  (rsp_count == 2) ? rsp_beat_data[1] : '0, header[19], messages, rsp_first_since, rsp_first_accept);
    host_busy[host] = 1'b0;
    if (trace) begin
      $display("TRACE %0d response %s: %s%s", cycle, command.describe(), status_name(command.status),
               command.unconfirmed ? (command.refused ? " unconfirmed, refused" : " unconfirmed") : "");
    end
    record_latency(command, messages);
    check_payload_order(command, messages);
    check_index_full(command);
    if (command.status >= 0 && command.status < 5) begin
      outcome_count[command.op][command.status]++;
    end
    rsp_count = 0;
  endfunction

  function automatic void record_latency(kvt_command command, kvt_message messages[$]);
    barrier();
    command.latency = -1;
    if (command.op != OP_RETRIEVE || command.status != STATUS_OK) begin
      return;
    end
    if (command.response_beats == 2) begin
      command.latency = int'(rsp_first_since - command.accept_cycle);
    end else begin
      foreach (messages[i]) begin
        if (messages[i].kind == KIND_RECORD_READ || messages[i].kind == KIND_BUCKET_READ) begin
          command.latency = -1;
          return;
        end
        if (messages[i].kind == KIND_VALUE_READ) begin
          command.latency = int'(messages[i].valid_cycle - command.accept_cycle);
          command.bio_contention = messages[i].bio_beats_before - 1 - command.accept_bio_beats;
        end
      end
    end
  endfunction

  // The network side writes a value over 64 bytes after the store's OK
  // response, and the host-queue block orders that write only before the
  // VALUE_READs accepted after the response. A retrieve that returns such an
  // extent must have had its VALUE_READ accepted after that response, or it
  // read the old bytes.
  function automatic void check_payload_order(kvt_command command, kvt_message messages[$]);
    barrier();
    if (command.op == OP_STORE && command.status == STATUS_OK && command.value_len > 64) begin
      payload_cycle[command.extent] = cycle;
      return;
    end
    if (command.op != OP_RETRIEVE || command.status != STATUS_OK || command.response_beats != 1 || command.refused) begin
      return;
    end
    foreach (messages[i]) begin
      if (messages[i].kind == KIND_VALUE_READ && messages[i].length > 64 && payload_cycle.exists(messages[i].extent) &&
          messages[i].accept_cycle <= payload_cycle[messages[i].extent]) begin
        fail($sformatf("%s: VALUE_READ of extent %08h accepted at cycle %0d, before the store's response that sends its payload (cycle %0d)",
                       command.describe(), messages[i].extent, messages[i].accept_cycle,
                       payload_cycle[messages[i].extent]));
      end
    end
  endfunction

  // INDEX_FULL only with both rows and the stash full, unless a delete freed room meanwhile
  function automatic void check_index_full(kvt_command command);
    row_t first;
    row_t second;
    int   in_use;
    barrier();
    if (command.op != OP_STORE || command.status != STATUS_INDEX_FULL || model.deletes_seen) begin
      return;
    end
    first  = model.read_page(SPACE_TABLE0, command.key.b0);
    second = model.read_page(SPACE_TABLE1, command.key.b1);
    if (first[59:44] == '0 || first[119:104] == '0 || second[59:44] == '0 || second[119:104] == '0) begin
      fail($sformatf("%s: INDEX_FULL while bucket b0 or b1 has a free slot", command.describe()));
    end
    in_use = model.stash_pages_in_use();
    if (model.stash_entries > 0 && in_use != model.stash_entries) begin
      fail($sformatf("%s: INDEX_FULL with %0d of %0d stash entries in use", command.describe(), in_use,
                     model.stash_entries));
    end
  endfunction

  // ==========================================================================
  // Block I/O port and drive
  // ==========================================================================

  function automatic void bio_handshake();
    kvt_message message;
    row_t       beat;
    barrier();
    if (bio_valid && !bio_waiting) begin
      bio_since = cycle;
    end
    bio_waiting = bio_valid && !bio_ready;
    if (!(bio_valid && bio_ready)) begin
      return;
    end
    bus_activity = cycle;
    bio_beat_total++;
    beat = bio_data;
    if (!bio_active) begin
      message              = new();
      message.head         = beat;
      message.kind         = int'(beat[127:124]);
      message.tag          = int'(beat[123:118]);
      message.space        = int'(beat[117:116]);
      message.bucket       = beat[115:99];
      message.entry        = int'(beat[103:99]);
      message.beats        = int'(beat[98:96]);
      message.epoch        = beat[95];
      message.extent       = beat[43:13];
      message.length       = beat[12:0];
      message.valid_cycle  = bio_since;
      message.accept_cycle = cycle;
      message.bio_beats_before = int'(bio_beat_total);
      model.check_message_head(message, reload_phase);
      if (message.kind == KIND_BUCKET_READ || message.kind == KIND_RECORD_READ) begin
        check_read_epoch(message);
      end
      if (message.beats > 5) begin
        fail($sformatf("%s with %0d data beats", message.describe(), message.beats));
        message.beats = 5;
      end

      // Reads see the drive as it stands when they are accepted
      if (message.kind == KIND_VALUE_READ || message.kind == KIND_RECORD_READ) begin
        message.record       = model.read_record(message.extent);
        message.record_known = 1'b1;
      end
      if (message.kind == KIND_RECORD_READ) begin
        accept_record_read(message);
      end
      if (turn_watch && message.kind == KIND_BUCKET_WRITE) begin
        if (turn_first_engine < 0) begin
          turn_first_engine = turn_position;
        end
        turn_position++;
      end
      if (turn_watch && (message.kind == KIND_BUCKET_READ || message.kind == KIND_RECORD_READ)) begin
        turn_position++;
      end
      bio_beats_seen = 1;
      if (message.beats == 0) begin
        finish_message(message);
      end else begin
        bio_current = message;
        bio_active  = 1'b1;
        bio_left    = message.beats;
      end
    end else begin
      bio_current.data.push_back(beat);
      bio_beats_seen++;
      bio_left--;
      if (bio_left == 0) begin
        message     = bio_current;
        bio_active  = 1'b0;
        finish_message(message);
      end
    end
    if (cut_port == CUT_BIO && bio_active && bio_current.kind == cut_kind && bio_beats_seen == cut_after) begin
      cut_now();
    end
  endfunction

  // Bucket and record reads carry one epoch, which holds between core resets
  // and flips at each one. A wrong epoch is reported once per kind and reset
  // period, since the reads after it usually repeat it.
  function automatic void check_read_epoch(kvt_message message);
    int kind;
    barrier();
    kind = (message.kind == KIND_BUCKET_READ) ? 0 : 1;
    if (epoch_known && message.epoch != epoch_expected) begin
      if (!epoch_failed[kind]) begin
        fail($sformatf("%s: epoch %0d, expected %0d (%0d core resets so far)", message.describe(), message.epoch,
                       epoch_expected, core_resets));
      end
      epoch_failed[kind] = 1'b1;
      return;
    end
    epoch_known    = 1'b1;
    epoch_expected = message.epoch;
  endfunction

  function automatic void accept_record_read(kvt_message message);
    kvt_refill reply;
    barrier();
    read_count++;
    read_message[read_count] = message;
    reply         = new();
    reply.record  = 1'b1;
    reply.read_id = read_count;
    reply.address = -1;
    reply.tag     = {1'b1, 3'h0, message.epoch, 2'(noisy ? random32() : 0), 6'(message.tag), 2'(message.space),
                     12'(noisy ? random32() : 0), 5'(message.entry)};
    for (int k = 0; k < RECORD_BEATS; k++) begin
      reply.beats[k] = message.record[128*k +: 128];
    end
    reply.order       = ++refill_order;
    reply.ready_cycle = cycle + random_range(record_delay_min, record_delay_max);
    refill_queue.push_back(reply);
  endfunction

  function automatic void finish_message(kvt_message message);
    kvt_refill refill;
    int        address;
    barrier();
    message.last_cycle = cycle;
    if (message.kind == KIND_RECORD_WRITE || message.kind == KIND_VALUE_WRITE) begin
      model.note_store_write(cycle);
    end
    if (message.kind >= 1 && message.kind <= 6) begin
      kind_count[message.kind]++;
    end
    if (model.in_flight.size() > max_in_flight) begin
      max_in_flight = model.in_flight.size();
    end
    if (trace) begin
      $display("TRACE %0d bio %s", cycle, message.describe());
    end
    if (!reload_phase && model.in_flight.size() == 0) begin
      fail($sformatf("%s with no command in flight", message.describe()));
    end
    case (message.kind)
      KIND_BUCKET_READ: begin
        address = space_address(message.space, message.bucket);
        if (read_outstanding.exists(address) && read_outstanding[address] > 0) begin
          fail($sformatf("%s while a read of the same bucket is outstanding", message.describe()));
        end
        if (read_outstanding.exists(address)) begin
          read_outstanding[address] = read_outstanding[address] + 1;
        end else begin
          read_outstanding[address] = 1;
        end
        model.count_reads++;
        stream_read(message.tag, address);
        refill             = new();
        refill.tag         = {1'b0, 3'(noisy ? random32() : 0), message.epoch, 2'(noisy ? random32() : 0), 6'(message.tag),
                              2'(message.space), message.bucket};
        refill.data        = model.read_page(message.space, message.bucket);
        refill.address     = address;
        refill.ready_cycle = cycle + random_range(refill_delay_min, refill_delay_max);
        refill.reload      = reload_phase;
        if (reload_phase && message.space == SPACE_STASH && slow_stash_from >= 0 && int'(message.bucket) >= slow_stash_from) begin
          refill.ready_cycle = cycle + slow_stash_delay;
        end
        refill.order       = ++refill_order;
        refill_queue.push_back(refill);
        if (reload_phase) begin
          message.reload = 1'b1;
          model.count_reload_reads++;
          if (message.space == SPACE_STASH) begin
            if (reload_read.size() == 0 && (cycle < core_release_cycle + 256 || cycle > core_release_cycle + 256 + 16)) begin
              fail($sformatf("first stash page read %0d cycles after the core reset, expected right after the 256-cycle sweep",
                             cycle - core_release_cycle));
            end
            if (reload_read.exists(int'(message.bucket))) begin
              fail($sformatf("stash page %0d read back twice", message.bucket));
            end
            reload_read[int'(message.bucket)] = 1;
          end
          return;
        end
      end
      KIND_BUCKET_WRITE: begin
        model.apply_write(message);
        if (cut_port == CUT_WRITES) begin
          cut_writes--;
          if (cut_writes == 0) begin
            cut_now();
          end
        end
      end
      KIND_RECORD_WRITE: begin
        if (message.data.size() == RECORD_BEATS) begin
          model.apply_record_write(message);
        end
      end
      KIND_VALUE_WRITE: begin
        model.check_extent_bound(message.describe(), message.extent, int'(message.length));
      end

      // A repeated record read ends the run at once. A read that repeats
      // every cycle keeps the bus busy, so the watchdog would not see a hang.
      KIND_RECORD_READ: begin
        foreach (tag_messages[message.tag][i]) begin
          if (tag_messages[message.tag][i].kind == KIND_RECORD_READ &&
              tag_messages[message.tag][i].extent == message.extent) begin
            fail($sformatf("%s: the command has read this record before", message.describe()));
            finish_run();
          end
        end
      end
      default: begin
      end
    endcase
    tag_messages[message.tag].push_back(message);
  endfunction

  function automatic void rfl_handshake();
    kvt_message message;
    barrier();
    if (!(rfl_valid && rfl_ready)) begin
      return;
    end
    if (!refill_active) begin
      fail("refill accepted with none presented");
      return;
    end
    bus_activity   = cycle;
    refill_offered = 1'b0;
    if (trace) begin
      $display("TRACE %0d refill %08h%s", cycle, rfl_tag, refill_current.stale ? " (before the reset)" : "");
    end

    // Record reply, five beats
    if (refill_current.record) begin
      refill_beat++;
      if (refill_beat < RECORD_BEATS) begin
        return;
      end
      refill_active = 1'b0;
      if (refill_current.stale) begin
        stale_delivered++;
        return;
      end
      if (read_message.exists(refill_current.read_id)) begin
        message             = read_message[refill_current.read_id];
        message.replied     = 1'b1;
        message.reply_cycle = cycle;
        read_message.delete(refill_current.read_id);
      end
      return;
    end

    refill_active = 1'b0;
    if (refill_current.stale) begin
      stale_delivered++;
      return;
    end
    read_outstanding[refill_current.address]--;
    stream_refill(int'(refill_current.tag[24:19]), refill_current.address);
    model.note_refill(refill_current.address);
    if (refill_current.reload) begin
      reload_answered++;
    end
  endfunction

  // A stale bucket refill may come only while the stash is read back, unless
  // a case gives it later
  function automatic void drop_stale_refills();
    kvt_refill kept[$];
    barrier();
    foreach (refill_queue[i]) begin
      if (!(refill_queue[i].stale && !refill_queue[i].record && !refill_queue[i].late)) begin
        kept.push_back(refill_queue[i]);
      end
    end
    refill_queue = kept;
  endfunction

  // A late reply from before a core reset waits for a current read with the
  // same command tag, space and entry, and goes ahead of that read's reply,
  // so a block that ignored the epoch would take it for the current one
  function automatic bit stale_twin(kvt_refill refill, bit stale_wanted);
    barrier();
    if (!stale_wanted) begin
      foreach (read_message[id]) begin
        if (!read_message[id].replied && read_message[id].tag == int'(refill.tag[24:19]) &&
            read_message[id].space == int'(refill.tag[18:17]) && read_message[id].entry == int'(refill.tag[4:0])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
    foreach (refill_queue[i]) begin
      if (refill_queue[i].stale && refill_queue[i].late && refill_queue[i].record &&
          refill_queue[i].tag[24:17] == refill.tag[24:17] && refill_queue[i].tag[4:0] == refill.tag[4:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A current bucket read with the command tag and space of a kept refill
  function automatic bit bucket_twin(kvt_refill refill);
    barrier();
    foreach (refill_queue[i]) begin
      if (!refill_queue[i].stale && !refill_queue[i].record && refill_queue[i].tag[24:17] == refill.tag[24:17]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit refill_eligible(kvt_refill refill, bit stale_buckets);
    barrier();
    if (refill.ready_cycle > cycle) begin
      return 1'b0;
    end
    if (refill.stale) begin
      if (reload_phase && reload_read.size() == 0) begin
        return 1'b0;
      end
      if (!refill.record && refill.late) begin
        return !reload_phase && (!refill.twin || bucket_twin(refill));
      end
      if (!refill.record) begin
        return reload_phase;
      end
      if (refill.late) begin
        return !reload_phase && stale_twin(refill, 1'b0);
      end
      return reload_phase;
    end
    if (refill.record) begin
      return !hold_records && !stale_twin(refill, 1'b1);
    end
    if (refill.reload && (stale_buckets || hold_reload)) begin
      return 1'b0;
    end
    return !held_address.exists(refill.address);
  endfunction

  function automatic void drive_refill();
    int candidates[$];
    bit earlier[int];
    bit stale_buckets;
    int pick;
    barrier();
    if (core_in_reset || core_reset_request > 0) begin
      refill_active  = 1'b0;
      refill_offered = 1'b0;
      if (offer_added) begin
        rfl_valid <= 1'b1;
        rfl_tag   <= {1'b0, 6'h0, 6'(random32()), 2'(random_range(0, 1)), 17'(random32())};
        rfl_data  <= {random32(), random32(), random32(), random32()};
        return;
      end
      rfl_valid <= random_in_reset ? random_chance(50) : 1'b0;
      rfl_tag   <= random32();
      rfl_data  <= {random32(), random32(), random32(), random32()};
      return;
    end
    if (!refill_active) begin
      stale_buckets = 1'b0;
      foreach (refill_queue[i]) begin
        if (refill_queue[i].stale && !refill_queue[i].record && !refill_queue[i].late) begin
          stale_buckets = 1'b1;
        end
      end
      foreach (refill_queue[i]) begin
        if (!refill_queue[i].record && !refill_queue[i].stale) begin
          if (earlier.exists(refill_queue[i].address)) begin
            continue;
          end
          earlier[refill_queue[i].address] = 1'b1;
        end
        if (refill_eligible(refill_queue[i], stale_buckets)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        pick = candidates[random_range(0, candidates.size() - 1)];
        if (reply_reverse) begin
          foreach (candidates[i]) begin
            if (refill_queue[candidates[i]].record &&
                (!refill_queue[pick].record || refill_queue[candidates[i]].order > refill_queue[pick].order)) begin
              pick = candidates[i];
            end
          end
        end
        refill_current = refill_queue[pick];
        refill_active  = 1'b1;
        refill_beat    = 0;
        refill_offered = 1'b0;
        refill_queue.delete(pick);
      end
    end

    // Valid may fall between the beats of a record reply
    if (refill_active && refill_current.record && refill_beat > 0 && !refill_offered && noisy && random_chance(25)) begin
      rfl_valid <= 1'b0;
      rfl_tag   <= random32();
      rfl_data  <= {random32(), random32(), random32(), random32()};
    end else if (refill_active && refill_current.record) begin
      rfl_valid      <= 1'b1;
      rfl_tag        <= {refill_current.tag[31], 3'(refill_beat), refill_current.tag[27:0]};
      rfl_data       <= refill_current.beats[refill_beat];
      refill_offered  = 1'b1;
    end else if (refill_active) begin
      rfl_valid      <= 1'b1;
      rfl_tag        <= refill_current.tag;
      rfl_data       <= refill_current.data;
      refill_offered  = 1'b1;
    end else begin
      rfl_valid <= 1'b0;
      rfl_tag   <= noisy ? random32() : '0;
      rfl_data  <= noisy ? {random32(), random32(), random32(), random32()} : '0;
    end
  endfunction

  function automatic void drive_readies();
    bit bio_next;
    bit rsp_next;
    barrier();
    if (bio_stall_left > 0) begin
      bio_stall_left--;
      bio_next = 1'b0;
    end else begin
      bio_next = random_chance(bio_ready_percent);
    end
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      rsp_next = 1'b0;
    end else begin
      rsp_next = random_chance(rsp_ready_percent);
    end
    if ((core_in_reset || core_reset_request > 0) && random_in_reset) begin
      bio_next = random_chance(50);
      rsp_next = random_chance(50);
    end
    if ((core_in_reset || core_reset_request > 0) && offer_added) begin
      bio_next = 1'b1;
      rsp_next = 1'b1;
    end
    bio_ready <= bio_next;
    rsp_ready <= rsp_next;
  endfunction

  function automatic void watchdog();
    barrier();
    if (model.in_flight.size() == 0 && cmd_queue.size() == 0 && !cmd_active) begin
      stalled_since = cycle;
    end else if (bus_activity > stalled_since) begin
      stalled_since = bus_activity;
    end
    if (cycle - stalled_since > 20000) begin
      fail($sformatf("no progress for 20000 cycles with %0d commands in flight (after %s)", model.in_flight.size(), phase));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded its limit of %0d cycles (after %s)", cycle_limit, phase));
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Fabric domain: AHB-Lite master
  // ==========================================================================

  always @(posedge ahb_hclk) begin : fabric_domain
    bit in_reset;
    barrier();
    in_reset = (ahb_hresetn == 1'b0);
    fabric_cycle++;
    if (in_reset) begin
      if (!fabric_was_reset) begin
        fabric_reset_begins();
      end
    end else begin
      if (fabric_was_reset) begin
      end
      fabric_edge();
    end
    fabric_was_reset = in_reset;
    fabric_reset_control(in_reset);
  end

  function automatic void fabric_reset_begins();
    barrier();
    // An address phase not yet taken is offered again after the reset
    if (address_kind == DATA_OURS || address_kind == DATA_IDLE) begin
      ahb_queue.push_front(address_transfer);
    end
    if (data_kind == DATA_OURS) begin
      data_transfer.aborted = 1'b1;
      data_transfer.done    = 1'b1;
      if (data_transfer.write && data_transfer.size == 3'd2 && data_transfer.address >= 12'h010 &&
          data_transfer.address < 12'h020 && data_transfer.address[1:0] == 2'b00) begin
        maybe_pushed[{data_transfer.address[3:2], data_transfer.wdata[30:0]}] = 1'b1;
        model.pool[data_transfer.address[3:2]].maybe[data_transfer.wdata[30:0]] = 1'b1;
      end
    end
    data_kind        = DATA_NONE;
    address_kind     = DATA_NONE;
    error_first      = 1'b0;
    scratch_shadow   = '0;
    scratch_known    = 1'b1;
    data_ours       <= 1'b0;
    other_ready     <= 1'b1;
  endfunction

  function automatic void fabric_reset_control(bit in_reset);
    barrier();
    if (fabric_reset_request > 0) begin
      ahb_hresetn      <= 1'b0;
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
      drive_address_idle(1'b1);
      return;
    end
    if (in_reset) begin
      if (fabric_reset_left > 0) begin
        fabric_reset_left--;
      end
      if (fabric_reset_left == 0) begin
        ahb_hresetn     <= 1'b1;
        fabric_reset_end = fabric_cycle;
        next_address_phase();
      end else begin
        drive_address_idle(1'b1);
      end
    end
  endfunction

  function automatic void drive_address_idle(bit in_reset);
    barrier();
    if (in_reset && random_in_reset) begin
      ahb_hsel   <= random_chance(50);
      ahb_htrans <= 2'(random32());
      ahb_haddr  <= 12'(random32());
      ahb_hwrite <= random_chance(50);
      ahb_hsize  <= 3'(random32());
      ahb_hwdata <= random32();
      return;
    end
    ahb_hsel   <= random_chance(idle_select_percent);
    ahb_htrans <= 2'b00;
    ahb_haddr  <= noisy ? 12'(random32()) : '0;
    ahb_hwrite <= noisy ? random_chance(50) : 1'b0;
    ahb_hsize  <= noisy ? 3'(random32()) : 3'd2;
  endfunction

  function automatic void next_address_phase();
    kvt_transfer transfer;
    barrier();
    if (ahb_queue.size() == 0) begin
      address_kind     = DATA_NONE;
      drive_address_idle(1'b0);
      return;
    end
    transfer = ahb_queue.pop_front();
    address_transfer = transfer;
    if (transfer.idle) begin
      address_kind = DATA_IDLE;
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b00;
      ahb_haddr  <= transfer.address;
      ahb_hwrite <= transfer.write;
      ahb_hsize  <= transfer.size;
      return;
    end
    address_kind = transfer.other ? DATA_OTHER : DATA_OURS;
    ahb_hsel   <= !transfer.other;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= transfer.address;
    ahb_hwrite <= transfer.write;
    ahb_hsize  <= transfer.size;
  endfunction

  function automatic void fabric_edge();
    bit hready_now;
    barrier();
    hready_now = ahb_hready;

    // Data phase
    case (data_kind)
      DATA_IDLE: begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail("IDLE transfer not answered with a zero-wait OKAY");
        end
      end
      DATA_OURS: begin
        data_wait++;
        if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b1 && !error_first) begin
            fail($sformatf("ERROR response to %03h without its first cycle", data_transfer.address));
          end
          if (ahb_hresp === 1'b0 && error_first) begin
            fail($sformatf("ERROR response to %03h ended OKAY", data_transfer.address));
          end
          complete_transfer(data_transfer, ahb_hresp, ahb_hrdata);
        end else begin
          if (ahb_hresp === 1'b1) begin
            if (error_first) begin
              fail($sformatf("ERROR response to %03h longer than two cycles", data_transfer.address));
            end
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("ERROR response to %03h dropped after its first cycle", data_transfer.address));
          end
          if (data_wait > 4000) begin
            fail($sformatf("AHB access to %03h did not complete", data_transfer.address));
            finish_run();
          end
        end
      end
      default: begin
      end
    endcase

    // Address phase moves to the data phase
    if (hready_now) begin
      if (data_kind == DATA_OURS && ahb_hreadyout !== 1'b1) begin
        fail("bus ready while the slave stalls");
      end
      if (data_kind == DATA_IDLE || data_kind == DATA_OTHER) begin
        data_transfer.done = 1'b1;
      end
      data_transfer = address_transfer;
      data_kind     = address_kind;
      error_first   = 1'b0;
      data_wait     = 0;
      if (data_kind == DATA_OURS) begin
        data_transfer.start_cycle  = cycle;
        data_transfer.start_fabric = fabric_cycle;
      end
      if (data_kind == DATA_OURS && data_transfer.write) begin
        ahb_hwdata <= data_transfer.wdata;
      end else begin
        ahb_hwdata <= noisy ? random32() : '0;
      end
      other_left = (data_kind == DATA_OTHER) ? data_transfer.other_wait : 0;
      next_address_phase();
    end

    // Other slave on the bus
    if (data_kind == DATA_OTHER && other_left > 0) begin
      other_left--;
      other_ready <= 1'b0;
    end else begin
      other_ready <= 1'b1;
    end
    data_ours <= (data_kind == DATA_OURS || data_kind == DATA_IDLE);
    if (data_kind == DATA_OTHER && other_left == 0) begin
      data_ours <= 1'b0;
    end
  endfunction

  // ==========================================================================
  // Register checks
  // ==========================================================================

  function automatic bit core_surely_down(longint start_cycle, longint end_cycle);
    barrier();
    if (core_fall_cycle <= 0 || start_cycle < core_fall_cycle + 16) begin
      return 1'b0;
    end
    if (core_in_reset) begin
      return 1'b1;
    end
    return end_cycle <= core_release_cycle + 256;
  endfunction

  function automatic bit core_surely_up(longint start_cycle);
    return !core_in_reset && ready_confirm_cycle != 64'h7FFF_FFFF_FFFF_FFFF && start_cycle >= ready_confirm_cycle &&
           core_fall_cycle < start_cycle;
  endfunction

  function automatic void complete_transfer(kvt_transfer transfer, logic hresp, logic [31:0] hrdata);
    logic [11:0] address;
    bit          core_register;
    bit          down;
    bit          up;
    int          c;
    barrier();
    transfer.done       = 1'b1;
    transfer.error      = hresp;
    transfer.rdata      = hrdata;
    transfer.end_cycle  = cycle;
    transfer.end_fabric = fabric_cycle;
    address       = transfer.address;
    if (trace) begin
      $display("TRACE %0d ahb %s %03h size %0d data %08h %s", cycle, transfer.write ? "write" : "read", transfer.address,
               transfer.size, transfer.write ? transfer.wdata : hrdata, hresp ? "ERROR" : "OKAY");
    end
    core_register = (address >= 12'h010 && address <= 12'h050 && address[1:0] == 2'b00);
    down = core_surely_down(transfer.start_cycle, transfer.end_cycle);
    up   = core_surely_up(transfer.start_cycle);
    if (core_register) begin
      last_core_access_end = fabric_cycle;
    end
    if (core_register && !hresp && (core_in_reset || core_fall_cycle >= transfer.start_cycle)) begin
      // The reset emptied the lists after the access took effect
      return;
    end

    if (transfer.size != 3'd2) begin
      if (!hresp) begin
        fail($sformatf("access of size %0d to %03h answered OKAY", transfer.size, address));
      end
      return;
    end
    if (core_register) begin
      if (down && !hresp) begin
        fail($sformatf("core register %03h answered OKAY during core reset or sweep", address));
      end
      if (hresp) begin
        if (up && !(transfer.write && address < 12'h020 && push_may_fail(int'(address[3:2])))) begin
          fail($sformatf("core register %03h answered ERROR with the core ready", address));
        end
        return;
      end
      c = int'(address[3:2]);
      if (transfer.write && address < 12'h020) begin
        if (maybe_pushed.exists({2'(c), transfer.wdata[30:0]})) begin
          maybe_pushed.delete({2'(c), transfer.wdata[30:0]});
        end
        if (model.pool[c].definite_count - model.stores_pending[c] >= LIST_CAPACITY) begin
          fail($sformatf("FREE_PUSH%0d answered OKAY with the list full", c));
        end
        model.firmware_push(c, transfer.wdata[30:0], transfer.start_cycle);
      end else if (!transfer.write && address >= 12'h020 && address < 12'h030) begin
        model.firmware_pop(c, hrdata, transfer.start_cycle);
        if (hrdata[31] && maybe_pushed.exists({2'(c), hrdata[30:0]})) begin
          maybe_pushed.delete({2'(c), hrdata[30:0]});
        end
      end else if (!transfer.write && address < 12'h020) begin
        if (hrdata != '0) begin
          fail($sformatf("FREE_PUSH%0d reads %08h", c, hrdata));
        end
      end else if (!transfer.write && address >= 12'h030 && address < 12'h040) begin
        if (hrdata > LIST_CAPACITY) begin
          fail($sformatf("FREE_COUNT%0d reads %0d", c, hrdata));
        end
      end
      return;
    end

    // Fabric registers
    if (hresp) begin
      fail($sformatf("fabric register %03h answered ERROR", address));
      return;
    end
    if (transfer.write) begin
      if (address == 12'h004) begin
        scratch_shadow = transfer.wdata;
        scratch_known  = 1'b1;
      end
      return;
    end
    case (address)
      12'h000: begin
        if (hrdata != 32'h4B56_5401) begin
          fail($sformatf("ID reads %08h", hrdata));
        end
      end
      12'h004: begin
        if (scratch_known && hrdata != scratch_shadow) begin
          fail($sformatf("SCRATCH reads %08h, expected %08h", hrdata, scratch_shadow));
        end
      end
      12'h008: begin
        if (hrdata[31:2] != '0) begin
          fail($sformatf("STATUS reads %08h", hrdata));
        end
        if (down && hrdata[0]) begin
          fail("STATUS shows the core ready during its reset or sweep");
        end
        if (up && !hrdata[0]) begin
          fail("STATUS shows the core not ready");
        end
        if (up && hrdata[1] && fabric_cycle - last_core_access_end > 24 && transfer.start_fabric - fabric_reset_end > 48) begin
          fail("STATUS shows a crossing busy with none started");
        end
        if (hrdata[0] && !core_in_reset && core_release_cycle >= 0 && ready_confirm_cycle == 64'h7FFF_FFFF_FFFF_FFFF &&
            transfer.start_cycle > core_release_cycle) begin
          ready_confirm_cycle = transfer.end_cycle;
          end_reload("STATUS");
        end
      end
      default: begin
        if (!(address >= 12'h010 && address <= 12'h050) && hrdata != '0) begin
          fail($sformatf("unused offset %03h reads %08h", address, hrdata));
        end
      end
    endcase
  endfunction

  function automatic bit push_may_fail(int c);
    int pending;
    barrier();
    pending = 0;
    foreach (model.in_flight[host]) begin
      if (model.in_flight[host].op == OP_DELETE || model.in_flight[host].op == OP_STORE) begin
        pending++;
      end
    end
    return model.pool_size(c) + pending + 8 >= LIST_CAPACITY;
  endfunction

  // ==========================================================================
  // Firmware tasks
  // ==========================================================================

  task automatic ahb_wait(kvt_transfer transfer);
    barrier();
    while (!transfer.done) begin
      @(posedge ahb_hclk);
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    kvt_transfer transfer;
    transfer = new(address, 1'b0);
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
    data  = transfer.rdata;
    error = transfer.error | transfer.aborted;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit error);
    kvt_transfer transfer;
    transfer = new(address, 1'b1, data);
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
    error = transfer.error | transfer.aborted;
  endtask

  // Pushes fresh extents back to back
  task automatic push_extents(int c, int count);
    kvt_transfer transfer;
    logic [31:0] data;
    barrier();
    if (count <= 0) begin
      return;
    end
    for (int i = 0; i < count; i++) begin
      data = {noisy ? random_chance(50) : 1'b0, fresh_extent(c)};
      transfer = new(12'h010 + 12'(4 * c), 1'b1, data);
      ahb_queue.push_back(transfer);
      if (noisy && random_chance(10)) begin
        transfer       = new(12'h000, 1'b0);
        transfer.idle  = 1'b1;
        ahb_queue.push_back(transfer);
      end
    end
    ahb_wait(transfer);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    barrier();
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_read(12'h008, data, error);
      if (!error && data[0]) begin
        return;
      end
      repeat (4) @(posedge ahb_hclk);
    end
    fail("core not ready after its reset");
    finish_run();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    barrier();
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %03h failed", address));
    end
  endtask

  // Keeps the free lists stocked while traffic runs
  task automatic keeper();
    barrier();
    while (keeper_on) begin
      if (!core_in_reset && ready_confirm_cycle != 64'h7FFF_FFFF_FFFF_FFFF) begin
        for (int c = 0; c < 4; c++) begin
          if (keeper_on && model.pool_size(c) < keeper_low && model.pool_size(c) + keeper_batch < LIST_CAPACITY) begin
            push_extents(c, keeper_batch);
          end
        end
      end
      repeat (8) @(posedge ahb_hclk);
    end
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic wait_command(kvt_command command, int limit = 20000);
    barrier();
    for (int i = 0; i < limit; i++) begin
      if (command.done || command.cut) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: no response", command.describe()));
    finish_run();
  endtask

  task automatic throttle(int limit);
    barrier();
    while (cmd_queue.size() + model.in_flight.size() >= limit) begin
      @(posedge clk);
    end
  endtask

  task automatic drain();
    barrier();
    while (cmd_queue.size() > 0 || cmd_active || model.in_flight.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic settle();
    barrier();
    drain();
    while (refill_queue.size() > 0 || refill_active || bio_active) begin
      @(posedge clk);
    end
    repeat (24) @(posedge clk);
  endtask

  task automatic check_strays(string label);
    barrier();
    for (int t = 0; t < 64; t++) begin
      foreach (tag_messages[t][i]) begin
        fail($sformatf("%s: %s belongs to no command", label, tag_messages[t][i].describe()));
      end
      tag_messages[t].delete();
    end
  endtask

  task automatic checkpoint(string label);
    int in_use;
    barrier();
    phase = label;
    if (trace) begin
      $display("TRACE %0d checkpoint %s", cycle, label);
    end
    settle();
    check_strays(label);
    model.check_image(label);
    in_use = model.stash_pages_in_use();
    if (in_use > max_stash) begin
      max_stash = in_use;
    end
  endtask

  task automatic check_counters(string label);
    logic [31:0] data;
    barrier();
    read_register(12'h040, data);
    if (data != model.count_commands) begin
      fail($sformatf("%s: CMD_COUNT %0d, expected %0d", label, data, model.count_commands));
    end
    read_register(12'h044, data);
    if (data != model.count_hits && data != model.count_hits - model.count_refused) begin
      fail($sformatf("%s: HIT_COUNT %0d, expected %0d (%0d of them refused by the network side)", label, data,
                     model.count_hits, model.count_refused));
    end
    read_register(12'h048, data);
    if (data != model.count_reads && data != model.count_reads - model.count_reload_reads) begin
      fail($sformatf("%s: MISS_COUNT %0d, expected %0d (%0d with the stash reload)", label, data,
                     model.count_reads - model.count_reload_reads, model.count_reads));
    end
    read_register(12'h04C, data);
    if (data != model.count_full) begin
      fail($sformatf("%s: FULL_COUNT %0d, expected %0d", label, data, model.count_full));
    end
    read_register(12'h050, data);
    if (data != model.stash_pages_in_use()) begin
      fail($sformatf("%s: STASH_COUNT %0d, expected %0d", label, data, model.stash_pages_in_use()));
    end
  endtask

  task automatic check_free_counts(string label);
    logic [31:0] data;
    int          maybe;
    barrier();
    repeat (64) @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      read_register(12'h030 + 12'(4 * c), data);
      maybe = 0;
      foreach (maybe_pushed[key]) begin
        if (int'(key[32:31]) == c) begin
          maybe++;
        end
      end
      if (model.count_exact && (int'(data) < model.pool_size(c) || int'(data) > model.pool_size(c) + maybe)) begin
        fail($sformatf("%s: FREE_COUNT%0d %0d, expected %0d", label, c, data, model.pool_size(c)));
      end
    end
  endtask

  // Pops every list empty and checks what comes out
  task automatic drain_lists(string label);
    logic [31:0] data;
    bit          error;
    barrier();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < LIST_CAPACITY + 2; i++) begin
        ahb_read(12'h020 + 12'(4 * c), data, error);
        if (error) begin
          fail($sformatf("%s: FREE_POP%0d failed", label, c));
          break;
        end
        if (!data[31]) begin
          break;
        end
      end
      if (model.count_exact && model.pool_size(c) != 0) begin
        fail($sformatf("%s: list %0d lost %0d extents", label, c, model.pool_size(c)));
      end
      model.pool[c].clear();
    end
    maybe_pushed.delete();
  endtask

  task automatic bring_up(int class0, int class1, int class2, int class3);
    barrier();
    wait_core_ready();
    traffic_stop = 1'b0;
    push_extents(0, class0);
    push_extents(1, class1);
    push_extents(2, class2);
    push_extents(3, class3);
  endtask

  // Core reset of the given length, then the firmware's restart
  task automatic core_reset_now(int length, int class0 = 48, int others = 16);
    barrier();
    core_reset_request = length;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    offer_after_reset();
    recover(class0, others);
  endtask

  // Commands that wait on the port through the reset and its sweep
  function automatic void offer_after_reset();
    kvt_key key;
    barrier();
    void'(issue_list(17'(random32())));
    key = random_key();
    void'(issue(OP_RETRIEVE, key.id));
  endfunction

  task automatic recover(int class0, int others);
    barrier();
    while (core_in_reset) begin
      @(posedge clk);
    end
    wait_core_ready();
    drain();
    check_free_counts("after a core reset");
    check_counters("after a core reset");
    push_extents(0, class0);
    for (int c = 1; c < 4; c++) begin
      push_extents(c, others);
    end
    traffic_stop = 1'b0;
  endtask

  // Retrieves of every key, which also settles keys that a reset left open
  task automatic retrieve_all(int ids[$], int limit = 48);
    barrier();
    foreach (ids[i]) begin
      throttle(limit);
      void'(issue(OP_RETRIEVE, ids[i]));
    end
    drain();
  endtask

  function automatic int pick_key(int ids[$]);
    return ids[random_range(0, ids.size() - 1)];
  endfunction

  // Random commands over a key set
  task automatic traffic(int ids[$], int count, int store_percent, int delete_percent, int list_percent,
                         int limit, int length_profile);
    int          id;
    int          pick;
    kvt_key      key;
    barrier();
    for (int n = 0; n < count && !traffic_stop; n++) begin
      throttle(limit);
      if (traffic_stop) begin
        break;
      end
      id   = pick_key(ids);
      pick = random_range(0, 99);
      if (!model.is_certain(id) && !(model.record[id].alternative.size() == 1 && !model.record[id].alternative[0].present)) begin
        void'(issue(OP_RETRIEVE, id));
      end else if (pick < list_percent) begin
        key = model.key_of(id);
        void'(issue_list(random_chance(50) ? key.b0 : key.b1));
      end else if (pick < list_percent + store_percent) begin
        void'(issue(OP_STORE, id, random_length(length_profile)));
      end else if (pick < list_percent + store_percent + delete_percent) begin
        void'(issue(OP_DELETE, id));
      end else begin
        void'(issue(OP_RETRIEVE, id));
      end
    end
  endtask

  // Keys on other tags of the given rows push those rows out of the cache
  task automatic evict_rows(logic [16:0] first[$], logic [16:0] second[$], inout int ids[$]);
    kvt_constraint rules;
    kvt_key        key;
    barrier();
    foreach (first[i]) begin
      rules = new();
      rules.add_b0(row_mate(first[i], i + 13));
      key = model.new_key(random_range(8, 64), rules);
      ids.push_back(key.id);
      void'(issue(OP_RETRIEVE, key.id));
    end
    foreach (second[i]) begin
      rules = new();
      rules.add_b1(row_mate(second[i], i + 17));
      key = model.new_key(random_range(8, 64), rules);
      ids.push_back(key.id);
      void'(issue(OP_RETRIEVE, key.id));
    end
    drain();
  endtask

  task automatic line_reuse_case(int round);
    kvt_key        first;
    kvt_key        second;
    kvt_constraint rules;
    kvt_command    command;
    barrier();
    first = random_key(8, 64);
    rules = new();
    rules.add_line(first.line);
    second = model.new_key(random_range(8, 64), rules);
    command = issue(OP_STORE, first.id, random_range(33, 64));
    wait_command(command);
    drain();
    if (round < 10) begin
      rsp_stall_left = 40 + 8 * round;
    end
    if (round < 20) begin
      void'(issue(OP_RETRIEVE, first.id));
      repeat (round % 10) @(posedge clk);
      void'(issue(OP_STORE, second.id, random_range(1, 64)));
    end else begin
      void'(issue(OP_STORE, second.id, random_range(1, 64)));
      repeat (round % 10) @(posedge clk);
      void'(issue(OP_RETRIEVE, first.id));
    end
    void'(issue(OP_RETRIEVE, second.id));
    void'(issue(OP_RETRIEVE, first.id));
    drain();
  endtask

  // A retrieve of a cached value and a store of another key on its line, the
  // store within 0 to 7 cycles after the retrieve or before it. In odd
  // rounds the response port is stalled behind two other cached values, so
  // the retrieve's line waits to be read out again while the store comes.
  task automatic line_lock_case(int round);
    kvt_key        first;
    kvt_key        second;
    kvt_key        ahead[2];
    kvt_constraint rules;
    kvt_command    command;
    barrier();
    first    = random_key(8, 64);
    ahead[0] = random_key(8, 64);
    ahead[1] = random_key(8, 64);
    rules = new();
    rules.add_line(first.line);
    second = model.new_key(random_range(8, 64), rules);
    void'(issue(OP_STORE, ahead[0].id, random_range(1, 64)));
    void'(issue(OP_STORE, ahead[1].id, random_range(1, 64)));
    void'(issue(OP_STORE, second.id, random_range(65, 200)));
    drain();
    void'(issue(OP_RETRIEVE, second.id));
    command = issue(OP_STORE, first.id, random_range(1, 64));
    wait_command(command);
    if (trace) begin
      $display("TRACE %0d line lock round %0d", cycle, round);
    end
    command = issue(OP_RETRIEVE, first.id);
    wait_command(command);
    if (round % 2 == 1) begin
      rsp_stall_left = 150 + round;
      void'(issue(OP_RETRIEVE, ahead[0].id));
      void'(issue(OP_RETRIEVE, ahead[1].id));
    end
    if (round < 8) begin
      void'(issue(OP_RETRIEVE, first.id));
      repeat (round) @(posedge clk);
      void'(issue(OP_STORE, second.id, random_range(1, 64)));
    end else begin
      void'(issue(OP_STORE, second.id, random_range(1, 64)));
      repeat (round - 8) @(posedge clk);
      void'(issue(OP_RETRIEVE, first.id));
    end
    void'(issue(OP_RETRIEVE, second.id));
    void'(issue(OP_RETRIEVE, first.id));
    drain();
    void'(issue(OP_DELETE, first.id));
    void'(issue(OP_DELETE, second.id));
    void'(issue(OP_DELETE, ahead[0].id));
    void'(issue(OP_DELETE, ahead[1].id));
    drain();
  endtask

  // A retrieve 0 to 11 cycles behind a store of its key with a bypassed value,
  // while rsp_ holds the store's response. The retrieve may be released only
  // once that response is accepted, because the network side writes the
  // payload then. Odd rounds overwrite a stored key, and every third round
  // has rsp_ready at 30% instead of a stall.
  task automatic payload_order_case(int round);
    kvt_key     key;
    kvt_command command;
    barrier();
    key = random_key();
    if (round % 2 == 1) begin
      command = issue(OP_STORE, key.id, random_range(65, 1000));
      wait_command(command);
      drain();
    end
    if (round % 3 == 2) begin
      rsp_ready_percent = 30;
    end else begin
      rsp_stall_left = 200 + random_range(0, 100);
    end
    repeat (random_range(0, 10)) @(posedge clk);
    command = issue(OP_STORE, key.id, random_range(65, 1000));
    while (!command.accepted && !command.done) begin
      @(posedge clk);
    end
    repeat (round % 12) @(posedge clk);
    void'(issue(OP_RETRIEVE, key.id));
    drain();
    rsp_ready_percent = 100;
    void'(issue(OP_DELETE, key.id));
    drain();
  endtask

  // The engine's bucket writes and the command path's reads alternate while
  // both wait. A delete's record reply is held while a stall of bio_ fills
  // the output queue with reads, then the reply comes and the delete's bucket
  // write waits at the turn behind more reads. The last message through the
  // turn was a read, so the write is next after the TURN_QUEUE messages that
  // the block holds between the turn and the port.
  localparam int TURN_QUEUE = 4;

  task automatic turn_case(int round);
    kvt_key     victim;
    kvt_key     others[$];
    kvt_key     probes[$];
    kvt_command command;
    int         writes_before;
    barrier();
    victim = random_key(8, 64);
    for (int i = 0; i < 24; i++) begin
      probes.push_back(random_key(8, 64));
    end
    for (int i = 0; i < 4; i++) begin
      others.push_back(random_key(8, 64));
      void'(issue(OP_STORE, others[i].id, random_range(65, 400)));
    end
    command = issue(OP_STORE, victim.id, random_range(65, 400));
    wait_command(command);
    drain();
    hold_records = 1'b1;
    command = issue(OP_DELETE, victim.id);
    while (read_message.size() == 0 && !command.done) begin
      @(posedge clk);
    end
    bio_stall_left = 400;
    foreach (probes[i]) begin
      void'(issue(OP_RETRIEVE, probes[i].id));
      if (i % 6 == 0) begin
        void'(issue(OP_DELETE, others[i / 6].id));
      end
    end
    repeat (150) @(posedge clk);
    writes_before = kind_count[KIND_BUCKET_WRITE];
    hold_records  = 1'b0;
    while (bio_stall_left > 0) begin
      @(posedge clk);
    end
    if (kind_count[KIND_BUCKET_WRITE] != writes_before || read_message.size() != 0) begin
      $display("NOTE turn case %0d: no bucket write waiting at the end of the stall", round);
      drain();
      return;
    end
    turn_position     = 0;
    turn_first_engine = -1;
    turn_watch        = 1'b1;
    drain();
    turn_watch = 1'b0;
    $display("NOTE turn case %0d: the waiting bucket write was message %0d of %0d after the stall", round,
             turn_first_engine, turn_position);
    if (turn_first_engine < 0 || turn_first_engine > TURN_QUEUE) begin
      fail($sformatf("turn case %0d: the waiting bucket write came as message %0d after the stall, after %0d queued messages",
                     round, turn_first_engine, TURN_QUEUE));
    end
  endtask

  // Stores against a list that is nearly empty while firmware trickles extents in
  task automatic starved_list_case(int ids[$]);
    barrier();
    drain_lists("starved list");
    push_extents(2, 2);
    background_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          repeat (random_range(2, 30)) @(posedge ahb_hclk);
          push_extents(2, random_range(1, 3));
        end
        background_done = 1'b1;
      end
    join_none
    for (int n = 0; n < 80; n++) begin
      throttle(random_range(2, 16));
      repeat (random_range(0, 6)) @(posedge clk);
      void'(issue(OP_STORE, pick_key(ids), random_range(1025, 2048)));
      if (n % 4 == 0) begin
        void'(issue(OP_DELETE, pick_key(ids)));
      end
    end
    while (!background_done) begin
      @(posedge clk);
    end
    drain();
    push_extents(0, 64);
    push_extents(1, 16);
    push_extents(2, 16);
    push_extents(3, 16);
  endtask

  // A core reset at each cycle of a register crossing
  task automatic crossing_reset_case();
    kvt_transfer transfer;
    int          span;
    int          resets_before;
    extent_t     extent;
    barrier();
    transfer = new(12'h030, 1'b0);
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
    span = int'(transfer.end_cycle - transfer.start_cycle) + 4;
    for (int offset = 0; offset <= span; offset += 2) begin
      resets_before = core_resets;
      extent = fresh_extent(0);
      if (offset % 4 == 0) begin
        transfer = new(12'h030 + 12'(4 * ((offset / 2) % 4)), 1'b0);
      end else begin
        transfer = new(12'h010 + 12'(4 * ((offset / 2) % 4)), 1'b1, {1'b0, extent});
      end
      ahb_queue.push_back(transfer);
      while (data_transfer != transfer && !transfer.done) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      core_reset_request = 8;
      ahb_wait(transfer);
      while (core_resets == resets_before) begin
        @(posedge clk);
      end
      offer_after_reset();
      recover(8, 2);
    end
    checkpoint("core_reset crossings");
    push_extents(0, 160);
    for (int c = 1; c < 4; c++) begin
      push_extents(c, 16);
    end
  endtask

  // Moves must come before the stash: both buckets full, every entry free to move
  task automatic move_first_case(int round);
    logic [16:0] home;
    logic [16:0] partner;
    logic [16:0] spare[2];
    kvt_key      victims[$];
    kvt_key      fillers[$];
    kvt_key      movers[$];
    kvt_key      key;
    barrier();
    home     = even_bucket(17'(random32()));
    partner  = even_bucket(17'(random32()));
    spare[0] = even_bucket(17'(random32()));
    spare[1] = even_bucket(17'(random32()));
    for (int i = 0; i < 2; i++) begin
      victims.push_back(pair_key(home, even_bucket(17'(random32()))));
      fillers.push_back(pair_key(spare[i], even_bucket(17'(random32()))));
      fillers.push_back(pair_key(spare[i], even_bucket(17'(random32()))));
      movers.push_back(pair_key(spare[i], partner));
    end
    foreach (victims[i]) begin
      void'(issue(OP_STORE, victims[i].id, random_range(1, 400)));
    end
    foreach (fillers[i]) begin
      void'(issue(OP_STORE, fillers[i].id, random_range(1, 400)));
    end
    drain();
    foreach (movers[i]) begin
      void'(issue(OP_STORE, movers[i].id, random_range(1, 400)));
    end
    drain();
    foreach (fillers[i]) begin
      if (i % 2 == round % 2) begin
        void'(issue(OP_DELETE, fillers[i].id));
      end
    end
    drain();
    key = pair_key(home, partner);
    void'(issue(OP_STORE, key.id, random_range(1, 400)));
    drain();
    void'(issue(OP_RETRIEVE, key.id));
    foreach (victims[i]) begin
      void'(issue(OP_RETRIEVE, victims[i].id));
    end
    foreach (movers[i]) begin
      void'(issue(OP_RETRIEVE, movers[i].id));
    end
    drain();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int            ids[$];
    int            probe[$];
    kvt_constraint rules;
    kvt_key        key;
    kvt_command    command;
    int            bucket_order[$];
    int            partner_order[$];
    int            line_order[$];
    int            sustained;
    int            window_start;
    int            window_end;
    longint        first_response;
    real           rate;
    real           long_rate;
    int            probes;
    int            long_cached[$];
    kvt_command    long_commands[$];
    int            cached_count;
    barrier();

    noisy = 1'b0;
    bring_up(240, 40, 40, 40);

    // Keys on distinct cache rows and value-cache lines
    for (int i = 0; i < 1024; i++) begin
      bucket_order.push_back(i);
      partner_order.push_back(i);
    end
    for (int i = 0; i < LINES; i++) begin
      line_order.push_back(i);
    end
    bucket_order.shuffle();
    partner_order.shuffle();
    line_order.shuffle();
    for (int i = 0; i < 128; i++) begin
      rules = new();
      rules.add_b0(17'(bucket_order[i]), 0, 9);
      rules.add_b1(17'(partner_order[i]), 0, 9);
      rules.add_line(7'(line_order[i]));
      key = model.new_key((i % 2 == 0) ? random_range(8, 32) : random_range(33, 64), rules);
      ids.push_back(key.id);
    end
    foreach (ids[i]) begin
      throttle(40);
      void'(issue(OP_STORE, ids[i], (i % 4 == 3) ? random_length(0) : random_range(1, 64)));
    end
    checkpoint("workload stores");

    // Latency without contention, one- and two-beat keys, both slot phases
    probes = 0;
    for (int i = 0; i < 16; i++) begin
      drain();
      repeat (20 + (i % 2)) @(posedge clk);
      command = issue(OP_RETRIEVE, ids[i % 8 + ((i / 8) * 8) + 3 * (i % 3)]);
      wait_command(command);
      if (command.latency >= 0) begin
        probes++;
        if (command.latency > latency_max) begin
          latency_max = command.latency;
        end
      end
    end
    if (probes == 0) begin
      fail("no retrieve hit measured");
    end

    // Sustained hits
    sustained      = 3000;
    first_response = responses;
    fork
      begin
        for (int n = 0; n < sustained; n++) begin
          throttle(96);
          command = issue(OP_RETRIEVE, pick_key(ids));
        end
      end
    join
    drain();
    window_start = int'(first_response) + 500;
    window_end   = int'(first_response) + sustained - 500;
    rate = real'(window_end - window_start) /
           real'(response_cycle_log[window_end - 1] - response_cycle_log[window_start - 1]);
    $display("NOTE mixed hits: %0.3f retrieves per cycle", rate);
    checkpoint("workload retrieves");

    // Two-beat keys with cached values, whose whole key is compared with the line's
    foreach (ids[i]) begin
      if (i % 4 == 1) begin
        long_cached.push_back(ids[i]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      drain();
      repeat (20 + (i % 2)) @(posedge clk);
      command = issue(OP_RETRIEVE, long_cached[i]);
      wait_command(command);
      if (command.response_beats != 2) begin
        fail($sformatf("%s: a cached value of a two-beat key was not returned from the value cache", command.describe()));
      end
      if (command.latency > latency_max) begin
        latency_max = command.latency;
      end
    end
    sustained      = 2000;
    first_response = responses;
    cached_count   = 0;
    for (int n = 0; n < sustained; n++) begin
      throttle(96);
      long_commands.push_back(issue(OP_RETRIEVE, pick_key(long_cached)));
    end
    drain();
    foreach (long_commands[i]) begin
      if (long_commands[i].response_beats == 2) begin
        cached_count++;
      end
    end
    if (cached_count != sustained) begin
      fail($sformatf("%0d of %0d retrieves of cached two-beat keys were answered from the value cache", cached_count,
                     sustained));
    end
    window_start = int'(first_response) + 300;
    window_end   = int'(first_response) + sustained - 300;
    long_rate = real'(window_end - window_start) /
                real'(response_cycle_log[window_end - 1] - response_cycle_log[window_start - 1]);
    $display("NOTE cached hits of two-beat keys: %0.3f retrieves per cycle", long_rate);
    if (long_rate < rate) begin
      rate = long_rate;
    end
    checkpoint("workload two-beat cached");
    check_counters("workload");
    $display("FIGURE retrieve_rate %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (rate < 0.495) begin
      fail($sformatf("retrieve rate %0.3f is below one retrieve every two cycles", rate));
    end
    if (latency_max > 12) begin
      fail($sformatf("retrieve hit latency %0d cycles is above the bound of 12", latency_max));
    end
  endtask

  // ==========================================================================
  // Run: displace
  // ==========================================================================

  task automatic run_displace();
    int            wide_cluster[$];
    int            row_cluster[$];
    int            all[$];
    logic [16:0]   first[$];
    logic [16:0]   second[$];
    logic [16:0]   base;
    kvt_command    command;
    int            full_keys[$];
    int            evicted[$];
    logic [16:0]   wide_first[$];
    logic [16:0]   wide_second[$];
    logic [31:0]   data;
    barrier();

    bring_up(240, 16, 16, 16);

    // Twelve buckets on distinct rows: 36 keys for 24 slots
    for (int i = 0; i < 6; i++) begin
      first.push_back(even_bucket(17'(random32())));
      second.push_back(even_bucket(17'(random32())));
    end
    cluster_keys(first, second, 0, wide_cluster);
    wide_first  = first;
    wide_second = second;

    // Buckets on one row of each table, so the chain meets its own rows
    first.delete();
    second.delete();
    base = 17'(random32());
    for (int i = 0; i < 4; i++) begin
      first.push_back(even_bucket({7'(i * 29 + 3), base[9:0]}));
      second.push_back(even_bucket({7'(i * 37 + 5), ~base[9:0]}));
    end
    cluster_keys(first, second, 0, row_cluster);
    all = {wide_cluster, row_cluster};

    // Fill the clusters, with retrieves of moving keys in between
    foreach (all[i]) begin
      throttle(48);
      void'(issue(OP_STORE, all[i], random_range(1, 512)));
      if (i % 3 == 0) begin
        void'(issue(OP_RETRIEVE, all[random_range(0, i)]));
      end
    end
    checkpoint("displace fill");
    check_counters("displace fill");
    retrieve_all(all);
    checkpoint("displace retrieve");

    // Chains through buckets that have left the cache
    evict_rows({wide_first, first}, {wide_second, second}, evicted);
    foreach (all[i]) begin
      if (!model.is_present(all[i]) && i % 2 == 0) begin
        void'(issue(OP_STORE, all[i], random_range(1, 512)));
      end
    end
    checkpoint("displace cold chains");

    // Deletes and stores on the same rows while inserts run
    foreach (all[i]) begin
      if (!model.is_present(all[i])) begin
        full_keys.push_back(all[i]);
      end
    end
    for (int n = 0; n < 160; n++) begin
      throttle(40);
      if (random_chance(35)) begin
        void'(issue(OP_DELETE, pick_key(all)));
      end else if (random_chance(60)) begin
        void'(issue(OP_STORE, pick_key(all), random_range(1, 512)));
      end else begin
        void'(issue(OP_RETRIEVE, pick_key(all)));
      end
    end
    checkpoint("displace mixed");
    retrieve_all(all);
    foreach (full_keys[i]) begin
      throttle(32);
      void'(issue(OP_STORE, full_keys[i], random_range(1, 512)));
    end
    checkpoint("displace refill");

    // Moves before the stash
    for (int round = 0; round < 4; round++) begin
      move_first_case(round);
    end
    checkpoint("displace moves first");
    retrieve_all(all);
    check_counters("displace end");
    check_free_counts("displace end");
  endtask

  // ==========================================================================
  // Run: refill
  // ==========================================================================

  // First misses in table 1 only. Each retrieve's key shares b0 with a key
  // just stored, whose row is cached, so its first read is of table 1, and
  // all of these reads are outstanding together.
  task automatic table1_miss_case(int count);
    kvt_key        stored[$];
    kvt_key        key;
    kvt_constraint rules;
    barrier();
    for (int n = 0; n < count; n++) begin
      stored.push_back(random_key(8, 64));
      void'(issue(OP_STORE, stored[n].id, random_range(65, 400)));
    end
    drain();
    refill_delay_min = 200;
    refill_delay_max = 300;
    foreach (stored[n]) begin
      rules = new();
      rules.add_b0(stored[n].b0);
      key = model.new_key(random_range(8, 64), rules);
      void'(issue(OP_RETRIEVE, key.id));
    end
    drain();
    refill_delay_min = 2;
    refill_delay_max = 60;
    retrieve_keys(stored);
    foreach (stored[n]) begin
      void'(issue(OP_DELETE, stored[n].id));
    end
    drain();
  endtask

  // Miss streams. Every miss takes its first lookup and its replay in the
  // lookup slot, one slot every two cycles, so a stream that misses one row
  // per retrieve cannot exceed one retrieve every four cycles. The one-row
  // forms take 96 keys to keep the run short, because the lists that cache
  // their rows go to the engine one at a time.
  localparam int  MISS_BOTH_ROWS_KEYS  = 160;
  localparam int  MISS_ONE_ROW_KEYS    = 96;
  localparam real MISS_ONE_ROW_BOUND   = 0.25;

  // The rate is taken over all responses, (count - 1) / (last - first), so
  // a retrieve answered late lowers it. The floors are the rates of the Block
  // Specification, section 12, less 5%. At a round trip of 138 cycles the 16
  // reads allow 16 every 158 cycles, only 1% above the row-update path's
  // one refill every 10 cycles, and one-row streams measured down to 0.097
  // there.
  localparam real MISS_ONE_ROW_FLOOR   = 0.095;
  localparam real MISS_BOTH_ROWS_FLOOR = 0.0475;

  // Reads count as free below 10 outstanding on the ports. The command
  // table holds 16, each from its issue until its refill has been written,
  // about 20 cycles longer than the ports show, and a count below 13
  // already took in misses looked up again for want of a read.
  localparam int  MISS_FREE_READS      = 10;

  // With reads free, a retrieve on rows of its own is without a read only
  // between a refill and its next read or its response: the row update of
  // 10 cycles, the replay through the hasher and the lookup slot, and the
  // read's issue two cycles after R2, at most 47 cycles measured for one
  // gap and 91 for the two gaps of a both-rows miss. 200 is over twice that,
  // and one engine occupancy at a round trip of 60 cycles (two round trips
  // and about 80 cycles), so a retrieve queued behind the engine's work
  // passes it.
  localparam int  MISS_IDLE_BOUND      = 200;

  // Engine work delays a miss only through the shared bio_ turn and slots.
  // Each of its two bucket reads can wait behind the four messages ahead of
  // the turn and one engine message of two beats each, and each of its three
  // lookups behind one slot of the engine's work, so 32 cycles cover it.
  localparam int MISS_BESIDE_ENGINE = 32;

  // Keys on rows of their own, b0 and b1 taken from disjoint parts of one
  // shuffled list of the 1,024 rows of a table. Earlier phases can leave a
  // bucket full on the drive, so b0 is drawn again until its bucket is
  // empty, and a key placed there takes slot 0.
  int miss_rows[$];
  int miss_next = 0;

  function automatic kvt_key own_row_key();
    kvt_constraint rules;
    kvt_key        key;
    row_t          page;
    barrier();
    rules = new();
    rules.add_b0(17'(miss_rows[miss_next]), 0, 9);
    rules.add_b1(17'(miss_rows[miss_next + 1]), 0, 9);
    miss_next += 2;
    for (int attempt = 0; attempt < 16; attempt++) begin
      key  = model.new_key(random_range(8, 64), rules);
      page = model.read_page(SPACE_TABLE0, key.b0);
      if (page[59:44] == '0 && page[119:104] == '0) begin
        break;
      end
    end
    return key;
  endfunction

  function automatic logic [16:0] own_row_bucket();
    logic [16:0] bucket;
    barrier();
    bucket = even_bucket({7'(random32()), 10'(miss_rows[miss_next])});
    miss_next++;
    return bucket;
  endfunction

  // Round trips of the streams, or the one given by +miss_round_trip
  int miss_round_trips[$] = '{10, 60, 138};

  // Stream watch
  bit    stream_watch = 1'b0;
  int    stream_reads = 0;
  bit    stream_address[int];
  int    stream_own[64];
  bit    stream_started[64];
  int    stream_idle[64];
  int    stream_idle_most = 0;
  string stream_label = "";

  function automatic void stream_read(int tag, int address);
    barrier();
    if (!stream_watch) begin
      return;
    end
    stream_address[address] = 1'b1;
    stream_reads++;
    stream_own[tag]++;
    stream_started[tag] = 1'b1;
  endfunction

  function automatic void stream_refill(int tag, int address);
    barrier();
    if (!stream_address.exists(address)) begin
      return;
    end
    stream_address.delete(address);
    stream_reads--;
    stream_own[tag]--;
  endfunction

  function automatic void stream_response(int tag);
    barrier();
    stream_started[tag] = 1'b0;
    stream_idle[tag]    = 0;
  endfunction

  // A retrieve that waits for the displacement engine has no read of its
  // own outstanding while reads are free
  function automatic void watch_stream();
    barrier();
    if (!stream_watch || stream_reads >= MISS_FREE_READS) begin
      return;
    end
    for (int tag = 0; tag < 64; tag++) begin
      if (!stream_started[tag] || stream_own[tag] > 0) begin
        continue;
      end
      stream_idle[tag]++;
      if (stream_idle[tag] > stream_idle_most) begin
        stream_idle_most = stream_idle[tag];
      end
      if (stream_idle[tag] == MISS_IDLE_BOUND + 1) begin
        fail($sformatf("miss stream, %s, round trip %0d cycles: tag %0d without a bucket read of its own for %0d cycles while fewer than %0d reads were outstanding, a retrieve waiting for the displacement engine",
                       stream_label, refill_delay_min, tag, stream_idle[tag], MISS_FREE_READS));
      end
    end
  endfunction

  // Retrieves offered back to back
  task automatic miss_stream(kvt_key keys[$], string label, real floor, real bound);
    kvt_command commands[$];
    longint     answered[$];
    int         count;
    real        rate;
    barrier();
    drain();
    stream_label     = label;
    stream_reads     = 0;
    stream_idle_most = 0;
    stream_address.delete();
    for (int tag = 0; tag < 64; tag++) begin
      stream_own[tag]     = 0;
      stream_started[tag] = 1'b0;
      stream_idle[tag]    = 0;
    end
    stream_watch = 1'b1;
    foreach (keys[i]) begin
      commands.push_back(issue(OP_RETRIEVE, keys[i].id));
    end
    drain();
    stream_watch = 1'b0;

    // Rate
    foreach (commands[i]) begin
      answered.push_back(commands[i].response_cycle);
    end
    answered.sort();
    count = answered.size();
    rate  = real'(count - 1) / real'(answered[count - 1] - answered[0]);
    $display("NOTE miss stream, %s, round trip %0d cycles: %0.4f retrieves per cycle, longest wait %0d cycles",
             label, refill_delay_min, rate, stream_idle_most);
    if (rate < floor) begin
      fail($sformatf("miss stream, %s, round trip %0d cycles: %0.4f retrieves per cycle, below %0.4f", label,
                     refill_delay_min, rate, floor));
    end
    if (rate > bound) begin
      fail($sformatf("miss stream, %s, round trip %0d cycles: %0.4f retrieves per cycle, above the bound of %0.3f",
                     label, refill_delay_min, rate, bound));
    end
  endtask

  // Latency of a retrieve of an absent key on uncached rows
  task automatic absent_miss(output int latency);
    kvt_command command;
    barrier();
    command = issue(OP_RETRIEVE, own_row_key().id);
    wait_command(command);
    latency = int'(command.response_cycle - command.accept_cycle);
  endtask

  task automatic check_miss_latency(kvt_command command, int alone, string label);
    int latency;
    barrier();
    wait_command(command);
    latency = int'(command.response_cycle - command.accept_cycle);
    $display("NOTE miss beside %s: answered %0d cycles after acceptance, %0d alone", label, latency, alone);
    if (latency > alone + MISS_BESIDE_ENGINE) begin
      fail($sformatf("miss beside %s: %s answered %0d cycles after acceptance, %0d alone", label, command.describe(),
                     latency, alone));
    end
  endtask

  task automatic miss_cases();
    kvt_key      both[$];
    kvt_key      first_only[$];
    kvt_key      second_only[$];
    kvt_key      key;
    kvt_key      victims[9];
    kvt_key      fillers[$];
    kvt_key      insert;
    kvt_key      stored;
    kvt_key      mate;
    kvt_command  command;
    kvt_command  probe;
    kvt_command  probes[$];
    logic [16:0] chain[10];
    logic [16:0] home1;
    int          alone;
    int          latency;
    int          starts[3] = '{20, 60, 100};
    int          round_trip;
    bit          placed;
    barrier();
    for (int i = 0; i < 1024; i++) begin
      miss_rows.push_back(i);
    end
    miss_rows.shuffle();
    miss_next = 0;
    for (int i = 0; i < MISS_BOTH_ROWS_KEYS; i++) begin
      both.push_back(own_row_key());
    end
    for (int i = 0; i < MISS_ONE_ROW_KEYS; i++) begin
      first_only.push_back(own_row_key());
      second_only.push_back(own_row_key());
    end

    // A chain of eight moves from the insert's b0, the last bucket with room,
    // and its b1 full
    foreach (chain[i]) begin
      chain[i] = own_row_bucket();
    end
    home1 = chain[9];
    for (int i = 0; i < 8; i++) begin
      victims[i] = (i % 2 == 0) ? pair_key(chain[i], chain[i + 1]) : pair_key(chain[i + 1], chain[i]);
      fillers.push_back((i % 2 == 0) ? pair_key(chain[i], even_bucket(17'(random32())))
                                     : pair_key(even_bucket(17'(random32())), chain[i]));
    end
    fillers.push_back(pair_key(even_bucket(17'(random32())), home1));
    fillers.push_back(pair_key(even_bucket(17'(random32())), home1));
    insert = pair_key(chain[0], home1);

    // The drive is filled while the core is in reset, so every row is cold
    drain();
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    placed = 1'b1;
    foreach (both[i]) begin
      placed &= model.preload(both[i].id, SPACE_TABLE0, fresh_extent(1), random_range(65, 400), 0);
    end
    foreach (first_only[i]) begin
      placed &= model.preload(first_only[i].id, SPACE_TABLE0, fresh_extent(1), random_range(65, 400), 0);
      placed &= model.preload(second_only[i].id, SPACE_TABLE0, fresh_extent(1), random_range(65, 400), 0);
    end
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        placed &= model.preload(victims[i].id, SPACE_TABLE0, fresh_extent(1), random_range(65, 400), 0);
        placed &= model.preload(fillers[i].id, SPACE_TABLE0, fresh_extent(1), random_range(65, 400), 0);
      end else begin
        placed &= model.preload(fillers[i].id, SPACE_TABLE1, fresh_extent(1), random_range(65, 400), 0);
        placed &= model.preload(victims[i].id, SPACE_TABLE1, fresh_extent(1), random_range(65, 400), 0);
      end
    end
    placed &= model.preload(fillers[8].id, SPACE_TABLE1, fresh_extent(1), random_range(65, 400), 0);
    placed &= model.preload(fillers[9].id, SPACE_TABLE1, fresh_extent(1), random_range(65, 400), 0);
    if (!placed) begin
      fail("misses: a key could not be placed on the drive");
    end
    recover(96, 24);
    refill_delay_min = 10;
    refill_delay_max = 10;

    // A miss alone, then beside an insert of eight moves
    absent_miss(alone);
    absent_miss(latency);
    if (latency > alone) begin
      alone = latency;
    end
    command = issue(OP_STORE, insert.id, random_range(65, 400));
    while (!command.accepted) begin
      @(posedge clk);
    end
    for (int i = 0; i < 3; i++) begin
      repeat (starts[i] - ((i == 0) ? 0 : starts[i - 1])) @(posedge clk);
      probes.push_back(issue(OP_RETRIEVE, own_row_key().id));
    end
    foreach (probes[i]) begin
      check_miss_latency(probes[i], alone, $sformatf("an insert of eight moves, %0d cycles after it", starts[i]));
    end
    wait_command(command);
    drain();
    if (command.path_moves != 8) begin
      fail($sformatf("misses: the insert took %0d moves, expected 8", command.path_moves));
    end

    // A miss beside a store whose record reply takes 400 cycles
    stored = random_key(8, 64);
    command = issue(OP_STORE, stored.id, random_range(65, 400));
    wait_command(command);
    mate = pair_mate(stored, 1'b0);
    record_delay_min = 400;
    record_delay_max = 400;
    command = issue(OP_STORE, mate.id, random_range(65, 400));
    while (read_message.size() == 0 && !command.done) begin
      @(posedge clk);
    end
    record_delay_min = 4;
    record_delay_max = 60;
    repeat (20) @(posedge clk);
    probe = issue(OP_RETRIEVE, own_row_key().id);
    check_miss_latency(probe, alone, "a store waiting 400 cycles for its record");
    drain();
    checkpoint("refill misses beside the engine");

    // Streams at each round trip, the cache cold for each. The lists that
    // cache one row of each key miss again after their refill and go to the
    // engine, so they run at a round trip of 10 cycles to save time.
    if ($value$plusargs("miss_round_trip=%d", round_trip)) begin
      miss_round_trips = '{round_trip};
    end
    foreach (miss_round_trips[round]) begin
      core_reset_now(8, 96, 24);
      round_trip       = miss_round_trips[round];
      refill_delay_min = round_trip;
      refill_delay_max = round_trip;
      miss_stream(both, "both rows uncached", MISS_BOTH_ROWS_FLOOR, 1.0);
      refill_delay_min = 10;
      refill_delay_max = 10;
      foreach (first_only[i]) begin
        void'(issue_list(first_only[i].b1));
      end
      foreach (second_only[i]) begin
        void'(issue_list(second_only[i].b0));
      end
      drain();
      refill_delay_min = round_trip;
      refill_delay_max = round_trip;
      miss_stream(first_only, "table-0 row uncached", MISS_ONE_ROW_FLOOR, MISS_ONE_ROW_BOUND);
      miss_stream(second_only, "table-1 row uncached", MISS_ONE_ROW_FLOOR, MISS_ONE_ROW_BOUND);
    end
    refill_delay_min = 2;
    refill_delay_max = 60;
    checkpoint("refill miss streams");
  endtask

  // Guard holder under a stream of lists and stores on other buckets of its
  // table-0 row. Each of them misses, its refill is dropped for the guard or
  // for the lock of the one ahead, and it goes to the engine, whose page-in
  // of its home row replaces the holder's b0 and locks the row against the
  // holder's next refill. The holder's table-1 refill is held until the
  // first of them ends, so its replay finds b0 taken.
  localparam int GUARD_DELAY     = 40;
  localparam int GUARD_IN_FLIGHT = 3;
  localparam int GUARD_STREAM    = 32;

  // One engine occupancy pages in both rows, one round trip each, with about
  // 80 cycles of home reads, lookup and reply around them. The holder waits
  // at most one turn of each command in flight, then takes its own.
  localparam int GUARD_TURN         = 2 * GUARD_DELAY + 80;
  localparam int GUARD_HOLDER_BOUND = (GUARD_IN_FLIGHT + 1) * GUARD_TURN;

  task automatic guard_stream_case();
    kvt_constraint rules;
    kvt_key        holder;
    kvt_key        key;
    kvt_command    retrieve;
    kvt_command    stream[$];
    logic [16:0]   bucket;
    int            second_address;
    int            open;
    int            latency;
    longint        released;
    bit            done;
    barrier();
    drain();
    refill_delay_min = GUARD_DELAY;
    refill_delay_max = GUARD_DELAY;
    holder = own_row_key();
    second_address = space_address(SPACE_TABLE1, holder.b1);

    // Holder takes the guard
    held_address[second_address] = 1'b1;
    retrieve = issue(OP_RETRIEVE, holder.id);
    wait_read(SPACE_TABLE1, holder.b1);

    // Every fourth a store, whose b1 is a row of its own. The stream is
    // issued from the same loop that watches for the end, three in flight.
    released = 0;
    done     = 1'b0;
    for (int wait_cycles = 0; !done; wait_cycles++) begin
      if (wait_cycles == 20000) begin
        fail("guard holder: the stream or the holder got no response in 20000 cycles");
        finish_run();
      end
      open = 0;
      foreach (stream[n]) begin
        open += (stream[n].done || stream[n].cut) ? 0 : 1;
      end
      if (open < GUARD_IN_FLIGHT && stream.size() < GUARD_STREAM) begin
        bucket = {holder.b0[16:10] + 7'(stream.size() + 1), holder.b0[9:0]};
        if (stream.size() % 4 == 3) begin
          rules = new();
          rules.add_b0(bucket);
          rules.add_b1(17'(miss_rows[miss_next]), 0, 9);
          miss_next++;
          key = model.new_key(random_range(8, 64), rules);
          stream.push_back(issue(OP_STORE, key.id, random_range(65, 400)));
        end else begin
          stream.push_back(issue_list(bucket));
        end
      end
      @(posedge clk);
      if (released == 0 && stream.size() > 0 && stream[0].done) begin
        held_address.delete(second_address);
        released = cycle;
      end
      done = retrieve.done && (stream.size() == GUARD_STREAM);
      foreach (stream[n]) begin
        done &= stream[n].done;
      end
    end
    drain();

    latency = int'(retrieve.response_cycle - released);
    $display("NOTE guard holder beside %0d lists and stores on its row: answered %0d cycles after its table-1 refill",
             GUARD_STREAM, latency);
    if (latency > GUARD_HOLDER_BOUND) begin
      fail($sformatf("guard holder: %s answered %0d cycles after its table-1 refill, bound %0d", retrieve.describe(),
                     latency, GUARD_HOLDER_BOUND));
    end
    refill_delay_min = 2;
    refill_delay_max = 60;
  endtask

  task automatic run_refill();
    int          ids[$];
    logic [16:0] first[$];
    logic [16:0] second[$];
    logic [16:0] base;
    kvt_constraint rules;
    kvt_key      key;
    barrier();

    refill_delay_min = 10;
    refill_delay_max = 300;
    bring_up(200, 40, 40, 40);
    keeper_on = 1'b1;
    fork
      keeper();
    join_none

    // Keys whose buckets evict each other from the cache
    for (int g = 0; g < 8; g++) begin
      base = 17'(random32());
      for (int i = 0; i < 5; i++) begin
        rules = new();
        rules.add_b0({7'(random32()), base[9:0]});
        rules.add_b1({7'(random32()), ~base[9:0]}, 0, 9);
        key = model.new_key(random_range(8, 64), rules);
        ids.push_back(key.id);
      end
    end
    for (int i = 0; i < 24; i++) begin
      ids.push_back(random_key().id);
    end

    traffic(ids, 500, 40, 15, 5, 64, 0);
    checkpoint("refill traffic");

    // Parking behind one slow read
    refill_delay_min = 200;
    refill_delay_max = 400;
    traffic(ids, 140, 30, 10, 5, 64, 0);
    refill_delay_min = 2;
    refill_delay_max = 60;
    traffic(ids, 220, 40, 15, 5, 64, 0);
    checkpoint("refill end");
    retrieve_all(ids);
    keeper_on = 1'b0;
    checkpoint("refill retrieve");
    table1_miss_case(16);
    checkpoint("refill table 1 misses");

    // Misses beside the engine's work and streams of misses
    miss_cases();
    guard_stream_case();
    checkpoint("refill guard holder");
    check_counters("refill end");
  endtask

  // ==========================================================================
  // Run: delete_list
  // ==========================================================================

  task automatic run_delete_list();
    int            ids[$];
    int            stash_keys[$];
    logic [16:0]   first[$];
    logic [16:0]   second[$];
    kvt_constraint rules;
    kvt_key        key;
    kvt_key        other;
    kvt_command    command;
    logic [31:0]   data;
    bit            error;
    barrier();

    bring_up(160, 32, 32, 32);
    for (int i = 0; i < 40; i++) begin
      ids.push_back(random_key().id);
    end
    foreach (ids[i]) begin
      void'(issue(OP_STORE, ids[i], random_length(0)));
    end
    checkpoint("delete_list stores");

    // Lists of buckets in use, quiet, then of empty and uncached buckets
    foreach (ids[i]) begin
      if (i % 4 == 0) begin
        key = model.key_of(ids[i]);
        command = issue_list(key.b0);
        wait_command(command);
        command = issue_list(key.b1);
        wait_command(command);
      end
    end
    for (int i = 0; i < 6; i++) begin
      command = issue_list(17'(random32()));
      wait_command(command);
    end

    // Deletes, retrieves after them, and new stores that reuse the extents
    foreach (ids[i]) begin
      if (i % 2 == 0) begin
        void'(issue(OP_DELETE, ids[i]));
        void'(issue(OP_RETRIEVE, ids[i]));
      end
    end
    checkpoint("delete_list deletes");
    foreach (ids[i]) begin
      void'(issue(OP_DELETE, ids[i]));
    end
    checkpoint("delete_list empty");
    check_free_counts("delete_list empty");
    foreach (ids[i]) begin
      void'(issue(OP_STORE, ids[i], random_length(0)));
      if (i % 3 == 0) begin
        void'(issue_list(model.key_of(ids[i]).b0));
      end
    end
    checkpoint("delete_list reuse");
    retrieve_all(ids);

    // Extent reuse at one value-cache line
    extent_reuse_case(0);
    extent_reuse_case(1);

    // Deletes from the stash
    for (int i = 0; i < 5; i++) begin
      first.push_back(even_bucket(17'(random32())));
      second.push_back(even_bucket(17'(random32())));
    end
    cluster_keys(first, second, 0, stash_keys);
    foreach (stash_keys[i]) begin
      void'(issue(OP_STORE, stash_keys[i], random_range(1, 200)));
    end
    checkpoint("delete_list stash fill");
    foreach (stash_keys[i]) begin
      if (i % 2 == 1) begin
        void'(issue(OP_DELETE, stash_keys[i]));
      end
    end
    checkpoint("delete_list stash delete");
    retrieve_all(stash_keys);
    foreach (stash_keys[i]) begin
      void'(issue(OP_DELETE, stash_keys[i]));
      void'(issue_list(model.key_of(stash_keys[i]).b0));
    end
    checkpoint("delete_list stash empty");

    // Stores while the class list runs dry
    starved_list_case(ids);
    checkpoint("delete_list starved list");

    // A store with no extent left, and with a zero length
    drain_lists("delete_list");
    key = random_key();
    command = issue(OP_STORE, key.id, 100);
    wait_command(command);
    if (command.status != STATUS_NO_EXTENT) begin
      fail($sformatf("store with empty free lists ended %s", status_name(command.status)));
    end
    push_extents(0, 4);
    command = issue(OP_STORE, key.id, 0);
    wait_command(command);
    check_counters("delete_list end");
  endtask

  // Delete of a cached value, then its extent reused at the same line
  task automatic extent_reuse_case(bit cached_second);
    kvt_key        first;
    kvt_key        second;
    kvt_constraint rules;
    kvt_command    command;
    logic [31:0]   data;
    bit            error;
    barrier();
    checkpoint("reuse start");
    drain_lists("reuse");
    first = random_key(8, 64);
    rules = new();
    rules.add_line(first.line);
    second = model.new_key(random_range(8, 64), rules);
    push_extents(0, 1);
    command = issue(OP_STORE, first.id, 48);
    wait_command(command);
    command = issue(OP_RETRIEVE, first.id);
    wait_command(command);
    if (command.response_beats != 2) begin
      fail("value of 48 bytes just stored was not returned from the value cache");
    end
    command = issue(OP_DELETE, first.id);
    wait_command(command);
    for (int i = 0; i < 100; i++) begin
      ahb_read(12'h030, data, error);
      if (data == 1) begin
        break;
      end
    end
    command = issue(OP_STORE, second.id, cached_second ? 20 : 300);
    wait_command(command);
    command = issue(OP_RETRIEVE, second.id);
    wait_command(command);
    if (!cached_second && command.response_beats == 2) begin
      fail("value of 300 bytes returned from a stale value-cache line");
    end
    command = issue(OP_RETRIEVE, first.id);
    wait_command(command);
    command = issue(OP_DELETE, second.id);
    wait_command(command);
    push_extents(0, 64);
    for (int c = 1; c < 4; c++) begin
      push_extents(c, 16);
    end
  endtask

  // ==========================================================================
  // Run: same_key
  // ==========================================================================

  task automatic hold_buckets(kvt_key key, bit hold);
    barrier();
    if (hold) begin
      held_address[space_address(SPACE_TABLE0, key.b0)] = 1'b1;
      held_address[space_address(SPACE_TABLE1, key.b1)] = 1'b1;
    end else begin
      held_address.delete(space_address(SPACE_TABLE0, key.b0));
      held_address.delete(space_address(SPACE_TABLE1, key.b1));
    end
  endtask

  // Every command tag in use. Retrieves of new keys wait on slow refills, so
  // the tags are taken in order. Commands on one key that come last hold the
  // top tags. With no key, the top four tags stay free while the waiting
  // commands are replayed. With the key's commands first, only its first
  // command reads a bucket, so the new keys on the top tags find free read
  // slots and wait for their own refills.
  task automatic full_table_case(int others, int chain, bit chain_first = 1'b0);
    kvt_key key;
    int     expected;
    int     peak;
    barrier();
    drain();
    refill_delay_min = 300;
    refill_delay_max = 500;
    if (!chain_first) begin
      for (int n = 0; n < others; n++) begin
        void'(issue(OP_RETRIEVE, random_key().id));
      end
    end

    // One store only, because a second store would wait at ingress for the
    // first one's record write
    key = random_key();
    for (int n = 0; n < chain; n++) begin
      if (n == 0) begin
        void'(issue(OP_STORE, key.id, random_length(1)));
      end else if (n % 4 == 1) begin
        void'(issue(OP_RETRIEVE, key.id));
      end else begin
        void'(issue(OP_DELETE, key.id));
      end
    end
    if (chain_first) begin
      for (int n = 0; n < others; n++) begin
        void'(issue(OP_RETRIEVE, random_key().id));
      end
    end

    // Refills are quick again once the table is full, because a command that
    // misses twice pages its rows in through the engine, one at a time
    expected = (others + chain < 64) ? others + chain : 64;
    peak     = 0;
    for (int i = 0; i < 2000 && peak < expected; i++) begin
      if (model.in_flight.size() > peak) begin
        peak = model.in_flight.size();
      end
      @(posedge clk);
    end
    refill_delay_min = 4;
    refill_delay_max = 40;
    if (peak < expected) begin
      fail($sformatf("full table: at most %0d commands in flight, expected %0d", peak, expected));
    end
    drain();
  endtask

  task automatic run_same_key();
    int            ids[$];
    kvt_key        key;
    kvt_key        neighbour;
    kvt_constraint rules;
    barrier();

    bring_up(200, 32, 32, 32);

    // One key, back to back, with its refills held
    for (int round = 0; round < 12; round++) begin
      key = random_key();
      ids.push_back(key.id);
      rules = new();
      rules.add_b0(key.b0);
      neighbour = model.new_key(random_range(8, 64), rules);
      ids.push_back(neighbour.id);
      if (round % 2 == 0) begin
        hold_buckets(key, 1'b1);
      end
      cmd_gap_percent = (round % 3 == 0) ? 0 : 40;
      for (int n = 0; n < 14; n++) begin
        case (random_range(0, 5))
          0, 1: void'(issue(OP_STORE, key.id, random_length(1)));
          2:    void'(issue(OP_DELETE, key.id));
          3:    void'(issue(OP_STORE, neighbour.id, random_length(0)));
          default: void'(issue(OP_RETRIEVE, key.id));
        endcase
      end
      repeat (150) @(posedge clk);
      hold_buckets(key, 1'b0);
      checkpoint($sformatf("same_key round %0d", round));
    end

    // Retrieve and store right behind a store, each spacing
    for (int spacing = 0; spacing < 24; spacing++) begin
      key = random_key();
      ids.push_back(key.id);
      hold_buckets(key, spacing % 2 == 0);
      void'(issue(OP_STORE, key.id, random_length(1)));
      repeat (spacing) @(posedge clk);
      void'(issue(OP_RETRIEVE, key.id));
      void'(issue(OP_STORE, key.id, random_length(1)));
      void'(issue(OP_RETRIEVE, key.id));
      void'(issue(OP_DELETE, key.id));
      void'(issue(OP_RETRIEVE, key.id));
      void'(issue(OP_STORE, key.id, random_length(0)));
      repeat (80) @(posedge clk);
      hold_buckets(key, 1'b0);
      drain();
    end
    cmd_gap_percent = 0;
    checkpoint("same_key spacing");

    // Tags 0 to 59 held, then all 64 with one key's commands on top, then
    // one key's commands below new keys
    full_table_case(60, 0);
    full_table_case(56, 12);
    full_table_case(11, 53, 1'b1);
    checkpoint("same_key full table");

    // Two hot keys in one bucket with random gaps, so that arrivals meet every
    // stage of an earlier command's finish
    key = random_key(8, 64);
    rules = new();
    rules.add_b0(key.b0);
    neighbour = model.new_key(random_range(8, 64), rules);
    ids.push_back(key.id);
    ids.push_back(neighbour.id);
    for (int n = 0; n < 320; n++) begin
      throttle(24);
      case (random_range(0, 9))
        0, 1, 2: void'(issue(OP_STORE, random_chance(80) ? key.id : neighbour.id, random_length(1)));
        3, 4:    void'(issue(OP_DELETE, random_chance(80) ? key.id : neighbour.id));
        default: void'(issue(OP_RETRIEVE, random_chance(80) ? key.id : neighbour.id));
      endcase
      repeat (random_range(0, 12)) @(posedge clk);
    end
    checkpoint("same_key hot keys");
    retrieve_all(ids);
    check_counters("same_key end");
    check_free_counts("same_key end");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int ids[$];
    barrier();
    bring_up(200, 48, 48, 48);
    keeper_on = 1'b1;
    fork
      keeper();
    join_none
    for (int i = 0; i < 80; i++) begin
      ids.push_back(random_key().id);
    end
    cmd_gap_percent   = 30;
    bio_ready_percent = 50;
    rsp_ready_percent = 50;
    traffic(ids, 400, 40, 15, 5, 64, 0);

    // Long stalls fill the output queues
    rsp_stall_left = 400;
    traffic(ids, 120, 40, 10, 5, 64, 0);
    bio_stall_left = 400;
    traffic(ids, 120, 40, 10, 5, 64, 0);
    bio_stall_left = 1200;
    traffic(ids, 160, 70, 10, 0, 64, 0);

    // A cached value waits on a stalled port while its line is written again
    for (int round = 0; round < 30; round++) begin
      line_reuse_case(round);
    end

    // A retrieve and a store on one line, each spacing within the line's lock
    bio_ready_percent = 100;
    rsp_ready_percent = 100;
    for (int round = 0; round < 16; round++) begin
      line_lock_case(round);
    end
    checkpoint("backpressure line lock");

    // Bypassed payloads behind a stalled store response
    refill_delay_min = 20;
    refill_delay_max = 80;
    for (int round = 0; round < 24; round++) begin
      payload_order_case(round);
    end
    refill_delay_min = 4;
    refill_delay_max = 40;
    checkpoint("backpressure payload order");

    // Engine and command messages take turns on bio_ after a long stall
    for (int round = 0; round < 2; round++) begin
      turn_case(round);
    end
    checkpoint("backpressure turns");
    bio_ready_percent = 20;
    rsp_ready_percent = 80;
    traffic(ids, 200, 40, 10, 5, 64, 0);
    bio_ready_percent = 85;
    rsp_ready_percent = 15;
    traffic(ids, 200, 40, 10, 5, 64, 0);
    checkpoint("backpressure traffic");
    bio_ready_percent = 60;
    rsp_ready_percent = 60;
    retrieve_all(ids);
    keeper_on = 1'b0;
    checkpoint("backpressure end");
    check_counters("backpressure end");
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  task automatic run_ahb();
    logic [31:0] data;
    bit          error;
    kvt_transfer transfer;
    kvt_transfer last;
    kvt_key      key;
    kvt_command  command;
    int          ids[$];
    extent_t     freed;
    barrier();

    // Fabric registers while the core sweeps
    @(posedge ahb_hclk);
    while (!ahb_hresetn) begin
      @(posedge ahb_hclk);
    end
    ahb_read(12'h000, data, error);
    ahb_read(12'h008, data, error);
    ahb_read(12'h030, data, error);
    ahb_write(12'h010, 32'h1234, error);
    ahb_read(12'h004, data, error);
    wait_core_ready();

    // Fabric registers, unused offsets and sizes
    for (int b = 0; b < 32; b++) begin
      ahb_write(12'h004, 32'h1 << b, error);
      ahb_read(12'h004, data, error);
    end
    ahb_write(12'h004, 32'hA5C3_3C5A, error);
    ahb_read(12'h004, data, error);
    for (int i = 0; i < 7; i++) begin
      logic [11:0] unused [7] = '{12'h00C, 12'h054, 12'h058, 12'h07C, 12'h080, 12'h400, 12'hFFC};
      ahb_write(unused[i], random32(), error);
      ahb_read(unused[i], data, error);
    end

    // Writes to read-only registers are ignored, FREE_PUSH reads 0
    push_extents(2, 3);
    for (int i = 0; i < 14; i++) begin
      logic [11:0] read_only [14] = '{12'h000, 12'h008, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
                                      12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h050};
      ahb_write(read_only[i], random32(), error);
    end
    for (int c = 0; c < 4; c++) begin
      ahb_read(12'h010 + 12'(4 * c), data, error);
    end
    check_free_counts("ahb read-only writes");
    check_counters("ahb read-only writes");
    drain_lists("ahb read-only writes");
    for (int s = 0; s < 8; s++) begin
      if (s == 2) begin
        continue;
      end
      transfer = new(12'h004, 1'b1, 32'hDEAD_0000 | s, 3'(s));
      ahb_queue.push_back(transfer);
      ahb_wait(transfer);
      transfer = new(12'h000, 1'b0, 0, 3'(s));
      ahb_queue.push_back(transfer);
      ahb_wait(transfer);
      transfer = new(12'h030 + 12'(4 * (s % 4)), 1'b0, 0, 3'(s));
      ahb_queue.push_back(transfer);
      ahb_wait(transfer);
      transfer = new(12'h010, 1'b1, 32'h4000_0000 | s, 3'(s));
      ahb_queue.push_back(transfer);
      ahb_wait(transfer);
    end
    ahb_read(12'h004, data, error);

    // Pipelined transfers, other slaves and idle cycles in between
    for (int i = 0; i < 40; i++) begin
      case (random_range(0, 5))
        0: transfer = new(12'h000, 1'b0);
        1: transfer = new(12'h004, 1'b1, random32());
        2: transfer = new(12'h004, 1'b0);
        3: transfer = new(12'h030 + 12'(4 * random_range(0, 3)), 1'b0);
        4: begin
          transfer            = new(12'(random32()), random_chance(50), random32());
          transfer.other      = 1'b1;
          transfer.other_wait = random_range(0, 5);
        end
        default: begin
          transfer      = new(12'h008, 1'b0);
          transfer.idle = 1'b1;
        end
      endcase
      ahb_queue.push_back(transfer);
    end
    ahb_wait(transfer);
    repeat (4) @(posedge ahb_hclk);

    // Pushes, counts and pops of every list
    for (int c = 0; c < 4; c++) begin
      push_extents(c, 10 + c);
      ahb_read(12'h030 + 12'(4 * c), data, error);
      if (data != 10 + c) begin
        fail($sformatf("FREE_COUNT%0d %0d after %0d pushes", c, data, 10 + c));
      end
      for (int i = 0; i < 3; i++) begin
        ahb_read(12'h020 + 12'(4 * c), data, error);
        if (!data[31]) begin
          fail($sformatf("FREE_POP%0d empty", c));
        end
      end
    end
    check_free_counts("ahb pops");
    drain_lists("ahb pops");
    for (int c = 0; c < 4; c++) begin
      ahb_read(12'h020 + 12'(4 * c), data, error);
      if (data[31]) begin
        fail($sformatf("FREE_POP%0d valid on an empty list", c));
      end
    end

    // A full list refuses a push
    push_extents(3, LIST_CAPACITY);
    ahb_read(12'h03C, data, error);
    if (data != LIST_CAPACITY) begin
      fail($sformatf("FREE_COUNT3 %0d with the list full", data));
    end
    ahb_write(12'h01C, 32'h7FFF_FFF0, error);
    if (!error) begin
      fail("FREE_PUSH3 to a full list answered OKAY");
    end
    drain_lists("ahb full");

    // A delete waits for room in a full list and keeps its extent
    push_extents(0, 4);
    push_extents(1, 4);
    key = random_key();
    command = issue(OP_STORE, key.id, 200);
    wait_command(command);
    freed = command.extent;
    push_extents(0, LIST_CAPACITY - model.pool_size(0));
    command = issue(OP_DELETE, key.id);
    repeat (400) @(posedge clk);
    if (command.done) begin
      $display("NOTE delete answered with its free list full");
    end
    ahb_read(12'h020, data, error);
    wait_command(command);
    repeat (64) @(posedge clk);
    ahb_read(12'h030, data, error);
    if (data != LIST_CAPACITY) begin
      fail($sformatf("FREE_COUNT0 %0d after the waiting delete, expected %0d", data, LIST_CAPACITY));
    end
    drain_lists("ahb waiting delete");

    // Traffic, then the counters
    push_extents(0, 64);
    push_extents(1, 16);
    push_extents(2, 16);
    push_extents(3, 16);
    for (int i = 0; i < 30; i++) begin
      ids.push_back(random_key().id);
    end
    traffic(ids, 200, 45, 15, 5, 32, 0);
    checkpoint("ahb traffic");
    check_counters("ahb traffic");

    // Every class list taken in turn
    class_turns_case(ids);
    checkpoint("ahb class turns");

    // Core registers during a core reset and its sweep
    core_reset_request = 8;
    repeat (3) @(posedge clk);
    for (int i = 0; i < 10; i++) begin
      ahb_read(12'h040, data, error);
      ahb_read(12'h000, data, error);
      ahb_read(12'h008, data, error);
      ahb_write(12'h010, {1'b0, fresh_extent(0)}, error);
      ahb_read(12'h004, data, error);
    end
    recover(32, 8);
    check_counters("ahb after reset");
    retrieve_all(ids);
    checkpoint("ahb end");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    int          ids[$];
    int          cluster[$];
    logic [16:0] first[$];
    logic [16:0] second[$];
    kvt_key      key;
    kvt_command  command;
    barrier();

    offer_in_reset = 1'b1;
    bring_up(200, 32, 32, 32);
    for (int i = 0; i < 40; i++) begin
      ids.push_back(random_key().id);
    end
    foreach (ids[i]) begin
      void'(issue(OP_STORE, ids[i], random_length(0)));
    end
    checkpoint("core_reset stores");

    // Reset alone in mid-traffic, at its minimum length
    for (int round = 0; round < 3; round++) begin
      fork
        traffic(ids, 60, 40, 15, 5, 64, 0);
      join_none
      repeat (random_range(20, 120)) @(posedge clk);
      void'(issue(OP_RETRIEVE, pick_key(ids)));
      core_reset_now(8);
      retrieve_all(ids);
      checkpoint($sformatf("core_reset round %0d", round));
      check_counters($sformatf("core_reset round %0d", round));
    end

    // Refills of reads sent before a reset, given after its sweep
    old_read_case();
    old_row_case(ids);

    // Reset after each beat of a four-beat command
    for (int beat = 1; beat <= 3; beat++) begin
      key = random_key(33, 64);
      cut_port  = CUT_CMD;
      cut_after = beat;
      cut_done  = 1'b0;
      void'(issue(OP_STORE, key.id, random_range(33, 64)));
      wait_cut();
      recover(48, 16);
      ids.push_back(key.id);
      retrieve_all(ids);
      checkpoint($sformatf("core_reset command beat %0d", beat));
    end

    // Reset after each beat of a value write and of a bucket write
    for (int beat = 1; beat <= 4; beat++) begin
      key = random_key();
      ids.push_back(key.id);
      cut_port  = CUT_BIO;
      cut_kind  = KIND_VALUE_WRITE;
      cut_after = beat;
      cut_done  = 1'b0;
      void'(issue(OP_STORE, key.id, 64));
      wait_cut();
      recover(48, 16);
      retrieve_all(ids);
      checkpoint($sformatf("core_reset value write beat %0d", beat));
    end
    key = random_key();
    ids.push_back(key.id);
    cut_port  = CUT_BIO;
    cut_kind  = KIND_BUCKET_WRITE;
    cut_after = 1;
    cut_done  = 1'b0;
    void'(issue(OP_STORE, key.id, 600));
    wait_cut();
    recover(48, 16);
    retrieve_all(ids);
    checkpoint("core_reset bucket write");

    // Reset between the beats of a cached value
    key = random_key();
    ids.push_back(key.id);
    command = issue(OP_STORE, key.id, 50);
    wait_command(command);
    cut_port = CUT_RSP;
    cut_done = 1'b0;
    void'(issue(OP_RETRIEVE, key.id));
    wait_cut();
    recover(48, 16);
    retrieve_all(ids);
    checkpoint("core_reset response beat");

    // A transfer offered on every port in the added cycle of the registered reset
    for (int round = 0; round < 3; round++) begin
      bio_ready_percent = 40;
      rsp_ready_percent = 40;
      fork
        traffic(ids, 60, 50, 15, 0, 64, 0);
      join_none
      repeat (random_range(40, 120)) @(posedge clk);
      offer_added = 1'b1;
      core_reset_now(8);
      bio_ready_percent = 100;
      rsp_ready_percent = 100;
      retrieve_all(ids);
      checkpoint($sformatf("core_reset added cycle %0d", round));
    end
    $display("NOTE added cycle: cmd_ready %0d, rfl_ready %0d, bio_valid %0d, rsp_valid %0d times high",
             added_seen[0], added_seen[1], added_seen[2], added_seen[3]);

    // Reset in each cycle of a crossing
    crossing_reset_case();

    // Reset in the middle of an insert's moves
    for (int i = 0; i < 6; i++) begin
      first.push_back(even_bucket(17'(random32())));
      second.push_back(even_bucket(17'(random32())));
    end
    cluster_keys(first, second, 0, cluster);
    for (int round = 0; round < 3; round++) begin
      foreach (cluster[i]) begin
        if (i < 20 + 4 * round) begin
          void'(issue(OP_STORE, cluster[i], random_range(1, 300)));
        end
      end
      drain();
      cut_port   = CUT_WRITES;
      cut_writes = 2 + round;
      cut_done   = 1'b0;
      foreach (cluster[i]) begin
        if (i >= 20 + 4 * round) begin
          void'(issue(OP_STORE, cluster[i], random_range(1, 300)));
        end
      end
      wait_cut();
      recover(48, 16);
      retrieve_all(cluster);
      retrieve_all(ids);
      checkpoint($sformatf("core_reset insert round %0d", round));
    end
    cut_port = CUT_NONE;
    check_counters("core_reset end");
  endtask

  // A refill of a read sent before a core reset, given after the sweep while
  // a current read with the same command tag and space is outstanding. It
  // must not release that read's command, which would read its bucket again.
  // Tags are given in rising order after the sweep, so as many retrieves as
  // the old read's tag plus one make sure that one of them takes its tag.
  // The read under the old tag stays held until the old refill has been
  // given. A design that serves misses one at a time shows the fault only
  // when few commands are ahead, so the old read is made under tag 0.
  task automatic old_read_case();
    kvt_key     old_key;
    kvt_key     new_key;
    kvt_command command;
    int         address;
    int         old_tag;
    barrier();

    // A reset with no command after it leaves tag 0 next
    drain();
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    recover(48, 16);
    old_key = random_key(8, 64);
    address = space_address(SPACE_TABLE0, old_key.b0);
    held_address[address] = 1'b1;
    keep_bucket[address]  = 1'b1;
    void'(issue(OP_RETRIEVE, old_key.id));
    wait_read(SPACE_TABLE0, old_key.b0);
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    held_address.delete(address);
    keep_bucket.delete();
    old_tag = 0;
    foreach (refill_queue[i]) begin
      if (refill_queue[i].stale && refill_queue[i].address == address) begin
        old_tag = int'(refill_queue[i].tag[24:19]);
      end
    end
    recover(48, 16);
    for (int n = 0; n <= old_tag; n++) begin
      new_key = random_key(8, 64);
      if (n == old_tag) begin
        held_address[space_address(SPACE_TABLE0, new_key.b0)] = 1'b1;
      end
      command = issue(OP_RETRIEVE, new_key.id);
    end
    wait_read(SPACE_TABLE0, new_key.b0);
    for (int i = 0; i < 20000 && stale_waiting() > 0; i++) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    held_address.delete();
    drain();
    if (stale_waiting() > 0) begin
      fail($sformatf("old read: the refill from before the reset found no read with its command tag and space"));
      drop_stale_replies();
    end
    checkpoint("core_reset old read");
  endtask

  // A refill of bucket P from before a core reset, given after a delete has
  // rewritten P and P's row has been replaced again. It must be dropped: the
  // deleted key must not be found, and a later change of P must not write
  // the old row back.
  task automatic old_row_case(inout int ids[$]);
    kvt_key      key;
    kvt_key      mate_key;
    kvt_key      other;
    kvt_command  command;
    logic [16:0] mate;
    int          address;
    barrier();
    key = random_key(8, 64);
    command = issue(OP_STORE, key.id, random_range(65, 400));
    expect_outcome(command, STATUS_OK, "old row");
    mate     = row_mate(key.b0, 7);
    mate_key = table0_key(mate);
    command  = issue(OP_RETRIEVE, mate_key.id);
    wait_command(command);
    address = space_address(SPACE_TABLE0, key.b0);
    held_address[address] = 1'b1;
    keep_bucket[address]  = 1'b0;
    void'(issue(OP_RETRIEVE, key.id));
    wait_read(SPACE_TABLE0, key.b0);
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    held_address.delete(address);
    keep_bucket.delete();
    recover(48, 16);
    command = issue(OP_DELETE, key.id);
    expect_outcome(command, STATUS_OK, "old row");
    command = issue_list(mate);
    wait_command(command);
    foreach (refill_queue[i]) begin
      if (refill_queue[i].stale && refill_queue[i].address == address) begin
        refill_queue[i].ready_cycle = cycle;
      end
    end
    while (stale_waiting() > 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    command = issue(OP_RETRIEVE, key.id);
    expect_outcome(command, STATUS_NOT_FOUND, "old row");
    other   = table0_key(key.b0);
    command = issue(OP_STORE, other.id, random_range(65, 400));
    wait_command(command);
    ids.push_back(other.id);
    checkpoint("core_reset old row");
  endtask

  task automatic wait_cut();
    barrier();
    for (int i = 0; i < 20000; i++) begin
      if (cut_done) begin
        break;
      end
      @(posedge clk);
    end
    if (!cut_done) begin
      fail("transfer to cut by the reset never came");
      cut_now();
    end
    cut_port = CUT_NONE;
    while (!core_in_reset) begin
      @(posedge clk);
    end
    offer_after_reset();
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  task automatic run_fabric_reset();
    int          ids[$];
    logic [31:0] data;
    bit          error;
    kvt_transfer transfer;
    kvt_transfer follow;
    int          span;
    int          kind;
    extent_t     extent;
    barrier();

    bring_up(120, 24, 24, 24);
    for (int i = 0; i < 40; i++) begin
      ids.push_back(random_key().id);
    end

    // Length of a core crossing
    transfer = new(12'h030, 1'b0);
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
    span = int'(transfer.end_fabric - transfer.start_fabric) + 3;

    background_done = 1'b0;
    traffic_stop = 1'b0;
    fork
      begin
        traffic(ids, 400, 35, 10, 5, 32, 2);
        background_done = 1'b1;
      end
    join_none

    // Fabric reset in each cycle of a crossing, access right after
    for (int offset = 0; offset <= span; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        repeat (random_range(1, 4)) @(posedge ahb_hclk);
        case (kind)
          0: transfer = new(12'h030 + 12'(4 * random_range(0, 3)), 1'b0);
          1: begin
            extent = fresh_extent(1);
            transfer = new(12'h014, 1'b1, {1'b0, extent});
          end
          default: transfer = new(12'h040, 1'b0);
        endcase
        ahb_queue.push_back(transfer);
        while (data_transfer != transfer && !transfer.done) begin
          @(posedge ahb_hclk);
        end
        repeat (offset) @(posedge ahb_hclk);
        follow = new(12'h030 + 12'(4 * random_range(0, 3)), 1'b0);
        ahb_queue.push_back(follow);
        fabric_reset_request = 4;
        ahb_wait(follow);
        if (follow.error || follow.aborted) begin
          fail($sformatf("access after a fabric reset (offset %0d) failed", offset));
        end
        if (follow.start_fabric != fabric_reset_end + 1) begin
          fail($sformatf("access after the fabric reset started %0d cycles late",
                         follow.start_fabric - fabric_reset_end - 1));
        end
        ahb_read(12'h004, data, error);
        if (data != 0) begin
          fail($sformatf("SCRATCH %08h after a fabric reset", data));
        end
        ahb_write(12'h004, random32(), error);
      end
    end
    while (!background_done) begin
      @(posedge clk);
    end
    checkpoint("fabric_reset traffic");
    check_free_counts("fabric_reset end");
    drain_lists("fabric_reset end");
    push_extents(0, 32);
    push_extents(1, 8);
    push_extents(2, 8);
    push_extents(3, 8);
    retrieve_all(ids);
    checkpoint("fabric_reset end");
    check_counters("fabric_reset end");
  endtask

  // ==========================================================================
  // Run: both_resets
  // ==========================================================================

  task automatic run_both_resets();
    int          ids[$];
    int          preloaded[$];
    kvt_key      key;
    kvt_constraint rules;
    int          where;
    logic [31:0] data;
    bit          error;
    barrier();

    random_in_reset = 1'b1;
    offer_in_reset  = 1'b1;

    // Drive contents from an earlier life, tag 0 buckets among them
    for (int i = 0; i < 48; i++) begin
      rules = new();
      if (i % 4 == 0) begin
        rules = new();
        rules.add_b0(17'(random32()) & 17'h003FF);
      end else if (i % 4 == 1) begin
        rules = new();
        rules.add_b1(17'(random32()) & 17'h003FF);
      end
      key = model.new_key(random_range(8, 64), rules);
      where = (i < 6) ? SPACE_STASH : random_range(0, 1);
      if (model.preload(key.id, where, fresh_extent(0), random_range(1, 500), i)) begin
        preloaded.push_back(key.id);
      end
    end
    bring_up(120, 24, 24, 24);
    retrieve_all(preloaded);
    checkpoint("both_resets preload");
    check_counters("both_resets preload");
    for (int i = 0; i < 32; i++) begin
      ids.push_back(random_key().id);
    end
    ids = {ids, preloaded};

    // Both together in mid-traffic
    fork
      traffic(ids, 80, 40, 15, 5, 64, 0);
    join_none
    repeat (100) @(posedge clk);
    core_reset_request   = 8;
    fabric_reset_request = 4;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    offer_after_reset();
    recover(96, 24);
    retrieve_all(ids);
    checkpoint("both_resets together");

    // Fabric first, core inside it, fabric released first
    fork
      traffic(ids, 80, 40, 15, 5, 64, 0);
    join_none
    repeat (100) @(posedge clk);
    fabric_reset_request = 4;
    repeat (4) @(posedge clk);
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    offer_after_reset();
    while (!ahb_hresetn) begin
      @(posedge ahb_hclk);
    end
    ahb_read(12'h040, data, error);
    ahb_read(12'h000, data, error);
    recover(96, 24);
    retrieve_all(ids);
    checkpoint("both_resets fabric first");

    // Core first, fabric inside it, core released first
    fork
      traffic(ids, 80, 40, 15, 5, 64, 0);
    join_none
    repeat (100) @(posedge clk);
    core_reset_request = 8;
    repeat (2) @(posedge clk);
    fabric_reset_request = 6;
    while (!core_in_reset) begin
      @(posedge clk);
    end
    offer_after_reset();
    recover(96, 24);
    retrieve_all(ids);
    traffic(ids, 200, 40, 15, 5, 64, 0);
    checkpoint("both_resets traffic");

    // A core reset that cuts the stash reload
    stash_cut_case(ids);
    retrieve_all(ids);
    checkpoint("both_resets end");
    check_counters("both_resets end");
  endtask

  // A second core reset two cycles after the last stash read of a reload.
  // Every stash page is in use, the answers to the cut reload come during
  // the next one, and the new reads of the upper half of the entries are
  // answered 3,000 cycles after the others. The sweep may end only when every
  // new read has been answered, which end_reload checks on cmd_ready and
  // STATUS, and the late entries must then be found.
  task automatic stash_cut_case(inout int ids[$]);
    kvt_key     key;
    kvt_key     late[$];
    kvt_command command;
    int         entries;
    barrier();
    drain();
    entries = model.stash_entries;
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    for (int e = 0; e < entries; e++) begin
      key = random_key(8, 64);
      if (model.preload(key.id, SPACE_STASH, fresh_extent(1), random_range(65, 500), e)) begin
        ids.push_back(key.id);
        if (e >= entries / 2) begin
          late.push_back(key);
        end
      end
    end
    if (model.stash_pages_in_use() != entries) begin
      fail($sformatf("stash cut: %0d of %0d stash pages in use", model.stash_pages_in_use(), entries));
    end
    hold_reload = 1'b1;
    keep_reload = 1'b1;
    while (core_in_reset) begin
      @(posedge clk);
    end
    while (reload_read.size() < entries && !core_in_reset) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    hold_reload     = 1'b0;
    keep_reload     = 1'b0;
    slow_stash_from = entries / 2;
    recover(96, 24);
    slow_stash_from = -1;
    $display("NOTE stash cut: %0d answers to the cut reload given during the new one", stale_delivered);
    foreach (late[i]) begin
      command = issue(OP_RETRIEVE, late[i].id);
      expect_outcome(command, STATUS_OK, "stash cut");
    end
    checkpoint("both_resets stash cut");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    int          ids[$];
    int          cluster[$];
    logic [16:0] first[$];
    logic [16:0] second[$];
    logic [31:0] data;
    bit          error;
    barrier();

    refill_delay_min = 2;
    refill_delay_max = 150;
    cmd_gap_percent  = 15;
    bio_ready_percent = 80;
    rsp_ready_percent = 80;
    bring_up(160, 40, 40, 40);
    keeper_on = 1'b1;
    fork
      keeper();
    join_none
    for (int i = 0; i < 4; i++) begin
      first.push_back(even_bucket(17'(random32())));
      second.push_back(even_bucket(17'(random32())));
    end
    cluster_keys(first, second, 0, cluster);
    for (int i = 0; i < 60; i++) begin
      ids.push_back(random_key().id);
    end
    ids = {ids, cluster};
    for (int phase = 0; phase < 4; phase++) begin
      bio_ready_percent = random_range(40, 100);
      rsp_ready_percent = random_range(40, 100);
      traffic(ids, 300, 40, 15, 5, 64, 0);
      if (phase == 1) begin
        fork
          traffic(ids, 100, 40, 15, 5, 64, 0);
        join_none
        repeat (random_range(50, 200)) @(posedge clk);
        core_reset_now(8 + random_range(0, 4), 96, 24);
          retrieve_all(ids);
      end
      if (phase == 2) begin
        fabric_reset_request = 4;
        repeat (8) @(posedge ahb_hclk);
        ahb_read(12'h000, data, error);
      end
      checkpoint($sformatf("random phase %0d", phase));
    end
    keeper_on = 1'b0;
    retrieve_all(ids);
    checkpoint("random end");
    check_counters("random end");
  endtask

  // ==========================================================================
  // Review cases from the protocol and pipeline models
  // ==========================================================================

  function automatic kvt_key pair_key(logic [16:0] first, logic [16:0] second);
    kvt_constraint rules;
    barrier();
    rules = new();
    rules.add_b0(first);
    rules.add_fp(fp_for_pair(first, second));
    return model.new_key(random_range(8, 64), rules);
  endfunction

  // Same row and bank, another tag
  function automatic logic [16:0] row_mate(logic [16:0] bucket, int step);
    logic [16:0] mate;
    barrier();
    mate = {bucket[16:10] ^ 7'(step * 37 + 1), bucket[9:0]};
    return even_bucket(mate);
  endfunction

  task automatic wait_read(int space, logic [16:0] bucket);
    int address;
    barrier();
    address = space_address(space, bucket);
    for (int i = 0; i < 400; i++) begin
      if (read_outstanding.exists(address) && read_outstanding[address] > 0) begin
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic run_model_cases(inout int ids[$]);
    kvt_key      key;
    kvt_key      other;
    kvt_key      evict0;
    kvt_key      evict1;
    kvt_key      victims[$];
    kvt_key      fillers[$];
    kvt_key      chain[$];
    kvt_key      late;
    kvt_command  first;
    kvt_command  second;
    logic [16:0] home;
    logic [16:0] partner;
    logic [16:0] mate;
    logic [16:0] side[2];
    int          cluster[$];
    logic [16:0] buckets0[$];
    logic [16:0] buckets1[$];
    int          victim;
    barrier();

    // M1: a delete or store right behind a parked retrieve of its key
    for (int round = 0; round < 6; round++) begin
      key = pair_key(even_bucket(17'(random32())), even_bucket(17'(random32())));
      evict0 = pair_key(row_mate(key.b0, round), even_bucket(17'(random32())));
      evict1 = pair_key(even_bucket(17'(random32())), row_mate(key.b1, round));
      ids.push_back(key.id);
      ids.push_back(evict0.id);
      ids.push_back(evict1.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
      drain();
      void'(issue(OP_STORE, evict0.id, random_length(2)));
      void'(issue(OP_STORE, evict1.id, random_length(2)));
      drain();
      hold_buckets(key, 1'b1);
      void'(issue(OP_RETRIEVE, key.id));
      for (int n = 0; n < round % 3; n++) begin
        void'(issue(OP_RETRIEVE, evict0.id));
      end
      if (round < 3) begin
        void'(issue(OP_DELETE, key.id));
      end else begin
        void'(issue(OP_STORE, key.id, random_length(2)));
      end
      void'(issue(OP_RETRIEVE, key.id));
      repeat (120) @(posedge clk);
      hold_buckets(key, 1'b0);
      drain();
    end
    checkpoint("M1");

    // M2 and P1: a refill replaces the row of a store between its lookup and its update
    for (int offset = 0; offset < 14; offset++) begin
      other = pair_key(even_bucket(17'(random32())), even_bucket(17'(random32())));
      key   = pair_key(row_mate(other.b0, offset), even_bucket(17'(random32())));
      late  = pair_key(other.b0, even_bucket(17'(random32())));
      ids.push_back(key.id);
      ids.push_back(other.id);
      ids.push_back(late.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
      drain();
      void'(issue(OP_STORE, other.id, random_length(2)));
      drain();
      held_address[space_address(SPACE_TABLE0, key.b0)] = 1'b1;
      void'(issue(OP_RETRIEVE, key.id));
      wait_read(SPACE_TABLE0, key.b0);
      if (offset % 2 == 0) begin
        void'(issue(OP_STORE, other.id, random_length(2)));
      end else begin
        void'(issue(OP_STORE, late.id, random_length(2)));
      end
      repeat (offset / 2) @(posedge clk);
      held_address.delete(space_address(SPACE_TABLE0, key.b0));
      drain();
      void'(issue(OP_RETRIEVE, key.id));
      void'(issue(OP_RETRIEVE, other.id));
      void'(issue(OP_RETRIEVE, late.id));
      drain();
    end
    checkpoint("M2 P1");

    // P2: a delete of a likely victim in each cycle after an insert that must move
    for (int i = 0; i < 6; i++) begin
      buckets0.push_back(even_bucket(17'(random32())));
      buckets1.push_back(even_bucket(17'(random32())));
    end
    cluster_keys(buckets0, buckets1, 0, cluster);
    foreach (cluster[i]) begin
      if (i < 22) begin
        void'(issue(OP_STORE, cluster[i], random_range(1, 400)));
      end
    end
    checkpoint("P2 fill");
    for (int offset = 0; offset < 9; offset++) begin
      victim = cluster[random_range(0, 21)];
      first = issue(OP_STORE, cluster[22 + offset], random_range(1, 400));
      while (!first.accepted) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      void'(issue(OP_DELETE, victim));
      drain();
      model.check_image($sformatf("P2 offset %0d", offset));
      void'(issue(OP_RETRIEVE, victim));
      void'(issue(OP_RETRIEVE, cluster[22 + offset]));
      void'(issue(OP_STORE, victim, random_range(1, 400)));
      drain();
    end
    checkpoint("P2");
    foreach (cluster[i]) begin
      ids.push_back(cluster[i]);
    end

    // P3: the chain meets a row that it already holds
    home    = even_bucket(17'(random32()));
    partner = even_bucket(17'(random32()));
    mate    = row_mate(partner, 3);
    side[0] = even_bucket(17'(random32()));
    side[1] = even_bucket(17'(random32()));
    victims.delete();
    fillers.delete();
    chain.delete();
    for (int i = 0; i < 2; i++) begin
      victims.push_back(pair_key(home, row_mate(partner, 5 + i)));
    end
    for (int i = 0; i < 4; i++) begin
      fillers.push_back(pair_key(side[i / 2], even_bucket(17'(random32()))));
    end
    for (int i = 0; i < 2; i++) begin
      chain.push_back(pair_key(side[i], partner));
    end
    key = pair_key(home, partner);
    foreach (victims[i]) begin
      ids.push_back(victims[i].id);
      void'(issue(OP_STORE, victims[i].id, random_range(1, 400)));
    end
    foreach (fillers[i]) begin
      ids.push_back(fillers[i].id);
      void'(issue(OP_STORE, fillers[i].id, random_range(1, 400)));
    end
    drain();
    foreach (chain[i]) begin
      ids.push_back(chain[i].id);
      void'(issue(OP_STORE, chain[i].id, random_range(1, 400)));
    end
    drain();
    ids.push_back(key.id);
    void'(issue(OP_STORE, key.id, random_range(1, 400)));
    drain();
    checkpoint("P3");

    // P4: a refill for a held row returns before the insert's own refill
    evict0 = pair_key(row_mate(side[0], 9), even_bucket(17'(random32())));
    other  = pair_key(side[0], mate);
    late   = pair_key(home, row_mate(partner, 11));
    ids.push_back(evict0.id);
    ids.push_back(other.id);
    ids.push_back(late.id);
    void'(issue(OP_STORE, evict0.id, random_range(1, 400)));
    drain();
    held_address[space_address(SPACE_TABLE0, side[0])] = 1'b1;
    held_address[space_address(SPACE_TABLE1, mate)] = 1'b1;
    held_address[space_address(SPACE_TABLE1, late.b1)] = 1'b1;
    void'(issue(OP_RETRIEVE, other.id));
    void'(issue(OP_STORE, late.id, random_range(1, 400)));
    repeat (60) @(posedge clk);
    held_address.delete(space_address(SPACE_TABLE1, mate));
    repeat (30) @(posedge clk);
    held_address.delete(space_address(SPACE_TABLE1, late.b1));
    repeat (30) @(posedge clk);
    held_address.delete(space_address(SPACE_TABLE0, side[0]));
    drain();
    checkpoint("P4");
  endtask

  // ==========================================================================
  // Tile cases
  // ==========================================================================

  // Full buckets of table 0, two of each parity, send later keys to b1
  logic [16:0] home_bucket[4];

  task automatic fill_homes(inout int ids[$]);
    kvt_constraint rules;
    kvt_key        key;
    barrier();
    home_bucket[0] = even_bucket(17'(random32()));
    home_bucket[1] = home_bucket[0] ^ 17'h10000;
    home_bucket[2] = even_bucket(17'(random32()));
    home_bucket[3] = home_bucket[2] ^ 17'h10000;
    foreach (home_bucket[h]) begin
      partner_used[home_bucket[h]] = 1'b1;
    end
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 2; i++) begin
        rules = new();
        rules.add_b0(home_bucket[h]);
        key = model.new_key(random_range(8, 64), rules);
        ids.push_back(key.id);
        void'(issue(OP_STORE, key.id, random_range(65, 512)));
      end
    end
    drain();
  endtask

  function automatic kvt_key table0_key(logic [16:0] bucket);
    kvt_constraint rules;
    barrier();
    rules = new();
    rules.add_b0(bucket);
    return model.new_key(random_range(8, 64), rules);
  endfunction

  // Bucket b0 is a full home, so the insert takes b1. The second home of the
  // same parity gives a second key for one bucket.
  function automatic kvt_key table1_key(logic [16:0] bucket, int which = 0);
    return pair_key(home_bucket[2 * which + (^(home_bucket[0] ^ bucket))], bucket);
  endfunction

  task automatic retrieve_keys(kvt_key keys[$]);
    barrier();
    foreach (keys[i]) begin
      void'(issue(OP_RETRIEVE, keys[i].id));
    end
    drain();
  endtask

  // Stores of every class in turn, with several extents in each list, so
  // both prefetch registers of every list are filled and taken
  task automatic class_turns_case(inout int ids[$]);
    int         lengths [4] = '{200, 700, 1500, 4000};
    kvt_key     keys[$];
    kvt_key     key;
    kvt_command command;
    barrier();
    for (int c = 0; c < 4; c++) begin
      push_extents(c, 6);
    end
    for (int round = 0; round < 5; round++) begin
      for (int c = 0; c < 4; c++) begin
        key = random_key();
        keys.push_back(key);
        ids.push_back(key.id);
        command = issue(OP_STORE, key.id, lengths[c]);
      end
    end
    drain();
    retrieve_keys(keys);
  endtask

  task automatic store_one(kvt_key key);
    kvt_command command;
    barrier();
    command = issue(OP_STORE, key.id, random_length(2));
    wait_command(command);
  endtask

  // Buckets that differ only in the bank bits share a row address in every
  // bank, so a write that also lands in a neighbour bank replaces its row
  task automatic neighbour_bank_case(inout int ids[$]);
    kvt_key      group[$];
    kvt_key      table0[$];
    kvt_key      table1[$];
    logic [16:0] base[2];
    kvt_command  command;
    barrier();
    base[0] = 17'(random32());
    base[1] = 17'(random32());
    for (int b = 0; b < 4; b++) begin
      table0.push_back(table0_key({base[0][16:2], 2'(b)}));
      table1.push_back(table1_key({base[1][16:2], 2'(b)}));
    end
    group = {table0, table1};
    foreach (group[i]) begin
      ids.push_back(group[i].id);
    end

    // Interleaved stores, then one write at a time upwards and downwards
    for (int b = 0; b < 4; b++) begin
      void'(issue(OP_STORE, table0[b].id, random_length(2)));
      void'(issue(OP_STORE, table1[b].id, random_length(2)));
    end
    drain();
    retrieve_keys(group);
    for (int b = 0; b < 4; b++) begin
      store_one(table0[b]);
      store_one(table1[b]);
      retrieve_keys(group);
    end
    for (int b = 3; b >= 0; b--) begin
      store_one(table0[b]);
      store_one(table1[b]);
      retrieve_keys(group);
    end

    // Deletes, lists of all eight buckets, deletes of the rest
    for (int b = 0; b < 4; b += 2) begin
      command = issue(OP_DELETE, table0[b].id);
      wait_command(command);
      command = issue(OP_DELETE, table1[b + 1].id);
      wait_command(command);
      retrieve_keys(group);
    end
    for (int b = 0; b < 4; b++) begin
      command = issue_list(table0[b].b0);
      wait_command(command);
      command = issue_list(table1[b].b1);
      wait_command(command);
    end
    foreach (group[i]) begin
      void'(issue(OP_DELETE, group[i].id));
    end
    drain();
    retrieve_keys(group);
    checkpoint("neighbour banks");
  endtask

  // Every fingerprint with a single bit set, in each slot. A companion key in
  // the same bucket is stored first or last, so that the key takes slot 1 in
  // table 0 and slot 0 in table 1 for even bits, and the other way round for
  // odd bits.
  task automatic one_hot_case(inout int ids[$]);
    kvt_constraint rules;
    kvt_key        keys[$];
    kvt_key        companions[$];
    kvt_key        key;
    kvt_key        companion;
    kvt_key        first[$];
    kvt_key        second[$];
    barrier();
    for (int k = 0; k < 16; k++) begin
      for (int t = 0; t < 2; t++) begin
        rules = new();
        if (t == 0) begin
          rules.add_fp(16'h1 << k);
          key = model.new_key(random_range(8, 64), rules);
          companion = table0_key(key.b0);
        end else begin
          rules.add_b0(home_bucket[2 + k % 2]);
          rules.add_fp(16'h1 << k);
          key = model.new_key(random_range(8, 64), rules);
          companion = table1_key(key.b1);
        end
        keys.push_back(key);
        companions.push_back(companion);
        if ((k + t) % 2 == 0) begin
          first.push_back(companion);
          second.push_back(key);
        end else begin
          first.push_back(key);
          second.push_back(companion);
        end
      end
    end
    foreach (keys[i]) begin
      ids.push_back(keys[i].id);
      ids.push_back(companions[i].id);
    end
    foreach (first[i]) begin
      void'(issue(OP_STORE, first[i].id, random_length(2)));
    end
    drain();
    foreach (second[i]) begin
      void'(issue(OP_STORE, second[i].id, random_length(2)));
    end
    drain();
    retrieve_keys(keys);
    foreach (keys[i]) begin
      void'(issue(OP_STORE, keys[i].id, random_length(2)));
    end
    drain();
    retrieve_keys(keys);
    foreach (keys[i]) begin
      void'(issue(OP_DELETE, keys[i].id));
    end
    drain();
    retrieve_keys(keys);
    foreach (companions[i]) begin
      void'(issue(OP_DELETE, companions[i].id));
    end
    drain();
    checkpoint("one-hot fingerprints");
  endtask

  // Rows cached before a core reset must not be used after it. The drive
  // changes while the core is in reset, so a row that the sweep missed gives
  // a wrong outcome as well as a hit without a refill.
  task automatic stale_row_case(inout int ids[$]);
    kvt_key keys[$];
    int     edited;
    barrier();
    for (int b = 0; b < 8; b++) begin
      keys.push_back(table0_key({15'(random32()), 2'(b)}));
      keys.push_back(table1_key({15'(random32()), 2'(b)}));
    end
    foreach (keys[i]) begin
      ids.push_back(keys[i].id);
      void'(issue(OP_STORE, keys[i].id, random_length(2)));
    end
    drain();
    retrieve_keys(keys);

    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    edited = 0;
    foreach (keys[i]) begin
      if (model.edit_entry(keys[i].id, i < 8, fresh_extent(1), random_range(65, 512))) begin
        edited++;
      end
    end
    if (edited != keys.size()) begin
      fail($sformatf("stale rows: %0d of %0d entries found on the drive to change", edited, keys.size()));
    end
    offer_after_reset();
    recover(96, 24);
    retrieve_keys(keys);
    foreach (keys[i]) begin
      void'(issue(OP_STORE, keys[i].id, random_length(2)));
    end
    drain();
    retrieve_keys(keys);
    checkpoint("stale rows");
  endtask

  // Refills back to back while stores change cached rows in both tables
  task automatic refill_burst_case(inout int ids[$]);
    kvt_key resident[$];
    kvt_key incoming[$];
    barrier();
    for (int i = 0; i < 8; i++) begin
      resident.push_back(table0_key(17'(random32())));
      resident.push_back(table1_key(17'(random32())));
    end
    foreach (resident[i]) begin
      ids.push_back(resident[i].id);
      void'(issue(OP_STORE, resident[i].id, random_length(2)));
    end
    drain();
    for (int round = 0; round < 6; round++) begin
      incoming.delete();
      for (int i = 0; i < 6; i++) begin
        incoming.push_back(random_key(8, 64));
        ids.push_back(incoming[i].id);
        hold_buckets(incoming[i], 1'b1);
        void'(issue((i % 2 == 0) ? OP_STORE : OP_RETRIEVE, incoming[i].id, random_length(2)));
      end
      repeat (40) @(posedge clk);
      foreach (resident[i]) begin
        if (i % 3 == round % 3) begin
          void'(issue(OP_STORE, resident[i].id, random_length(2)));
        end else begin
          void'(issue(OP_RETRIEVE, resident[i].id));
        end
      end
      repeat (round) @(posedge clk);
      foreach (incoming[i]) begin
        hold_buckets(incoming[i], 1'b0);
      end
      drain();
      retrieve_keys(resident);
    end
    retrieve_keys(incoming);
    checkpoint("refill bursts");
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  task automatic run_review();
    int            ids[$];
    int            cluster[$];
    int            row_keys[$];
    logic [16:0]   first[$];
    logic [16:0]   second[$];
    logic [16:0]   base;
    kvt_key        key;
    kvt_key        other;
    kvt_key        shadow;
    kvt_constraint rules;
    kvt_command    command;
    kvt_command    probe;
    extent_t       expected;
    barrier();

    bring_up(220, 32, 32, 32);

    // R1: buckets with tag 0 across a core reset
    for (int i = 0; i < 12; i++) begin
      rules = new();
      if (i % 2 == 0) begin
        rules.add_b0((i < 4) ? 17'h0 : (17'(random32()) & 17'h003FF));
      end else begin
        rules.add_b1(17'(random32()) & 17'h003FF);
      end
      key = model.new_key(random_range(8, 64), rules);
      ids.push_back(key.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
    end
    checkpoint("R1 before reset");
    core_reset_now(8, 96, 24);
    retrieve_all(ids);
    for (int i = 0; i < 8; i++) begin
      rules = new();
      rules.add_b0(model.key_of(ids[i]).b0);
      key = model.new_key(random_range(8, 64), rules);
      ids.push_back(key.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
    end
    checkpoint("R1 after reset");
    retrieve_all(ids);

    // R3 and S5: retrieves in each cycle behind a delete or store on the row
    for (int offset = 0; offset < 12; offset++) begin
      key = random_key(8, 64);
      rules = new();
      rules.add_b0(key.b0);
      other = model.new_key(random_range(8, 64), rules);
      ids.push_back(key.id);
      ids.push_back(other.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
      void'(issue(OP_STORE, other.id, random_length(2)));
      drain();
      command = issue(OP_DELETE, key.id);
      while (!command.accepted) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      void'(issue(OP_RETRIEVE, key.id));
      void'(issue(OP_RETRIEVE, other.id));
      drain();
      command = issue(OP_STORE, key.id, random_length(2));
      while (!command.accepted) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      void'(issue(OP_RETRIEVE, other.id));
      void'(issue(OP_RETRIEVE, key.id));
      drain();
    end
    checkpoint("R3 S5");

    // R5: retrieve and store right behind a store, refill held
    for (int round = 0; round < 4; round++) begin
      key = random_key();
      ids.push_back(key.id);
      hold_buckets(key, 1'b1);
      command = issue(OP_STORE, key.id, random_length(2));
      probe   = issue(OP_RETRIEVE, key.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
      void'(issue(OP_RETRIEVE, key.id));
      repeat (120) @(posedge clk);
      hold_buckets(key, 1'b0);
      wait_command(probe);
      if (command.status == STATUS_OK && probe.status == STATUS_OK && probe.extent != command.extent) begin
        fail("R5: retrieve behind a store did not return that store's extent");
      end
      drain();
    end
    checkpoint("R5");

    // R4 and S2: lookups, deletes and overwrites while inserts move entries
    for (int i = 0; i < 6; i++) begin
      first.push_back(even_bucket(17'(random32())));
      second.push_back(even_bucket(17'(random32())));
    end
    cluster_keys(first, second, 0, cluster);
    foreach (cluster[i]) begin
      if (i < 22) begin
        void'(issue(OP_STORE, cluster[i], random_range(1, 400)));
      end
    end
    checkpoint("R4 fill");
    for (int round = 0; round < 8; round++) begin
      void'(issue(OP_STORE, cluster[22 + round], random_range(1, 400)));
      for (int n = 0; n < 24; n++) begin
        if (n == round % 6) begin
          void'(issue(OP_DELETE, cluster[random_range(0, 21 + round)]));
        end else if (n == 6 + round % 5) begin
          void'(issue(OP_STORE, cluster[random_range(0, 21 + round)], random_range(1, 400)));
        end else begin
          void'(issue(OP_RETRIEVE, cluster[random_range(0, 21 + round)]));
        end
        if (round % 2 == 1) begin
          @(posedge clk);
        end
      end
      drain();
      model.check_image($sformatf("R4 S2 round %0d", round));
    end
    checkpoint("R4 S2");
    retrieve_all(cluster);

    // S3: chain buckets on one row, and a refill for a row that an insert holds
    first.delete();
    second.delete();
    base = 17'(random32());
    for (int i = 0; i < 3; i++) begin
      first.push_back(even_bucket({7'(i * 41 + 7), base[9:0]}));
      second.push_back(even_bucket({7'(i * 43 + 9), ~base[9:0]}));
    end
    cluster_keys(first, second, 0, row_keys);
    for (int i = 0; i < 6; i++) begin
      rules = new();
      rules.add_b0({7'(random32()), base[9:0]});
      key = model.new_key(random_range(8, 64), rules);
      row_keys.push_back(key.id);
    end
    foreach (row_keys[i]) begin
      void'(issue(OP_STORE, row_keys[i], random_range(1, 400)));
      void'(issue(OP_RETRIEVE, row_keys[random_range(0, i)]));
    end
    checkpoint("S3");
    retrieve_all(row_keys);
    checkpoint("S3 retrieve");

    // S4: a row written, evicted and read back at once
    for (int round = 0; round < 8; round++) begin
      key = random_key(8, 64);
      rules = new();
      rules.add_b0({~key.b0[16:10], key.b0[9:0]});
      other = model.new_key(random_range(8, 64), rules);
      ids.push_back(key.id);
      ids.push_back(other.id);
      void'(issue(OP_STORE, key.id, random_length(2)));
      repeat (round) @(posedge clk);
      void'(issue(OP_STORE, other.id, random_length(2)));
      void'(issue(OP_RETRIEVE, key.id));
      void'(issue(OP_DELETE, key.id));
      void'(issue(OP_RETRIEVE, other.id));
      void'(issue(OP_RETRIEVE, key.id));
    end
    checkpoint("S4");

    // R7: an extent reused at one value-cache line
    extent_reuse_case(0);
    extent_reuse_case(1);
    checkpoint("R7");

    // Tile cases
    push_extents(0, 150);
    fill_homes(ids);
    neighbour_bank_case(ids);
    one_hot_case(ids);
    stale_row_case(ids);
    refill_burst_case(ids);
    retrieve_all(ids);
    checkpoint("review before S1");
    check_counters("review before S1");

    keeper_on = 1'b1;
    fork
      keeper();
    join_none
    run_model_cases(ids);
    retrieve_all(ids);
    keeper_on = 1'b0;
    checkpoint("review model cases");
  endtask

  // ==========================================================================
  // Keys that share b0 and the fingerprint
  // ==========================================================================

  // Outcome after the network side's compare of an unconfirmed response
  function automatic int outcome(kvt_command command);
    return command.refused ? STATUS_NOT_FOUND : command.status;
  endfunction

  function automatic kvt_key pair_mate(kvt_key key, bit same_line, int low = 8, int high = 64);
    kvt_constraint rules;
    barrier();
    rules = new();
    rules.add_b0(key.b0);
    rules.add_fp(key.fp);
    if (same_line) begin
      rules.add_line(key.line);
    end
    return model.new_key(random_range(low, high), rules, 1'b1);
  endfunction

  function automatic int collision_length(int round);
    case (round % 4)
      0:       return random_range(1, 32);
      1:       return random_range(33, 64);
      2:       return random_range(65, 400);
      default: return random_length(0);
    endcase
  endfunction

  task automatic expect_outcome(kvt_command command, int status, string label);
    barrier();
    wait_command(command);
    if (!command.cut && outcome(command) != status) begin
      fail($sformatf("%s: %s ended %s, expected %s", label, command.describe(), status_name(outcome(command)),
                     status_name(status)));
    end
  endtask

  // S1: a key stored next to another with the same b0 and fingerprint keeps
  // its own entry, through the other's store and delete
  task automatic s1_case();
    kvt_key     key;
    kvt_key     shadow;
    kvt_command command;
    kvt_command probe;
    extent_t    expected;
    barrier();
    key    = random_key(8, 64);
    shadow = pair_mate(key, 1'b0);
    $display("NOTE S1 case: %s and %s share b0 and fingerprint", key.name(), shadow.name());
    command = issue(OP_STORE, key.id, 100);
    wait_command(command);
    expected = command.extent;
    if (command.status != STATUS_OK) begin
      fail($sformatf("S1: store of %s ended %s", key.name(), status_name(command.status)));
    end
    command = issue(OP_STORE, shadow.id, 200);
    wait_command(command);
    probe = issue(OP_RETRIEVE, key.id);
    wait_command(probe);
    if (outcome(probe) != STATUS_OK || probe.extent != expected) begin
      fail($sformatf("S1: retrieve of %s returned %s extent %08h, stored extent %08h", key.name(),
                     status_name(outcome(probe)), probe.extent, expected));
    end
    command = issue(OP_DELETE, shadow.id);
    wait_command(command);
    probe = issue(OP_RETRIEVE, key.id);
    wait_command(probe);
    if (outcome(probe) != STATUS_OK || probe.extent != expected) begin
      fail($sformatf("S1: after deleting %s, retrieve of %s returned %s", shadow.name(), key.name(),
                     status_name(outcome(probe))));
    end
    probe = issue(OP_RETRIEVE, shadow.id);
    expect_outcome(probe, STATUS_NOT_FOUND, "S1");
    command = issue(OP_DELETE, key.id);
    wait_command(command);
  endtask

  task automatic run_s1();
    barrier();
    bring_up(64, 8, 8, 8);
    push_extents(0, 8);
    s1_case();
    checkpoint("s1");
  endtask

  // Stores, overwrites and deletes of two colliding keys in every order, each
  // followed by retrieves of both. The model predicts each record read.
  task automatic collision_orders(int round, bit back_to_back);
    kvt_key     first;
    kvt_key     second;
    kvt_key     keys[2];
    int         order[$];
    int         op;
    int         which;
    barrier();
    first   = random_key((round % 3 == 0) ? 33 : 8, 64);
    second  = pair_mate(first, round % 2 == 0, (round % 3 == 1) ? 33 : 8, 64);
    keys[0] = first;
    keys[1] = second;

    // Each permutation of store J, store K, store K again, delete J, delete K
    for (int permutation = 0; permutation < 4; permutation++) begin
      order = '{0, 1, 2, 3, 4};
      order.shuffle();
      foreach (order[i]) begin
        op    = order[i];
        which = (op == 0 || op == 3) ? 0 : 1;
        case (op)
          0, 1, 2: void'(issue(OP_STORE, keys[which].id, collision_length(round + i)));
          default: void'(issue(OP_DELETE, keys[which].id));
        endcase
        if (!back_to_back) begin
          drain();
        end
        void'(issue(OP_RETRIEVE, keys[0].id));
        void'(issue(OP_RETRIEVE, keys[1].id));
        if (!back_to_back) begin
          drain();
        end
      end
      drain();
    end
    void'(issue(OP_DELETE, keys[0].id));
    void'(issue(OP_DELETE, keys[1].id));
    drain();
  endtask

  // K1: second store of a colliding key, then its retrieve and delete
  task automatic second_store_case(int round);
    kvt_key     first;
    kvt_key     second;
    kvt_key     third;
    kvt_command command;
    barrier();
    first  = random_key(8, 64);
    second = pair_mate(first, round % 2 == 1);
    third  = pair_mate(first, 1'b0);
    void'(issue(OP_STORE, first.id, collision_length(round)));
    drain();
    void'(issue(OP_STORE, second.id, collision_length(round + 1)));
    drain();
    command = issue(OP_STORE, second.id, collision_length(round + 2));
    expect_outcome(command, STATUS_OK, "K1 second store");
    model.check_image("K1 second store");
    command = issue(OP_RETRIEVE, second.id);
    expect_outcome(command, STATUS_OK, "K1");
    void'(issue(OP_STORE, third.id, collision_length(round + 3)));
    void'(issue(OP_RETRIEVE, first.id));
    void'(issue(OP_RETRIEVE, third.id));
    command = issue(OP_DELETE, second.id);
    expect_outcome(command, STATUS_OK, "K1");
    command = issue(OP_RETRIEVE, second.id);
    expect_outcome(command, STATUS_NOT_FOUND, "K1");
    command = issue(OP_RETRIEVE, first.id);
    expect_outcome(command, STATUS_OK, "K1");
    command = issue(OP_DELETE, second.id);
    expect_outcome(command, STATUS_NOT_FOUND, "K1");
    void'(issue(OP_DELETE, first.id));
    void'(issue(OP_DELETE, third.id));
    drain();
  endtask

  // K7: overwrite of a cached key, alone and next to a colliding key
  task automatic cached_overwrite_case(int round);
    kvt_key     key;
    kvt_key     mate;
    kvt_command command;
    barrier();
    key = random_key(8, 64);
    if (round % 2 == 1) begin
      mate = pair_mate(key, round % 4 == 1);
      void'(issue(OP_STORE, mate.id, random_range(1, 64)));
      drain();
    end
    void'(issue(OP_STORE, key.id, random_range(1, 64)));
    drain();
    command = issue(OP_RETRIEVE, key.id);
    wait_command(command);
    if (command.response_beats != 2) begin
      fail($sformatf("K7: %s just stored with %0d bytes was not returned from the value cache", key.name(),
                     model.state_of(key.id).length));
    end
    void'(issue(OP_STORE, key.id, random_range(1, 64)));
    drain();
    command = issue(OP_RETRIEVE, key.id);
    wait_command(command);
    if (command.response_beats != 2) begin
      fail($sformatf("K7: %s overwritten with a cached value was not returned from the value cache", key.name()));
    end
    void'(issue(OP_STORE, key.id, random_range(65, 300)));
    void'(issue(OP_RETRIEVE, key.id));
    void'(issue(OP_DELETE, key.id));
    void'(issue(OP_RETRIEVE, key.id));
    if (round % 2 == 1) begin
      void'(issue(OP_RETRIEVE, mate.id));
      void'(issue(OP_DELETE, mate.id));
    end
    drain();
  endtask

  // K3: replies to one command's reads come back in reverse order
  task automatic reversed_replies_case(int round);
    kvt_key first;
    kvt_key second;
    kvt_key third;
    barrier();
    first  = random_key(8, 64);
    second = pair_mate(first, round % 2 == 0);
    third  = pair_mate(first, 1'b0);
    void'(issue(OP_STORE, first.id, collision_length(round)));
    void'(issue(OP_STORE, second.id, collision_length(round + 2)));
    if (round % 2 == 1) begin
      void'(issue(OP_STORE, third.id, collision_length(round + 1)));
    end
    drain();
    reply_reverse    = 1'b1;
    record_delay_min = 40;
    record_delay_max = 60;
    void'(issue(OP_RETRIEVE, first.id));
    void'(issue(OP_RETRIEVE, second.id));
    void'(issue(OP_RETRIEVE, third.id));
    void'(issue(OP_STORE, second.id, collision_length(round + 3)));
    void'(issue(OP_RETRIEVE, first.id));
    void'(issue(OP_DELETE, first.id));
    void'(issue(OP_RETRIEVE, second.id));
    void'(issue(OP_DELETE, third.id));
    void'(issue(OP_DELETE, second.id));
    drain();
    reply_reverse    = 1'b0;
    record_delay_min = 4;
    record_delay_max = 60;
  endtask

  // Colliding keys in the stash. The first four stores of a group fill b0 and
  // b1, and each later one goes to the stash, because both victims' alternates
  // lie on the held row of b1. A group that fills every stash entry is
  // followed by one more key, which ends INDEX_FULL. Every retrieve reads the
  // records of table and stash entries. bio_ready is low at times, so a record
  // read waits in its register while the next one of another space is due.
  task automatic stash_group_case(int round, int size);
    kvt_key     keys[$];
    kvt_key     extra;
    kvt_command command;
    barrier();
    keys.push_back(random_key(8, 64));
    for (int i = 1; i < size; i++) begin
      keys.push_back(pair_mate(keys[0], 1'b0));
    end
    foreach (keys[i]) begin
      void'(issue(OP_STORE, keys[i].id, random_range(65, 400)));
    end
    drain();
    model.check_image($sformatf("stash group round %0d", round));
    if (model.stash_pages_in_use() != size - 4) begin
      fail($sformatf("stash group round %0d: %0d stash pages in use, expected %0d", round,
                     model.stash_pages_in_use(), size - 4));
    end
    if (size - 4 == model.stash_entries) begin
      extra   = pair_mate(keys[0], 1'b0);
      command = issue(OP_STORE, extra.id, random_range(65, 400));
      expect_outcome(command, STATUS_INDEX_FULL, "stash group");
    end
    bio_ready_percent = (round % 2 == 0) ? 30 : 60;
    foreach (keys[i]) begin
      void'(issue(OP_RETRIEVE, keys[i].id));
    end
    drain();
    void'(issue(OP_STORE, keys[5].id, random_range(65, 400)));
    void'(issue(OP_DELETE, keys[4].id));
    void'(issue(OP_DELETE, keys[1].id));
    foreach (keys[i]) begin
      void'(issue(OP_RETRIEVE, keys[(i + round) % keys.size()].id));
    end
    drain();
    bio_ready_percent = 100;
    foreach (keys[i]) begin
      void'(issue(OP_DELETE, keys[i].id));
    end
    drain();
  endtask

  // A table-1 bucket not used before as the partner of a full home, so that
  // the keys made for it have a pair of their own
  function automatic logic [16:0] fresh_partner();
    logic [16:0] bucket;
    barrier();
    bucket = even_bucket(17'(random32()));
    while (partner_used.exists(bucket)) begin
      bucket = even_bucket(17'(random32()));
    end
    partner_used[bucket] = 1'b1;
    return bucket;
  endfunction

  // K2: an insert moves an entry of the pair while a command on the pair
  // waits for its records. Bucket b0 holds both keys, the insert's other
  // bucket is full, and the pair's alternate bucket has room.
  task automatic moved_slot_case(int round, inout int ids[$]);
    logic [16:0] partner;
    kvt_key      first;
    kvt_key      second;
    kvt_key      fillers[2];
    kvt_key      mover;
    kvt_command  waiting;
    barrier();
    partner    = fresh_partner();
    fillers[0] = table1_key(partner, 0);
    fillers[1] = table1_key(partner, 1);
    first      = random_key(8, 64);
    second     = pair_mate(first, round % 2 == 0);
    mover      = pair_key(first.b0, partner);
    ids.push_back(fillers[0].id);
    ids.push_back(fillers[1].id);
    ids.push_back(first.id);
    ids.push_back(second.id);
    ids.push_back(mover.id);
    void'(issue(OP_STORE, fillers[0].id, random_range(65, 400)));
    void'(issue(OP_STORE, fillers[1].id, random_range(65, 400)));
    void'(issue(OP_STORE, first.id, random_range(65, 400)));
    drain();
    void'(issue(OP_STORE, second.id, random_range(65, 400)));
    drain();
    model.check_image("K2 setup");

    // The command's replies are held until the insert has moved an entry
    hold_records = 1'b1;
    case (round % 3)
      0:       waiting = issue(OP_DELETE, (round % 2 == 0) ? first.id : second.id);
      1:       waiting = issue(OP_STORE, (round % 2 == 0) ? first.id : second.id, random_range(65, 400));
      default: waiting = issue(OP_RETRIEVE, (round % 2 == 0) ? first.id : second.id);
    endcase
    while (read_message.size() < 2 && !waiting.done) begin
      @(posedge clk);
    end
    repeat (round % 5) @(posedge clk);
    void'(issue(OP_STORE, mover.id, random_range(65, 400)));
    repeat (60 + 10 * (round % 4)) @(posedge clk);
    hold_records = 1'b0;
    drain();
    model.check_image($sformatf("K2 round %0d", round));
    void'(issue(OP_RETRIEVE, first.id));
    void'(issue(OP_RETRIEVE, second.id));
    void'(issue(OP_RETRIEVE, mover.id));
    drain();
    void'(issue(OP_DELETE, first.id));
    void'(issue(OP_DELETE, second.id));
    void'(issue(OP_DELETE, mover.id));
    drain();
  endtask

  // K6: a key that an insert is moving is retrieved on the fast path
  task automatic moving_key_case(int round, inout int ids[$]);
    logic [16:0] partner;
    logic [16:0] home;
    kvt_key      fillers[2];
    kvt_key      residents[2];
    kvt_key      mover;
    kvt_command  probe;
    int          records_before;
    barrier();
    partner      = fresh_partner();
    home         = fresh_partner();
    fillers[0]   = table1_key(partner, 0);
    fillers[1]   = table1_key(partner, 1);
    residents[0] = pair_key(home, fresh_partner());
    residents[1] = pair_key(home, fresh_partner());
    mover        = pair_key(home, partner);
    foreach (fillers[i]) begin
      ids.push_back(fillers[i].id);
      ids.push_back(residents[i].id);
      void'(issue(OP_STORE, fillers[i].id, random_range(65, 400)));
      void'(issue(OP_STORE, residents[i].id, random_range(65, 400)));
    end
    ids.push_back(mover.id);
    drain();
    retrieve_keys({residents[0], residents[1]});

    // The moves follow the insert's record write
    records_before = kind_count[KIND_RECORD_WRITE];
    void'(issue(OP_STORE, mover.id, random_range(65, 400)));
    for (int i = 0; i < 400 && kind_count[KIND_RECORD_WRITE] == records_before; i++) begin
      @(posedge clk);
    end
    repeat (round) @(posedge clk);
    probe = issue(OP_RETRIEVE, residents[round % 2].id);
    wait_command(probe);
    drain();
    if (probe.latency >= 0 && !probe.unconfirmed) begin
      fail($sformatf("K6: retrieve of %s during a move was confirmed, expected the unconfirmed fast path",
                     residents[round % 2].name()));
    end
    if (probe.latency >= 0 && probe.latency - probe.bio_contention > 12) begin
      fail($sformatf("K6: retrieve of %s during a move took %0d cycles with %0d block I/O beats ahead of it",
                     residents[round % 2].name(), probe.latency, probe.bio_contention));
    end
    if (probe.latency > latency_moving) begin
      latency_moving = probe.latency;
    end
  endtask

  // K5: values at each size-class boundary, the key record counted
  task automatic class_boundary_case();
    int         lengths[$];
    kvt_key     key;
    kvt_command command;
    barrier();
    lengths = '{1, 64, 65, 432, 433, 944, 945, 1968, 1969, 8191};
    foreach (lengths[i]) begin
      key = random_key(1, 64);
      command = issue(OP_STORE, key.id, lengths[i]);
      expect_outcome(command, STATUS_OK, "K5");
      if (command.status == STATUS_OK && size_class(lengths[i]) != model.extent_class[command.extent]) begin
        fail($sformatf("K5: a value of %0d bytes got an extent of class %0d, expected %0d", lengths[i],
                       model.extent_class[command.extent], size_class(lengths[i])));
      end
      command = issue(OP_STORE, key.id, lengths[(i + 1) % lengths.size()]);
      expect_outcome(command, STATUS_OK, "K5");
      command = issue(OP_RETRIEVE, key.id);
      expect_outcome(command, STATUS_OK, "K5");
      command = issue(OP_DELETE, key.id);
      expect_outcome(command, STATUS_OK, "K5");
    end
  endtask

  // K4: a core reset with record reads outstanding. Their replies come during
  // the stash reload or after the sweep, some after the extent they name has
  // been freed and given to another key.
  task automatic reset_during_read_case(int round, inout int ids[$]);
    kvt_key     first;
    kvt_key     second;
    kvt_key     other;
    kvt_command command;
    int         c;
    logic [31:0] data;
    bit          error;
    barrier();
    first  = random_key(8, 64);
    second = pair_mate(first, round % 2 == 1);
    other  = random_key(8, 64);
    ids.push_back(first.id);
    ids.push_back(second.id);
    ids.push_back(other.id);
    void'(issue(OP_STORE, first.id, 300));
    void'(issue(OP_STORE, second.id, 300));
    drain();
    hold_records = 1'b1;
    case (round % 3)
      0:       command = issue(OP_DELETE, first.id);
      1:       command = issue(OP_STORE, first.id, 300);
      default: command = issue(OP_RETRIEVE, first.id);
    endcase
    while (read_message.size() < 2 && !command.done) begin
      @(posedge clk);
    end
    keep_stale = 100;
    stale_late = (round < 2) ? 0 : 100;
    core_reset_request = 8;
    @(posedge clk);
    while (!core_in_reset) begin
      @(posedge clk);
    end
    foreach (refill_queue[i]) begin
      if (refill_queue[i].late) begin
        refill_queue[i].ready_cycle = cycle + random_range(300, 900);
      end
    end

    // The host side swaps the pair's slots meanwhile, so the held replies name
    // the wrong extent for their slots
    void'(model.swap_slots(SPACE_TABLE0, first.b0));
    hold_records = 1'b0;
    keep_stale   = 0;
    recover(48, 16);

    // A second reset drops what is still waiting from before the first
    if (round == 3) begin
      core_reset_now(8);
    end

    // Settle the pair, then free one extent and give it to another key
    retrieve_keys({first, second});
    c = size_class(300);
    drain_lists("K4");
    command = issue(OP_DELETE, second.id);
    wait_command(command);
    for (int i = 0; i < 100; i++) begin
      ahb_read(12'h030 + 12'(4 * c), data, error);
      if (data == 1) begin
        break;
      end
    end
    command = issue(OP_STORE, other.id, 300);
    wait_command(command);
    push_extents(0, 48);
    for (int k = 1; k < 4; k++) begin
      push_extents(k, 16);
    end
    void'(issue(OP_STORE, second.id, 300));
    void'(issue(OP_RETRIEVE, first.id));
    void'(issue(OP_STORE, first.id, 200));
    void'(issue(OP_RETRIEVE, second.id));
    void'(issue(OP_RETRIEVE, other.id));
    drain();

    // Commands on the pair, one at a time, until one reads a slot of the
    // held replies under the same command tag
    for (int i = 0; i < 160 && stale_waiting() > 0; i++) begin
      case (i % 4)
        0:       void'(issue(OP_RETRIEVE, first.id));
        1:       void'(issue(OP_STORE, first.id, 300));
        2:       void'(issue(OP_RETRIEVE, second.id));
        default: void'(issue(OP_STORE, second.id, 300));
      endcase
      drain();
    end
    if (stale_waiting() > 0) begin
      $display("NOTE K4 round %0d: %0d replies from before the reset found no read with their tag", round,
               stale_waiting());
      drop_stale_replies();
    end
    checkpoint($sformatf("K4 round %0d", round));
  endtask

  // A core reset between the writes of a move leaves two copies of an entry.
  // An overwrite of that key, cut after its first bucket write, must not
  // leave the key with two extents.
  task automatic copies_case(int round, inout int ids[$]);
    logic [16:0] partner;
    logic [16:0] home;
    kvt_key      fillers[2];
    kvt_key      residents[2];
    kvt_key      mover;
    kvt_key      target;
    kvt_command  command;
    barrier();
    partner      = fresh_partner();
    home         = fresh_partner();
    fillers[0]   = table1_key(partner, 0);
    fillers[1]   = table1_key(partner, 1);
    residents[0] = pair_key(home, fresh_partner());
    residents[1] = pair_key(home, fresh_partner());
    mover        = pair_key(home, partner);
    foreach (fillers[i]) begin
      ids.push_back(fillers[i].id);
      ids.push_back(residents[i].id);
      void'(issue(OP_STORE, fillers[i].id, random_range(65, 400)));
      void'(issue(OP_STORE, residents[i].id, random_range(65, 400)));
    end
    ids.push_back(mover.id);
    drain();
    cut_port   = CUT_WRITES;
    cut_writes = 1;
    cut_done   = 1'b0;
    void'(issue(OP_STORE, mover.id, random_range(65, 400)));
    wait_cut();
    recover(48, 16);
    retrieve_keys({residents[0], residents[1], mover});
    target     = residents[round % 2];
    cut_port   = CUT_WRITES;
    cut_writes = 1;
    cut_done   = 1'b0;
    void'(issue(OP_STORE, target.id, random_range(65, 400)));
    wait_cut();
    recover(48, 16);
    retrieve_keys({target});
    command = issue(OP_DELETE, target.id);
    wait_command(command);
    command = issue(OP_RETRIEVE, target.id);
    expect_outcome(command, STATUS_NOT_FOUND, "copies");
    checkpoint($sformatf("copies round %0d", round));
  endtask

  function automatic void drop_stale_replies();
    kvt_refill kept[$];
    barrier();
    foreach (refill_queue[i]) begin
      if (!refill_queue[i].stale) begin
        kept.push_back(refill_queue[i]);
      end
    end
    refill_queue = kept;
  endfunction

  function automatic int stale_waiting();
    int count;
    barrier();
    count = 0;
    foreach (refill_queue[i]) begin
      if (refill_queue[i].stale) begin
        count++;
      end
    end
    if (refill_active && refill_current.stale) begin
      count++;
    end
    return count;
  endfunction

  // Mixed traffic on groups of colliding keys with slow and reversed replies
  task automatic collision_traffic(int groups, int count);
    int     ids[$];
    kvt_key key;
    kvt_key mate;
    barrier();
    for (int g = 0; g < groups; g++) begin
      key = random_key(8, 64);
      ids.push_back(key.id);
      mate = pair_mate(key, g % 2 == 0);
      ids.push_back(mate.id);
      if (g % 3 == 0) begin
        mate = pair_mate(key, 1'b0);
        ids.push_back(mate.id);
      end
    end
    record_delay_min = 2;
    record_delay_max = 150;
    for (int phase = 0; phase < 4; phase++) begin
      reply_reverse = (phase % 2 == 1);
      traffic(ids, count / 4, 40, 20, 0, 24, 0);
    end
    drain();
    record_delay_min = 4;
    record_delay_max = 60;
    reply_reverse    = 1'b0;
    retrieve_all(ids);
  endtask

  // ==========================================================================
  // Run: collision
  // ==========================================================================

  task automatic run_collision();
    int ids[$];
    barrier();
    bring_up(200, 64, 64, 64);
    keeper_on = 1'b1;
    fork
      keeper();
    join_none

    s1_case();
    checkpoint("collision S1");
    for (int round = 0; round < 4; round++) begin
      second_store_case(round);
    end
    checkpoint("collision K1");
    for (int round = 0; round < 4; round++) begin
      collision_orders(round, round >= 2);
    end
    checkpoint("collision orders");
    for (int round = 0; round < 4; round++) begin
      cached_overwrite_case(round);
    end
    checkpoint("collision K7");
    for (int round = 0; round < 4; round++) begin
      reversed_replies_case(round);
    end
    checkpoint("collision K3");
    stash_group_case(0, 4 + model.stash_entries);
    stash_group_case(1, 7);
    checkpoint("collision stash");
    fill_homes(ids);
    for (int round = 0; round < 4; round++) begin
      moved_slot_case(round, ids);
    end
    checkpoint("collision K2");
    for (int round = 0; round < 16; round++) begin
      moving_key_case(round, ids);
    end
    checkpoint("collision K6");
    $display("FIGURE moving_key_latency_cycles %0d", latency_moving);
    class_boundary_case();
    checkpoint("collision K5");
    collision_traffic(6, 160);
    checkpoint("collision traffic");
    check_counters("collision traffic");
    keeper_on = 1'b0;
    for (int round = 0; round < 4; round++) begin
      reset_during_read_case(round, ids);
    end
    for (int round = 0; round < 2; round++) begin
      copies_case(round, ids);
    end
    retrieve_all(ids);
    checkpoint("collision end");
    check_counters("collision end");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  function automatic void finish_run();
    barrier();
    $display("SUMMARY run %s: %0d core resets, most commands in flight %0d, %0d stash pages in use at most",
             test_name, core_resets, max_in_flight, max_stash);
    for (int op = 0; op < 4; op++) begin
      $display("SUMMARY %-8s OK %0d, NOT_FOUND %0d, INDEX_FULL %0d, NO_EXTENT %0d, BAD_LENGTH %0d", op_name(op),
               outcome_count[op][0], outcome_count[op][1], outcome_count[op][2], outcome_count[op][3],
               outcome_count[op][4]);
    end
    $display("SUMMARY block I/O: %0d BUCKET_READ, %0d BUCKET_WRITE, %0d VALUE_READ, %0d VALUE_WRITE, %0d RECORD_WRITE, %0d RECORD_READ",
             kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5], kind_count[6]);
    $display("SUMMARY %0d unconfirmed retrieves refused by the network side, %0d replies from before a core reset",
             model.refused_total, stale_delivered);
    $display("SUMMARY added reset cycle: cmd_ready %0d, rfl_ready %0d, bio_valid %0d, rsp_valid %0d times high",
             added_seen[0], added_seen[1], added_seen[2], added_seen[3]);
    if (model.errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
    end
    $finish;
  endfunction

  initial begin
    barrier();
    foreach (host_busy[i]) begin
      host_busy[i] = 1'b0;
    end
    foreach (outcome_count[op, status]) begin
      outcome_count[op][status] = 0;
    end
    foreach (kind_count[kind]) begin
      kind_count[kind] = 0;
    end
    foreach (added_seen[port]) begin
      added_seen[port] = 0;
    end
    random_seed(seed ^ 32'h2545_F491);
    case (test_name)
      "workload":      run_workload();
      "displace":      run_displace();
      "refill":        run_refill();
      "delete_list":   run_delete_list();
      "same_key":      run_same_key();
      "backpressure":  run_backpressure();
      "ahb": begin
        run_ahb();
        run_fabric_reset();
      end
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      "both_resets":   run_both_resets();
      "review":        run_review();
      "s1":            run_s1();
      "collision":     run_collision();
      "random":        run_random();
      default: begin
        fail($sformatf("unknown run %s", test_name));
      end
    endcase
    repeat (16) @(posedge clk);
    finish_run();
  end

endmodule
