--- a/rtl/wrp_axi_read_master.sv
+++ b/rtl/wrp_axi_read_master.sv
@@ -3,9 +3,10 @@
 // demand tile still has rows to request, nothing else is issued. The R
 // channel is registered at the port and then queued; rready is a flop that
 // stays high only while the queue has room for every beat that can still
-// arrive. The data of a beat whose response is not OKAY is queued as zeros.
-// Mesh beats leave in order through a register towards the mesh stores, tile
-// beats go to the fill unit.
+// arrive. The data of a beat whose response is not OKAY is queued as zeros,
+// and a burst with any such beat raises axi_error for one cycle at its last
+// beat. Mesh beats leave in order through a register towards the mesh stores,
+// tile beats go to the fill unit.
 module wrp_axi_read_master (
   input  logic         clk,
   input  logic         rst_n,
@@ -125,10 +126,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       port_valid <= 1'b0;
-      axi_error <= 1'b0;
     end else begin
       port_valid <= m_axi_rvalid && m_axi_rready;
-      axi_error <= port_valid && port_resp != 2'b00;
     end
   end
 
@@ -139,6 +138,34 @@
     port_last <= m_axi_rlast;
   end
 
+  // Bursts with an error beat
+  // Beats of the three IDs may interleave, so each ID keeps a flag from its
+  // first error beat to its last beat. A burst counts once, at its last beat.
+  logic       beat_error;
+  logic [2:0] burst_beat;
+  logic [2:0] burst_error;
+  logic [2:0] burst_failed;
+
+  assign beat_error = port_resp != 2'b00;
+  assign burst_beat[0] = port_valid && port_id == ID_DEMAND;
+  assign burst_beat[1] = port_valid && port_id == ID_PREFETCH;
+  assign burst_beat[2] = port_valid && port_id == ID_MESH;
+  assign burst_failed = burst_beat & (burst_error | {3{beat_error}});
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      burst_error <= 3'b000;
+      axi_error <= 1'b0;
+    end else begin
+      for (int id = 0; id < 3; id++) begin
+        if (burst_beat[id]) begin
+          burst_error[id] <= burst_failed[id] && !port_last;
+        end
+      end
+      axi_error <= port_last && burst_failed != 3'b000;
+    end
+  end
+
   // R queue
   logic         queue_mesh [4];
   logic         queue_prefetch [4];
--- a/rtl/wrp_delivery_queue.sv
+++ b/rtl/wrp_delivery_queue.sv
@@ -44,12 +44,26 @@
     end
   end
 
+  // Every frame clears the queue before its first push, so the pointers'
+  // reset values are never used
+  logic cleared;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cleared <= 1'b0;
+    end else if (clear) begin
+      cleared <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n && !clear) begin
       assert (!(push && !pop && count == 3'd4))
         else $error("delivery queue overflow");
       assert (!(pop && empty))
         else $error("delivery queue underflow");
+      assert (!(push && !cleared))
+        else $error("delivery queue push before its first clear");
     end
   end
 
