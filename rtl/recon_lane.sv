// Reconstruction of one lane from stage codes, cubic correction and dither.
module recon_lane (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic [15:0]         raw,
  input  logic signed [4:0]   code,        // aligned dither code, stage 0
  input  logic                set_pulse,
  input  logic signed [17:0]  nxt_g1,
  input  logic signed [17:0]  nxt_g2,
  input  logic signed [17:0]  nxt_gr,
  input  logic signed [17:0]  nxt_a3,
  input  logic signed [17:0]  nxt_gd,
  output logic [15:0]         raw_q,       // input register, stage 0
  output logic signed [15:0]  t,           // stage 7
  output logic signed [19:0]  y,           // stage 7
  output logic                s_neg,       // stage 7
  output logic                near,        // stage 7
  output logic                tap_load     // first sample of a new set is at stage 7
);

  // SET PULSE ALONG THE PIPELINE
  // A coefficient read by the logic after stage j loads when the pulse has been
  // delayed j times, so the first sample of the set cycle meets the new value.
  logic [8:1] set_stage;

  always_ff @(posedge clk) begin
    if (rst)
      set_stage <= '0;
    else
      set_stage <= {set_stage[7:1], set_pulse};
  end

  assign tap_load = set_stage[8];

  // GAINS, STAGE 0
  logic                gain_load;
  logic                gain_clk;
  logic signed [17:0]  g1_q;
  logic signed [17:0]  g2_q;
  logic signed [17:0]  gr_q;
  logic signed [17:0]  gd_q;

  assign gain_load = rst | set_pulse;

  clock_gate u_gain_gate (
    .clk     (clk),
    .en      (gain_load),
    .test_en (test_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      g1_q <= 18'sh10000;
      g2_q <= 18'sh10000;
      gr_q <= 18'sh10000;
      gd_q <= 18'sh10000;
    end else begin
      g1_q <= nxt_g1;
      g2_q <= nxt_g2;
      gr_q <= nxt_gr;
      gd_q <= nxt_gd;
    end
  end

  // CUBIC COEFFICIENT, STAGE 4
  logic                cubic_load;
  logic                cubic_clk;
  logic signed [17:0]  a3_q;

  assign cubic_load = rst | set_stage[4];

  clock_gate u_cubic_gate (
    .clk     (clk),
    .en      (cubic_load),
    .test_en (test_en),
    .gclk    (cubic_clk)
  );

  always_ff @(posedge cubic_clk) begin
    if (rst)
      a3_q <= 18'sd0;
    else
      a3_q <= nxt_a3;
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      raw_q <= 16'd0;
    else
      raw_q <= raw;
  end

  // STAGE 0 TO 1
  // Fields sign-extended and added at nominal weight, never concatenated.
  logic signed [3:0]  c1;
  logic signed [2:0]  c2;
  logic signed [8:0]  r;
  logic signed [12:0] e1;
  logic signed [7:0]  e1_low;
  logic signed [5:0]  e1_high;
  logic signed [19:0] square_low;
  logic signed [16:0] square_high;
  logic signed [12:0] g1_low;
  logic signed [11:0] g2_low;
  logic signed [17:0] gr_low;
  logic signed [13:0] gd_low;

  assign c1          = raw_q[15:12];
  assign c2          = raw_q[11:9];
  assign r           = raw_q[8:0];
  assign e1          = (13'(c2) <<< 9) + 13'(r);
  assign e1_low      = {1'b0, e1[6:0]};
  assign e1_high     = e1[12:7];
  assign square_low  = e1 * e1_low;
  assign square_high = e1 * e1_high;
  assign g1_low      = signed'({1'b0, g1_q[8:0]}) * c1;
  assign g2_low      = signed'({1'b0, g2_q[8:0]}) * c2;
  assign gr_low      = signed'({1'b0, gr_q[8:0]}) * r;
  assign gd_low      = signed'({1'b0, gd_q[8:0]}) * code;

  // Bit 1 of a square is always zero, and so is that of e1 times its own low
  // bits, so it is not stored. The low-half gain products drop the bits that
  // their truncation discards, which can carry nothing into the rest.
  logic signed [12:0] e1_s1;
  logic [18:0]        square_low_s1;
  logic [15:0]        square_high_s1;
  logic signed [10:0] g1_low_s1;
  logic signed [12:0] g1_high_s1;
  logic signed [6:0]  g2_low_s1;
  logic signed [11:0] g2_high_s1;
  logic signed [8:0]  gr_low_s1;
  logic signed [17:0] gr_high_s1;
  logic signed [4:0]  gd_low_s1;
  logic signed [13:0] gd_high_s1;
  logic               s_neg_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_s1           <= '0;
      square_low_s1   <= '0;
      square_high_s1  <= '0;
      g1_low_s1       <= '0;
      g1_high_s1      <= '0;
      g2_low_s1       <= '0;
      g2_high_s1      <= '0;
      gr_low_s1       <= '0;
      gr_high_s1      <= '0;
      gd_low_s1       <= '0;
      gd_high_s1      <= '0;
      s_neg_s1        <= 1'b0;
    end else begin
      e1_s1           <= e1;
      square_low_s1   <= {square_low[19:2], square_low[0]};
      square_high_s1  <= square_high[15:0];
      g1_low_s1       <= g1_low[12:2];
      g1_high_s1      <= signed'(g1_q[17:9]) * c1;
      g2_low_s1       <= g2_low[11:5];
      g2_high_s1      <= signed'(g2_q[17:9]) * c2;
      gr_low_s1       <= gr_low[17:9];
      gr_high_s1      <= signed'(gr_q[17:9]) * r;
      gd_low_s1       <= gd_low[13:9];
      gd_high_s1      <= signed'(gd_q[17:9]) * code;
      s_neg_s1        <= code[4];
    end
  end

  // STAGE 1 TO 2
  logic signed [19:0] square_low_full;
  logic signed [23:0] square;
  logic signed [17:0] product3;

  assign square_low_full = {square_low_s1[18:1], 1'b0, square_low_s1[0]};
  assign square          = (24'(signed'({1'b0, square_high_s1})) <<< 7) + 24'(square_low_full);
  assign product3        = gr_high_s1 + 18'(gr_low_s1);

  logic [21:0]        q_s2;
  logic signed [12:0] e1_s2;
  logic signed [19:0] t1_s2;
  logic signed [15:0] t2_s2;
  logic signed [12:0] t3_s2;
  logic signed [13:0] t5_s2;
  logic               s_neg_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_s2     <= '0;
      e1_s2    <= '0;
      t1_s2    <= '0;
      t2_s2    <= '0;
      t3_s2    <= '0;
      t5_s2    <= '0;
      s_neg_s2 <= 1'b0;
    end else begin
      q_s2     <= {square[22:2], square[0]};
      e1_s2    <= e1_s1;
      t1_s2    <= (20'(g1_high_s1) <<< 7) + 20'(g1_low_s1);
      t2_s2    <= (16'(g2_high_s1) <<< 4) + 16'(g2_low_s1);
      t3_s2    <= product3[17:5];
      t5_s2    <= gd_high_s1 + 14'(gd_low_s1);
      s_neg_s2 <= s_neg_s1;
    end
  end

  // STAGE 2 TO 3
  logic [22:0]        q;
  logic signed [12:0] q_low;
  logic signed [11:0] q_high;
  logic signed [5:0]  e1_high_s2;
  logic [18:0]        cube_ll;
  logic signed [15:0] linear_t;
  logic signed [19:0] linear_y;
  logic               near_range;

  assign q          = {q_s2[21:1], 1'b0, q_s2[0]};
  assign q_low      = {1'b0, q[11:0]};
  assign q_high     = {1'b0, q[22:12]};
  assign e1_high_s2 = e1_s2[12:7];
  assign cube_ll    = q[11:0] * e1_s2[6:0];
  assign linear_t   = t2_s2 + 16'(t3_s2) - 16'(t5_s2);
  assign linear_y   = t1_s2 + 20'(t2_s2) + 20'(t3_s2) - 20'(t5_s2);
  assign near_range = (e1_s2 > 13'sd1663) | (e1_s2 < -13'sd2175);

  // The low seven bits of the low product never reach c3.
  logic [11:0]        cube_ll_s3;
  logic signed [17:0] cube_lh_s3;
  logic [17:0]        cube_hl_s3;
  logic signed [15:0] cube_hh_s3;
  logic signed [15:0] linear_t_s3;
  logic signed [19:0] linear_y_s3;
  logic               near_s3;
  logic               s_neg_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      cube_ll_s3  <= '0;
      cube_lh_s3  <= '0;
      cube_hl_s3  <= '0;
      cube_hh_s3  <= '0;
      linear_t_s3 <= '0;
      linear_y_s3 <= '0;
      near_s3     <= 1'b0;
      s_neg_s3    <= 1'b0;
    end else begin
      cube_ll_s3  <= cube_ll[18:7];
      cube_lh_s3  <= q_low * e1_high_s2;
      cube_hl_s3  <= q[22:12] * e1_s2[6:0];
      cube_hh_s3  <= q_high * e1_high_s2;
      linear_t_s3 <= linear_t;
      linear_y_s3 <= linear_y;
      near_s3     <= near_range;
      s_neg_s3    <= s_neg_s2;
    end
  end

  // STAGE 3 TO 4
  // u_scaled is u >>> 7.
  logic signed [27:0] u_scaled;

  assign u_scaled = 28'(signed'({1'b0, cube_ll_s3})) + 28'(cube_lh_s3) + (28'(signed'({1'b0, cube_hl_s3})) <<< 5) + (28'(cube_hh_s3) <<< 12);

  logic signed [20:0] c3_s4;
  logic signed [15:0] linear_t_s4;
  logic signed [19:0] linear_y_s4;
  logic               near_s4;
  logic               s_neg_s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_s4       <= '0;
      linear_t_s4 <= '0;
      linear_y_s4 <= '0;
      near_s4     <= 1'b0;
      s_neg_s4    <= 1'b0;
    end else begin
      c3_s4       <= u_scaled[27:7];
      linear_t_s4 <= linear_t_s3;
      linear_y_s4 <= linear_y_s3;
      near_s4     <= near_s3;
      s_neg_s4    <= s_neg_s3;
    end
  end

  // STAGE 4 TO 5
  logic signed [9:0]  a3_low;
  logic signed [8:0]  a3_high;
  logic signed [11:0] c3_low;
  logic signed [9:0]  c3_high;
  logic [19:0]        cubic_ll;

  assign a3_low   = {1'b0, a3_q[8:0]};
  assign a3_high  = a3_q[17:9];
  assign c3_low   = {1'b0, c3_s4[10:0]};
  assign c3_high  = c3_s4[20:11];
  assign cubic_ll = a3_q[8:0] * c3_s4[10:0];

  // The low nine bits of the low product never reach T4.
  logic [10:0]        cubic_ll_s5;
  logic signed [18:0] cubic_lh_s5;
  logic signed [19:0] cubic_hl_s5;
  logic signed [17:0] cubic_hh_s5;
  logic signed [15:0] linear_t_s5;
  logic signed [19:0] linear_y_s5;
  logic               near_s5;
  logic               s_neg_s5;

  always_ff @(posedge clk) begin
    if (rst) begin
      cubic_ll_s5 <= '0;
      cubic_lh_s5 <= '0;
      cubic_hl_s5 <= '0;
      cubic_hh_s5 <= '0;
      linear_t_s5 <= '0;
      linear_y_s5 <= '0;
      near_s5     <= 1'b0;
      s_neg_s5    <= 1'b0;
    end else begin
      cubic_ll_s5 <= cubic_ll[19:9];
      cubic_lh_s5 <= a3_low * c3_high;
      cubic_hl_s5 <= a3_high * c3_low;
      cubic_hh_s5 <= a3_high * c3_high;
      linear_t_s5 <= linear_t_s4;
      linear_y_s5 <= linear_y_s4;
      near_s5     <= near_s4;
      s_neg_s5    <= s_neg_s4;
    end
  end

  // STAGE 5 TO 6
  // cubic_scaled is A3*c3 >>> 9, below 2^28 in size, so bit 28 is only sign.
  logic signed [28:0] cubic_scaled;

  assign cubic_scaled = 29'(signed'({1'b0, cubic_ll_s5})) + (29'(cubic_lh_s5) <<< 2) + 29'(cubic_hl_s5) + (29'(cubic_hh_s5) <<< 11);

  logic signed [13:0] t4_s6;
  logic signed [15:0] linear_t_s6;
  logic signed [19:0] linear_y_s6;
  logic               near_s6;
  logic               s_neg_s6;

  always_ff @(posedge clk) begin
    if (rst) begin
      t4_s6       <= '0;
      linear_t_s6 <= '0;
      linear_y_s6 <= '0;
      near_s6     <= 1'b0;
      s_neg_s6    <= 1'b0;
    end else begin
      t4_s6       <= cubic_scaled[28:15];
      linear_t_s6 <= linear_t_s5;
      linear_y_s6 <= linear_y_s5;
      near_s6     <= near_s5;
      s_neg_s6    <= s_neg_s5;
    end
  end

  // STAGE 6 TO 7
  always_ff @(posedge clk) begin
    if (rst) begin
      t     <= '0;
      y     <= '0;
      near  <= 1'b0;
      s_neg <= 1'b0;
    end else begin
      t     <= linear_t_s6 + 16'(t4_s6);
      y     <= linear_y_s6 + 20'(t4_s6);
      near  <= near_s6;
      s_neg <= s_neg_s6;
    end
  end

endmodule
