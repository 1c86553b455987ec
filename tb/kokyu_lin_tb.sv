`timescale 1ns/1ps

module kokyu_lin_tb;
  import kokyu_tb_pkg::*;

  localparam int GOLDEN_MAX = 32768;
  localparam int LATE = 24;            // cycles that a counter or status may trail the model
  localparam real APB_PERIOD = 10.0;

  // CLOCKS AND RESETS
  real adc_period;
  logic clk_adc;
  logic clk_apb;
  bit adc_clock_on;
  logic rst_adc_n;
  logic apb_presetn;

  initial begin
    adc_period = 0.8889;
    void'($value$plusargs("period_ns=%f", adc_period));
    adc_clock_on = 1;
    clk_adc = 0;
    forever begin
      #(adc_period / 2.0);
      if (!clk_adc && !adc_clock_on)
        wait (adc_clock_on);
      clk_adc = !clk_adc;
    end
  end

  initial begin
    clk_apb = 0;
    #0.37;
    forever #(APB_PERIOD / 2.0) clk_apb = !clk_apb;
  end

  // PORTS
  logic [13:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [15:0] raw_0;
  logic [15:0] raw_1;
  logic [15:0] raw_2;
  logic [15:0] raw_3;
  wire [4:0] dith_0;
  wire [4:0] dith_1;
  wire [4:0] dith_2;
  wire [4:0] dith_3;
  wire [15:0] dout_0;
  wire [15:0] dout_1;
  wire [15:0] dout_2;
  wire [15:0] dout_3;
  wire dout_valid;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  kokyu_lin dut (
    .clk_adc     (clk_adc),
    .clk_apb     (clk_apb),
    .rst_adc_n   (rst_adc_n),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .raw_0       (raw_0),
    .raw_1       (raw_1),
    .raw_2       (raw_2),
    .raw_3       (raw_3),
    .dith_0      (dith_0),
    .dith_1      (dith_1),
    .dith_2      (dith_2),
    .dith_3      (dith_3),
    .dout_0      (dout_0),
    .dout_1      (dout_1),
    .dout_2      (dout_2),
    .dout_3      (dout_3),
    .dout_valid  (dout_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  kokyu_ref model;
  kokyu_adc adc;
  bench_random rng;
  string test_name;
  int errors;
  longint adc_edges;

  // stimulus sources
  localparam int SRC_ADC = 0;
  localparam int SRC_DIRECT = 1;
  localparam int SRC_GOLDEN = 2;
  int source;
  bit [63:0] direct_queue[$];
  bit [63:0] direct_hold;
  int obs_dith[4][16];

  // golden vectors
  bit [159:0] golden_mem[0:GOLDEN_MAX-1];
  bit [31:0] golden_set[0:255];
  int golden_cycles;
  int golden_checked;

  // throughput and latency
  bit count_on;
  longint count_cycles;
  longint count_samples;
  longint marker_cycle;
  bit marker_found[4];
  int marker_latency[4];
  int latency_seen[$];

  // check counts
  longint checked_samples;
  longint checked_codes;

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, model.cyc, $realtime);
    if (errors == 25) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic int raw_pin(int k);
    case (k)
      0: return raw_0;
      1: return raw_1;
      2: return raw_2;
      default: return raw_3;
    endcase
  endfunction

  function automatic logic [4:0] dith_pin(int k);
    case (k)
      0: return dith_0;
      1: return dith_1;
      2: return dith_2;
      default: return dith_3;
    endcase
  endfunction

  function automatic logic [15:0] dout_pin(int k);
    case (k)
      0: return dout_0;
      1: return dout_1;
      2: return dout_2;
      default: return dout_3;
    endcase
  endfunction

  // SAMPLE SCOREBOARD
  // Pins are read at the rising edge, before it takes effect, so they hold the cycle that ends there.
  task automatic check_outputs();
    longint m;
    bit valid_ok;
    m = model.cyc;
    valid_ok = dout_valid === model.valid_now;
    if (!valid_ok)
      fail($sformatf("dout_valid %b, expected %b", dout_valid, model.valid_now));
    for (int k = 0; k < 4; k++) begin
      logic [4:0] dith_value;
      logic [15:0] dout_value;
      dith_value = dith_pin(k);
      dout_value = dout_pin(k);
      if (dith_value !== 5'(model.dith_now[k]))
        fail($sformatf("dith_%0d %0d, expected %0d", k, $signed(dith_value), model.dith_now[k]));
      if (dout_value !== 16'(model.dout_now[k]))
        fail($sformatf("dout_%0d %0d, expected %0d (sample %0d)", k, $signed(dout_value),
                       model.dout_now[k], m - 13));
      checked_codes++;
      if (model.valid_now)
        checked_samples++;
      if (m >= 0)
        obs_dith[k][m % 16] = sext(int'(dith_value), 5);
    end
    if (count_on && m >= 13) begin
      count_cycles++;
      if (dout_valid === 1'b1)
        for (int k = 0; k < 4; k++)
          if (dout_pin(k) === 16'(model.dout_now[k]))
            count_samples++;
    end
    if (source == SRC_GOLDEN && m >= 0 && m < golden_cycles) begin
      bit [159:0] word;
      word = golden_mem[m];
      for (int k = 0; k < 4; k++) begin
        if (dith_pin(k) !== word[92 - 8 * k -: 5])
          fail($sformatf("golden: dith_%0d %0d, file %0d", k, $signed(dith_pin(k)),
                         $signed(word[92 - 8 * k -: 5])));
        if (dout_pin(k) !== word[63 - 16 * k -: 16])
          fail($sformatf("golden: dout_%0d %0d, file %0d", k, $signed(dout_pin(k)),
                         $signed(word[63 - 16 * k -: 16])));
      end
      golden_checked++;
    end
    if (marker_cycle >= 0 && m >= marker_cycle)
      for (int k = 0; k < 4; k++)
        if (!marker_found[k] && $signed(dout_pin(k)) > 16'sd8000) begin
          marker_found[k] = 1;
          marker_latency[k] = int'(m - marker_cycle);
        end
  endtask

  // ADC AND DIRECT STIMULUS
  function automatic bit [63:0] next_raw();
    longint c;
    bit [63:0] word;
    int delay;
    c = model.next_cycle();
    if (c < 0)
      return direct_hold;
    if (source == SRC_GOLDEN) begin
      if (c < golden_cycles)
        return golden_mem[c][159:96];
      return '0;
    end
    if (source == SRC_DIRECT || direct_queue.size() > 0) begin
      if (direct_queue.size() > 0)
        direct_hold = direct_queue.pop_front();
      return direct_hold;
    end
    delay = model.next_delay();
    for (int k = 0; k < 4; k++) begin
      int code;
      code = (c - delay >= 0) ? obs_dith[k][(c - delay) % 16] : 0;
      word[63 - 16 * k -: 16] = 16'(adc.convert(adc.input_at(4 * c + k), code));
    end
    return word;
  endfunction

  // APB MONITOR STATE
  snap_t snap_ring[32];
  bit mon_open;
  int mon_addr;
  bit mon_reset_seen;
  bit [32:0] mon_allowed[$];

  function automatic void allow(bit [32:0] value);
    foreach (mon_allowed[i])
      if (mon_allowed[i] == value)
        return;
    mon_allowed.push_back(value);
  endfunction

  // COMMIT ACROSS A DECISION CYCLE
  // While a COMMIT transfer is open across a decision cycle, a second model takes the commit
  // at that decision cycle, and the bench later keeps whichever model the registers agree with.
  kokyu_ref early_model;
  bit commit_open;
  int fork_block;
  realtime adc_edge_time;
  real adc_cycle_ns;                   // period as simulated, after rounding to the time precision

  // PER-CYCLE WORK
  always @(posedge clk_adc) begin
    int pins[4];
    bit [63:0] word;
    adc_edges++;
    if (adc_edges == 3)
      adc_cycle_ns = $realtime - adc_edge_time;
    adc_edge_time = $realtime;
    if (model.started && !model.in_reset)
      check_outputs();
    else if (model.started && model.in_reset) begin
      if (dout_valid !== 1'b0)
        fail("dout_valid high in reset");
      for (int k = 0; k < 4; k++)
        if (dout_pin(k) !== 16'd0 || dith_pin(k) !== 5'd0)
          fail($sformatf("lane %0d output not zero in reset", k));
    end
    for (int k = 0; k < 4; k++)
      pins[k] = raw_pin(k);
    if (commit_open && early_model == null && !model.in_reset && model.next_pos() == 24) begin
      early_model = new model;
      early_model.pending = 1;
      fork_block = model.block_cnt;
    end
    model.clock_edge(rst_adc_n === 1'b1, pins);
    if (early_model != null)
      early_model.clock_edge(rst_adc_n === 1'b1, pins);
    snap_ring[adc_edges % 32] = model.snapshot();
    if (mon_open) begin
      if (model.in_reset)
        mon_reset_seen = 1;
      if (!mon_reset_seen)
        allow(model.read_now(mon_addr));
    end
    word = next_raw();
    raw_0 <= word[63:48];
    raw_1 <= word[47:32];
    raw_2 <= word[31:16];
    raw_3 <= word[15:0];
  end

  // APB MASTER
  bit apb_abort;
  realtime rst_fall_time;
  realtime rst_rise_time;

  function automatic bit status_match(bit [32:0] allowed, bit [32:0] actual);
    bit [32:0] mask;
    mask = '1;
    if (allowed[32] == 1'b0 && (mon_addr & 16'h3ffc) == 16'h008 && allowed[2])
      mask[3] = 1'b0;
    return (allowed & mask) == (actual & mask);
  endfunction

  // One transfer, started at a clk_apb edge. The model sees a write when it ends, so writes
  // that a decision cycle or block start could see are placed by wait_safe.
  task automatic apb_transfer(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strb,
                              input bit check, output logic [31:0] rdata, output logic err, output int waits);
    int decisions_start;
    int starts_start;
    int resets_start;
    bit late;
    realtime time_start;
    bit near_reset;
    bit matched;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_paddr <= 14'(addr);
    apb_pwrite <= write;
    apb_pwdata <= write ? data : rng.next64();
    apb_pstrb <= write ? strb : 4'h0;
    apb_pprot <= 3'(rng.below(8));
    @(posedge clk_apb);
    apb_penable <= 1;
    time_start = $realtime;
    decisions_start = model.decisions;
    starts_start = model.block_starts;
    resets_start = model.resets;
    late = model.late_register(addr);
    mon_allowed.delete();
    mon_addr = addr;
    mon_reset_seen = model.in_reset;
    if (!write && !model.in_reset) begin
      if (late)
        for (int i = 0; i < LATE && i < adc_edges; i++)
          allow(model.read_word(addr, snap_ring[(adc_edges - i) % 32]));
      allow(model.read_now(addr));
    end
    mon_open = !write;
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_abort)
        break;
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB transfer at %h never ended", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    if (apb_abort) begin
      mon_open = 0;
      err = 1;
      rdata = 0;
      return;
    end
    if (!write && late && adc_clock_on)
      #(LATE * adc_period);
    mon_open = 0;
    near_reset = mon_reset_seen || model.resets != resets_start || rst_adc_n !== 1'b1
                 || time_start < rst_rise_time + 6 * APB_PERIOD;

    if (write) begin
      bit rejected;
      bit sensitive;
      int a;
      a = addr & 16'h3ffc;
      rejected = model.write_rejected(addr, strb);
      sensitive = ((a >= 16'h040 && a <= 16'h06c) && model.pending) || a == 16'h00c;
      if (check && sensitive && model.decisions != decisions_start)
        fail($sformatf("bench: write to %h overlapped a decision cycle", addr));
      if (check && a == 16'h01c && model.block_starts != starts_start)
        fail($sformatf("bench: capture arm at %h overlapped a block start", addr));
      if (err === 1'b0 && !near_reset && !rejected)
        model.write_word(addr, data);
      if (check && !near_reset && err !== rejected)
        fail($sformatf("write %h strb %h: PSLVERR %b, expected %b", addr, strb, err, rejected));
      if (check && rdata !== 32'd0)
        fail($sformatf("write %h: PRDATA %h, expected zero", addr, rdata));
    end else if (check) begin
      if (near_reset)
        allow({1'b1, 32'd0});
      matched = 0;
      foreach (mon_allowed[i])
        if (status_match(mon_allowed[i], {err, rdata}))
          matched = 1;
      if (err === 1'b1 && rdata !== 32'd0)
        matched = 0;
      if (!matched) begin
        string options;
        options = "";
        foreach (mon_allowed[i])
          options = {options, $sformatf(" %b/%h", mon_allowed[i][32], mon_allowed[i][31:0])};
        fail($sformatf("read %h: PSLVERR %b data %h, expected one of%s", addr, err, rdata, options));
      end
    end
  endtask


  // Every transfer runs in this one process, which the tests reach through apb_xfer.
  bit request_valid;
  bit request_write;
  int request_addr;
  bit [31:0] request_data;
  bit [3:0] request_strb;
  bit request_check;
  bit response_valid;
  logic [31:0] response_rdata;
  logic response_err;
  int response_waits;

  initial begin
    request_valid = 0;
    response_valid = 0;
    forever begin
      wait (request_valid);
      request_valid = 0;
      apb_transfer(request_write, request_addr, request_data, request_strb, request_check,
                   response_rdata, response_err, response_waits);
      response_valid = 1;
    end
  end

  task automatic apb_xfer(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strb,
                          input bit check, output logic [31:0] rdata, output logic err, output int waits);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_check = check;
    response_valid = 0;
    request_valid = 1;
    wait (response_valid);
    response_valid = 0;
    rdata = response_rdata;
    err = response_err;
    waits = response_waits;
  endtask

  task automatic reg_write(input int addr, input bit [31:0] data);
    logic [31:0] rdata;
    logic err;
    int waits;
    apb_xfer(1, addr, data, 4'hf, 1, rdata, err, waits);
  endtask

  task automatic reg_write_strobe(input int addr, input bit [31:0] data, input bit [3:0] strb);
    logic [31:0] rdata;
    logic err;
    int waits;
    apb_xfer(1, addr, data, strb, 1, rdata, err, waits);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    logic err;
    int waits;
    apb_xfer(0, addr, 0, 4'h0, 1, data, err, waits);
  endtask

  task automatic reg_check(input int addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic expect_value(input int addr, input bit [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic apb_wait(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  task automatic adc_wait(input int count);
    repeat (count) @(posedge clk_adc);
  endtask

  // Writes that the decision cycle or a block start reads are placed away from both.
  task automatic wait_safe();
    while (model.in_reset || model.cyc < 0 || model.pos < 40 || model.pos > model.block_len() - 140)
      @(posedge clk_apb);
  endtask

  task automatic wait_early();
    while (model.in_reset || model.cyc < 0 || model.pos < 40 || model.pos > 120)
      @(posedge clk_apb);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (model.in_reset || model.cyc < cycle)
      @(posedge clk_apb);
  endtask

  task automatic wait_blocks(input int count);
    int target;
    target = model.block_starts + count;
    while (model.block_starts < target)
      @(posedge clk_apb);
  endtask

  task automatic read_id();
    logic [31:0] data;
    logic err;
    int waits;
    apb_xfer(0, 16'h000, 0, 4'h0, 0, data, err, waits);
    if (err !== 1'b0 || data[31:8] !== 24'h000100 || data[7:0] < 2 || data[7:0] > 4)
      fail($sformatf("ID reads %h, PSLVERR %b", data, err));
    else
      model.fir_taps = data[7:0];
  endtask

  // SET PROGRAMMING
  function automatic bit [31:0] ctrl_word(coef_set_t set);
    return {12'd0, 4'(set.step_a), 4'd0, 4'(set.step_g), 5'd0, set.dither_en, set.auto_scale, set.cal_en};
  endfunction

  task automatic write_set(input coef_set_t set);
    if (model.pending)
      wait_safe();
    reg_write(16'h040, 32'(set.g1));
    if (model.pending)
      wait_safe();
    reg_write(16'h044, 32'(set.g2));
    if (model.pending)
      wait_safe();
    reg_write(16'h048, 32'(set.gr));
    if (model.pending)
      wait_safe();
    reg_write(16'h04c, 32'(set.a3));
    if (model.pending)
      wait_safe();
    reg_write(16'h050, 32'(set.gd));
    for (int j = 0; j < 4; j++) begin
      if (model.pending)
        wait_safe();
      reg_write(16'h054 + 4 * j, 32'(set.h[j]));
    end
    if (model.pending)
      wait_safe();
    reg_write(16'h064, {26'd0, 2'(set.min_shift), 4'(set.delay)});
    if (model.pending)
      wait_safe();
    reg_write(16'h068, 32'(set.blog2));
    if (model.pending)
      wait_safe();
    reg_write(16'h06c, ctrl_word(set));
  endtask

  task automatic commit_and_wait();
    int target;
    target = model.commits_applied + 1;
    wait_safe();
    reg_write(16'h00c, 1);
    while (model.commits_applied < target)
      @(posedge clk_apb);
  endtask

  task automatic load_set(input coef_set_t set);
    write_set(set);
    commit_and_wait();
  endtask

  function automatic int q16(real value);
    return int'(clamp(longint'($floor(value * 65536.0 + 0.5)), Q_MIN, Q_MAX));
  endfunction

  function automatic coef_set_t traffic_set(int blog2);
    coef_set_t set;
    kokyu_ref::default_set(set);
    set.g1 = q16(0.9) + 300;
    set.g2 = q16(1.0) - 200;
    set.gr = q16(1.0) + 150;
    set.a3 = 10000;
    set.gd = q16(0.9) - 250;
    set.h[0] = q16(0.75);
    set.h[1] = q16(0.2);
    set.h[2] = q16(-0.1);
    set.h[3] = q16(0.05);
    set.delay = 9;
    set.min_shift = 1;
    set.blog2 = blog2;
    set.cal_en = 1;
    set.auto_scale = 1;
    set.dither_en = 1;
    set.step_g = 5;
    set.step_a = 7;
    return set;
  endfunction

  function automatic bit [63:0] all_lanes(bit [15:0] value);
    return {value, value, value, value};
  endfunction

  function automatic bit [15:0] raw_word(int c1, int c2, int r);
    return {4'(c1), 3'(c2), 9'(r)};
  endfunction

  // RESETS
  task automatic adc_reset_pulse(input int apb_cycles);
    @(posedge clk_adc);
    rst_adc_n <= 0;
    rst_fall_time = $realtime;
    apb_wait(apb_cycles);
    @(posedge clk_adc);
    rst_adc_n <= 1;
    rst_rise_time = $realtime;
  endtask

  task automatic start_run();
    rst_adc_n = 0;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    scan_en = 0;
    scan_in = 0;
    raw_0 = 0;
    raw_1 = 0;
    raw_2 = 0;
    raw_3 = 0;
    rst_fall_time = 0;
    apb_wait(6);
    apb_presetn <= 1;
    @(posedge clk_adc);
    rst_adc_n <= 1;
    rst_rise_time = $realtime;
    apb_wait(8);
    read_id();
  endtask

  // LATENCY MARKER
  // The input goes quiet around one full-scale sample on every lane, and the first large output
  // on each lane gives its latency.
  task automatic measure_latency(input real quiet_level);
    int saved_mode;
    real saved_offset;
    real saved_noise;
    saved_mode = adc.mode;
    saved_offset = adc.offset;
    saved_noise = adc.noise;
    adc.level(quiet_level, 1.0);
    adc_wait(30);
    #(adc_period / 4.0);
    for (int k = 0; k < 4; k++)
      marker_found[k] = 0;
    marker_cycle = model.cyc + 2;
    direct_queue.push_back(all_lanes(raw_word(6, 0, 0)));
    adc_wait(40);
    for (int k = 0; k < 4; k++) begin
      if (!marker_found[k])
        fail($sformatf("marker not seen on lane %0d", k));
      else begin
        latency_seen.push_back(marker_latency[k]);
        if (marker_latency[k] != 13)
          fail($sformatf("latency %0d on lane %0d", marker_latency[k], k));
      end
    end
    marker_cycle = -1;
    adc.mode = saved_mode;
    adc.offset = saved_offset;
    adc.noise = saved_noise;
  endtask

  task automatic report_latency();
    bit same;
    same = latency_seen.size() > 0;
    foreach (latency_seen[i])
      if (latency_seen[i] != latency_seen[0])
        same = 0;
    if (!same)
      fail("latency differs between lanes or resets");
    else
      $display("FIGURE latency_cycles %0d", latency_seen[0]);
  endtask

  // TESTS
  `include "kokyu_lin_tests.svh"

  // WATCHDOG
  initial begin
    #(1000000.0);
    $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
    $finish;
  end

  initial begin
    errors = 0;
    adc_edges = 0;
    source = SRC_ADC;
    direct_hold = '0;
    count_on = 0;
    count_cycles = 0;
    count_samples = 0;
    marker_cycle = -1;
    mon_open = 0;
    apb_abort = 0;
    golden_cycles = 0;
    golden_checked = 0;
    checked_samples = 0;
    checked_codes = 0;
    rst_rise_time = 0;
    rst_fall_time = 0;
    commit_open = 0;
    early_model = null;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 16; i++)
        obs_dith[k][i] = 0;
    model = new();
    rng = new(64'h6b6f6b79756c696e);
    adc = new(64'h0123456789abcdef);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_run();
    case (test_name)
      "workload": test_workload();
      "golden": test_golden();
      "adc_reset": test_adc_reset();
      "apb_reset": test_apb_reset();
      "adc_stop": test_adc_stop();
      "calibration": test_calibration();
      "set_update": test_set_update();
      "overflow": test_overflow();
      "corners": test_corners();
      "capture": test_capture();
      "delays": test_delays();
      "registers": test_registers();
      default: fail("unknown test");
    endcase
    apb_wait(4);
    $display("FIGURE cycles %0d", adc_edges);
    $display("checked %0d output samples and %0d dither codes", checked_samples, checked_codes);
    if (checked_samples == 0)
      fail("no output sample was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
