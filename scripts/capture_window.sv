`timescale 1ns/1ps

module capture_window_tb;

  localparam int WORDS = 256;

  kokyu_lin_tb bench ();

  // MACRO PINS
  // The final netlist is flat, so the macros are reached by their escaped instance names.
  wire [3:0] write_pins = {
    bench.dut.\g_lane[3].u_capture.u_sram.u_macro .ce_in & bench.dut.\g_lane[3].u_capture.u_sram.u_macro .we_in,
    bench.dut.\g_lane[2].u_capture.u_sram.u_macro .ce_in & bench.dut.\g_lane[2].u_capture.u_sram.u_macro .we_in,
    bench.dut.\g_lane[1].u_capture.u_sram.u_macro .ce_in & bench.dut.\g_lane[1].u_capture.u_sram.u_macro .we_in,
    bench.dut.\g_lane[0].u_capture.u_sram.u_macro .ce_in & bench.dut.\g_lane[0].u_capture.u_sram.u_macro .we_in
  };

  string vcd_file;
  string window_file;
  realtime last_rise;
  realtime period;
  realtime start_time;
  realtime end_time;
  bit open;
  bit marker;       // toggled at the end so that the dump has a time step there
  int writes;
  int other_edges;
  int split_edges;
  logic [3:0] trailing;

  // CLOCK PERIOD
  // Taken from the bench's clock, which is rounded to the time precision.
  initial begin
    last_rise = -1;
    period = 0;
  end

  always @(posedge bench.clk_adc) begin
    if (last_rise >= 0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // WRITE EDGES
  // Sampled at the bench's clock edge, before any flop of the netlist has loaded.
  always @(posedge bench.clk_adc)
    if (open) begin
      if (write_pins == 4'hf)
        writes++;
      else if (write_pins == 4'h0)
        other_edges++;
      else
        split_edges++;
    end

  // WINDOW
  // The dump opens a quarter period before the first write edge of the first capture and
  // closes exactly WORDS periods later, so that no clock edge lies on either end.
  initial begin
    int window_out;
    open = 0;
    marker = 0;
    writes = 0;
    other_edges = 0;
    split_edges = 0;
    if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("window=%s", window_file)) begin
      $display("capture_window: FAIL +vcd and +window are needed");
      $finish;
    end

    do
      @(negedge bench.clk_adc);
    while ((|write_pins) !== 1'b1);
    if (period == 0) begin
      $display("capture_window: FAIL no clock period seen before the capture");
      $finish;
    end
    #(period / 4);

    start_time = $realtime;
    open = 1;
    $dumpfile(vcd_file);
    $dumpvars(2, bench.dut);
    $dumpvars(1, marker);
    #(WORDS * period);

    // The pins now hold what the next edge samples, which must be no write. The run ends
    // here, because a dump that went on would widen the window.
    end_time = $realtime;
    marker = 1;
    open = 0;
    trailing = write_pins;

    window_out = $fopen(window_file, "w");
    $fdisplay(window_out, "start_ns %.3f", start_time);
    $fdisplay(window_out, "end_ns %.3f", end_time);
    $fdisplay(window_out, "period_ns %.4f", period);
    $fdisplay(window_out, "cycles %0d", WORDS);
    $fdisplay(window_out, "writes %0d", writes);
    $fclose(window_out);

    if (writes != WORDS || other_edges != 0 || split_edges != 0 || trailing !== 4'h0 || bench.errors != 0)
      $display("capture_window: FAIL %0d write edges of %0d, %0d without a write, %0d with only some lanes, lanes %b writing after the window, %0d bench errors",
               writes, WORDS, other_edges, split_edges, trailing, bench.errors);
    else
      $display("capture_window: PASS %0d write edges on all four lanes from %.3f to %.3f ns, period %.4f ns, no bench error",
               writes, start_time, end_time, period);
    $finish;
  end

endmodule
