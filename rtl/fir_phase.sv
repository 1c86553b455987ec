// Polyphase FIR phase of one lane, with rounding and saturation to 16 bits.
module fir_phase #(
  parameter int FIR_TAPS = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               tap_load,
  input  logic signed [17:0] nxt_h [0:FIR_TAPS-1],
  input  logic signed [19:0] y_source [0:FIR_TAPS-1],  // tap j: Y(4n+k-j), in the cycle before stage 8
  output logic signed [19:0] y_held,                   // own y at stage 8
  output logic signed [15:0] dout
);

  // TAPS, STAGE 8
  logic               tap_clk;
  logic               tap_enable;
  logic signed [17:0] h_q [0:FIR_TAPS-1];

  assign tap_enable = rst | tap_load;

  clock_gate u_tap_gate (
    .clk     (clk),
    .en      (tap_enable),
    .test_en (test_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (rst)
        h_q[j] <= (j == 0) ? 18'sh10000 : 18'sh00000;
      else
        h_q[j] <= nxt_h[j];
    end
  end

  // LANE CROSSING, STAGE 8
  // Nothing but the wire from the source lane sits before these registers.
  // Copies of another lane's y must not be merged with that lane's own stage 8
  // register in synthesis, or the crossing wire moves into the product stage.
  logic signed [19:0] y_s8 [0:FIR_TAPS-1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (rst)
        y_s8[j] <= '0;
      else
        y_s8[j] <= y_source[j];
    end
  end

  assign y_held = y_s8[0];

  // PARTIAL PRODUCTS, STAGE 9
  logic [18:0]        part_ll_s9 [0:FIR_TAPS-1];
  logic signed [18:0] part_lh_s9 [0:FIR_TAPS-1];
  logic signed [18:0] part_hl_s9 [0:FIR_TAPS-1];
  logic signed [17:0] part_hh_s9 [0:FIR_TAPS-1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (rst) begin
        part_ll_s9[j] <= '0;
        part_lh_s9[j] <= '0;
        part_hl_s9[j] <= '0;
        part_hh_s9[j] <= '0;
      end else begin
        part_ll_s9[j] <= h_q[j][8:0] * y_s8[j][9:0];
        part_lh_s9[j] <= signed'({1'b0, h_q[j][8:0]}) * signed'(y_s8[j][19:10]);
        part_hl_s9[j] <= signed'(h_q[j][17:9]) * signed'({1'b0, y_s8[j][9:0]});
        part_hh_s9[j] <= signed'(h_q[j][17:9]) * signed'(y_s8[j][19:10]);
      end
    end
  end

  // PRODUCTS, STAGE 10
  logic signed [37:0] product_s10 [0:FIR_TAPS-1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (rst)
        product_s10[j] <= '0;
      else
        product_s10[j] <= 38'(signed'({1'b0, part_ll_s9[j]})) + (38'(part_lh_s9[j]) <<< 10) + (38'(part_hl_s9[j]) <<< 9) + (38'(part_hh_s9[j]) <<< 19);
    end
  end

  // SUM, STAGE 11
  // Rounding needs only whether the low 16 bits are zero, for the tie of a
  // negative sum. The sum stays below 2^38 in size, so bit 39 is only sign.
  logic signed [39:0] sum;
  logic signed [22:0] sum_high_s11;
  logic               low_zero_s11;

  always_comb begin
    sum = '0;
    for (int j = 0; j < FIR_TAPS; j++)
      sum = sum + 40'(product_s10[j]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_high_s11 <= '0;
      low_zero_s11 <= 1'b0;
    end else begin
      sum_high_s11 <= sum[38:16];
      low_zero_s11 <= sum[15:0] == 16'd0;
    end
  end

  // ROUNDING, STAGE 12
  // Ties go away from zero, so a negative sum loses one before the shift.
  logic signed [22:0] rounded;
  logic signed [20:0] rounded_s12;

  assign rounded = sum_high_s11 + 23'sd2 - 23'(sum_high_s11[22] & low_zero_s11);

  always_ff @(posedge clk) begin
    if (rst)
      rounded_s12 <= '0;
    else
      rounded_s12 <= rounded[22:2];
  end

  // SATURATION, OUTPUT REGISTER
  logic signed [15:0] saturated;

  always_comb begin
    if (rounded_s12 > 21'sd32767)
      saturated = 16'sh7FFF;
    else if (rounded_s12 < -21'sd32768)
      saturated = 16'sh8000;
    else
      saturated = rounded_s12[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      dout <= '0;
    else
      dout <= saturated;
  end

endmodule
