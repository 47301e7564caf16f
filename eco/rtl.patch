diff -ruN a/rtl/offset_estimator.sv b/rtl/offset_estimator.sv
--- a/rtl/offset_estimator.sv
+++ b/rtl/offset_estimator.sv
@@ -294,18 +294,82 @@
     tone_product_b <= b_second * a_imag;
   end
 
-  // Tone product shifted down by 16 bits. Only its real part can reach +32768 (all four
-  // inputs at -32768), so only that part takes 17 bits.
+  // turn the carried rest by the quarter turn nearest the slope in the phase pass
+  logic [1:0] rest_turn;
+
+  always_ff @(posedge clk) begin
+    if (phase == CHECK) begin
+      rest_turn <= 2'd0;
+    end else if (phase == SOLVE && solve_done && !second_pass) begin
+      rest_turn <= solve_angle[23:22] + {1'b0, solve_angle[21]};
+    end
+  end
+
+  // Carry the 16 bits that each shift drops into the next tone's sum of the same part, or of
+  // the other part when the rest is turned by an odd number of quarter turns. Each carry is
+  // selected and complemented into a register a cycle or more ahead of its sum, so that only
+  // a carry-save row stands in front of the adders. A negated rest enters as its complement
+  // plus a carry of one.
+  logic [15:0] rest_real;
+  logic [16:0] carry_real;
+  logic [16:0] carry_imag;
+  logic carry_real_one;
+  logic carry_imag_one;
+  logic signed [16:0] add_real;
+  logic signed [16:0] add_imag;
+  logic add_real_one;
+  logic add_imag_one;
+
+  // the first tone of a pass takes no carry, whatever the registers hold
+  assign add_real = tag_first[4] ? 17'sd0 : $signed(carry_real);
+  assign add_imag = tag_first[5] ? 17'sd0 : $signed(carry_imag);
+  assign add_real_one = carry_real_one && !tag_first[4];
+  assign add_imag_one = carry_imag_one && !tag_first[5];
+
+  // Tone product plus the carry, shifted down by 16 bits. The real part takes 17 bits
+  // (-32768 to +32768), the imaginary part is limited to 16.
   logic signed [32:0] p_real;
-  logic signed [31:0] p_imag;
+  logic signed [32:0] p_imag;
   logic signed [16:0] q_real;
+  logic signed [16:0] q_imag;
 
-  assign p_real = 33'(tone_product_a) + 33'(tone_product_b);
-  assign p_imag = tone_product_a - tone_product_b;
+  assign p_real = 33'(tone_product_a) + 33'(tone_product_b) + 33'(add_real) + 33'(add_real_one);
+  assign p_imag = 33'(tone_product_a) - 33'(tone_product_b) + 33'(add_imag) + 33'(add_imag_one);
+
+  always_comb begin
+    case (p_imag[32:31])
+      2'b01: q_imag = 17'sd32767;
+      2'b10: q_imag = -17'sd32768;
+      default: q_imag = p_imag[32:16];
+    endcase
+  end
 
   always_ff @(posedge clk) begin
     if (tag_valid[4]) begin
       q_real <= p_real[32:16];
+      rest_real <= p_real[15:0];
+    end
+  end
+
+  // select the carries: turn 0 and 2 keep the part, 1 and 3 swap it (j times the rest)
+  always_ff @(posedge clk) begin
+    if (tag_valid[4]) begin
+      if (!rest_turn[0]) begin
+        carry_real <= rest_turn[1] ? ~{1'b0, p_real[15:0]} : {1'b0, p_real[15:0]};
+        carry_real_one <= rest_turn[1];
+      end else begin
+        carry_imag <= rest_turn[1] ? ~{1'b0, rest_real} : {1'b0, rest_real};
+        carry_imag_one <= rest_turn[1];
+      end
+    end
+    if (tag_valid[5]) begin
+      if (!rest_turn[0]) begin
+        carry_imag <= rest_turn[1] ? ~{1'b0, p_imag[15:0]} : {1'b0, p_imag[15:0]};
+        carry_imag_one <= rest_turn[1];
+      end else begin
+        carry_real <= rest_turn[1] ? {1'b0, p_imag[15:0]} : ~{1'b0, p_imag[15:0]};
+        carry_real_one <= !rest_turn[1];
+      end
     end
   end
 
@@ -338,7 +402,7 @@
   always_ff @(posedge clk) begin
     if (tag_valid[5]) begin
       pair_first <= q_real;
-      pair_second <= 17'($signed(p_imag[31:16]));
+      pair_second <= q_imag;
       if (second_pass) begin
         factor_real <= cosine;
         factor_imag <= sine;
