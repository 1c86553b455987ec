  // BUSY INPUT WITH ANALOG ERRORS
  task automatic busy_adc();
    adc.stage1_gain = 0.9;
    adc.cubic = -1.0e-8;
    adc.dac_error = 0.003;
    adc.set_offsets(20.0);
    adc.busy(26000.0);
    adc.noise = 2.0;
  endtask

  // 1. WORKLOAD
  task automatic test_workload();
    busy_adc();
    count_on = 1;
    load_set(traffic_set(10));
    measure_latency(0.0);
    while (model.cyc < 24000) begin
      reg_check(16'h0c0 + 4 * rng.below(8));
      reg_check(16'h080 + 4 * rng.below(12));
      reg_check(16'h014);
      reg_check(16'h008);
      apb_wait(40);
    end
    measure_latency(0.0);
    count_on = 0;
    if (count_cycles == 0)
      fail("empty throughput window");
    else
      $display("FIGURE samples_per_cycle %0.3f", real'(count_samples) / real'(count_cycles));
    if (model.steps_taken == 0)
      fail("calibration took no step during the workload");

    adc_reset_pulse(6);
    apb_wait(8);
    measure_latency(0.0);
    report_latency();
  endtask

  // 2. GOLDEN VECTORS
  task automatic run_golden(input string name);
    string mem_file;
    string set_file;
    int fd;
    int count;
    int expected_block;
    logic [31:0] data;
    mem_file = {"tests/cases/golden_", name, ".mem"};
    set_file = {"tests/cases/golden_", name, ".set"};
    fd = $fopen(set_file, "r");
    if (fd == 0) begin
      fail({"missing ", set_file});
      return;
    end
    $fclose(fd);
    fd = $fopen(mem_file, "r");
    if (fd == 0) begin
      fail({"missing ", mem_file});
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 256; i++)
      golden_set[i] = 32'hffffffff;
    $readmemh(set_file, golden_set);
    count = golden_set[0];
    if (count < 1 || count > 120) begin
      fail($sformatf("%s: bad write count %0d", set_file, count));
      return;
    end
    expected_block = golden_set[2 * count + 1];
    golden_cycles = golden_set[2 * count + 2];
    if (golden_cycles < 100 || golden_cycles > GOLDEN_MAX) begin
      fail($sformatf("%s: bad cycle count %0d", set_file, golden_cycles));
      golden_cycles = 0;
      return;
    end
    for (int i = 0; i < golden_cycles; i++)
      golden_mem[i] = {160{1'b1}};
    $readmemh(mem_file, golden_mem);
    if (golden_mem[golden_cycles - 1] === {160{1'b1}})
      fail($sformatf("%s: fewer than %0d lines", mem_file, golden_cycles));

    source = SRC_GOLDEN;
    golden_checked = 0;
    golden_cycles = 0;
    adc_reset_pulse(6);
    golden_cycles = golden_set[2 * count + 2];
    apb_wait(8);
    for (int i = 0; i < count; i++) begin
      if ((golden_set[1 + 2 * i] & 16'h3ffc) == 16'h00c)
        wait_safe();
      reg_write(golden_set[1 + 2 * i], golden_set[2 + 2 * i]);
    end
    wait_cycle(golden_cycles + 2);
    if (golden_checked != golden_cycles)
      fail($sformatf("%s: %0d of %0d cycles checked", name, golden_checked, golden_cycles));
    reg_read(16'h018, data);
    if (data !== 32'(expected_block))
      fail($sformatf("%s: SET_BLOCK %0d, file %0d", name, data, expected_block));
    $display("golden %s: %0d cycles checked", name, golden_checked);
    golden_cycles = 0;
    source = SRC_ADC;
  endtask

  task automatic test_golden();
    busy_adc();
    run_golden("basic");
    run_golden("cal");
  endtask

  // 3. RESET OF CLK_ADC ALONE
  // The first transfer after the release may still see the synchronized reset, and then must
  // end with PSLVERR and change nothing; one that starts five clk_apb cycles later must succeed.
  int first_refused;

  task automatic access_after_adc_reset(input bit write, input int addr, input bit [31:0] value);
    logic [31:0] data;
    logic err;
    int waits;
    realtime started;
    forever begin
      started = $realtime;
      apb_xfer(write, addr, value, 4'hf, 0, data, err, waits);
      if (err === 1'b0)
        break;
      first_refused++;
      if (data !== 32'd0)
        fail($sformatf("PSLVERR with data %h after reset", data));
      if (started > rst_rise_time + 5 * APB_PERIOD) begin
        fail("transfer refused five clk_apb cycles after the reset ended");
        break;
      end
    end
    if (write) begin
      if (data !== 32'd0)
        fail("write returned data after reset");
      if (err === 1'b0)
        model.write_word(addr, value);
      reg_check(addr);
    end else if (err === 1'b0 && {1'b0, data} !== model.read_now(addr))
      fail($sformatf("first read after reset: %h, expected %h", data, model.read_now(addr)));
  endtask

  task automatic check_reset_values();
    int addresses[$];
    addresses = '{16'h000, 16'h008, 16'h00c, 16'h014, 16'h018, 16'h01c,
                  16'h040, 16'h044, 16'h048, 16'h04c, 16'h050, 16'h054, 16'h058, 16'h05c, 16'h060,
                  16'h064, 16'h068, 16'h06c, 16'h080, 16'h084, 16'h088, 16'h08c, 16'h090, 16'h094,
                  16'h098, 16'h09c, 16'h0a0, 16'h0a4, 16'h0a8, 16'h0ac, 16'h0c0, 16'h0c4, 16'h0c8,
                  16'h0cc, 16'h0d0, 16'h0d4, 16'h0d8, 16'h0dc};
    expect_value(16'h040, 32'h00010000);
    expect_value(16'h06c, 32'h00040404);
    expect_value(16'h0ac, 32'h00040404);
    expect_value(16'h064, 32'h00000008);
    expect_value(16'h068, 32'h0000000c);
    expect_value(16'h018, 32'h00000000);
    foreach (addresses[i])
      reg_check(addresses[i]);
  endtask

  task automatic test_adc_reset();
    logic [31:0] data;
    logic err;
    int waits;
    int refused;
    int completed_late;
    int unmapped_waits;
    int cut_short;
    int full_length;
    realtime latest_end;
    realtime ended;
    busy_adc();
    load_set(traffic_set(8));
    wait_blocks(2);

    // write open when the reset falls
    fork
      begin
        apb_xfer(1, 16'h044, 32'h0abcd, 4'hf, 0, data, err, waits);
        ended = $realtime;
      end
      begin
        apb_wait(3);
        @(posedge clk_adc);
        rst_adc_n <= 0;
        rst_fall_time = $realtime;
      end
    join
    if (data !== 32'd0)
      fail($sformatf("write open at the reset returned data %h", data));
    if (err === 1'b0 && ended >= rst_fall_time + 5 * APB_PERIOD)
      fail("write open at the reset ended without PSLVERR");
    apb_wait(4);
    apb_xfer(0, 16'h000, 0, 4'h0, 0, data, err, waits);
    if (err !== 1'b1 || data !== 32'd0 || waits != 0)
      fail($sformatf("access in reset: PSLVERR %b data %h after %0d waits", err, data, waits));
    apb_wait(2);
    @(posedge clk_adc);
    rst_adc_n <= 1;
    rst_rise_time = $realtime;
    @(posedge clk_apb);
    access_after_adc_reset(0, 16'h044, 0);
    check_reset_values();
    measure_latency(0.0);

    // read open when the reset falls, swept across the acknowledge
    refused = 0;
    completed_late = 0;
    latest_end = 0;
    first_refused = 0;
    for (int offset = 0; offset < 36; offset++) begin
      bit write_next;
      reg_write(16'h040, 32'h0f123 + offset);
      fork
        begin
          apb_xfer(0, 16'h040, 0, 4'h0, 0, data, err, waits);
          ended = $realtime;
        end
        begin
          @(posedge clk_apb);
          repeat (3 * offset) @(posedge clk_adc);
          rst_adc_n <= 0;
          rst_fall_time = $realtime;
        end
      join
      if (err === 1'b1)
        refused++;
      if (err === 1'b1 && data !== 32'd0)
        fail($sformatf("offset %0d: PSLVERR with data %h", offset, data));
      if (err === 1'b0 && data !== 32'h0f123 + offset)
        fail($sformatf("offset %0d: read %h without PSLVERR, expected %h", offset, data, 32'h0f123 + offset));
      if (err === 1'b0 && ended >= rst_fall_time + 5 * APB_PERIOD)
        fail($sformatf("offset %0d: transfer ended without PSLVERR after the reset", offset));
      if (err === 1'b0 && ended > rst_fall_time) begin
        completed_late++;
        if (ended - rst_fall_time > latest_end)
          latest_end = ended - rst_fall_time;
      end
      while ($realtime < rst_fall_time + 6 * APB_PERIOD)
        @(posedge clk_apb);
      @(posedge clk_adc);
      rst_adc_n <= 1;
      rst_rise_time = $realtime;
      write_next = offset % 2;
      @(posedge clk_apb);
      access_after_adc_reset(write_next, write_next ? 16'h048 : 16'h040, 32'h0e000 + offset);
      if (offset % 12 == 5)
        check_reset_values();
    end

    $display("reset against a read: %0d of 36 arrivals ended with PSLVERR, %0d ended normally up to %0.1f ns after the fall",
             refused, completed_late, latest_end);

    // a read of an unmapped offset, whose own response is an error
    // Stepped by one clk_adc cycle, so that the reset clears the held error response in every
    // cycle of the acknowledge's crossing and of the slave's three-cycle wait.
    apb_xfer(0, 16'h004, 0, 4'h0, 0, data, err, unmapped_waits);
    if (err !== 1'b1 || data !== 32'd0)
      fail($sformatf("unmapped read gave PSLVERR %b data %h", err, data));
    cut_short = 0;
    full_length = 0;
    for (int offset = 0; offset < 108; offset++) begin
      fork
        apb_xfer(0, 16'h004, 0, 4'h0, 0, data, err, waits);
        begin
          @(posedge clk_apb);
          repeat (offset) @(posedge clk_adc);
          rst_adc_n <= 0;
          rst_fall_time = $realtime;
        end
      join
      if (err !== 1'b1 || data !== 32'd0)
        fail($sformatf("offset %0d: unmapped read gave PSLVERR %b data %h", offset, err, data));
      if (waits < unmapped_waits)
        cut_short++;
      else if (waits == unmapped_waits)
        full_length++;
      while ($realtime < rst_fall_time + 6 * APB_PERIOD)
        @(posedge clk_apb);
      @(posedge clk_adc);
      rst_adc_n <= 1;
      rst_rise_time = $realtime;
      apb_wait(8);
    end
    $display("reset against an unmapped read: %0d of 108 arrivals ended early, %0d after the full %0d waits",
             cut_short, full_length, unmapped_waits);
    if (cut_short == 0 || full_length == 0)
      fail("the unmapped read sweep missed the transfer");
    $display("first transfer after a release refused %0d times", first_refused);
    if (refused == 0 || refused == 36)
      fail("the sweep missed the acknowledge");

    load_set(traffic_set(8));
    wait_blocks(1);
    adc_reset_pulse(6);
    apb_wait(8);
    measure_latency(0.0);
    report_latency();
  endtask

  // 4. RESET OF CLK_APB ALONE
  // PREADY and PSLVERR are checked from the fourth clk_apb edge after the fall, once the
  // synchronized reset has reached the slave's registers.
  task automatic test_apb_reset();
    logic [31:0] data;
    logic err;
    int waits;
    busy_adc();
    load_set(traffic_set(8));
    for (int offset = 0; offset < 12; offset++) begin
      bit aborted_write;
      int old_g2;
      aborted_write = offset % 2;
      reg_write(16'h040, 32'h0f000 + offset);
      old_g2 = model.shadow.g2;
      fork
        apb_xfer(aborted_write, aborted_write ? 16'h044 : 16'h040, 32'h0e000 + offset, 4'hf, 0,
                 data, err, waits);
        begin
          apb_wait(1 + offset);
          apb_presetn <= 0;
          apb_abort = 1;
        end
      join
      apb_abort = 0;
      apb_wait(3);
      repeat (3) begin
        @(posedge clk_apb);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail($sformatf("PREADY %b PSLVERR %b during the APB reset", apb_pready, apb_pslverr));
      end
      apb_presetn <= 1;
      if (offset % 3 == 2) begin
        apb_xfer(1, 16'h048, 32'h0d000 + offset, 4'hf, 1, data, err, waits);
        reg_check(16'h048);
      end else
        reg_check(16'h040);
      if (aborted_write) begin
        apb_xfer(0, 16'h044, 0, 4'h0, 0, data, err, waits);
        if (data !== 32'(old_g2) && data !== 32'h0e000 + offset) begin
          fail($sformatf("G2 after an abandoned write: %h", data));
        end else if (sext(data, 18) != model.shadow.g2) begin
          // the crossing finished the abandoned write; a reread agrees
          model.shadow.g2 = sext(data, 18);
          reg_check(16'h044);
        end
      end
    end
    commit_and_wait();
    wait_blocks(2);
  endtask

  // 5. ACCESS WITH CLK_ADC STOPPED
  task automatic timed_out(input bit write, input int addr, input bit [31:0] value);
    logic [31:0] data;
    logic err;
    int waits;
    apb_xfer(write, addr, value, 4'hf, 0, data, err, waits);
    if (err !== 1'b1 || data !== 32'd0)
      fail($sformatf("stopped clock: %h gave PSLVERR %b data %h", addr, err, data));
    if (waits < 60 || waits > 68)
      fail($sformatf("stopped clock: %h ended after %0d wait cycles", addr, waits));
    else
      $display("stopped clock: %h ended after %0d wait cycles", addr, waits);
  endtask

  task automatic test_adc_stop();
    logic [31:0] data;
    int old_g2;
    busy_adc();
    load_set(traffic_set(8));
    wait_blocks(1);
    reg_write(16'h040, 32'h0f0f0);
    old_g2 = model.shadow.g2;
    @(negedge clk_adc);
    adc_clock_on = 0;
    apb_wait(2);
    timed_out(0, 16'h000, 0);
    timed_out(1, 16'h044, 32'h0e0e0);
    timed_out(0, 16'h054, 0);
    apb_wait(5);
    adc_clock_on = 1;
    apb_wait(1);
    reg_check(16'h040);
    reg_read(16'h044, data);
    if (data !== 32'(old_g2) && data !== 32'h0000e0e0)
      fail($sformatf("G2 after a timed-out write: %h", data));
    model.shadow.g2 = sext(data, 18);
    reg_write(16'h048, 32'h0fedc);
    reg_check(16'h048);
    reg_check(16'h000);
    commit_and_wait();
    wait_blocks(2);
  endtask

  // 6. CALIBRATION CONVERGENCE
  task automatic check_near(input string name, input int value, input int target, input int limit);
    if (value > target + limit || value < target - limit)
      fail($sformatf("%s %0d, expected %0d within %0d", name, value, target, limit));
    else
      $display("%s %0d, target %0d, limit %0d", name, value, target, limit);
  endtask

  // The input is held near the middle of a stage-1 code, so the residue is mostly dither and
  // the correlations resolve a gain step within a block of 2^8 cycles. The cubic loop then
  // rests about 30% below the analytic A3, so its limit is half the right value.
  task automatic calibration_adc();
    adc.stage1_gain = 0.9;
    adc.cubic = -0.5 / 16777216.0;
    adc.dac_error = 0.0;
    adc.set_offsets(0.0);
    adc.level(0.0, 2.0);
  endtask

  task automatic test_calibration();
    coef_set_t set;
    logic [31:0] g1;
    logic [31:0] gd;
    logic [31:0] a3;
    int gain_target;
    int cubic_target;
    int gain_low;
    int gain_high;
    int cubic_low;
    int cubic_high;
    calibration_adc();
    gain_target = q16(0.9);
    cubic_target = q16(0.5);

    // from a gain 3% high and no cubic correction
    kokyu_ref::default_set(set);
    set.g1 = q16(0.9 * 1.03);
    set.gd = set.g1;
    set.a3 = 0;
    set.blog2 = 8;
    set.cal_en = 1;
    set.step_g = 6;
    set.step_a = 10;
    load_set(set);
    for (int block = 0; block < 64; block += 8) begin
      $display("block %0d: G1 %0d GD %0d A3 %0d", block, model.active.g1, model.active.gd, model.active.a3);
      wait_blocks(8);
    end
    reg_read(16'h080, g1);
    reg_read(16'h090, gd);
    reg_read(16'h08c, a3);
    check_near("converged G1", sext(g1, 18), gain_target, 2 * 64);
    check_near("converged GD", sext(gd, 18), gain_target, 2 * 64);
    check_near("converged A3", sext(a3, 18), cubic_target, cubic_target / 2);

    // from the right values
    adc_reset_pulse(6);
    apb_wait(8);
    set.g1 = gain_target;
    set.gd = gain_target;
    set.a3 = cubic_target;
    set.step_a = 6;
    load_set(set);
    gain_low = gain_target;
    gain_high = gain_target;
    cubic_low = cubic_target;
    cubic_high = cubic_target;
    for (int block = 0; block < 40; block++) begin
      wait_blocks(1);
      gain_low = (model.active.g1 < gain_low) ? model.active.g1 : gain_low;
      gain_high = (model.active.g1 > gain_high) ? model.active.g1 : gain_high;
      cubic_low = (model.active.a3 < cubic_low) ? model.active.a3 : cubic_low;
      cubic_high = (model.active.a3 > cubic_high) ? model.active.a3 : cubic_high;
    end
    reg_check(16'h080);
    reg_check(16'h090);
    reg_check(16'h08c);
    $display("from the right values: G1 %0d to %0d, A3 %0d to %0d", gain_low, gain_high, cubic_low, cubic_high);
    if (gain_low < gain_target - 64 || gain_high > gain_target + 64)
      fail("G1 left one step around its right value");
    if (cubic_low < cubic_target - 6 * 64 || cubic_high > cubic_target + 6 * 64)
      fail("A3 left six steps around its right value");
  endtask

  // 7. SET UPDATES UNDER TRAFFIC
  task automatic test_set_update();
    coef_set_t set;
    int commits;
    logic [31:0] data;
    commit_sweep();
    busy_adc();
    set = traffic_set(9);
    load_set(set);
    wait_blocks(2);

    // shadow and active while the sequencer steps
    reg_write(16'h040, 32'h0c000);
    reg_write(16'h050, 32'h0c100);
    reg_write(16'h04c, 32'h01000);
    for (int i = 0; i < 4; i++) begin
      wait_blocks(1);
      reg_check(16'h040);
      reg_check(16'h080);
      reg_check(16'h090);
      reg_check(16'h08c);
      reg_check(16'h008);
    end
    if (model.steps_taken == 0)
      fail("no calibration step was taken");

    // two shadow writes with a block end between them
    reg_write(16'h044, 32'h0f800);
    wait_blocks(1);
    reg_write(16'h048, 32'h10400);
    wait_blocks(1);
    reg_check(16'h084);
    reg_check(16'h088);
    commit_and_wait();
    reg_check(16'h018);
    reg_check(16'h084);
    reg_check(16'h088);
    reg_check(16'h080);

    // COMMIT twice before the decision cycle
    reg_write(16'h058, 32'h02000);
    commits = model.commits_applied;
    wait_early();
    reg_write(16'h00c, 1);
    reg_write(16'h00c, 1);
    reg_check(16'h008);
    wait_blocks(3);
    if (model.commits_applied != commits + 1)
      fail("two COMMIT writes did not give one commit");
    reg_check(16'h018);
    reg_check(16'h098);

    // shadow write after COMMIT, before the decision cycle
    wait_early();
    reg_write(16'h00c, 1);
    reg_write(16'h05c, 32'h3f000);
    reg_write(16'h064, 32'h0000002b);
    wait_blocks(2);
    reg_check(16'h09c);
    reg_check(16'h0a4);
    reg_check(16'h018);

    // commits in mid-traffic
    for (int i = 0; i < 4; i++) begin
      set.g1 = q16(0.9) + rng.below(2000) - 1000;
      set.g2 = q16(1.0) + rng.below(2000) - 1000;
      set.gr = q16(1.0) + rng.below(2000) - 1000;
      set.a3 = rng.below(40000) - 20000;
      set.gd = q16(0.9) + rng.below(2000) - 1000;
      for (int j = 0; j < 4; j++)
        set.h[j] = rng.below(60000) - 20000;
      set.delay = 6 + rng.below(7);
      set.min_shift = rng.below(4);
      set.cal_en = rng.below(2);
      set.auto_scale = rng.below(2);
      set.dither_en = i != 2;
      set.step_g = 3 + rng.below(5);
      set.step_a = 3 + rng.below(8);
      load_set(set);
      reg_check(16'h018);
      reg_check(16'h0a4);
      reg_check(16'h0ac);
      wait_blocks(1);
    end
    wait_blocks(1);
  endtask

  // COMMIT ACROSS THE DECISION CYCLE
  // SET_BLOCK and COMMIT_PENDING are read after the set cycle of the block whose decision cycle
  // met the open COMMIT, and the model that agrees with both is kept.
  task automatic settle_commit(output bit early);
    logic [31:0] set_block;
    logic [31:0] status;
    logic err;
    int waits;
    bit main_ok;
    bit early_ok;
    early = 0;
    if (early_model == null)
      return;
    while (model.block_cnt == fork_block && model.pos < 48)
      @(posedge clk_apb);
    if (model.block_cnt != fork_block)
      fail("bench: COMMIT settled after its block");
    apb_xfer(0, 16'h018, 0, 4'h0, 0, set_block, err, waits);
    apb_xfer(0, 16'h008, 0, 4'h0, 0, status, err, waits);
    if (model.block_cnt != fork_block && model.pos >= 24)
      fail("bench: COMMIT settled after the next decision cycle");
    main_ok = set_block == 32'(model.set_block) && status[1] == model.pending;
    early_ok = set_block == 32'(early_model.set_block) && status[1] == early_model.pending;
    if (early_ok && !main_ok) begin
      model = early_model;
      early = 1;
    end else if (!main_ok)
      fail($sformatf("COMMIT across block %0d: SET_BLOCK %0d and COMMIT_PENDING %b fit neither block",
                     fork_block, set_block, status[1]));
    early_model = null;
  endtask

  // time from now to the edge that starts the next decision cycle
  function automatic real decision_lead();
    int cycles;
    cycles = (model.pos < 24) ? 24 - model.pos : model.block_len() - model.pos + 24;
    return adc_edge_time + cycles * adc_cycle_ns - $realtime;
  endfunction

  // One low phase of clk_adc is stretched, so that a clk_apb edge comes exactly lead ns before
  // the next decision cycle; the bench then waits for that edge. A longer cycle only relaxes timing.
  task automatic place_decision(input real lead);
    real stretch;
    realtime start;
    @(posedge clk_apb);
    stretch = lead - decision_lead();
    stretch = stretch - 10.0 * $floor(stretch / 10.0);
    start = $realtime + decision_lead() + stretch - lead;
    @(negedge clk_adc);
    adc_clock_on = 0;
    #(adc_period / 2.0 + stretch);
    adc_clock_on = 1;
    while ($realtime < start - 0.01)
      @(posedge clk_apb);
    if (decision_lead() < lead - 0.01 || decision_lead() > lead + 0.01)
      fail($sformatf("bench: decision cycle %0.3f ns ahead, wanted %0.3f", decision_lead(), lead));
  endtask

  task automatic commit_across(output bit early);
    logic [31:0] data;
    logic err;
    int waits;
    commit_open = 1;
    apb_xfer(1, 16'h00c, 1, 4'hf, 0, data, err, waits);
    commit_open = 0;
    if (err !== 1'b0)
      fail("COMMIT across the decision cycle ended with PSLVERR");
    settle_commit(early);
  endtask

  task automatic wait_block_pos(input int block, input int position);
    while (model.in_reset || model.block_starts < block || (model.block_starts == block && model.pos < position))
      @(posedge clk_apb);
  endtask

  // The input keeps c1, e1 and the dither code where G1, GD and A3 change no output, so the
  // block that takes a commit shows in SET_BLOCK, STATUS and the active set only.
  task automatic commit_sweep();
    coef_set_t set;
    int block;
    real late_lead;
    real early_lead;
    int early_count;
    real lead;
    bit early;
    source = SRC_DIRECT;
    direct_hold = all_lanes(raw_word(0, 0, 25));
    kokyu_ref::default_set(set);
    set.blog2 = 9;
    set.cal_en = 1;
    set.dither_en = 0;
    load_set(set);
    reg_write(16'h040, 32'h0c000);
    reg_write(16'h04c, 32'h01000);
    reg_write(16'h050, 32'h0c400);

    // a COMMIT whose transfer starts 17 to 30 ns before the decision cycle
    early_count = 0;
    late_lead = -1.0;
    early_lead = 1.0e9;
    for (int point = 0; point < 27; point++) begin
      lead = 17.0 + 0.5 * point;
      wait_block_pos(model.block_starts, 48);
      place_decision(lead);
      block = model.block_starts + (model.pos < 24 ? 0 : 1);
      commit_across(early);
      if (early) begin
        $display("COMMIT %0.1f ns before the decision cycle applied in its block", lead);
        early_count++;
        early_lead = (lead < early_lead) ? lead : early_lead;
      end else begin
        $display("COMMIT %0.1f ns before the decision cycle applied in the next block", lead);
        late_lead = (lead > late_lead) ? lead : late_lead;
      end
      wait_block_pos(block + 1, 48);
      reg_check(16'h018);
      reg_check(16'h080);
      reg_check(16'h008);
    end
    if (early_count == 0 || early_count == 27)
      fail("the COMMIT sweep missed the decision cycle");
    else if (late_lead > early_lead)
      fail($sformatf("COMMIT %0.1f ns ahead applied in this block, %0.1f ns ahead in the next", early_lead, late_lead));

    // a second COMMIT between the decision cycle and the set cycle is a new commit
    wait_block_pos(model.block_starts, 48);
    reg_write(16'h00c, 1);
    place_decision((late_lead + early_lead) / 2.0 - 4.0 * adc_cycle_ns);
    block = model.block_starts + (model.pos < 24 ? 0 : 1);
    commit_across(early);
    if (early)
      fail("COMMIT after the decision cycle joined the pending commit");
    wait_safe();
    reg_write(16'h040, 32'h0d000);
    reg_check(16'h008);
    wait_block_pos(block + 1, 48);
    reg_check(16'h018);
    reg_check(16'h080);
    reg_check(16'h008);
    source = SRC_ADC;
  endtask

  // 8. ACCUMULATOR SATURATION AT THE LONGEST BLOCK
  // With the dither off every sign is +1, and a residue held at full scale adds -2^23 a cycle
  // to CUB_P, which leaves the 40-bit range after 2^16 cycles of the first half block.
  task automatic test_overflow();
    coef_set_t set;
    logic [31:0] data;
    kokyu_ref::default_set(set);
    set.dither_en = 0;
    set.blog2 = 18;
    set.g2 = Q_MAX;
    set.gr = Q_MAX;
    source = SRC_DIRECT;
    direct_hold = all_lanes(raw_word(-8, -4, -256));
    load_set(set);
    reg_check(16'h0a8);
    wait_cycle(4128 + 60000);
    reg_read(16'h008, data);
    if (model.acc_ovf || data[0] !== 1'b0)
      fail("ACC_OVF set early");
    while (!model.acc_ovf)
      apb_wait(10);
    $display("accumulator saturated in cycle %0d", model.ovf_cycle);

    // the sum stays at its limit and saturates again every cycle, so the flag wins over W1C
    apb_wait(10);
    reg_write(16'h008, 32'h00000001);
    reg_read(16'h008, data);
    if (data[0] !== 1'b1)
      fail("ACC_OVF cleared while the accumulator kept saturating");

    direct_hold = all_lanes(16'h0000);
    apb_wait(30);
    reg_read(16'h008, data);
    if (data[0] !== 1'b1)
      fail("ACC_OVF not set");
    reg_write(16'h008, 32'hfffffffe);
    reg_read(16'h008, data);
    if (data[0] !== 1'b1)
      fail("ACC_OVF cleared by a write of 0");
    reg_write(16'h008, 32'h00000001);
    reg_read(16'h008, data);
    if (data[0] !== 1'b0)
      fail("ACC_OVF not cleared by a write of 1");
    if (model.sat_low == 0)
      fail("output never saturated");
    status_clear_sweep();
  endtask

  // A clk_adc low phase is stretched so that a clk_apb edge comes exactly `after` ns after a
  // clk_adc edge, and the bench waits for that edge.
  task automatic align_apb(input real after);
    real stretch;
    realtime start;
    @(posedge clk_apb);
    start = $realtime + 20.0;
    stretch = start - adc_edge_time - after;
    stretch = stretch - adc_cycle_ns * $floor(stretch / adc_cycle_ns);
    @(negedge clk_adc);
    adc_clock_on = 0;
    #(adc_period / 2.0 + stretch);
    adc_clock_on = 1;
    while ($realtime < start - 0.01)
      @(posedge clk_apb);
    if ($realtime - adc_edge_time < after - 0.01 || $realtime - adc_edge_time > after + 0.01)
      fail($sformatf("bench: clk_apb edge %0.3f ns after clk_adc, wanted %0.3f", $realtime - adc_edge_time, after));
  endtask

  // CUB_P rests at its lower limit with a zero input. One sample above zero and one at full
  // scale make it saturate in exactly one cycle, which is swept in steps of one cycle across a
  // STATUS write that clears ACC_OVF. The clear's own cycle is not known to the bench, so the
  // flag must read 0 up to one offset and 1 from the next on, and the model takes what it reads.
  task automatic status_clear_sweep();
    logic [31:0] data;
    logic err;
    int waits;
    int first_set;
    int last_clear;
    first_set = 99;
    last_clear = -1;
    for (int offset = 18; offset < 44; offset++) begin
      if (model.acc[2] != ACC_MIN || model.pos >= (model.block_len() >> 1) - 2000)
        fail("bench: CUB_P left its limit before the STATUS sweep");
      align_apb(0.3);
      for (int i = 0; i < offset; i++)
        direct_queue.push_back(all_lanes(16'h0000));
      direct_queue.push_back(all_lanes(raw_word(0, 0, 100)));
      direct_queue.push_back(all_lanes(raw_word(-8, -4, -256)));
      direct_queue.push_back(all_lanes(16'h0000));
      apb_wait(2);
      apb_xfer(1, 16'h008, 32'h1, 4'hf, 0, data, err, waits);
      if (err !== 1'b0)
        fail("STATUS write in the sweep ended with PSLVERR");
      apb_xfer(0, 16'h008, 0, 4'h0, 0, data, err, waits);
      if (err !== 1'b0)
        fail("STATUS read in the sweep ended with PSLVERR");
      model.acc_ovf = data[0];
      if (data[0] === 1'b1) begin
        first_set = (offset < first_set) ? offset : first_set;
        reg_write(16'h008, 32'h1);
        reg_check(16'h008);
      end else
        last_clear = offset;
    end
    $display("STATUS sweep: ACC_OVF cleared with the full-scale sample up to %0d cycles after the aligned edge, set from %0d",
             last_clear, first_set);
    if (last_clear < 0 || first_set == 99)
      fail("the STATUS sweep missed the saturating cycle");
    else if (last_clear > first_set)
      fail("ACC_OVF outcome not monotonic across the STATUS sweep");
  endtask

  // 9. E1 AND COEFFICIENT CORNERS
  task automatic corner_pattern(input int cycles);
    bit [15:0] pattern[$];
    pattern = '{raw_word(0, 0, -1), raw_word(0, 0, -256), raw_word(0, -4, -100), raw_word(-8, -4, -256),
                raw_word(7, 3, 255), raw_word(0, 3, 255), raw_word(0, -4, -256), raw_word(0, -4, 255),
                raw_word(0, 3, -256), 16'hffff, 16'h0000, raw_word(-8, 0, 0), raw_word(7, 0, 0),
                raw_word(-1, -1, -1), raw_word(0, -1, 1), raw_word(3, -3, 100), raw_word(-5, 2, -200),
                raw_word(7, -4, -256), raw_word(-8, 3, 255)};
    for (int i = 0; i < cycles; i++) begin
      bit [63:0] word;
      for (int k = 0; k < 4; k++)
        word[63 - 16 * k -: 16] = (i % 7 == 6) ? 16'(rng.below(65536)) : pattern[(i + 5 * k) % pattern.size()];
      direct_queue.push_back(word);
    end
    while (direct_queue.size() > 0)
      @(posedge clk_apb);
  endtask

  task automatic test_corners();
    coef_set_t set;
    source = SRC_DIRECT;
    direct_hold = '0;
    for (int config_index = 0; config_index < 6; config_index++) begin
      kokyu_ref::default_set(set);
      set.blog2 = 8;
      case (config_index)
        0: set.a3 = q16(1.5);
        1: begin
          set.g1 = Q_MIN;
          set.g2 = Q_MIN;
          set.gr = Q_MIN;
          set.a3 = Q_MIN;
          set.gd = Q_MIN;
          for (int j = 0; j < 4; j++)
            set.h[j] = Q_MIN;
        end
        2: begin
          set.g1 = Q_MAX;
          set.g2 = Q_MAX;
          set.gr = Q_MAX;
          set.a3 = Q_MAX;
          set.gd = Q_MAX;
          for (int j = 0; j < 4; j++)
            set.h[j] = Q_MAX;
        end
        3: begin
          set.g1 = Q_MAX;
          set.h[0] = Q_MAX;
          set.h[1] = Q_MIN;
          set.min_shift = 0;
        end
        4: begin
          set.a3 = Q_MIN;
          set.g1 = Q_MIN;
          set.gd = Q_MAX;
          set.h[0] = Q_MIN;
          set.h[2] = Q_MAX;
          set.dither_en = 0;
        end
        default: begin
          set.a3 = Q_MAX;
          set.g2 = Q_MIN;
          set.gr = Q_MAX;
          set.h[1] = Q_MAX;
          set.h[3] = Q_MIN;
          set.min_shift = 2;
        end
      endcase
      write_set(set);
      fork
        commit_and_wait();
        corner_pattern(300);
      join
      corner_pattern(600);
      reg_check(16'h080 + 4 * config_index);
    end
    if (model.sat_high == 0 || model.sat_low == 0)
      fail($sformatf("output saturation not reached both ways (%0d high, %0d low)",
                     model.sat_high, model.sat_low));
  endtask

  // 10. CAPTURE
  task automatic read_capture(input bit [31:0] previous[$], output bit [31:0] values[$], output int differences);
    int words[$];
    words = '{0, 1, 2, 3, 64, 127, 128, 129, 200, 253, 254, 255};
    differences = 0;
    values.delete();
    for (int lane = 0; lane < 4; lane++)
      foreach (words[i])
        for (int half = 0; half < 2; half++) begin
          logic [31:0] data;
          reg_read(16'h2000 | (lane << 11) | (words[i] << 3) | (half << 2), data);
          if (previous.size() > values.size() && previous[values.size()] != data)
            differences++;
          values.push_back(data);
        end
  endtask

  task automatic capture_once(input bit [31:0] previous[$], output bit [31:0] values[$], output int differences);
    logic [31:0] data;
    logic err;
    int waits;
    wait_safe();
    reg_write(16'h01c, 1);
    reg_check(16'h008);
    while (!(model.cap_active && model.cap_word >= 4 && model.cap_word < 100))
      @(posedge clk_apb);
    apb_xfer(0, 16'h2000 | (2 << 11) | (5 << 3), 0, 4'h0, 1, data, err, waits);
    if (err !== 1'b1)
      fail("capture window read while capturing gave no PSLVERR");
    reg_write(16'h01c, 1);
    while (model.cap_busy())
      @(posedge clk_apb);
    apb_wait(2);
    reg_check(16'h008);
    read_capture(previous, values, differences);
  endtask

  task automatic test_capture();
    bit [31:0] first[$];
    bit [31:0] second[$];
    int differences;
    busy_adc();
    load_set(traffic_set(8));
    wait_blocks(1);
    capture_once(first, first, differences);
    wait_blocks(1);
    capture_once(first, second, differences);
    if (differences < first.size() / 2)
      fail($sformatf("second capture differs in only %0d of %0d words", differences, first.size()));
    if (model.captures != 2)
      fail($sformatf("%0d captures, expected 2", model.captures));
  endtask

  // 11. DITHER DELAYS
  task automatic test_delays();
    coef_set_t set;
    busy_adc();
    set = traffic_set(8);
    set.cal_en = 0;
    for (int delay = 6; delay <= 12; delay++) begin
      set.delay = delay;
      set.min_shift = delay % 4;
      set.auto_scale = delay % 2;
      load_set(set);
      reg_check(16'h0a4);
      wait_blocks(2);
    end
  endtask

  // 12. REGISTER MAP
  task automatic test_registers();
    int bad[$];
    int read_only[$];
    bit [3:0] strobes[$];
    coef_set_t set;
    busy_adc();
    check_reset_values();

    // clamping
    for (int value = 0; value < 16; value++) begin
      reg_write(16'h064, 32'h30 | value);
      expect_value(16'h064, 32'h30 | clamp(value, 6, 12));
    end
    for (int value = 0; value < 32; value += 3) begin
      reg_write(16'h068, value);
      expect_value(16'h068, clamp(value, 8, 18));
    end
    reg_write(16'h068, 31);
    expect_value(16'h068, 18);

    // unused bits, sign extension and the ignored address bits
    reg_write(16'h06c, 32'hffffffff);
    expect_value(16'h06c, 32'h000f0f07);
    reg_write(16'h040, 32'hfffe0000);
    expect_value(16'h040, 32'hfffe0000);
    reg_write(16'h040, 32'h0001ffff);
    expect_value(16'h040, 32'h0001ffff);
    reg_write(16'h040, 32'h00020000);
    expect_value(16'h040, 32'hfffe0000);
    reg_write(16'h043, 32'h12345678);
    expect_value(16'h041, 32'h00005678);
    if (model.fir_taps < 4) begin
      reg_write(16'h060, 32'h00001234);
      expect_value(16'h060, 0);
    end

    // partial strobes
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'he, 4'hb};
    foreach (strobes[i]) begin
      reg_write_strobe(16'h044, 32'h0000beef, strobes[i]);
      reg_check(16'h044);
    end

    // offsets outside the map
    bad = '{16'h004, 16'h010, 16'h020, 16'h03c, 16'h070, 16'h07c, 16'h0b0, 16'h0bc, 16'h0e0,
            16'h0fc, 16'h100, 16'h400, 16'h1ffc};
    foreach (bad[i]) begin
      reg_check(bad[i]);
      reg_write(bad[i], 32'h5a5a5a5a);
    end

    // read-only registers and the capture window
    read_only = '{16'h000, 16'h014, 16'h018, 16'h080, 16'h090, 16'h0a8, 16'h0ac, 16'h0c0, 16'h0dc,
                  16'h2000, 16'h2804, 16'h3ffc};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h00012345);
      if (read_only[i] < 16'h2000)
        reg_check(read_only[i]);
    end

    // write-only registers and W1C
    reg_write(16'h00c, 0);
    expect_value(16'h00c, 0);
    expect_value(16'h01c, 0);
    reg_write(16'h008, 32'hfffffffe);
    expect_value(16'h008, 0);
    reg_write(16'h008, 32'hffffffff);
    expect_value(16'h008, 0);

    // a committed set reads back as the active set
    set = traffic_set(8);
    set.delay = 7;
    set.min_shift = 3;
    load_set(set);
    for (int a = 16'h080; a <= 16'h0ac; a += 4)
      reg_check(a);
    reg_check(16'h018);
    reg_check(16'h014);
    wait_blocks(2);
    for (int a = 16'h0c0; a <= 16'h0dc; a += 4)
      reg_check(a);
    reg_check(16'h008);
  endtask
