--- a/rtl/ste_ingest.sv
+++ b/rtl/ste_ingest.sv
@@ -158,6 +158,15 @@
   assign have_beat = beat_count != 2'd0;
   assign beat_count_next = beat_count + {1'b0, push} - {1'b0, pop};
 
+  // Hold new messages at a message boundary while a remove waits, so that the
+  // lookups taken before it drain and it is taken
+  logic port_in_message;
+  logic port_in_message_next;
+  logic hold_for_remove;
+
+  assign port_in_message_next = push ? !ch_last : port_in_message;
+  assign hold_for_remove = remove_pending && !port_in_message_next;
+
   always_ff @(posedge clk) begin
     if (push) begin
       beat_data[beat_write] <= ch_data;
@@ -183,7 +192,7 @@
         beat_read <= !beat_read;
       end
       beat_count <= beat_count_next;
-      ch_ready <= core_ready && beat_count_next != 2'd2 && four_free_next;
+      ch_ready <= core_ready && beat_count_next != 2'd2 && four_free_next && !hold_for_remove;
     end
   end
 
@@ -207,7 +216,6 @@
   // A remove waits in the same way for every lookup and install taken before it, and holds new
   // installs back while it waits.
 
-  logic       port_in_message;
   logic [1:0] candidates;
   logic [1:0] candidates_next;
   logic       candidate_in;
