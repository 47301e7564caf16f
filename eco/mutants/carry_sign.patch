--- a/rtl/offset_estimator.sv
+++ b/rtl/offset_estimator.sv
@@ -355,7 +355,7 @@
   always_ff @(posedge clk) begin
     if (tag_valid[4]) begin
       if (!rest_turn[0]) begin
-        carry_real <= rest_turn[1] ? ~{1'b0, p_real[15:0]} : {1'b0, p_real[15:0]};
+        carry_real <= rest_turn[1] ? ~{1'b0, ~p_real[15], p_real[14:0]} : {1'b0, p_real[15:0]};
         carry_real_one <= rest_turn[1];
       end else begin
         carry_imag <= rest_turn[1] ? ~{1'b0, rest_real} : {1'b0, rest_real};
