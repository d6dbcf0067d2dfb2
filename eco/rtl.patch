--- a/rtl/wrp_axi_read_master.sv
+++ b/rtl/wrp_axi_read_master.sv
@@ -3,8 +3,9 @@
 // demand tile still has rows to request, nothing else is issued. The R
 // channel is registered at the port and then queued; rready is a flop that
 // stays high only while the queue has room for every beat that can still
-// arrive. Mesh beats leave in order through a register towards the mesh
-// stores, tile beats go to the fill unit.
+// arrive. The data of a beat whose response is not OKAY is queued as zeros.
+// Mesh beats leave in order through a register towards the mesh stores, tile
+// beats go to the fill unit.
 module wrp_axi_read_master (
   input  logic         clk,
   input  logic         rst_n,
@@ -153,6 +154,10 @@
   logic         mesh_load;
   logic [2:0]   queued_next;
 
+  // AXI4 leaves the data of an error beat undefined, so it is taken as zeros
+  logic [127:0] port_data_checked;
+
+  assign port_data_checked = port_resp == 2'b00 ? port_data : 128'd0;
   assign push = port_valid && (port_id == ID_DEMAND || port_id == ID_PREFETCH || port_id == ID_MESH);
   assign head_valid = queued != 3'd0;
   assign head_mesh = queue_mesh[read_pointer];
@@ -189,7 +194,7 @@
       queue_mesh[write_pointer] <= port_id == ID_MESH;
       queue_prefetch[write_pointer] <= port_id == ID_PREFETCH;
       queue_last[write_pointer] <= port_last;
-      queue_data[write_pointer] <= port_data;
+      queue_data[write_pointer] <= port_data_checked;
     end
   end
 
