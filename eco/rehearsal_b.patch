Rehearsal (b) of the metal-only ECO flow. It is a test case of the flow and
not a fix of the design, and it never ships: the released rtl, tb and model
stay as they are.

Ingress takes the core-ready flag through one more register (core_ready_q,
with the synchronous core reset) before cmd_ready_q, so cmd_ready rises one
cycle later when the core leaves its reset sweep. In the routed top this is
one spare flop beside u_ingress.cmd_ready_q, an AND for its reset and an
inverter for its inverted output. The bench asks, in every run, that
cmd_ready rise 5 cycles or more after the last stash page is accepted, where
the released block takes 4, and run ready_delay makes three core resets in
mid-traffic.

Bench-case: +test=ready_delay +seed=1
Bench-failure: ^cmd_ready high 4 cycles after the last stash page, expected 5 or more$

--- a/rtl/kvt_ingress.sv
+++ b/rtl/kvt_ingress.sv
@@ -125,6 +125,7 @@
   logic                 read_q;
   logic                 read_flags_q;
   logic                 cmd_ready_q;
+  logic                 core_ready_q;
   logic                 accept;
   logic                 pop;
   logic                 head_valid;
@@ -207,6 +208,8 @@
   assign head_flags = entry_q[read_flags_q];
   assign head_valid = count_q != '0;
 
+  // The core-ready flag comes from the far end of the core and is
+  // registered once more here, so cmd_ready rises one cycle later
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_q      <= '0;
@@ -214,6 +217,7 @@
       read_q       <= 1'b0;
       read_flags_q <= 1'b0;
       cmd_ready_q  <= 1'b0;
+      core_ready_q <= 1'b0;
     end else begin
       if (accept) begin
         write_q <= !write_q;
@@ -222,8 +226,9 @@
         read_q       <= !read_q;
         read_flags_q <= !read_flags_q;
       end
-      count_q     <= count_q + {1'b0, accept} - {1'b0, pop};
-      cmd_ready_q <= core_ready && ((count_q + {1'b0, accept} - {1'b0, pop}) < 2'(SKID));
+      count_q      <= count_q + {1'b0, accept} - {1'b0, pop};
+      core_ready_q <= core_ready;
+      cmd_ready_q  <= core_ready_q && ((count_q + {1'b0, accept} - {1'b0, pop}) < 2'(SKID));
     end
   end
 
--- a/tb/kvt_tb.sv
+++ b/tb/kvt_tb.sv
@@ -219,10 +219,16 @@
   bit          reload_phase = 1'b0;
   int          reload_read[int];
   int          reload_answered = 0;
+  longint      last_stash_page = 0;
+  bit          ready_pending = 1'b0;
+  int          ready_gap_least = 0;
   int          reset_edges = 0;
   bit          offer_added = 1'b0;
   int          added_seen[4];
 
+  // Least cycles from the last stash page to cmd_ready
+  localparam int READY_AFTER_STASH = 5;
+
   // Cut of a transfer by a core reset
   localparam int CUT_NONE = 0;
   localparam int CUT_CMD  = 1;
@@ -553,6 +559,7 @@
     core_in_reset      = 1'b0;
     core_release_cycle = cycle;
     reload_phase       = 1'b1;
+    ready_pending      = 1'b1;
     reload_read.delete();
     reload_answered    = 0;
   endfunction
@@ -565,6 +572,16 @@
     if (cycle <= core_release_cycle + 256 && rfl_ready === 1'b1) begin
       fail($sformatf("rfl_ready high %0d cycles after the core reset, during the invalidation", cycle - core_release_cycle));
     end
+    if (ready_pending && cmd_ready === 1'b1) begin
+      ready_pending = 1'b0;
+      if (ready_gap_least == 0 || cycle - last_stash_page < ready_gap_least) begin
+        ready_gap_least = int'(cycle - last_stash_page);
+      end
+      if (cycle - last_stash_page < READY_AFTER_STASH) begin
+        fail($sformatf("cmd_ready high %0d cycles after the last stash page, expected %0d or more",
+                       cycle - last_stash_page, READY_AFTER_STASH));
+      end
+    end
     if (reload_phase && cmd_ready === 1'b1) begin
       end_reload("cmd_ready");
     end
@@ -1105,6 +1122,7 @@
     model.note_refill(refill_current.address);
     if (refill_current.reload) begin
       reload_answered++;
+      last_stash_page = cycle;
     end
   endfunction
 
@@ -3283,6 +3301,35 @@
   endtask
 
   // ==========================================================================
+  // Run: ready_delay
+  // ==========================================================================
+
+  // Core resets in mid-traffic, each with the time from the last stash page
+  // to cmd_ready
+  task automatic run_ready_delay();
+    int ids[$];
+    barrier();
+    bring_up(64, 16, 16, 16);
+    for (int i = 0; i < 16; i++) begin
+      ids.push_back(random_key().id);
+    end
+    foreach (ids[i]) begin
+      void'(issue(OP_STORE, ids[i], random_length(0)));
+    end
+    checkpoint("ready_delay stores");
+    for (int round = 0; round < 3; round++) begin
+      fork
+        traffic(ids, 30, 40, 15, 5, 64, 0);
+      join_none
+      repeat (random_range(20, 120)) @(posedge clk);
+      core_reset_now(8 + 4 * round);
+      retrieve_all(ids);
+      checkpoint($sformatf("ready_delay round %0d", round));
+    end
+    $display("NOTE cmd_ready high %0d cycles after the last stash page at the least", ready_gap_least);
+  endtask
+
+  // ==========================================================================
   // Run: fabric_reset
   // ==========================================================================
 
@@ -4965,6 +5012,7 @@
       end
       "core_reset":    run_core_reset();
       "fabric_reset":  run_fabric_reset();
+      "ready_delay":   run_ready_delay();
       "both_resets":   run_both_resets();
       "review":        run_review();
       "s1":            run_s1();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,6 +71,8 @@
 Reset sweep             ``cmd_ready`` low for the 256-cycle sweep and ``rfl_ready`` low for its
                         invalidation. The stash pages (8 to 32, each once) are read right
                         after it, and only stash reads appear until the sweep ends.
+                        ``cmd_ready`` rises 5 cycles or more after the last stash page is
+                        accepted.
 Bucket cache            After a core reset every answer that needs a bucket follows a refill
                         of it accepted since the reset. NOT_FOUND, INDEX_FULL and a list need
                         both rows, a key found needs b0 or b1, unless it was in the stash at
@@ -148,7 +150,8 @@
 The runs are listed below in the order in which the sign-off configuration
 gives them. Sign-off takes twelve runs at most, so two runs are also parts of
 others: ``s1`` is the first case of ``collision`` and ``fabric_reset`` follows
-``ahb`` in its run. Both still run alone by their names.
+``ahb`` in its run. Both still run alone by their names. Run ``ready_delay``
+is not among the twelve and runs only by its name.
 
 ==================  ===============================================================================
 Run                 Content
@@ -222,6 +225,9 @@
                     to another key, and once across a second reset), and a core reset between
                     the writes of a move followed by an overwrite of the moved key cut after its
                     first bucket write. Prints ``FIGURE moving_key_latency_cycles``.
+ready_delay         16 stores, then three core resets of 8, 12 and 16 cycles in mid-traffic, each
+                    followed by retrieves of every key. Prints the least time from the last stash
+                    page to ``cmd_ready``.
 ==================  ===============================================================================
 
 4. Review Findings
