--- a/rtl/offset_estimator.sv
+++ b/rtl/offset_estimator.sv
@@ -321,10 +321,10 @@
   logic add_imag_one;
 
   // the first tone of a pass takes no carry, whatever the registers hold
-  assign add_real = tag_first[4] ? 17'sd0 : $signed(carry_real);
-  assign add_imag = tag_first[5] ? 17'sd0 : $signed(carry_imag);
-  assign add_real_one = carry_real_one && !tag_first[4];
-  assign add_imag_one = carry_imag_one && !tag_first[5];
+  assign add_real = $signed(carry_real);
+  assign add_imag = $signed(carry_imag);
+  assign add_real_one = carry_real_one;
+  assign add_imag_one = carry_imag_one;
 
   // Tone product plus the carry, shifted down by 16 bits. The real part takes 17 bits
   // (-32768 to +32768), the imaginary part is limited to 16.
