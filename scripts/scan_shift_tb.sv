`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chains::*;

  localparam int CHAINS = 9;
  localparam int EXTRA = 200;            // bits checked after each chain has filled

  logic        clk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [4:0]  dith [4];
  logic [15:0] dout [4];
  logic        dout_valid;

  kokyu_lin dut (
    .clk_adc     (clk),
    .clk_apb     (clk),
    .rst_adc_n   (1'b0),
    .apb_presetn (1'b0),
    .apb_paddr   (14'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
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
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT CLOCK
  always #5 clk = ~clk;

  // PATTERN AND CHECK
  // Bit k of a chain is applied before rising edge k and leaves the chain after edge
  // k + length - 1, inverted once for every inverting stage on the way.
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;
  int flops;

  initial begin
    cycles = EXTRA;
    foreach (CHAIN_LENGTH[chain]) cycles = (CHAIN_LENGTH[chain] + EXTRA > cycles) ? CHAIN_LENGTH[chain] + EXTRA : cycles;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index <= cycles; bit_index++)
        pattern[chain][bit_index] = $urandom_range(0, 1);
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - CHAIN_LENGTH[chain];
        if (first >= 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][first] ^ CHAIN_INVERTS[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count - 1, scan_out[chain], pattern[chain][first] ^ CHAIN_INVERTS[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end
    @(negedge clk);

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      flops += CHAIN_LENGTH[chain];
      if (errors[chain] || checked[chain] < EXTRA) begin
        $error("chain %0d does not shift", chain);
        failed++;
      end
    end
    $display("scan_shift: %s %0d chains, %0d flops, %0d of them failing", failed ? "FAIL" : "PASS", CHAINS, flops, failed);
    $finish;
  end

endmodule
