// Block timing, coefficient set changes and calibration steps.
module cal_sequencer #(
  parameter int FIR_TAPS = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic [17:0]        shd_g1,
  input  logic [17:0]        shd_g2,
  input  logic [17:0]        shd_gr,
  input  logic [17:0]        shd_a3,
  input  logic [17:0]        shd_gd,
  input  logic [17:0]        shd_h [0:3],
  input  logic [3:0]         shd_delay,
  input  logic [1:0]         shd_shift_min,
  input  logic [4:0]         shd_block_log2,
  input  logic               shd_cal_en,
  input  logic               shd_auto_scale,
  input  logic               shd_dither_en,
  input  logic [3:0]         shd_step_g,
  input  logic [3:0]         shd_step_a,
  input  logic               commit_req,
  output logic               commit_pending,
  output logic [15:0]        block_cnt,
  output logic [15:0]        set_block,
  input  logic signed [39:0] sum_lin_p,
  input  logic signed [39:0] sum_lin_n,
  input  logic signed [39:0] sum_cub_p,
  input  logic signed [39:0] sum_cub_n,
  input  logic               near_flag,
  output logic [17:0]        pos,
  output logic               block_end,
  output logic [4:0]         act_block_log2,
  output logic [17:0]        nxt_g1,
  output logic [17:0]        nxt_g2,
  output logic [17:0]        nxt_gr,
  output logic [17:0]        nxt_a3,
  output logic [17:0]        nxt_gd,
  output logic [17:0]        nxt_h [0:3],
  output logic [3:0]         nxt_delay,
  output logic [1:0]         nxt_shift,
  output logic               nxt_dither_en,
  output logic               set_pulse,
  output logic [17:0]        act_g1,
  output logic [17:0]        act_g2,
  output logic [17:0]        act_gr,
  output logic [17:0]        act_a3,
  output logic [17:0]        act_gd,
  output logic [17:0]        act_h [0:3],
  output logic [3:0]         act_delay,
  output logic [1:0]         act_shift,
  output logic [1:0]         act_shift_min,
  output logic [4:0]         act_block_log2_rb,
  output logic               act_cal_en,
  output logic               act_auto_scale,
  output logic               act_dither_en,
  output logic [3:0]         act_step_g,
  output logic [3:0]         act_step_a
);

  localparam logic [4:0] RESET_BLOCK_LOG2 = 5'd12;
  localparam int         DECISION_POS     = 24;
  localparam int         SET_POS          = 32;

  // ONE COEFFICIENT SET
  typedef struct packed {
    logic [17:0] g1;
    logic [17:0] g2;
    logic [17:0] gr;
    logic [17:0] a3;
    logic [17:0] gd;
    logic [3:0]  delay;
    logic [1:0]  shift;
    logic [1:0]  shift_min;
    logic [4:0]  block_log2;
    logic        cal_en;
    logic        auto_scale;
    logic        dither_en;
    logic [3:0]  step_g;
    logic [3:0]  step_a;
  } coef_set_t;

  localparam coef_set_t RESET_SET = '{
    g1: 18'h10000, g2: 18'h10000, gr: 18'h10000, a3: 18'h00000, gd: 18'h10000,
    delay: 4'd8, shift: 2'd0, shift_min: 2'd0, block_log2: RESET_BLOCK_LOG2,
    cal_en: 1'b0, auto_scale: 1'b0, dither_en: 1'b1, step_g: 4'd4, step_a: 4'd4
  };

  coef_set_t act_q;
  coef_set_t nxt_q;

  // BLOCK TIMING
  // Reset puts the counters on the last position of block FFFF, so that
  // cycle 0 is position 0 of block 0.
  logic [17:0] pos_q;
  logic        block_end_q;
  logic [15:0] block_cnt_q;
  logic        decide_q;
  logic        set_pulse_q;
  logic [17:0] last_pos;

  assign last_pos = (18'd1 << act_q.block_log2) - 18'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_q       <= 18'(1 << RESET_BLOCK_LOG2) - 18'd1;
      block_end_q <= 1'b1;
      block_cnt_q <= 16'hFFFF;
      decide_q    <= 1'b0;
      set_pulse_q <= 1'b0;
    end else begin
      pos_q       <= block_end_q ? 18'd0 : pos_q + 18'd1;
      block_end_q <= ~block_end_q & (pos_q == last_pos - 18'd1);
      block_cnt_q <= block_cnt_q + 16'(block_end_q);
      decide_q    <= pos_q == 18'(DECISION_POS - 1);
      set_pulse_q <= pos_q == 18'(SET_POS - 2);
    end
  end

  // COMMIT
  // A commit written after the decision cycle waits for the next block.
  logic        pending_q;
  logic        apply_q;
  logic [15:0] set_block_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q   <= 1'b0;
      apply_q     <= 1'b0;
      set_block_q <= '0;
    end else begin
      pending_q <= commit_req | (pending_q & ~decide_q);
      if (decide_q)
        apply_q <= pending_q;
      else if (set_pulse_q)
        apply_q <= 1'b0;
      if (set_pulse_q & apply_q)
        set_block_q <= block_cnt_q;
    end
  end

  // CORRELATION SIGNS
  // The sums are stable from position 16, so their signs are registered
  // ahead of the decision cycle to keep the 41-bit adds out of it.
  logic signed [40:0] lin_total;
  logic signed [40:0] cub_total;
  logic               lin_pos_q;
  logic               lin_neg_q;
  logic               cub_pos_q;
  logic               cub_neg_q;

  assign lin_total = 41'(sum_lin_p) + 41'(sum_lin_n);
  assign cub_total = 41'(sum_cub_p) + 41'(sum_cub_n);

  always_ff @(posedge clk) begin
    if (rst) begin
      lin_pos_q <= 1'b0;
      lin_neg_q <= 1'b0;
      cub_pos_q <= 1'b0;
      cub_neg_q <= 1'b0;
    end else begin
      lin_pos_q <= lin_total > 0;
      lin_neg_q <= lin_total < 0;
      cub_pos_q <= cub_total > 0;
      cub_neg_q <= cub_total < 0;
    end
  end

  // STEPS
  function automatic logic [17:0] step_q216(input logic [17:0] value, input logic [3:0] step,
                                            input logic up, input logic down);
    logic signed [18:0] sum;
    logic signed [18:0] delta;
    delta = 19'sd1 <<< step;
    if (up)
      sum = 19'(signed'(value)) + delta;
    else if (down)
      sum = 19'(signed'(value)) - delta;
    else
      sum = 19'(signed'(value));
    if (sum > 19'sh1FFFF)
      return 18'h1FFFF;
    if (sum < -19'sh20000)
      return 18'h20000;
    return sum[17:0];
  endfunction

  coef_set_t stepped;

  always_comb begin
    stepped = act_q;
    if (act_q.cal_en) begin
      stepped.g1 = step_q216(act_q.g1, act_q.step_g, lin_pos_q, lin_neg_q);
      stepped.gd = step_q216(act_q.gd, act_q.step_g, lin_pos_q, lin_neg_q);
      stepped.a3 = step_q216(act_q.a3, act_q.step_a, cub_neg_q, cub_pos_q);
    end
    if (act_q.auto_scale) begin
      if (near_flag && act_q.shift != 2'd3)
        stepped.shift = act_q.shift + 2'd1;
      else if (!near_flag && act_q.shift > act_q.shift_min)
        stepped.shift = act_q.shift - 2'd1;
    end
  end

  // NEXT SET
  coef_set_t committed;
  logic      nxt_gclk;

  always_comb begin
    committed.g1         = shd_g1;
    committed.g2         = shd_g2;
    committed.gr         = shd_gr;
    committed.a3         = shd_a3;
    committed.gd         = shd_gd;
    committed.delay      = shd_delay;
    committed.shift      = shd_shift_min;
    committed.shift_min  = shd_shift_min;
    committed.block_log2 = shd_block_log2;
    committed.cal_en     = shd_cal_en;
    committed.auto_scale = shd_auto_scale;
    committed.dither_en  = shd_dither_en;
    committed.step_g     = shd_step_g;
    committed.step_a     = shd_step_a;
  end

  clock_gate u_nxt_gate (
    .clk     (clk),
    .en      (rst | decide_q),
    .test_en (test_en),
    .gclk    (nxt_gclk)
  );

  always_ff @(posedge nxt_gclk) begin
    if (rst)
      nxt_q <= RESET_SET;
    else
      nxt_q <= pending_q ? committed : stepped;
  end

  // ACTIVE SET
  logic act_gclk;

  clock_gate u_act_gate (
    .clk     (clk),
    .en      (rst | set_pulse_q),
    .test_en (test_en),
    .gclk    (act_gclk)
  );

  always_ff @(posedge act_gclk) begin
    if (rst)
      act_q <= RESET_SET;
    else
      act_q <= nxt_q;
  end

  // TAPS OF THE BUILD
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    if (tap < FIR_TAPS) begin : g_used
      logic [17:0] nxt_tap_q;
      logic [17:0] act_tap_q;

      always_ff @(posedge nxt_gclk) begin
        if (rst)
          nxt_tap_q <= (tap == 0) ? 18'h10000 : 18'h00000;
        else if (pending_q)
          nxt_tap_q <= shd_h[tap];
        else
          nxt_tap_q <= act_tap_q;
      end

      always_ff @(posedge act_gclk) begin
        if (rst)
          act_tap_q <= (tap == 0) ? 18'h10000 : 18'h00000;
        else
          act_tap_q <= nxt_tap_q;
      end

      assign nxt_h[tap] = nxt_tap_q;
      assign act_h[tap] = act_tap_q;
    end else begin : g_absent
      assign nxt_h[tap] = '0;
      assign act_h[tap] = '0;
    end
  end

  // OUTPUTS
  assign pos            = pos_q;
  assign block_end      = block_end_q;
  assign block_cnt      = block_cnt_q;
  assign set_pulse      = set_pulse_q;
  assign commit_pending = pending_q | apply_q;
  assign set_block      = set_block_q;

  assign nxt_g1        = nxt_q.g1;
  assign nxt_g2        = nxt_q.g2;
  assign nxt_gr        = nxt_q.gr;
  assign nxt_a3        = nxt_q.a3;
  assign nxt_gd        = nxt_q.gd;
  assign nxt_delay     = nxt_q.delay;
  assign nxt_shift     = nxt_q.shift;
  assign nxt_dither_en = nxt_q.dither_en;

  assign act_g1            = act_q.g1;
  assign act_g2            = act_q.g2;
  assign act_gr            = act_q.gr;
  assign act_a3            = act_q.a3;
  assign act_gd            = act_q.gd;
  assign act_delay         = act_q.delay;
  assign act_shift         = act_q.shift;
  assign act_shift_min     = act_q.shift_min;
  assign act_block_log2    = act_q.block_log2;
  assign act_block_log2_rb = act_q.block_log2;
  assign act_cal_en        = act_q.cal_en;
  assign act_auto_scale    = act_q.auto_scale;
  assign act_dither_en     = act_q.dither_en;
  assign act_step_g        = act_q.step_g;
  assign act_step_a        = act_q.step_a;

endmodule
