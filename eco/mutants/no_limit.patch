--- a/rtl/offset_estimator.sv
+++ b/rtl/offset_estimator.sv
@@ -338,8 +338,6 @@
 
   always_comb begin
     case (p_imag[32:31])
-      2'b01: q_imag = 17'sd32767;
-      2'b10: q_imag = -17'sd32768;
       default: q_imag = p_imag[32:16];
     endcase
   end
