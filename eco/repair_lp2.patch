--- a/rtl/mbrc_delay_line.sv
+++ b/rtl/mbrc_delay_line.sv
@@ -70,7 +70,8 @@
   // A gives output sample 0, B output sample 1. Read B is skipped when the
   // RAM output already holds its word with no write since (even delays), and
   // read A when the line's own copy of the last read B's word serves it (odd
-  // delays). No reuse relies on the RAM output across a write.
+  // delays). No reuse relies on the RAM output across a write. A slot at
+  // delay 0 or 1 reads nothing, since its word comes from the bypass.
   logic [6:0]  held_addr_q;
   logic        held_valid_q;
   logic [6:0]  copy_addr_q;
@@ -80,11 +81,13 @@
   logic        copy_a_q;
   logic        read_a;
   logic        read_b;
+  logic        bypass_slot;
 
   assign addr_a = wr_addr_q - half_up_q[6:0];
   assign copy_a = copy_valid_q & delay_q[0] & (copy_addr_q == addr_a);
-  assign read_a = step_q[0] & ~copy_a;
-  assign read_b = step_q[1] & ~(held_valid_q & (held_addr_q == addr_b_q));
+  assign bypass_slot = delay_q[8:1] == 8'd0;
+  assign read_a = step_q[0] & ~copy_a & ~bypass_slot;
+  assign read_b = step_q[1] & ~zero_delay_q & ~unit_delay_q & ~(held_valid_q & (held_addr_q == addr_b_q));
   assign ram_ce = word_valid | read_a | read_b;
 
   always_comb begin
@@ -135,7 +138,7 @@
         copy_valid_q <= 1'b0;
       end
     end else if (step_q[2]) begin
-      copy_valid_q <= 1'b1;
+      copy_valid_q <= ~zero_delay_q & ~unit_delay_q;
     end
   end
 
