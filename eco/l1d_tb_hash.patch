--- a/tb/l1d_ref.sv
+++ b/tb/l1d_ref.sv
@@ -276,8 +276,9 @@
         return {va[47:6] + 42'd1, 6'd0};
     endfunction
 
+    // VA[17:12] ^ {VA[20:18], VA[23:21]} ^ {3{VA[25:24]}}
     function automatic logic [5:0] hash_of(input logic [13:0] vtag);
-        return vtag[5:0] ^ vtag[11:6];
+        return vtag[5:0] ^ {vtag[8:6], vtag[11:9]} ^ {3{vtag[13:12]}};
     endfunction
 
     function automatic int way_index(input int bank, input int set, input int way);
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -377,6 +377,7 @@
     logic [3:0]  pause_mask;
     logic        workload_on;
     logic [35:0] workload_vpn;
+    int          replay_bound;
 
     // loads the core drops at their next replay, as after a flush
     logic        flush_age [256];
@@ -394,6 +395,8 @@
     longint      window_end;
     longint      window_hits;
     int          use_cycles;
+    int          load_replays [256];
+    logic [63:0] load_data [256];
 
     // lines kept free of new loads while an unsolicited fill runs
     logic [33:0] blocked_line;
@@ -405,8 +408,10 @@
     initial begin
         for (int a = 0; a < 256; a++) begin
             load_state[a] = FREE;
-            load_freed[a] = -1000;
-            flush_age[a]  = 1'b0;
+            load_freed[a]   = -1000;
+            flush_age[a]    = 1'b0;
+            load_replays[a] = 0;
+            load_data[a]    = '0;
         end
         for (int p = 0; p < 4; p++)
             for (int s = 0; s < 8; s++) flight_valid[p][s] = 1'b0;
@@ -419,6 +424,7 @@
         remove_faulting = 1'b1;
         pause_mask      = '0;
         workload_on     = 1'b0;
+        replay_bound    = 0;
         ghost_edge      = -1;
         loads_done      = 0;
         hits_seen       = 0;
@@ -545,6 +551,7 @@
                 hits_seen++;
                 if (cycle > window_start && cycle <= window_end) window_hits++;
                 if (cycle - flight_edge[p][slot] > use_cycles) use_cycles = int'(cycle - flight_edge[p][slot]);
+                load_data[age] = seen_wb_data[p];
                 finish_load(age);
             end else if (seen_wb_valid[p] && seen_wb_age[p] == age && seen_wb_miss[p]) begin
                 misses_seen++;
@@ -555,6 +562,10 @@
                 logic [47:0] va;
                 replays_seen++;
                 va = va_of_request(load_fields[age]);
+                load_replays[age]++;
+                if (replay_bound > 0 && load_replays[age] == replay_bound + 1)
+                    error($sformatf("load age %0d va %h replayed more than %0d times", age, va,
+                                    replay_bound));
                 if (flush_age[age]) begin
                     flush_age[age] = 1'b0;
                     finish_load(age);
@@ -610,6 +621,7 @@
                 request.port       = p[1:0];
                 load_fields[age]   = request;
                 load_born[age]     = next_edge;
+                load_replays[age]  = 0;
                 chosen             = age;
             end else begin
                 if (load_state[chosen] == REPLAY && next_edge - load_wb_at[chosen] > 12)
@@ -1316,9 +1328,11 @@
     // Pages used by the tests
     // ======================================================================
 
-    // Colliding pages share the way prediction hash (VA[17:12] ^ VA[23:18])
+    // Colliding pages share the way prediction hash. They collide under the
+    // frozen hash (VA[17:12] ^ VA[23:18]) too, so these tests take the same
+    // course on the frozen bank.
     localparam logic [35:0] PAGE_A     = 36'h0_0000_3000;
-    localparam logic [35:0] PAGE_B     = 36'h0_0000_3041;
+    localparam logic [35:0] PAGE_B     = 36'h0_0000_3249;
     localparam logic [35:0] PAGE_SYN   = 36'h0_0000_5123;
     localparam logic [35:0] PAGE_PLAIN = 36'h0_0001_0100;
     localparam logic [35:0] PAGE_FAULT = 36'hE_0000_0010;
