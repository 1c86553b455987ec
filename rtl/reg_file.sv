// Register file, coefficient shadow set and capture control in clk_adc.
module reg_file #(
  parameter int FIR_TAPS = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               cmd_valid,
  input  logic               cmd_write,
  input  logic [11:0]        cmd_addr,       // word address, paddr[13:2]
  input  logic [19:0]        cmd_wdata,
  output logic               rsp_valid,
  output logic               rsp_error,
  output logic [31:0]        rsp_rdata,
  output logic [17:0]        shd_g1,
  output logic [17:0]        shd_g2,
  output logic [17:0]        shd_gr,
  output logic [17:0]        shd_a3,
  output logic [17:0]        shd_gd,
  output logic [17:0]        shd_h [0:3],
  output logic [3:0]         shd_delay,
  output logic [1:0]         shd_shift_min,
  output logic [4:0]         shd_block_log2,
  output logic               shd_cal_en,
  output logic               shd_auto_scale,
  output logic               shd_dither_en,
  output logic [3:0]         shd_step_g,
  output logic [3:0]         shd_step_a,
  output logic               commit_req,
  input  logic               commit_pending,
  input  logic [15:0]        block_cnt,
  input  logic [15:0]        set_block,
  input  logic               block_end,
  input  logic [17:0]        act_g1,
  input  logic [17:0]        act_g2,
  input  logic [17:0]        act_gr,
  input  logic [17:0]        act_a3,
  input  logic [17:0]        act_gd,
  input  logic [17:0]        act_h [0:3],
  input  logic [3:0]         act_delay,
  input  logic [1:0]         act_shift,
  input  logic [1:0]         act_shift_min,
  input  logic [4:0]         act_block_log2_rb,
  input  logic               act_cal_en,
  input  logic               act_auto_scale,
  input  logic               act_dither_en,
  input  logic [3:0]         act_step_g,
  input  logic [3:0]         act_step_a,
  input  logic signed [39:0] sum_lin_p,
  input  logic signed [39:0] sum_lin_n,
  input  logic signed [39:0] sum_cub_p,
  input  logic signed [39:0] sum_cub_n,
  input  logic               acc_sat,
  output logic               cap_we,
  output logic [7:0]         cap_addr,
  output logic [3:0]         cap_rd_en,
  output logic [7:0]         cap_rd_addr,
  input  logic [63:0]        cap_rd_data [0:3],
  input  logic [3:0]         cap_rd_valid
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h002;
  localparam logic [11:0] ADDR_COMMIT    = 12'h003;
  localparam logic [11:0] ADDR_BLOCK_CNT = 12'h005;
  localparam logic [11:0] ADDR_SET_BLOCK = 12'h006;
  localparam logic [11:0] ADDR_CAP_CTRL  = 12'h007;
  localparam logic [7:0]  PAGE_SHADOW    = 8'h01;   // 040 to 06C
  localparam logic [7:0]  PAGE_ACTIVE    = 8'h02;   // 080 to 0AC
  localparam logic [8:0]  PAGE_SUMS      = 9'h006;  // 0C0 to 0DC
  localparam int          SET_WORDS      = 12;

  localparam int SLOT_G1     = 0;
  localparam int SLOT_G2     = 1;
  localparam int SLOT_GR     = 2;
  localparam int SLOT_A3     = 3;
  localparam int SLOT_GD     = 4;
  localparam int SLOT_H0     = 5;
  localparam int SLOT_DITHER = 9;
  localparam int SLOT_BLOCK  = 10;
  localparam int SLOT_CTRL   = 11;
  localparam int COEFS       = SLOT_H0 + FIR_TAPS;

  // DECODE
  logic       is_shadow;
  logic       is_active;
  logic       is_sums;
  logic       is_window;
  logic [3:0] slot;
  logic       read_ok;
  logic       write_ok;
  logic       cmd_error;
  logic       window_read;
  logic       reg_write;
  logic       cap_busy_q;

  assign slot      = cmd_addr[3:0];
  assign is_shadow = cmd_addr[11:4] == PAGE_SHADOW && 32'(slot) < SET_WORDS;
  assign is_active = cmd_addr[11:4] == PAGE_ACTIVE && 32'(slot) < SET_WORDS;
  assign is_sums   = cmd_addr[11:3] == PAGE_SUMS;
  assign is_window = cmd_addr[11];

  always_comb begin
    case (cmd_addr)
      ADDR_ID, ADDR_STATUS, ADDR_COMMIT, ADDR_BLOCK_CNT, ADDR_SET_BLOCK, ADDR_CAP_CTRL:
        read_ok = 1'b1;
      default:
        read_ok = is_shadow | is_active | is_sums | (is_window & ~cap_busy_q);
    endcase
  end

  always_comb begin
    case (cmd_addr)
      ADDR_STATUS, ADDR_COMMIT, ADDR_CAP_CTRL:
        write_ok = 1'b1;
      default:
        write_ok = is_shadow;
    endcase
  end

  assign cmd_error   = cmd_write ? ~write_ok : ~read_ok;
  assign window_read = cmd_valid & ~cmd_write & is_window & ~cap_busy_q;
  assign reg_write   = cmd_valid & cmd_write & write_ok;

  // SHADOW SET
  // one gate per coefficient
  logic [17:0] coef_q [0:8];

  for (genvar index = 0; index < 9; index++) begin : g_coef
    if (index < COEFS) begin : g_reg
      logic        gclk;
      logic [17:0] value_q;

      clock_gate u_gate (
        .clk     (clk),
        .en      (rst | (reg_write & is_shadow & 32'(slot) == index)),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (rst)
          value_q <= (index == SLOT_G1 || index == SLOT_G2 || index == SLOT_GR ||
                      index == SLOT_GD || index == SLOT_H0) ? 18'h10000 : 18'h00000;
        else
          value_q <= cmd_wdata[17:0];
      end

      assign coef_q[index] = value_q;
    end else begin : g_absent
      assign coef_q[index] = '0;
    end
  end

  logic [3:0] delay_q;
  logic [1:0] shift_min_q;
  logic [4:0] block_log2_q;
  logic       cal_en_q;
  logic       auto_scale_q;
  logic       dither_en_q;
  logic [3:0] step_g_q;
  logic [3:0] step_a_q;
  logic       dither_gclk;
  logic       block_gclk;
  logic       ctrl_gclk;

  clock_gate u_dither_gate (
    .clk     (clk),
    .en      (rst | (reg_write & is_shadow & slot == 4'(SLOT_DITHER))),
    .test_en (test_en),
    .gclk    (dither_gclk)
  );

  clock_gate u_block_gate (
    .clk     (clk),
    .en      (rst | (reg_write & is_shadow & slot == 4'(SLOT_BLOCK))),
    .test_en (test_en),
    .gclk    (block_gclk)
  );

  clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (rst | (reg_write & is_shadow & slot == 4'(SLOT_CTRL))),
    .test_en (test_en),
    .gclk    (ctrl_gclk)
  );

  // clamped on write
  always_ff @(posedge dither_gclk) begin
    if (rst) begin
      delay_q     <= 4'd8;
      shift_min_q <= 2'd0;
    end else begin
      if (cmd_wdata[3:0] < 4'd6)
        delay_q <= 4'd6;
      else if (cmd_wdata[3:0] > 4'd12)
        delay_q <= 4'd12;
      else
        delay_q <= cmd_wdata[3:0];
      shift_min_q <= cmd_wdata[5:4];
    end
  end

  always_ff @(posedge block_gclk) begin
    if (rst)
      block_log2_q <= 5'd12;
    else if (cmd_wdata[4:0] < 5'd8)
      block_log2_q <= 5'd8;
    else if (cmd_wdata[4:0] > 5'd18)
      block_log2_q <= 5'd18;
    else
      block_log2_q <= cmd_wdata[4:0];
  end

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      cal_en_q     <= 1'b0;
      auto_scale_q <= 1'b0;
      dither_en_q  <= 1'b1;
      step_g_q     <= 4'd4;
      step_a_q     <= 4'd4;
    end else begin
      cal_en_q     <= cmd_wdata[0];
      auto_scale_q <= cmd_wdata[1];
      dither_en_q  <= cmd_wdata[2];
      step_g_q     <= cmd_wdata[11:8];
      step_a_q     <= cmd_wdata[19:16];
    end
  end

  assign shd_g1         = coef_q[SLOT_G1];
  assign shd_g2         = coef_q[SLOT_G2];
  assign shd_gr         = coef_q[SLOT_GR];
  assign shd_a3         = coef_q[SLOT_A3];
  assign shd_gd         = coef_q[SLOT_GD];
  assign shd_delay      = delay_q;
  assign shd_shift_min  = shift_min_q;
  assign shd_block_log2 = block_log2_q;
  assign shd_cal_en     = cal_en_q;
  assign shd_auto_scale = auto_scale_q;
  assign shd_dither_en  = dither_en_q;
  assign shd_step_g     = step_g_q;
  assign shd_step_a     = step_a_q;

  for (genvar tap = 0; tap < 4; tap++) begin : g_shd_tap
    assign shd_h[tap] = coef_q[SLOT_H0 + tap];
  end

  // COMMIT AND STATUS
  // An accumulator that saturates in the cycle of a clearing write keeps
  // the flag set.
  logic commit_q;
  logic acc_ovf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q  <= 1'b0;
      acc_ovf_q <= 1'b0;
    end else begin
      commit_q  <= reg_write & cmd_addr == ADDR_COMMIT & cmd_wdata[0];
      acc_ovf_q <= acc_sat | (acc_ovf_q & ~(reg_write & cmd_addr == ADDR_STATUS & cmd_wdata[0]));
    end
  end

  assign commit_req = commit_q;

  // CAPTURE CONTROL
  // Busy is held until the last word is in the SRAM, two cycles after its
  // own cycle, so that no read meets a write.
  logic       arm;
  logic       cap_armed_q;
  logic       cap_done_q;
  logic       cap_we_q;
  logic [7:0] cap_addr_q;
  logic       cap_last_q;
  logic       cap_drain_q;

  assign arm = reg_write & cmd_addr == ADDR_CAP_CTRL & cmd_wdata[0] & ~cap_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_armed_q <= 1'b0;
      cap_busy_q  <= 1'b0;
      cap_done_q  <= 1'b0;
      cap_we_q    <= 1'b0;
      cap_addr_q  <= '0;
      cap_last_q  <= 1'b0;
      cap_drain_q <= 1'b0;
    end else begin
      if ((cap_armed_q | arm) & block_end) begin
        cap_armed_q <= 1'b0;
        cap_we_q    <= 1'b1;
      end else if (arm) begin
        cap_armed_q <= 1'b1;
      end else if (cap_we_q & cap_addr_q == 8'hFF) begin
        cap_we_q <= 1'b0;
      end

      if (cap_we_q)
        cap_addr_q <= cap_addr_q + 8'd1;

      cap_last_q  <= cap_we_q & cap_addr_q == 8'hFF;
      cap_drain_q <= cap_last_q;

      if (arm) begin
        cap_busy_q <= 1'b1;
        cap_done_q <= 1'b0;
      end else if (cap_drain_q) begin
        cap_busy_q <= 1'b0;
        cap_done_q <= 1'b1;
      end
    end
  end

  assign cap_we   = cap_we_q;
  assign cap_addr = cap_addr_q;

  // CAPTURE READ
  logic [3:0] rd_en_q;
  logic [7:0] rd_addr_q;
  logic       rd_back;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q   <= '0;
      rd_addr_q <= '0;
    end else begin
      rd_en_q <= '0;
      if (window_read) begin
        rd_en_q[cmd_addr[10:9]] <= 1'b1;
        rd_addr_q               <= cmd_addr[8:1];
      end
    end
  end

  assign cap_rd_en   = rd_en_q;
  assign cap_rd_addr = rd_addr_q;
  assign rd_back     = |cap_rd_valid;

  // READ MUX
  function automatic logic [31:0] coef_word(input logic [17:0] value);
    return 32'(signed'(value));
  endfunction

  logic [31:0] set_word [0:1][0:15];
  logic [31:0] reg_rdata;
  logic [63:0] lane_word;

  always_comb begin
    for (int index = SET_WORDS; index < 16; index++) begin
      set_word[0][index] = '0;
      set_word[1][index] = '0;
    end

    set_word[0][SLOT_G1]     = coef_word(coef_q[SLOT_G1]);
    set_word[0][SLOT_G2]     = coef_word(coef_q[SLOT_G2]);
    set_word[0][SLOT_GR]     = coef_word(coef_q[SLOT_GR]);
    set_word[0][SLOT_A3]     = coef_word(coef_q[SLOT_A3]);
    set_word[0][SLOT_GD]     = coef_word(coef_q[SLOT_GD]);
    set_word[0][SLOT_H0]     = coef_word(coef_q[SLOT_H0]);
    set_word[0][SLOT_H0 + 1] = coef_word(coef_q[SLOT_H0 + 1]);
    set_word[0][SLOT_H0 + 2] = coef_word(coef_q[SLOT_H0 + 2]);
    set_word[0][SLOT_H0 + 3] = coef_word(coef_q[SLOT_H0 + 3]);
    set_word[0][SLOT_DITHER] = {26'd0, shift_min_q, delay_q};
    set_word[0][SLOT_BLOCK]  = {27'd0, block_log2_q};
    set_word[0][SLOT_CTRL]   = {12'd0, step_a_q, 4'd0, step_g_q, 5'd0, dither_en_q, auto_scale_q,
                                cal_en_q};

    set_word[1][SLOT_G1]     = coef_word(act_g1);
    set_word[1][SLOT_G2]     = coef_word(act_g2);
    set_word[1][SLOT_GR]     = coef_word(act_gr);
    set_word[1][SLOT_A3]     = coef_word(act_a3);
    set_word[1][SLOT_GD]     = coef_word(act_gd);
    set_word[1][SLOT_H0]     = coef_word(act_h[0]);
    set_word[1][SLOT_H0 + 1] = coef_word(act_h[1]);
    set_word[1][SLOT_H0 + 2] = coef_word(act_h[2]);
    set_word[1][SLOT_H0 + 3] = coef_word(act_h[3]);
    set_word[1][SLOT_DITHER] = {26'd0, act_shift_min, act_delay};
    set_word[1][SLOT_BLOCK]  = {27'd0, act_block_log2_rb};
    set_word[1][SLOT_CTRL]   = {12'd0, act_step_a, 4'd0, act_step_g, 5'd0, act_dither_en,
                                act_auto_scale, act_cal_en};
  end

  always_comb begin
    reg_rdata = '0;
    if (is_shadow)
      reg_rdata = set_word[0][slot];
    else if (is_active)
      reg_rdata = set_word[1][slot];
    else if (is_sums) begin
      case (cmd_addr[2:0])
        3'd0: reg_rdata = sum_lin_p[31:0];
        3'd1: reg_rdata = 32'(signed'(sum_lin_p[39:32]));
        3'd2: reg_rdata = sum_lin_n[31:0];
        3'd3: reg_rdata = 32'(signed'(sum_lin_n[39:32]));
        3'd4: reg_rdata = sum_cub_p[31:0];
        3'd5: reg_rdata = 32'(signed'(sum_cub_p[39:32]));
        3'd6: reg_rdata = sum_cub_n[31:0];
        default: reg_rdata = 32'(signed'(sum_cub_n[39:32]));
      endcase
    end else begin
      case (cmd_addr)
        ADDR_ID:        reg_rdata = {24'h000100, 8'(FIR_TAPS)};
        ADDR_STATUS:    reg_rdata = {26'd0, act_shift, cap_done_q, cap_busy_q, commit_pending,
                                     acc_ovf_q};
        ADDR_BLOCK_CNT: reg_rdata = {16'd0, block_cnt};
        ADDR_SET_BLOCK: reg_rdata = {16'd0, set_block};
        default:        reg_rdata = '0;
      endcase
    end
  end

  assign lane_word = cap_rd_data[cmd_addr[10:9]];

  // RESPONSE
  // The response is held until the next command, because the APB side
  // takes it after the acknowledge has crossed.
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [31:0] rsp_rdata_q;
  logic        reg_done;
  logic        rsp_gclk;

  assign reg_done = cmd_valid & ~window_read;

  clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (rst | reg_done | rd_back),
    .test_en (test_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= reg_done | rd_back;
  end

  always_ff @(posedge rsp_gclk) begin
    if (rst) begin
      rsp_error_q <= 1'b0;
      rsp_rdata_q <= '0;
    end else if (rd_back) begin
      rsp_error_q <= 1'b0;
      rsp_rdata_q <= cmd_addr[0] ? lane_word[63:32] : lane_word[31:0];
    end else begin
      rsp_error_q <= cmd_error;
      rsp_rdata_q <= (cmd_write | cmd_error) ? 32'd0 : reg_rdata;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_error = rsp_error_q;
  assign rsp_rdata = rsp_rdata_q;

endmodule
