// Dither-sign correlations of the stage-1 residue and its cube over each block.
module correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic signed [15:0] t_lane [0:3],     // stage 7
  input  logic               s_neg [0:3],      // stage 7
  input  logic               near_lane [0:3],  // stage 7
  input  logic [17:0]        pos,
  input  logic [4:0]         act_block_log2,
  output logic signed [39:0] sum_lin_p,
  output logic signed [39:0] sum_lin_n,
  output logic signed [39:0] sum_cub_p,
  output logic signed [39:0] sum_cub_n,
  output logic               near_flag,
  output logic               acc_sat
);

  // BLOCK TAGS
  // Each sample carries the half of its own input cycle and whether it opens
  // that half, delayed to the stage where it reaches its accumulator.
  logic [17:0] half_bit;
  logic [17:0] half_mask;
  logic        half_now;
  logic        opens_now;
  logic [13:1] half_tag;
  logic [13:1] opens_tag;

  assign half_bit  = 18'd1 << (act_block_log2 - 5'd1);
  assign half_mask = half_bit - 18'd1;
  assign half_now  = |(pos & half_bit);
  assign opens_now = (pos & half_mask) == 18'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_tag  <= '0;
      opens_tag <= '0;
    end else begin
      half_tag  <= {half_tag[12:1], half_now};
      opens_tag <= {opens_tag[12:1], opens_now};
    end
  end

  // SIGNED RESIDUES, STAGE 8
  logic signed [14:0] signed_tl_s8 [0:3];
  logic signed [8:0]  signed_t8_s8 [0:3];
  logic               near_s8 [0:3];
  logic signed [13:0] tl [0:3];
  logic signed [9:0]  t_coarse [0:3];
  logic signed [8:0]  t8 [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tl[k]       = t_lane[k][15:2];
      t_coarse[k] = t_lane[k][15:6];
      if (t_coarse[k] > 10'sd127)
        t8[k] = 9'sd127;
      else if (t_coarse[k] < -10'sd128)
        t8[k] = -9'sd128;
      else
        t8[k] = t_coarse[k][8:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        signed_tl_s8[k] <= '0;
        signed_t8_s8[k] <= '0;
        near_s8[k]      <= 1'b0;
      end else begin
        signed_tl_s8[k] <= s_neg[k] ? -15'(tl[k]) : 15'(tl[k]);
        signed_t8_s8[k] <= s_neg[k] ? -t8[k] : t8[k];
        near_s8[k]      <= near_lane[k];
      end
    end
  end

  // LINEAR PRE-SUM AND SQUARE PARTS, STAGE 9
  // The cube is taken of s*t8, whose square equals that of t8. Bit 1 of a
  // square is always zero, and so is that of the low part, so it is not stored.
  logic signed [16:0] lin_sum_s9;
  logic               near_s9;
  logic signed [12:0] square_low [0:3];
  logic [11:0]        square_low_s9 [0:3];
  logic signed [10:0] square_high [0:3];
  logic [9:0]         square_high_s9 [0:3];
  logic signed [8:0]  signed_t8_s9 [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      square_low[k]  = signed_t8_s8[k] * signed'({1'b0, signed_t8_s8[k][4:0]});
      square_high[k] = signed_t8_s8[k] * signed'(signed_t8_s8[k][8:5]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lin_sum_s9 <= '0;
      near_s9    <= 1'b0;
    end else begin
      lin_sum_s9 <= 17'(signed_tl_s8[0]) + 17'(signed_tl_s8[1]) + 17'(signed_tl_s8[2]) + 17'(signed_tl_s8[3]);
      near_s9    <= near_s8[0] | near_s8[1] | near_s8[2] | near_s8[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        square_low_s9[k]  <= '0;
        square_high_s9[k] <= '0;
        signed_t8_s9[k]   <= '0;
      end else begin
        square_low_s9[k]  <= {square_low[k][12:2], square_low[k][0]};
        square_high_s9[k] <= square_high[k][9:0];
        signed_t8_s9[k]   <= signed_t8_s8[k];
      end
    end
  end

  // SQUARE, STAGE 10
  logic signed [12:0] square_low_full [0:3];
  logic [14:0]        square [0:3];
  logic [13:0]        square_s10 [0:3];
  logic signed [8:0]  signed_t8_s10 [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      square_low_full[k] = {square_low_s9[k][11:1], 1'b0, square_low_s9[k][0]};
      square[k]          = (15'(square_high_s9[k]) <<< 5) + 15'(square_low_full[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        square_s10[k]    <= '0;
        signed_t8_s10[k] <= '0;
      end else begin
        square_s10[k]    <= {square[k][14:2], square[k][0]};
        signed_t8_s10[k] <= signed_t8_s9[k];
      end
    end
  end

  // CUBE PARTS, STAGE 11
  logic [14:0]        square_full [0:3];
  logic [18:0]        cube_low_s11 [0:3];
  logic signed [17:0] cube_high_s11 [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++)
      square_full[k] = {square_s10[k][13:1], 1'b0, square_s10[k][0]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        cube_low_s11[k]  <= '0;
        cube_high_s11[k] <= '0;
      end else begin
        cube_low_s11[k]  <= square_full[k] * signed_t8_s10[k][4:0];
        cube_high_s11[k] <= signed'({1'b0, square_full[k]}) * signed'(signed_t8_s10[k][8:5]);
      end
    end
  end

  // CUBES, STAGE 12
  logic signed [22:0] cube_s12 [0:3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst)
        cube_s12[k] <= '0;
      else
        cube_s12[k] <= (23'(cube_high_s11[k]) <<< 5) + 23'(signed'({1'b0, cube_low_s11[k]}));
    end
  end

  // CUBIC PRE-SUM, STAGE 13
  logic signed [24:0] cub_sum_s13;

  always_ff @(posedge clk) begin
    if (rst)
      cub_sum_s13 <= '0;
    else
      cub_sum_s13 <= 25'(cube_s12[0]) + 25'(cube_s12[1]) + 25'(cube_s12[2]) + 25'(cube_s12[3]);
  end

  // ACCUMULATE LOOPS
  // Each half-block accumulator is clocked only for samples of its own half, so
  // the loop holds one adder, the saturation and the clear mux.
  logic               lin_first;
  logic               lin_second;
  logic               cub_first;
  logic               cub_second;
  logic               lin_p_clk;
  logic               lin_n_clk;
  logic               cub_p_clk;
  logic               cub_n_clk;
  logic signed [39:0] acc_lin_p;
  logic signed [39:0] acc_lin_n;
  logic signed [39:0] acc_cub_p;
  logic signed [39:0] acc_cub_n;
  logic signed [40:0] next_lin_p;
  logic signed [40:0] next_lin_n;
  logic signed [40:0] next_cub_p;
  logic signed [40:0] next_cub_n;

  assign lin_first  = rst | ~half_tag[9];
  assign lin_second = rst | half_tag[9];
  assign cub_first  = rst | ~half_tag[13];
  assign cub_second = rst | half_tag[13];

  clock_gate u_lin_p_gate (
    .clk     (clk),
    .en      (lin_first),
    .test_en (test_en),
    .gclk    (lin_p_clk)
  );

  clock_gate u_lin_n_gate (
    .clk     (clk),
    .en      (lin_second),
    .test_en (test_en),
    .gclk    (lin_n_clk)
  );

  clock_gate u_cub_p_gate (
    .clk     (clk),
    .en      (cub_first),
    .test_en (test_en),
    .gclk    (cub_p_clk)
  );

  clock_gate u_cub_n_gate (
    .clk     (clk),
    .en      (cub_second),
    .test_en (test_en),
    .gclk    (cub_n_clk)
  );

  assign next_lin_p = (opens_tag[9] ? 41'sd0 : 41'(acc_lin_p)) + 41'(lin_sum_s9);
  assign next_lin_n = (opens_tag[9] ? 41'sd0 : 41'(acc_lin_n)) + 41'(lin_sum_s9);
  assign next_cub_p = (opens_tag[13] ? 41'sd0 : 41'(acc_cub_p)) + 41'(cub_sum_s13);
  assign next_cub_n = (opens_tag[13] ? 41'sd0 : 41'(acc_cub_n)) + 41'(cub_sum_s13);

  always_ff @(posedge lin_p_clk) begin
    if (rst)
      acc_lin_p <= '0;
    else
      acc_lin_p <= saturate(next_lin_p);
  end

  always_ff @(posedge lin_n_clk) begin
    if (rst)
      acc_lin_n <= '0;
    else
      acc_lin_n <= saturate(next_lin_n);
  end

  always_ff @(posedge cub_p_clk) begin
    if (rst)
      acc_cub_p <= '0;
    else
      acc_cub_p <= saturate(next_cub_p);
  end

  always_ff @(posedge cub_n_clk) begin
    if (rst)
      acc_cub_n <= '0;
    else
      acc_cub_n <= saturate(next_cub_n);
  end

  function automatic logic signed [39:0] saturate(input logic signed [40:0] value);
    if (value[40] == value[39])
      return value[39:0];
    else if (value[40])
      return {1'b1, 39'd0};
    else
      return {1'b0, {39{1'b1}}};
  endfunction

  // SATURATION FLAG
  logic overflow;

  assign overflow = (~half_tag[9] & (next_lin_p[40] != next_lin_p[39]))
                  | (half_tag[9] & (next_lin_n[40] != next_lin_n[39]))
                  | (~half_tag[13] & (next_cub_p[40] != next_cub_p[39]))
                  | (half_tag[13] & (next_cub_n[40] != next_cub_n[39]));

  always_ff @(posedge clk) begin
    if (rst)
      acc_sat <= 1'b0;
    else
      acc_sat <= overflow;
  end

  // NEAR RANGE
  logic near_q;

  always_ff @(posedge clk) begin
    if (rst)
      near_q <= 1'b0;
    else
      near_q <= near_s9 | (near_q & ~(opens_tag[9] & ~half_tag[9]));
  end

  // READBACK
  // A block's sums are copied when the first sample of the next block is added.
  logic lin_copy;
  logic cub_copy;
  logic lin_copy_clk;
  logic cub_copy_clk;

  assign lin_copy = rst | (opens_tag[9] & ~half_tag[9]);
  assign cub_copy = rst | (opens_tag[13] & ~half_tag[13]);

  clock_gate u_lin_copy_gate (
    .clk     (clk),
    .en      (lin_copy),
    .test_en (test_en),
    .gclk    (lin_copy_clk)
  );

  clock_gate u_cub_copy_gate (
    .clk     (clk),
    .en      (cub_copy),
    .test_en (test_en),
    .gclk    (cub_copy_clk)
  );

  always_ff @(posedge lin_copy_clk) begin
    if (rst) begin
      sum_lin_p <= '0;
      sum_lin_n <= '0;
      near_flag <= 1'b0;
    end else begin
      sum_lin_p <= acc_lin_p;
      sum_lin_n <= acc_lin_n;
      near_flag <= near_q;
    end
  end

  always_ff @(posedge cub_copy_clk) begin
    if (rst) begin
      sum_cub_p <= '0;
      sum_cub_n <= '0;
    end else begin
      sum_cub_p <= acc_cub_p;
      sum_cub_n <= acc_cub_n;
    end
  end

endmodule