@@ -1598,6 +1612,118 @@
             tick(1);
         end
         drain(8000);
+
+        test_hash();
+    endtask
+
+    // ======================================================================
+    // Test: hash
+    // ======================================================================
+
+    // Case 2 pages alias under the hash but not under VA[17:12] ^ VA[23:18]
+    localparam logic [35:0] PAGE_FOLD_HIGH = 36'h0_0000_1000;
+    localparam logic [35:0] PAGE_FOLD_LOW  = 36'h0_0000_0015;
+
+    // One aligned 8-byte load with nothing else in flight. Its data is
+    // checked against the line, and its replays are returned.
+    task automatic lone_load(input logic [47:0] va, output int replays);
+        logic [7:0]   age;
+        logic [127:0] chunk;
+        logic [63:0]  expected;
+        age = next_age;
+        push(0, va, 3, 1'b0);
+        drain(3000);
+        replays  = load_replays[age];
+        chunk    = line_chunk(line_of(va), va[5:4]);
+        expected = va[3] ? chunk[127:64] : chunk[63:0];
+        if (load_data[age] != expected)
+            error($sformatf("load of va %h returned %h, the line holds %h", va, load_data[age], expected));
+    endtask
+
+    // Case 1: four lines of one set, on VPN 0x0000, 0x1000, 0x2000 and
+    // 0x3000, which differ only in VA[25:24]. No load may mispredict, from
+    // the first after each fill on.
+    task automatic hash_high_bits(input int line);
+        int          replays;
+        longint      hits_before;
+        longint      replays_before;
+        logic [31:0] value;
+
+        // translations through another set, so that the loads below find them
+        for (int k = 0; k < 4; k++) push(k, va_of(36'(k << 12), line + 8, 0), 3, 1'b0);
+        drain(4000);
+        reg_write_wait(2, 32'h0);
+
+        for (int k = 0; k < 4; k++) begin
+            lone_load(va_of(36'(k << 12), line, 0), replays);
+            reg_read_wait(2, value);
+            if (value != 0)
+                error($sformatf("hash case 1: MISPREDICTS %0d after the first load of VPN %h after its fill",
+                                value, 36'(k << 12)));
+        end
+
+        hits_before    = hits_seen;
+        replays_before = replays_seen;
+        for (int round = 0; round < 8; round++)
+            for (int k = 0; k < 4; k++) begin
+                push((round + k) % 4, va_of(36'(k << 12), line, 8 * round), 3, 1'b0);
+                tick(1 + round % 2);
+            end
+        drain(4000);
+        if (replays_seen != replays_before || hits_seen - hits_before != 32)
+            error($sformatf("hash case 1: %0d hits and %0d replays in 32 alternating loads of the warm lines",
+                            hits_seen - hits_before, replays_seen - replays_before));
+        reg_read_wait(2, value);
+        if (value != 0) error($sformatf("hash case 1: MISPREDICTS %0d once warm", value));
+    endtask
+
+    // Case 2: the later fill clears the earlier line's prediction. The
+    // earlier line's next load mispredicts once and retrains, which clears
+    // the later line's, and the two lines then alternate within a replay
+    // bound.
+    task automatic hash_alias(input logic [35:0] earlier, input logic [35:0] later, input int line);
+        int          replays;
+        logic [31:0] value;
+
+        lone_load(va_of(earlier, line, 0), replays);
+        lone_load(va_of(later, line, 0), replays);
+
+        // past the hold of any earlier retrain
+        tick(20);
+        reg_write_wait(2, 32'h0);
+        lone_load(va_of(earlier, line, 8), replays);
+        if (replays != 1)
+            error($sformatf("hash case 2: VPN %h replayed %0d times after the fill of VPN %h, not once",
+                            earlier, replays, later));
+        reg_read_wait(2, value);
+        if (value != 1) error($sformatf("hash case 2: MISPREDICTS %0d after one retrain", value));
+
+        tick(20);
+        lone_load(va_of(earlier, line, 16), replays);
+        if (replays != 0)
+            error($sformatf("hash case 2: VPN %h replayed %0d times after its retrain", earlier, replays));
+        tick(20);
+        lone_load(va_of(later, line, 24), replays);
+        if (replays != 1)
+            error($sformatf("hash case 2: VPN %h replayed %0d times after the retrain of VPN %h, not once",
+                            later, replays, earlier));
+
+        // A load that replays 24 times fails, as in the protocol models
+        replay_bound = 23;
+        for (int gap = 0; gap < 12; gap++)
+            alternate(va_of(earlier, line, 32), va_of(later, line, 40), gap, 1 + gap % 3);
+        replay_bound = 0;
+    endtask
+
+    // From an empty cache, so that every line of the cases is filled here
+    task automatic test_hash();
+        drain(20000);
+        core_reset(4);
+        for (int p = 0; p < 4; p++) new_loads[p].delete();
+        tick(8);
+        hash_high_bits(42);
+        hash_alias(PAGE_FOLD_HIGH, PAGE_FOLD_LOW, 44);
+        hash_alias(PAGE_FOLD_LOW, PAGE_FOLD_HIGH, 52);
     endtask
 
     // ======================================================================
@@ -1718,7 +1844,7 @@
     function automatic logic [47:0] victim_va(input int page, input int set, input int bank);
         logic [35:0] vpn;
         vpn = PAGE_VICTIM + 36'(page % 12);
-        if (page >= 12) vpn = vpn ^ 36'h41;
+        if (page >= 12) vpn = vpn ^ 36'h249;
         return va_of(vpn, set * 8 + bank, 0);
     endfunction
 
@@ -2571,7 +2697,7 @@
         // k + 1 through the hash of home k.
         for (int k = 0; k < 8; k++) begin
             logic [35:0] crossed;
-            crossed = 36'h0_0005_0040 | 36'((8 + k) ^ 1);
+            crossed = 36'h0_0005_0240 | 36'((8 + k) ^ 9);
             map_page(crossed, page_ppn(homes[(k + 1) % 8]));
             for (int pass = 0; pass < 3; pass++) begin
                 logic [35:0] page;
@@ -2595,7 +2721,8 @@
                 logic [35:0] twin;
                 int line;
                 line = 8 * ((bank + delay) % 8) + bank;
-                twin = 36'h0_0006_0000 | 36'(8'h30 + bank) | 36'(delay << 12);
+                // VPN bits 14 and up do not enter the hash
+                twin = 36'h0_0006_0000 | 36'(8'h30 + bank) | 36'(delay << 14);
                 push(0, va_of(homes[bank], line, 0), 3, 1'b0);
                 drain(2000);
                 tick(20);
@@ -2680,6 +2807,13 @@
         int window;
         real rate;
 
+        // distinct hashes, or the working set mispredicts once warm
+        for (int first = 0; first < 8; first++)
+            for (int second = first + 1; second < 8; second++)
+                if (u_ref.hash_of(14'(PAGE_WORK + 36'(first))) == u_ref.hash_of(14'(PAGE_WORK + 36'(second))))
+                    error($sformatf("working set pages %h and %h share hash %h", PAGE_WORK + 36'(first),
+                                    PAGE_WORK + 36'(second), u_ref.hash_of(14'(PAGE_WORK + 36'(first)))));
+
         // warm the working set, one load per line
         if (!$value$plusargs("workload_vpn=%h", workload_vpn)) workload_vpn = PAGE_WORK;
         miss_ready_pct = 100;
@@ -2802,6 +2936,7 @@
             "ports":      test_ports();
             "splits":     test_splits();
             "predict":    test_predict();
+            "hash":       test_hash();
             "misses":     test_misses();
             "dtlb":       test_dtlb();
             "regs":       test_regs();
