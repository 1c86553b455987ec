// Wait states of plain APB transfers over phases of clk_adc against clk_apb.
`timescale 1ns/1ps
module transfer_waits_tb;

  localparam int PHASES = 20;
  localparam int ROUNDS = 2;

  logic        clk_adc = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [13:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [4:0]  dith [4];
  logic [15:0] dout [4];
  logic        dout_valid;
  logic [8:0]  scan_out;
  real         adc_period = 0.8333;
  real         stretch = 0.0;

  kokyu_lin dut (
    .clk_adc     (clk_adc),
    .clk_apb     (clk_apb),
    .rst_adc_n   (rst_adc_n),
    .apb_presetn (apb_presetn),
    .apb_paddr   (paddr),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_pprot   (3'd0),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .raw_0       (16'd0),
    .raw_1       (16'd0),
    .raw_2       (16'd0),
    .raw_3       (16'd0),
    .dith_0      (dith[0]),
    .dith_1      (dith[1]),
    .dith_2      (dith[2]),
    .dith_3      (dith[3]),
    .dout_0      (dout[0]),
    .dout_1      (dout[1]),
    .dout_2      (dout[2]),
    .dout_3      (dout[3]),
    .dout_valid  (dout_valid),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // A nonzero stretch lengthens one low phase of clk_adc, which moves its phase against
  // clk_apb by that much.
  always #5 clk_apb = ~clk_apb;

  initial begin
    void'($value$plusargs("period_ns=%f", adc_period));
    forever begin
      #(adc_period / 2.0) clk_adc = 1'b1;
      #(adc_period / 2.0) clk_adc = 1'b0;
      if (stretch > 0.0) begin
        #(stretch);
        stretch = 0.0;
      end
    end
  end

  // TRANSFER
  task automatic transfer(input bit write, input int address, input int data, output int waits, output bit error);
    psel <= 1'b1;
    penable <= 1'b0;
    paddr <= 14'(address);
    pwrite <= write;
    pwdata <= data;
    pstrb <= write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (pready)
        break;
      waits++;
    end
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // SWEEP
  // Each kind of transfer prints its count of wait states per phase, and the run fails on any
  // PSLVERR, since every transfer here must be performed.
  string kinds [4] = '{"read_id", "write_g1", "read_g1", "read_window"};
  int    counts [4][int];
  int    failures = 0;

  initial begin
    int waits;
    bit error;
    repeat (6) @(posedge clk_apb);
    rst_adc_n <= 1'b1;
    apb_presetn <= 1'b1;
    repeat (30) @(posedge clk_apb);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        for (int kind = 0; kind < 4; kind++) begin
          case (kind)
            0: transfer(1'b0, 'h000, 0, waits, error);
            1: transfer(1'b1, 'h040, 'h08164 + phase, waits, error);
            2: transfer(1'b0, 'h040, 0, waits, error);
            default: transfer(1'b0, 'h2000 + 8 * phase, 0, waits, error);
          endcase
          if (error) begin
            $display("transfer %s at phase %0d ended with PSLVERR", kinds[kind], phase);
            failures++;
          end
          counts[kind][waits]++;
          $display("waits %s phase %0d: %0d", kinds[kind], phase, waits);
        end
        @(posedge clk_apb);
      end
      stretch = adc_period / PHASES;
      repeat (2) @(posedge clk_apb);
    end
    foreach (kinds[kind])
      foreach (counts[kind][waits])
        $display("waits %s: %0d transfers with %0d", kinds[kind], counts[kind][waits], waits);
    if (failures != 0)
      $error("transfer_waits: FAIL %0d transfers ended with PSLVERR", failures);
    else
      $display("transfer_waits: PASS %0d phases of %.4f ns", PHASES, adc_period);
    $finish;
  end

endmodule
