--- a/rtl/offset_estimator.sv
+++ b/rtl/offset_estimator.sv
@@ -333,7 +333,7 @@
   logic signed [16:0] q_real;
   logic signed [16:0] q_imag;
 
-  assign p_real = 33'(tone_product_a) + 33'(tone_product_b) + 33'(add_real) + 33'(add_real_one);
+  assign p_real = 33'($signed(32'(tone_product_a) + 32'(tone_product_b) + 32'(add_real) + 32'(add_real_one)));
   assign p_imag = 33'(tone_product_a) - 33'(tone_product_b) + 33'(add_imag) + 33'(add_imag_one);
 
   always_comb begin
