Rehearsal (a) of the metal-only ECO flow. It is a test case of the flow and
not a fix of the design, and it never ships: the released rtl, tb and model
stay as they are.

The register slave refuses a write to a read-only core register (FREE_POP0
to STASH_COUNT, offsets 020 to 050) with a two-cycle ERROR response at once,
without a crossing, where the released block ignores it and answers OKAY.
The bench expects that ERROR in every run, and run read_only writes each of
those registers between pushes and traffic, then checks the lists and
counters. The model is unchanged, since the bench makes the register checks
itself.

Bench-case: +test=read_only +seed=1
Bench-failure: ^write of read-only core register 0[0-9a-fA-F]{2} answered OKAY$

--- a/rtl/kvt_csr.sv
+++ b/rtl/kvt_csr.sv
@@ -101,15 +101,17 @@
   logic        take;
   logic        size_error;
   logic        core_access;
+  logic        read_only_write;
   logic        crossing_busy;
   logic        status_wait;
   logic [31:0] fabric_data;
 
-  assign take          = ahb_hsel && ahb_htrans[1] && ahb_hready;
-  assign size_error    = ahb_hsize != SIZE_WORD;
-  assign core_access   = (ahb_haddr >= CORE_FIRST) && (ahb_haddr <= CORE_LAST);
-  assign crossing_busy = (settle_q != 2'd0) || cross_request_q || acknowledge_sync;
-  assign status_wait   = (settle_q > 2'd1) && (ahb_haddr[11:2] == REG_STATUS[11:2]);
+  assign take            = ahb_hsel && ahb_htrans[1] && ahb_hready;
+  assign size_error      = ahb_hsize != SIZE_WORD;
+  assign core_access     = (ahb_haddr >= CORE_FIRST) && (ahb_haddr <= CORE_LAST);
+  assign read_only_write = core_access && ahb_hwrite && (ahb_haddr >= REG_FREE_POP);
+  assign crossing_busy   = (settle_q != 2'd0) || cross_request_q || acknowledge_sync;
+  assign status_wait     = (settle_q > 2'd1) && (ahb_haddr[11:2] == REG_STATUS[11:2]);
 
   // Fabric registers
   // A read right behind a write of SCRATCH takes the write data from the
@@ -198,8 +200,10 @@
           bus_state_q <= BUS_IDLE;
           hreadyout_q <= 1'b1;
           hresp_q     <= 1'b0;
+          // A write to a read-only core register ends with ERROR at once
+          // and never crosses
           if (take) begin
-            if (size_error) begin
+            if (size_error || read_only_write) begin
               bus_state_q <= BUS_ERROR_FIRST;
               hreadyout_q <= 1'b0;
               hresp_q     <= 1'b1;
--- a/tb/kvt_tb.sv
+++ b/tb/kvt_tb.sv
@@ -1528,6 +1528,14 @@
     if (core_register) begin
       last_core_access_end = fabric_cycle;
     end
+    // Writes of the read-only core registers end with ERROR at the slave,
+    // whatever state the core is in
+    if (core_register && transfer.write && address >= 12'h020 && transfer.size == 3'd2) begin
+      if (!hresp) begin
+        fail($sformatf("write of read-only core register %03h answered OKAY", address));
+      end
+      return;
+    end
     if (core_register && !hresp && (core_in_reset || core_fall_cycle >= transfer.start_cycle)) begin
       // The reset emptied the lists after the access took effect
       return;
@@ -2979,7 +2987,7 @@
       ahb_read(unused[i], data, error);
     end
 
-    // Writes to read-only registers are ignored, FREE_PUSH reads 0
+    // Writes to read-only registers change nothing, FREE_PUSH reads 0
     push_extents(2, 3);
     for (int i = 0; i < 14; i++) begin
       logic [11:0] read_only [14] = '{12'h000, 12'h008, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
@@ -4910,6 +4918,41 @@
   endtask
 
   // ==========================================================================
+  // Run read_only
+  // ==========================================================================
+
+  // Writes of every read-only core register between pushes and traffic, each
+  // answered ERROR, with the lists and counters unchanged after them
+  task automatic run_read_only();
+    bit          error;
+    int          ids[$];
+    logic [11:0] read_only [13] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
+                                    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050};
+    barrier();
+
+    bring_up(16, 8, 8, 8);
+    foreach (read_only[i]) begin
+      ahb_write(read_only[i], random32(), error);
+    end
+    check_free_counts("read-only writes");
+    check_counters("read-only writes");
+
+    for (int i = 0; i < 12; i++) begin
+      ids.push_back(random_key().id);
+    end
+    traffic(ids, 60, 50, 15, 5, 16, 0);
+    foreach (read_only[i]) begin
+      ahb_write(read_only[i], 32'hFFFF_FFFF, error);
+      ahb_write(12'h010 + 12'(4 * (i % 4)), {1'b0, fresh_extent(i % 4)}, error);
+    end
+    checkpoint("read-only traffic");
+    check_free_counts("read-only traffic");
+    check_counters("read-only traffic");
+    retrieve_all(ids);
+    drain_lists("read-only end");
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -4970,6 +5013,7 @@
       "s1":            run_s1();
       "collision":     run_collision();
       "random":        run_random();
+      "read_only":     run_read_only();
       default: begin
         fail($sformatf("unknown run %s", test_name));
       end
