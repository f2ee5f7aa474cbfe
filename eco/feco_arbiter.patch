--- a/rtl/hsb_arbiter.sv
+++ b/rtl/hsb_arbiter.sv
@@ -11,6 +11,7 @@
 
   logic [WIDTH-1:0][WIDTH-1:0] beats;
   logic [WIDTH-1:0]            above_grant;
+  logic [WIDTH-1:0]            class_granted;
 
   // Priority order: the preferred class first, then round robin from above the last grant, then
   // the lower index. The order depends on flops alone, so it is settled before the requests arrive
@@ -45,11 +46,24 @@
     end
   end
 
+  // A grant moves the round-robin position of its own priority class alone. Reads and write-backs
+  // never share a class, so a write-back grant leaves the reads' turn where it was, and a read that
+  // stays eligible cannot be passed over by reads and write-backs taking turns.
+  always_comb begin
+    for (int i = 0; i < WIDTH; i++) begin
+      class_granted[i] = |(grant & ~(preferred ^ {WIDTH{preferred[i]}}));
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       above_last <= '0;
-    end else if (|grant) begin
-      above_last <= above_grant;
+    end else begin
+      for (int i = 0; i < WIDTH; i++) begin
+        if (class_granted[i]) begin
+          above_last[i] <= above_grant[i];
+        end
+      end
     end
   end
 
