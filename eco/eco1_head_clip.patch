diff --git a/rtl/head/mud_head_finalize.sv b/rtl/head/mud_head_finalize.sv
index 8fcc1aa..8080d97 100644
--- a/rtl/head/mud_head_finalize.sv
+++ b/rtl/head/mud_head_finalize.sv
@@ -22,10 +22,30 @@ module mud_head_finalize
   output logic [1:0]              final_order
 );
 
-  function automatic logic [EW-1:0] saturate(input logic [15:0] value);
-    logic in_range;
-    in_range = (value[15:EW-1] == '0) || (value[15:EW-1] == '1);
-    return in_range ? value[EW-1:0] : {value[15], {(EW-1){~value[15]}}};
+  // Clip to the constellation box of the order, +-(2^(m+1) - 1) A. Every box
+  // lies inside the 12-bit range, so the clip also does the saturation.
+  function automatic logic [EW-1:0] clip(input logic [15:0] value, input logic [1:0] modulation);
+    logic signed [15:0] high;
+    logic signed [15:0] low;
+    case (modulation)
+      2'd0: high = 16'sd362;
+      2'd1: high = 16'sd486;
+      2'd2: high = 16'sd553;
+      default: high = 16'sd585;
+    endcase
+    case (modulation)
+      2'd0: low = -16'sd362;
+      2'd1: low = -16'sd486;
+      2'd2: low = -16'sd553;
+      default: low = -16'sd585;
+    endcase
+    if (signed'(value) > high) begin
+      return high[EW-1:0];
+    end
+    if (signed'(value) < low) begin
+      return low[EW-1:0];
+    end
+    return value[EW-1:0];
   endfunction
 
   // table half of the user
@@ -90,9 +110,7 @@ module mud_head_finalize
 
   assign final_valid = valid_second && final_second;
 
-  // broadcast register, cycle 12
-  // Only saturation sits in front of it, to keep slack for the clip of the
-  // first ECO, which takes the order from final_order.
+  // broadcast register, cycle 12, with the order of the RE's own slot
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bc_valid <= 1'b0;
@@ -104,7 +122,7 @@ module mud_head_finalize
   always_ff @(posedge clk) begin
     bc_slot <= slot_second;
     bc_user <= final_user;
-    bc_data <= {saturate(scaled_quadrature), saturate(scaled_inphase)};
+    bc_data <= {clip(scaled_quadrature, final_order), clip(scaled_inphase, final_order)};
   end
 
 endmodule
