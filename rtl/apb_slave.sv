// APB4 slave that passes each transfer across to clk_adc.
module apb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [19:0] req_wdata,      // no register uses bits 31:20
  input  logic        ack,            // synchronized
  input  logic        adc_reset,      // synchronized rst_adc_n, 1 in reset
  input  logic        rsp_error,      // held while ack is high
  input  logic [31:0] rsp_rdata       // held while ack is high, zero for writes and errors
);

  // A transfer ends three cycles after the acknowledge is taken. A clk_adc
  // reset that cleared the response before it was taken is seen by then.
  localparam logic [5:0] TIMEOUT_LAST = 6'd63;
  localparam logic [1:0] HOLD_LAST    = 2'd2;

  typedef enum logic [1:0] {
    LINK_IDLE,    // request low
    LINK_WAIT,    // request high for the open transfer
    LINK_ORPHAN,  // request high, its transfer already timed out
    LINK_HOLD     // acknowledge taken, checking the clk_adc reset
  } link_t;

  link_t       link_q;
  logic        req_q;
  logic        req_write_q;
  logic [11:0] req_addr_q;
  logic [19:0] req_wdata_q;
  logic [1:0]  hold_q;
  logic [5:0]  timer_q;
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        rsp_error_q;

  // TRANSFER
  // While clk_adc is seen in reset, pready and pslverr come straight from the
  // synchronizer, because a path from the APB inputs cannot fit both 5 ns budgets.
  logic adc_down;
  logic open;
  logic strobe_error;
  logic timeout;
  logic raise;

  assign adc_down     = adc_reset & ~rst;
  assign open         = psel & penable & ~done_q & ~adc_reset;
  assign strobe_error = pwrite & pstrb != 4'hF;
  assign timeout      = timer_q == TIMEOUT_LAST & link_q != LINK_HOLD
                        & ~(link_q == LINK_WAIT & ack);
  assign raise        = open & link_q == LINK_IDLE & ~ack & ~strobe_error & ~timeout;

  always_ff @(posedge clk) begin
    if (rst | adc_reset) begin
      link_q  <= LINK_IDLE;
      req_q   <= 1'b0;
      hold_q  <= '0;
      timer_q <= '0;
      done_q  <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
      if (done_q)
        rdata_q <= '0;

      if (open)
        timer_q <= timer_q + 6'd1;
      else
        timer_q <= '0;

      if (open & (strobe_error | timeout)) begin
        done_q  <= 1'b1;
        error_q <= 1'b1;
      end

      case (link_q)
        LINK_IDLE: begin
          if (raise) begin
            req_q  <= 1'b1;
            link_q <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (ack) begin
            req_q   <= 1'b0;
            hold_q  <= '0;
            rdata_q <= rsp_rdata;
            link_q  <= LINK_HOLD;
          end else if (timeout) begin
            link_q <= LINK_ORPHAN;
          end
        end
        LINK_ORPHAN: begin
          if (ack) begin
            req_q  <= 1'b0;
            link_q <= LINK_IDLE;
          end
        end
        default: begin
          hold_q <= hold_q + 2'd1;
          if (hold_q == HOLD_LAST) begin
            done_q  <= 1'b1;
            error_q <= rsp_error_q;
            link_q  <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rsp_error_q <= 1'b0;
    else if (link_q == LINK_WAIT & ack)
      rsp_error_q <= rsp_error;
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      req_write_q <= 1'b0;
      req_addr_q  <= '0;
      req_wdata_q <= '0;
    end else if (raise) begin
      req_write_q <= pwrite;
      req_addr_q  <= paddr[13:2];
      req_wdata_q <= pwdata[19:0];
    end
  end

  assign req       = req_q;
  assign req_write = req_write_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;

  // OUTPUTS
  assign pready  = done_q | adc_down;
  assign pslverr = error_q | adc_down;
  assign prdata  = adc_down ? 32'd0 : rdata_q;

endmodule
