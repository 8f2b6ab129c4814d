--- a/rtl/l1d_bank.v
+++ b/rtl/l1d_bank.v
@@ -78,7 +78,7 @@
     reg  [1:0]  b1_chunk;
     reg  [3:0]  b1_offset;
     reg  [27:0] b1_ptag;
-    reg  [11:0] b1_vtag;
+    reg  [13:0] b1_vtag;
 
     l1d_clock_gate u_request_gate (
         .clk         (bank_clk),
@@ -87,7 +87,6 @@
         .gated_clk   (request_clk)
     );
 
-    // VA[25:24] are not used by the hash and are not registered
     always @(posedge request_clk) begin
         b1_pair   <= req_pair;
         b1_force  <= req_force;
@@ -96,7 +95,7 @@
         b1_chunk  <= req_chunk;
         b1_offset <= req_offset;
         b1_ptag   <= req_ptag;
-        b1_vtag   <= req_vtag[11:0];
+        b1_vtag   <= req_vtag;
     end
 
     // fill payload
@@ -104,7 +103,7 @@
     reg  [1:0]   b1_fill_beat;
     reg  [2:0]   b1_fill_set;
     reg  [27:0]  b1_fill_ptag;
-    reg  [11:0]  b1_fill_vtag;
+    reg  [13:0]  b1_fill_vtag;
     reg  [127:0] b1_fill_data;
 
     l1d_clock_gate u_fill_gate (
@@ -118,7 +117,7 @@
         b1_fill_beat <= fill_beat;
         b1_fill_set  <= fill_set;
         b1_fill_ptag <= fill_ptag;
-        b1_fill_vtag <= fill_vtag[11:0];
+        b1_fill_vtag <= fill_vtag;
         b1_fill_data <= fill_data;
     end
 
@@ -126,10 +125,13 @@
     // B1 lookup
     // ======================================================================
 
+    // The three-input XOR puts two logic levels ahead of the prediction
+    // compare, which leaves B1 with little setup margin in the bank.
+    wire [5:0]  request_hash = b1_vtag[5:0] ^ {b1_vtag[8:6], b1_vtag[11:9]} ^ {3{b1_vtag[13:12]}};
+    wire [5:0]  fill_hash    = b1_fill_vtag[5:0] ^ {b1_fill_vtag[8:6], b1_fill_vtag[11:9]} ^ {3{b1_fill_vtag[13:12]}};
+
     // A fill beat takes the lookup, because the top never launches a fill
     // beat and a request to one bank at the same edge.
-    wire [5:0]  request_hash = b1_vtag[5:0] ^ b1_vtag[11:6];
-    wire [5:0]  fill_hash    = b1_fill_vtag[5:0] ^ b1_fill_vtag[11:6];
     wire [2:0]  lookup_set   = b1_fill ? b1_fill_set : b1_set;
     wire [27:0] lookup_ptag  = b1_fill ? b1_fill_ptag : b1_ptag;
     wire [5:0]  lookup_hash  = b1_fill ? fill_hash : request_hash;
@@ -309,9 +311,11 @@
     // Checks
     // ======================================================================
 
-    // Prediction tags are unique within a set
+    // Prediction tags are unique within a set once out of reset: before
+    // reset the flops hold their power-up state, in which an all-ones
+    // start gives every way the same tag (the hash of an all-ones address)
     always @(posedge bank_clk) begin
-        if (b1_request | b1_fill) begin
+        if ((b1_request | b1_fill) & ~rst_q) begin
             assert ((predicted & (predicted - 8'd1)) == 8'd0);
         end
     end
