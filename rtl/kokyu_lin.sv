// Digital linearizer for one channel of the quad RF-sampling ADC.
module kokyu_lin #(
  parameter int FIR_TAPS = 4
) (
  input  logic        clk_adc,
  input  logic        clk_apb,
  input  logic        rst_adc_n,
  input  logic        apb_presetn,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [15:0] raw_0,
  input  logic [15:0] raw_1,
  input  logic [15:0] raw_2,
  input  logic [15:0] raw_3,
  output logic [4:0]  dith_0,
  output logic [4:0]  dith_1,
  output logic [4:0]  dith_2,
  output logic [4:0]  dith_3,
  output logic [15:0] dout_0,
  output logic [15:0] dout_1,
  output logic [15:0] dout_2,
  output logic [15:0] dout_3,
  output logic        dout_valid,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic rst_adc;
  logic rst_apb;

  reset_sync u_rst_adc (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .rst   (rst_adc)
  );

  reset_sync u_rst_apb (
    .clk   (clk_apb),
    .rst_n (apb_presetn),
    .rst   (rst_apb)
  );

  // APB AND CROSSING
  logic        apb_req;
  logic        apb_req_write;
  logic [11:0] apb_req_addr;
  logic [19:0] apb_req_wdata;
  logic        apb_ack;
  logic        apb_adc_reset;
  logic        apb_rsp_error;
  logic [31:0] apb_rsp_rdata;
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [19:0] cmd_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  apb_slave u_apb_slave (
    .clk       (clk_apb),
    .rst       (rst_apb),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .req       (apb_req),
    .req_write (apb_req_write),
    .req_addr  (apb_req_addr),
    .req_wdata (apb_req_wdata),
    .ack       (apb_ack),
    .adc_reset (apb_adc_reset),
    .rsp_error (apb_rsp_error),
    .rsp_rdata (apb_rsp_rdata)
  );

  apb_cdc u_apb_cdc (
    .clk_apb       (clk_apb),
    .rst_apb       (rst_apb),
    .clk_adc       (clk_adc),
    .rst_adc       (rst_adc),
    .test_en       (scan_en),
    .rst_adc_n     (rst_adc_n),
    .apb_req       (apb_req),
    .apb_write     (apb_req_write),
    .apb_addr      (apb_req_addr),
    .apb_wdata     (apb_req_wdata),
    .apb_ack       (apb_ack),
    .apb_error     (apb_rsp_error),
    .apb_rdata     (apb_rsp_rdata),
    .apb_adc_reset (apb_adc_reset),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata)
  );

  // REGISTERS AND SEQUENCER
  logic [17:0]        shd_g1;
  logic [17:0]        shd_g2;
  logic [17:0]        shd_gr;
  logic [17:0]        shd_a3;
  logic [17:0]        shd_gd;
  logic [17:0]        shd_h [0:3];
  logic [3:0]         shd_delay;
  logic [1:0]         shd_shift_min;
  logic [4:0]         shd_block_log2;
  logic               shd_cal_en;
  logic               shd_auto_scale;
  logic               shd_dither_en;
  logic [3:0]         shd_step_g;
  logic [3:0]         shd_step_a;
  logic               commit_req;
  logic               commit_pending;
  logic [15:0]        block_cnt;
  logic [15:0]        set_block;
  logic [17:0]        pos;
  logic               block_end;
  logic [4:0]         act_block_log2;
  logic [17:0]        nxt_g1;
  logic [17:0]        nxt_g2;
  logic [17:0]        nxt_gr;
  logic [17:0]        nxt_a3;
  logic [17:0]        nxt_gd;
  logic [17:0]        nxt_h [0:3];
  logic [3:0]         nxt_delay;
  logic [1:0]         nxt_shift;
  logic               nxt_dither_en;
  logic               set_pulse;
  logic [17:0]        act_g1;
  logic [17:0]        act_g2;
  logic [17:0]        act_gr;
  logic [17:0]        act_a3;
  logic [17:0]        act_gd;
  logic [17:0]        act_h [0:3];
  logic [3:0]         act_delay;
  logic [1:0]         act_shift;
  logic [1:0]         act_shift_min;
  logic [4:0]         act_block_log2_rb;
  logic               act_cal_en;
  logic               act_auto_scale;
  logic               act_dither_en;
  logic [3:0]         act_step_g;
  logic [3:0]         act_step_a;
  logic signed [39:0] sum_lin_p;
  logic signed [39:0] sum_lin_n;
  logic signed [39:0] sum_cub_p;
  logic signed [39:0] sum_cub_n;
  logic               near_flag;
  logic               acc_sat;
  logic               cap_we;
  logic [7:0]         cap_addr;
  logic [3:0]         cap_rd_en;
  logic [7:0]         cap_rd_addr;
  logic [63:0]        cap_rd_data [0:3];
  logic [3:0]         cap_rd_valid;

  reg_file #(
    .FIR_TAPS (FIR_TAPS)
  ) u_reg_file (
    .clk               (clk_adc),
    .rst               (rst_adc),
    .test_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_wdata         (cmd_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata),
    .shd_g1            (shd_g1),
    .shd_g2            (shd_g2),
    .shd_gr            (shd_gr),
    .shd_a3            (shd_a3),
    .shd_gd            (shd_gd),
    .shd_h             (shd_h),
    .shd_delay         (shd_delay),
    .shd_shift_min     (shd_shift_min),
    .shd_block_log2    (shd_block_log2),
    .shd_cal_en        (shd_cal_en),
    .shd_auto_scale    (shd_auto_scale),
    .shd_dither_en     (shd_dither_en),
    .shd_step_g        (shd_step_g),
    .shd_step_a        (shd_step_a),
    .commit_req        (commit_req),
    .commit_pending    (commit_pending),
    .block_cnt         (block_cnt),
    .set_block         (set_block),
    .block_end         (block_end),
    .act_g1            (act_g1),
    .act_g2            (act_g2),
    .act_gr            (act_gr),
    .act_a3            (act_a3),
    .act_gd            (act_gd),
    .act_h             (act_h),
    .act_delay         (act_delay),
    .act_shift         (act_shift),
    .act_shift_min     (act_shift_min),
    .act_block_log2_rb (act_block_log2_rb),
    .act_cal_en        (act_cal_en),
    .act_auto_scale    (act_auto_scale),
    .act_dither_en     (act_dither_en),
    .act_step_g        (act_step_g),
    .act_step_a        (act_step_a),
    .sum_lin_p         (sum_lin_p),
    .sum_lin_n         (sum_lin_n),
    .sum_cub_p         (sum_cub_p),
    .sum_cub_n         (sum_cub_n),
    .acc_sat           (acc_sat),
    .cap_we            (cap_we),
    .cap_addr          (cap_addr),
    .cap_rd_en         (cap_rd_en),
    .cap_rd_addr       (cap_rd_addr),
    .cap_rd_data       (cap_rd_data),
    .cap_rd_valid      (cap_rd_valid)
  );

  cal_sequencer #(
    .FIR_TAPS (FIR_TAPS)
  ) u_sequencer (
    .clk               (clk_adc),
    .rst               (rst_adc),
    .test_en           (scan_en),
    .shd_g1            (shd_g1),
    .shd_g2            (shd_g2),
    .shd_gr            (shd_gr),
    .shd_a3            (shd_a3),
    .shd_gd            (shd_gd),
    .shd_h             (shd_h),
    .shd_delay         (shd_delay),
    .shd_shift_min     (shd_shift_min),
    .shd_block_log2    (shd_block_log2),
    .shd_cal_en        (shd_cal_en),
    .shd_auto_scale    (shd_auto_scale),
    .shd_dither_en     (shd_dither_en),
    .shd_step_g        (shd_step_g),
    .shd_step_a        (shd_step_a),
    .commit_req        (commit_req),
    .commit_pending    (commit_pending),
    .block_cnt         (block_cnt),
    .set_block         (set_block),
    .sum_lin_p         (sum_lin_p),
    .sum_lin_n         (sum_lin_n),
    .sum_cub_p         (sum_cub_p),
    .sum_cub_n         (sum_cub_n),
    .near_flag         (near_flag),
    .pos               (pos),
    .block_end         (block_end),
    .act_block_log2    (act_block_log2),
    .nxt_g1            (nxt_g1),
    .nxt_g2            (nxt_g2),
    .nxt_gr            (nxt_gr),
    .nxt_a3            (nxt_a3),
    .nxt_gd            (nxt_gd),
    .nxt_h             (nxt_h),
    .nxt_delay         (nxt_delay),
    .nxt_shift         (nxt_shift),
    .nxt_dither_en     (nxt_dither_en),
    .set_pulse         (set_pulse),
    .act_g1            (act_g1),
    .act_g2            (act_g2),
    .act_gr            (act_gr),
    .act_a3            (act_a3),
    .act_gd            (act_gd),
    .act_h             (act_h),
    .act_delay         (act_delay),
    .act_shift         (act_shift),
    .act_shift_min     (act_shift_min),
    .act_block_log2_rb (act_block_log2_rb),
    .act_cal_en        (act_cal_en),
    .act_auto_scale    (act_auto_scale),
    .act_dither_en     (act_dither_en),
    .act_step_g        (act_step_g),
    .act_step_a        (act_step_a)
  );

  // LANES
  localparam logic [30:0] SEEDS [0:3] = '{31'h1234567, 31'h2345678, 31'h3456789, 31'h456789A};

  logic [15:0]        lane_raw [0:3];
  logic [4:0]         lane_dith [0:3];
  logic [15:0]        lane_dout [0:3];
  logic signed [15:0] lane_t [0:3];
  logic signed [19:0] lane_y [0:3];
  logic signed [19:0] lane_y_held [0:3];
  logic               lane_s_neg [0:3];
  logic               lane_near [0:3];

  assign lane_raw[0] = raw_0;
  assign lane_raw[1] = raw_1;
  assign lane_raw[2] = raw_2;
  assign lane_raw[3] = raw_3;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic signed [4:0]  code;
    logic [15:0]        raw_q;
    logic               tap_load;
    logic signed [17:0] taps [0:FIR_TAPS-1];
    logic signed [19:0] y_source [0:FIR_TAPS-1];

    dither_lane #(
      .SEED (SEEDS[k])
    ) u_dither (
      .clk            (clk_adc),
      .rst            (rst_adc),
      .set_pulse      (set_pulse),
      .nxt_delay      (nxt_delay),
      .nxt_shift      (nxt_shift),
      .nxt_dither_en  (nxt_dither_en),
      .pos            (pos),
      .act_block_log2 (act_block_log2),
      .dith           (lane_dith[k]),
      .code           (code)
    );

    recon_lane u_recon (
      .clk       (clk_adc),
      .rst       (rst_adc),
      .test_en   (scan_en),
      .raw       (lane_raw[k]),
      .code      (code),
      .set_pulse (set_pulse),
      .nxt_g1    (nxt_g1),
      .nxt_g2    (nxt_g2),
      .nxt_gr    (nxt_gr),
      .nxt_a3    (nxt_a3),
      .nxt_gd    (nxt_gd),
      .raw_q     (raw_q),
      .t         (lane_t[k]),
      .y         (lane_y[k]),
      .s_neg     (lane_s_neg[k]),
      .near      (lane_near[k]),
      .tap_load  (tap_load)
    );

    // FIR SOURCES
    // Taps that reach below lane 0 take the previous cycle's y, which the source
    // lane already holds at stage 8.
    for (genvar j = 0; j < FIR_TAPS; j++) begin : g_tap
      assign taps[j] = nxt_h[j];
      if (j <= k) begin : g_same_cycle
        assign y_source[j] = lane_y[k-j];
      end else begin : g_previous_cycle
        assign y_source[j] = lane_y_held[k-j+4];
      end
    end

    fir_phase #(
      .FIR_TAPS (FIR_TAPS)
    ) u_fir (
      .clk      (clk_adc),
      .rst      (rst_adc),
      .test_en  (scan_en),
      .tap_load (tap_load),
      .nxt_h    (taps),
      .y_source (y_source),
      .y_held   (lane_y_held[k]),
      .dout     (lane_dout[k])
    );

    capture_lane u_capture (
      .clk      (clk_adc),
      .rst      (rst_adc),
      .test_en  (scan_en),
      .cap_raw  (raw_q),
      .cap_d    (code),
      .cap_t    (lane_t[k]),
      .cap_dout (lane_dout[k]),
      .cap_we   (cap_we),
      .cap_addr (cap_addr),
      .rd_en    (cap_rd_en[k]),
      .rd_addr  (cap_rd_addr),
      .rd_data  (cap_rd_data[k]),
      .rd_valid (cap_rd_valid[k])
    );
  end

  assign dith_0 = lane_dith[0];
  assign dith_1 = lane_dith[1];
  assign dith_2 = lane_dith[2];
  assign dith_3 = lane_dith[3];
  assign dout_0 = lane_dout[0];
  assign dout_1 = lane_dout[1];
  assign dout_2 = lane_dout[2];
  assign dout_3 = lane_dout[3];

  // CORRELATORS
  correlator u_correlator (
    .clk            (clk_adc),
    .rst            (rst_adc),
    .test_en        (scan_en),
    .t_lane         (lane_t),
    .s_neg          (lane_s_neg),
    .near_lane      (lane_near),
    .pos            (pos),
    .act_block_log2 (act_block_log2),
    .sum_lin_p      (sum_lin_p),
    .sum_lin_n      (sum_lin_n),
    .sum_cub_p      (sum_cub_p),
    .sum_cub_n      (sum_cub_n),
    .near_flag      (near_flag),
    .acc_sat        (acc_sat)
  );

  // OUTPUT VALID
  // Counts the cycles from cycle 0, so it rises with the output of sample 0.
  logic [3:0] valid_count;

  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      valid_count <= 4'd0;
      dout_valid  <= 1'b0;
    end else begin
      valid_count <= valid_count + 4'(valid_count != 4'd13);
      dout_valid  <= valid_count == 4'd13;
    end
  end

  // SCAN
  // The chains are stitched after placement, so the ports are tied here.
  assign scan_out = 9'd0;

endmodule
