`timescale 1ns/1ps
module reset_x_tb;

  localparam real ADC_PERIOD = 0.8889;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 6;   // over both minimum widths
  localparam int SETTLE_APB_CYCLES = 4;  // synchronizers of both domains
  localparam int WATCH_ADC_CYCLES = 2000;

  logic        clk_adc = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [4:0]  dith [4];
  logic [15:0] dout [4];
  logic        dout_valid;
  logic [8:0]  scan_out;
  bit          hold_gates;               // functional clock-gate enables held low through reset
  bit          watching;
  int          unknown;
  int          samples;

  kokyu_lin dut (
    .clk_adc     (clk_adc),
    .clk_apb     (clk_apb),
    .rst_adc_n   (rst_adc_n),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'hf),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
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
  always #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;

  initial begin
    #0.37;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // UNKNOWN OUTPUTS
  task automatic look(string edge_name);
    logic [255:0] outputs;
    outputs = {apb_prdata, apb_pready, apb_pslverr, dout_valid, dith[0], dith[1], dith[2], dith[3],
               dout[0], dout[1], dout[2], dout[3], scan_out};
    samples++;
    if ($isunknown(outputs)) begin
      if (unknown < 5)
        $display("%t at %s: unknown output, prdata %h pready %b pslverr %b valid %b dith %h %h %h %h dout %h %h %h %h scan_out %b",
                 $realtime, edge_name, apb_prdata, apb_pready, apb_pslverr, dout_valid, dith[0], dith[1], dith[2], dith[3],
                 dout[0], dout[1], dout[2], dout[3], scan_out);
      unknown++;
    end
  endtask

  always @(negedge clk_adc) if (watching) look("clk_adc");
  always @(negedge clk_apb) if (watching) look("clk_apb");

  // RESET, IDLE AND ONE READ
  initial begin
    hold_gates = $test$plusargs("hold_gates");
    repeat (RESET_APB_CYCLES) @(negedge clk_apb);
    apb_presetn = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    hold_gates = 1'b0;
    repeat (SETTLE_APB_CYCLES) @(negedge clk_apb);
    watching = 1'b1;

    repeat (WATCH_ADC_CYCLES / 2) @(negedge clk_adc);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (!apb_pready);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (WATCH_ADC_CYCLES / 2) @(negedge clk_adc);

    $display("reset_x: %s %0d samples after reset, %0d with an unknown control output%s",
             unknown ? "FAIL" : "PASS", samples, unknown, $test$plusargs("hold_gates") ? ", gate enables held low through reset" : "");
    if (unknown)
      $error("control outputs are unknown after reset");
    $finish;
  end

endmodule
