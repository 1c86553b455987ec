// Request and acknowledge crossing between the APB slave and the register file.
module apb_cdc (
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  logic        clk_adc,
  input  logic        rst_adc,
  input  logic        test_en,
  input  logic        rst_adc_n,      // raw port, synchronized here into clk_apb
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [19:0] apb_wdata,
  output logic        apb_ack,
  output logic        apb_error,
  output logic [31:0] apb_rdata,
  output logic        apb_adc_reset,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [19:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // CLK_ADC RESET INTO CLK_APB
  // Plain flops, like the domain's own reset synchronizer, so that the APB
  // side sees the reset of clk_adc even when that clock is stopped.
  reset_sync u_adc_reset_sync (
    .clk   (clk_apb),
    .rst_n (rst_adc_n),
    .rst   (apb_adc_reset)
  );

  // REQUEST INTO CLK_ADC
  // Resets to the busy value so that a request raised before the reset is
  // not mistaken for a new one.
  logic req_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk (clk_adc),
    .rst (rst_adc),
    .d   (apb_req),
    .q   (req_seen)
  );

  // HANDSHAKE
  // A request is accepted only once the request has been seen low since
  // reset, and again only after the acknowledge has fallen.
  logic armed_q;
  logic busy_q;
  logic ack_q;
  logic cmd_valid_q;
  logic accept;

  assign accept = armed_q & req_seen & ~busy_q & ~ack_q;

  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      armed_q     <= 1'b0;
      busy_q      <= 1'b0;
      ack_q       <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      armed_q     <= armed_q | ~req_seen;
      cmd_valid_q <= accept;
      if (accept)
        busy_q <= 1'b1;
      else if (rsp_valid)
        busy_q <= 1'b0;
      if (rsp_valid)
        ack_q <= 1'b1;
      else if (~req_seen)
        ack_q <= 1'b0;
    end
  end

  // COMMAND CAPTURE
  // The APB side holds address, data and direction while the request is
  // high, so they are taken once in the cycle of acceptance.
  logic        cmd_gclk;
  logic        cmd_write_q;
  logic [11:0] cmd_addr_q;
  logic [19:0] cmd_wdata_q;

  clock_gate u_cmd_gate (
    .clk     (clk_adc),
    .en      (rst_adc | accept),
    .test_en (test_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    if (rst_adc) begin
      cmd_write_q <= 1'b0;
      cmd_addr_q  <= '0;
      cmd_wdata_q <= '0;
    end else begin
      cmd_write_q <= apb_write;
      cmd_addr_q  <= apb_addr;
      cmd_wdata_q <= apb_wdata;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr  = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;

  // ACKNOWLEDGE INTO CLK_APB
  // Resets to the busy value, so that after its own reset the APB side
  // waits for an acknowledge that is still high to fall.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (ack_q),
    .q   (apb_ack)
  );

  // RESPONSE
  assign apb_error = rsp_error;
  assign apb_rdata = rsp_rdata;

endmodule
