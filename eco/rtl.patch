diff --git a/rtl/cal_sequencer.sv b/rtl/cal_sequencer.sv
index 25a7dd9..b3275ba 100644
--- a/rtl/cal_sequencer.sv
+++ b/rtl/cal_sequencer.sv
@@ -19,6 +19,8 @@ module cal_sequencer #(
   input  logic               shd_dither_en,
   input  logic [3:0]         shd_step_g,
   input  logic [3:0]         shd_step_a,
+  input  logic [19:0]        shd_dead_band,
+  input  logic [5:0]         shd_scale_hold,
   input  logic               commit_req,
   output logic               commit_pending,
   output logic [15:0]        block_cnt,
@@ -55,7 +57,9 @@ module cal_sequencer #(
   output logic               act_auto_scale,
   output logic               act_dither_en,
   output logic [3:0]         act_step_g,
-  output logic [3:0]         act_step_a
+  output logic [3:0]         act_step_a,
+  output logic [19:0]        act_dead_band,
+  output logic [5:0]         act_scale_hold
 );
 
   localparam logic [4:0] RESET_BLOCK_LOG2 = 5'd12;
@@ -139,30 +143,62 @@ module cal_sequencer #(
     end
   end
 
+  // LOOP WORDS OF THE SETS
+  // Registers of their own beside the packed sets, which keep their bit order.
+  logic [19:0] nxt_dead_band_q;
+  logic [19:0] act_dead_band_q;
+  logic [5:0]  nxt_scale_hold_q;
+  logic [5:0]  act_scale_hold_q;
+  logic [5:0]  nxt_quiet_q;
+  logic [5:0]  act_quiet_q;
+
+  // DEAD BANDS
+  function automatic logic [40:0] threshold(input logic [3:0] mantissa, input logic [5:0] exponent);
+    logic [66:0] value;
+    value = 67'(mantissa) << exponent;
+    if (value > 67'(1) << 40)
+      return 41'(1) << 40;
+    return value[40:0];
+  endfunction
+
+  logic [40:0] lin_threshold_q;
+  logic [40:0] cub_threshold_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lin_threshold_q <= '0;
+      cub_threshold_q <= '0;
+    end else begin
+      lin_threshold_q <= threshold(act_dead_band_q[3:0], act_dead_band_q[9:4]);
+      cub_threshold_q <= threshold(act_dead_band_q[13:10], act_dead_band_q[19:14]);
+    end
+  end
+
   // CORRELATION SIGNS
-  // The sums are stable from position 16, so their signs are registered
-  // ahead of the decision cycle to keep the 41-bit adds out of it.
-  logic signed [40:0] lin_total;
-  logic signed [40:0] cub_total;
+  // The sums are stable from position 16, so the totals and their compare with the dead
+  // bands take a cycle each well ahead of the decision cycle.
+  logic signed [40:0] lin_total_q;
+  logic signed [40:0] cub_total_q;
   logic               lin_pos_q;
   logic               lin_neg_q;
   logic               cub_pos_q;
   logic               cub_neg_q;
 
-  assign lin_total = 41'(sum_lin_p) + 41'(sum_lin_n);
-  assign cub_total = 41'(sum_cub_p) + 41'(sum_cub_n);
-
   always_ff @(posedge clk) begin
     if (rst) begin
-      lin_pos_q <= 1'b0;
-      lin_neg_q <= 1'b0;
-      cub_pos_q <= 1'b0;
-      cub_neg_q <= 1'b0;
+      lin_total_q <= '0;
+      cub_total_q <= '0;
+      lin_pos_q   <= 1'b0;
+      lin_neg_q   <= 1'b0;
+      cub_pos_q   <= 1'b0;
+      cub_neg_q   <= 1'b0;
     end else begin
-      lin_pos_q <= lin_total > 0;
-      lin_neg_q <= lin_total < 0;
-      cub_pos_q <= cub_total > 0;
-      cub_neg_q <= cub_total < 0;
+      lin_total_q <= 41'(sum_lin_p) + 41'(sum_lin_n);
+      cub_total_q <= 41'(sum_cub_p) + 41'(sum_cub_n);
+      lin_pos_q   <= 42'(lin_total_q) > signed'({1'b0, lin_threshold_q});
+      lin_neg_q   <= 42'(lin_total_q) + signed'({1'b0, lin_threshold_q}) < 0;
+      cub_pos_q   <= 42'(cub_total_q) > signed'({1'b0, cub_threshold_q});
+      cub_neg_q   <= 42'(cub_total_q) + signed'({1'b0, cub_threshold_q}) < 0;
     end
   end
 
@@ -186,6 +222,7 @@ module cal_sequencer #(
   endfunction
 
   coef_set_t stepped;
+  logic [5:0] quiet_stepped;
 
   always_comb begin
     stepped = act_q;
@@ -194,11 +231,16 @@ module cal_sequencer #(
       stepped.gd = step_q216(act_q.gd, act_q.step_g, lin_pos_q, lin_neg_q);
       stepped.a3 = step_q216(act_q.a3, act_q.step_a, cub_neg_q, cub_pos_q);
     end
+    quiet_stepped = '0;
     if (act_q.auto_scale) begin
       if (near_flag && act_q.shift != 2'd3)
         stepped.shift = act_q.shift + 2'd1;
-      else if (!near_flag && act_q.shift > act_q.shift_min)
-        stepped.shift = act_q.shift - 2'd1;
+      else if (!near_flag && act_q.shift > act_q.shift_min) begin
+        if (7'(act_quiet_q) + 7'd1 >= 7'(act_scale_hold_q))
+          stepped.shift = act_q.shift - 2'd1;
+        else
+          quiet_stepped = act_quiet_q + 6'd1;
+      end
     end
   end
 
@@ -254,6 +296,34 @@ module cal_sequencer #(
       act_q <= nxt_q;
   end
 
+  always_ff @(posedge nxt_gclk) begin
+    if (rst) begin
+      nxt_dead_band_q  <= '0;
+      nxt_scale_hold_q <= 6'd1;
+      nxt_quiet_q      <= '0;
+    end else if (pending_q) begin
+      nxt_dead_band_q  <= shd_dead_band;
+      nxt_scale_hold_q <= shd_scale_hold;
+      nxt_quiet_q      <= '0;
+    end else begin
+      nxt_dead_band_q  <= act_dead_band_q;
+      nxt_scale_hold_q <= act_scale_hold_q;
+      nxt_quiet_q      <= quiet_stepped;
+    end
+  end
+
+  always_ff @(posedge act_gclk) begin
+    if (rst) begin
+      act_dead_band_q  <= '0;
+      act_scale_hold_q <= 6'd1;
+      act_quiet_q      <= '0;
+    end else begin
+      act_dead_band_q  <= nxt_dead_band_q;
+      act_scale_hold_q <= nxt_scale_hold_q;
+      act_quiet_q      <= nxt_quiet_q;
+    end
+  end
+
   // TAPS OF THE BUILD
   for (genvar tap = 0; tap < 4; tap++) begin : g_tap
     if (tap < FIR_TAPS) begin : g_used
@@ -316,5 +386,7 @@ module cal_sequencer #(
   assign act_dither_en     = act_q.dither_en;
   assign act_step_g        = act_q.step_g;
   assign act_step_a        = act_q.step_a;
+  assign act_dead_band     = act_dead_band_q;
+  assign act_scale_hold    = act_scale_hold_q;
 
 endmodule
diff --git a/rtl/kokyu_lin.sv b/rtl/kokyu_lin.sv
index 4e5c360..c3ba81a 100644
--- a/rtl/kokyu_lin.sv
+++ b/rtl/kokyu_lin.sv
@@ -160,6 +160,10 @@ module kokyu_lin #(
   logic               act_dither_en;
   logic [3:0]         act_step_g;
   logic [3:0]         act_step_a;
+  logic [19:0]        shd_dead_band;
+  logic [5:0]         shd_scale_hold;
+  logic [19:0]        act_dead_band;
+  logic [5:0]         act_scale_hold;
   logic signed [39:0] sum_lin_p;
   logic signed [39:0] sum_lin_n;
   logic signed [39:0] sum_cub_p;
@@ -200,6 +204,8 @@ module kokyu_lin #(
     .shd_dither_en     (shd_dither_en),
     .shd_step_g        (shd_step_g),
     .shd_step_a        (shd_step_a),
+    .shd_dead_band     (shd_dead_band),
+    .shd_scale_hold    (shd_scale_hold),
     .commit_req        (commit_req),
     .commit_pending    (commit_pending),
     .block_cnt         (block_cnt),
@@ -220,6 +226,8 @@ module kokyu_lin #(
     .act_dither_en     (act_dither_en),
     .act_step_g        (act_step_g),
     .act_step_a        (act_step_a),
+    .act_dead_band     (act_dead_band),
+    .act_scale_hold    (act_scale_hold),
     .sum_lin_p         (sum_lin_p),
     .sum_lin_n         (sum_lin_n),
     .sum_cub_p         (sum_cub_p),
@@ -253,6 +261,8 @@ module kokyu_lin #(
     .shd_dither_en     (shd_dither_en),
     .shd_step_g        (shd_step_g),
     .shd_step_a        (shd_step_a),
+    .shd_dead_band     (shd_dead_band),
+    .shd_scale_hold    (shd_scale_hold),
     .commit_req        (commit_req),
     .commit_pending    (commit_pending),
     .block_cnt         (block_cnt),
@@ -289,7 +299,9 @@ module kokyu_lin #(
     .act_auto_scale    (act_auto_scale),
     .act_dither_en     (act_dither_en),
     .act_step_g        (act_step_g),
-    .act_step_a        (act_step_a)
+    .act_step_a        (act_step_a),
+    .act_dead_band     (act_dead_band),
+    .act_scale_hold    (act_scale_hold)
   );
 
   // LANES
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 8b97d12..7d04935 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,6 +26,8 @@ module reg_file #(
   output logic               shd_dither_en,
   output logic [3:0]         shd_step_g,
   output logic [3:0]         shd_step_a,
+  output logic [19:0]        shd_dead_band,
+  output logic [5:0]         shd_scale_hold,
   output logic               commit_req,
   input  logic               commit_pending,
   input  logic [15:0]        block_cnt,
@@ -46,6 +48,8 @@ module reg_file #(
   input  logic               act_dither_en,
   input  logic [3:0]         act_step_g,
   input  logic [3:0]         act_step_a,
+  input  logic [19:0]        act_dead_band,
+  input  logic [5:0]         act_scale_hold,
   input  logic signed [39:0] sum_lin_p,
   input  logic signed [39:0] sum_lin_n,
   input  logic signed [39:0] sum_cub_p,
@@ -80,6 +84,8 @@ module reg_file #(
   localparam int SLOT_DITHER = 9;
   localparam int SLOT_BLOCK  = 10;
   localparam int SLOT_CTRL   = 11;
+  localparam int SLOT_DEAD   = 13;
+  localparam int SLOT_HOLD   = 14;
   localparam int COEFS       = SLOT_H0 + FIR_TAPS;
 
   // DECODE
@@ -87,6 +93,8 @@ module reg_file #(
   logic       is_active;
   logic       is_sums;
   logic       is_window;
+  logic       is_shadow_loop;
+  logic       is_active_loop;
   logic [3:0] slot;
   logic       read_ok;
   logic       write_ok;
@@ -101,12 +109,17 @@ module reg_file #(
   assign is_sums   = cmd_addr[11:3] == PAGE_SUMS;
   assign is_window = cmd_addr[11];
 
+  // loop words of release 1.1, at 074 and 078 (active 0B4 and 0B8)
+  assign is_shadow_loop = cmd_addr[11:4] == PAGE_SHADOW && (slot == 4'(SLOT_DEAD) || slot == 4'(SLOT_HOLD));
+  assign is_active_loop = cmd_addr[11:4] == PAGE_ACTIVE && (slot == 4'(SLOT_DEAD) || slot == 4'(SLOT_HOLD));
+
   always_comb begin
     case (cmd_addr)
       ADDR_ID, ADDR_STATUS, ADDR_COMMIT, ADDR_BLOCK_CNT, ADDR_SET_BLOCK, ADDR_CAP_CTRL:
         read_ok = 1'b1;
       default:
-        read_ok = is_shadow | is_active | is_sums | (is_window & ~cap_busy_q);
+        read_ok = is_shadow | is_active | is_sums | is_shadow_loop | is_active_loop |
+                  (is_window & ~cap_busy_q);
     endcase
   end
 
@@ -115,7 +128,7 @@ module reg_file #(
       ADDR_STATUS, ADDR_COMMIT, ADDR_CAP_CTRL:
         write_ok = 1'b1;
       default:
-        write_ok = is_shadow;
+        write_ok = is_shadow | is_shadow_loop;
     endcase
   end
 
@@ -229,6 +242,26 @@ module reg_file #(
     end
   end
 
+  // LOOP WORDS
+  // Plain enables rather than a clock gate, so that the words add no branch to the clock tree.
+  logic [19:0] dead_band_q;
+  logic [5:0]  scale_hold_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dead_band_q  <= '0;
+      scale_hold_q <= 6'd1;
+    end else begin
+      if (reg_write & is_shadow_loop & slot == 4'(SLOT_DEAD))
+        dead_band_q <= cmd_wdata;
+      if (reg_write & is_shadow_loop & slot == 4'(SLOT_HOLD))
+        scale_hold_q <= cmd_wdata[5:0];
+    end
+  end
+
+  assign shd_dead_band  = dead_band_q;
+  assign shd_scale_hold = scale_hold_q;
+
   assign shd_g1         = coef_q[SLOT_G1];
   assign shd_g2         = coef_q[SLOT_G2];
   assign shd_gr         = coef_q[SLOT_GR];
@@ -388,6 +421,10 @@ module reg_file #(
       reg_rdata = set_word[0][slot];
     else if (is_active)
       reg_rdata = set_word[1][slot];
+    else if (is_shadow_loop)
+      reg_rdata = (slot == 4'(SLOT_DEAD)) ? {12'd0, dead_band_q} : {26'd0, scale_hold_q};
+    else if (is_active_loop)
+      reg_rdata = (slot == 4'(SLOT_DEAD)) ? {12'd0, act_dead_band} : {26'd0, act_scale_hold};
     else if (is_sums) begin
       case (cmd_addr[2:0])
         3'd0: reg_rdata = sum_lin_p[31:0];
