--- a/rtl/ctx.sv
+++ b/rtl/ctx.sv
@@ -207,6 +207,15 @@
     end
   end
 
+  // supplemental weight w/8 on the gain, W1[51:48], above 8 taken as 8
+  logic [3:0]  supp_weight;
+  logic [11:0] weighted_product;
+  logic [7:0]  weighted_gain;
+
+  assign supp_weight = rd_q[51] ? 4'd8 : rd_q[51:48];
+  assign weighted_product = rd_q[47:40] * supp_weight;
+  assign weighted_gain = weighted_product[10:3];
+
   // load data follows its read by two cycles
   logic [1:0] load_live;
   logic [3:0] load_step [2];
@@ -222,7 +231,7 @@
       load_step[0] <= step;
       load_step[1] <= load_step[0];
       if (load_valid & (load_index == 4'd1)) begin
-        supp_gain_q <= rd_q[47:40];
+        supp_gain_q <= weighted_gain;
       end
     end
   end
