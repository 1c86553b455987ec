`timescale 1ns/1ps

package kokyu_tb_pkg;

  // COEFFICIENT SET
  typedef struct {
    int g1;
    int g2;
    int gr;
    int a3;
    int gd;
    int h[4];
    int delay;
    int min_shift;
    int blog2;
    bit cal_en;
    bit auto_scale;
    bit dither_en;
    int step_g;
    int step_a;
  } coef_set_t;

  // Values that the APB side may see late, kept per cycle for reads that straddle a change
  typedef struct {
    bit [31:0] status;
    bit [31:0] block_cnt;
    longint    sums[4];
    bit        cap_busy;
  } snap_t;

  localparam int Q_MAX = 131071;
  localparam int Q_MIN = -131072;
  localparam longint ACC_MAX = 64'sd549755813887;   // 2^39 - 1
  localparam longint ACC_MIN = -64'sd549755813888;  // -2^39

  function automatic int sext(int value, int bits);
    int shifted;
    shifted = value << (32 - bits);
    return shifted >>> (32 - bits);
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic bit [31:0] q_read(int value);
    return 32'(value);
  endfunction

  // PSEUDORANDOM NUMBERS
  // The bench keeps its own generator so that a reseeded $urandom changes no stimulus.
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed | 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next64();
      return int'(value[62:31] % 64'(limit));
    endfunction

    function real uniform();
      bit [63:0] value;
      value = next64();
      return real'(value[52:1]) / 4503599627370496.0;
    endfunction

    function real normal();
      return uniform() + uniform() + uniform() + uniform() - 2.0;
    endfunction
  endclass

  // REFERENCE MODEL
  class kokyu_ref;
    int fir_taps;

    // reset synchronizer
    bit sync1;
    bit sync2;
    bit started;
    bit in_reset;
    longint cyc;
    int resets;

    // sets and sequencer
    coef_set_t shadow;
    coef_set_t active;
    coef_set_t decided;
    bit decision_valid;
    bit decision_commit;
    int decided_shift;
    int shift;
    int pos;
    int block_cnt;
    int set_block;
    bit pending;
    int decisions;
    int block_starts;
    int commits_applied;
    int steps_taken;

    // lanes
    int lfsr[4];
    int sent[4][16];
    longint y_prev[4];
    int t_ring[4][8];
    int out_ring[4][16];
    int dith_now[4];
    int dout_now[4];
    bit valid_now;
    int raw_now[4];
    int d_now[4];
    longint t_now[4];
    longint s_now[4];
    int sat_high;
    int sat_low;

    // correlators
    longint acc[4];
    longint readback[4];
    bit acc_ovf;
    bit near_cur;
    bit near_prev;
    longint ovf_cycle;

    // capture
    bit cap_armed;
    bit cap_active;
    int cap_word;
    int cap_finish;
    bit cap_done;
    bit [63:0] mem[4][256];
    int captures;

    function new();
      fir_taps = 3;
      sync1 = 1;
      sync2 = 1;
      resets = 0;
      for (int k = 0; k < 4; k++)
        for (int w = 0; w < 256; w++)
          mem[k][w] = '0;
      reset_state();
      started = 0;
    endfunction

    static function void default_set(ref coef_set_t set);
      set.g1 = 65536;
      set.g2 = 65536;
      set.gr = 65536;
      set.a3 = 0;
      set.gd = 65536;
      set.h[0] = 65536;
      set.h[1] = 0;
      set.h[2] = 0;
      set.h[3] = 0;
      set.delay = 8;
      set.min_shift = 0;
      set.blog2 = 12;
      set.cal_en = 0;
      set.auto_scale = 0;
      set.dither_en = 1;
      set.step_g = 4;
      set.step_a = 4;
    endfunction

    function void reset_state();
      int seeds[4];
      seeds[0] = 32'h1234567;
      seeds[1] = 32'h2345678;
      seeds[2] = 32'h3456789;
      seeds[3] = 32'h456789A;
      in_reset = 1;
      started = 1;
      cyc = -1;
      default_set(shadow);
      default_set(active);
      default_set(decided);
      decision_valid = 0;
      decision_commit = 0;
      decided_shift = 0;
      shift = 0;
      pos = 0;
      block_cnt = 0;
      set_block = 0;
      pending = 0;
      for (int k = 0; k < 4; k++) begin
        lfsr[k] = seeds[k];
        for (int i = 0; i < 16; i++) begin
          sent[k][i] = 0;
          out_ring[k][i] = 0;
        end
        for (int i = 0; i < 8; i++)
          t_ring[k][i] = 0;
        y_prev[k] = 0;
        dith_now[k] = 0;
        dout_now[k] = 0;
        raw_now[k] = 0;
        d_now[k] = 0;
        t_now[k] = 0;
        s_now[k] = 1;
        acc[k] = 0;
        readback[k] = 0;
      end
      valid_now = 0;
      acc_ovf = 0;
      near_cur = 0;
      near_prev = 0;
      cap_armed = 0;
      cap_active = 0;
      cap_word = 0;
      cap_finish = 0;
      cap_done = 0;
    endfunction

    // One rising edge of clk_adc, with the pins as they were just before it
    function void clock_edge(bit rst_n, int raw_pins[4]);
      bit reset_edge;
      reset_edge = !sync2;
      sync2 = sync1;
      sync1 = rst_n;
      if (reset_edge) begin
        if (!in_reset)
          resets++;
        reset_state();
      end else if (started) begin
        in_reset = 0;
        advance(raw_pins);
      end
    endfunction

    // cycle of the sample that the next edge captures, -1 when that edge resets
    function longint next_cycle();
      if (!sync2)
        return -1;
      return cyc + 1;
    endfunction

    function int block_len();
      return 1 << active.blog2;
    endfunction

    // pos of the cycle that the next edge starts, -1 when that edge resets or starts cycle 0
    function int next_pos();
      if (!sync2 || cyc < 0)
        return -1;
      return (pos == block_len() - 1) ? 0 : pos + 1;
    endfunction

    function int next_delay();
      int next_pos;
      next_pos = (pos == block_len() - 1) ? 0 : pos + 1;
      if (cyc < 0)
        next_pos = 0;
      if (next_pos == 32 && decision_valid)
        return decided.delay;
      return active.delay;
    endfunction

    function void decide();
      longint lin;
      longint cub;
      decision_valid = 1;
      decisions++;
      if (pending) begin
        decided = shadow;
        decision_commit = 1;
        decided_shift = shadow.min_shift;
        return;
      end
      decided = active;
      decision_commit = 0;
      decided_shift = shift;
      if (active.cal_en) begin
        lin = readback[0] + readback[1];
        cub = readback[2] + readback[3];
        if (lin > 0) begin
          decided.g1 = int'(clamp(longint'(active.g1) + (longint'(1) << active.step_g), Q_MIN, Q_MAX));
          decided.gd = int'(clamp(longint'(active.gd) + (longint'(1) << active.step_g), Q_MIN, Q_MAX));
        end else if (lin < 0) begin
          decided.g1 = int'(clamp(longint'(active.g1) - (longint'(1) << active.step_g), Q_MIN, Q_MAX));
          decided.gd = int'(clamp(longint'(active.gd) - (longint'(1) << active.step_g), Q_MIN, Q_MAX));
        end
        if (cub > 0)
          decided.a3 = int'(clamp(longint'(active.a3) - (longint'(1) << active.step_a), Q_MIN, Q_MAX));
        else if (cub < 0)
          decided.a3 = int'(clamp(longint'(active.a3) + (longint'(1) << active.step_a), Q_MIN, Q_MAX));
      end
      if (active.auto_scale) begin
        if (near_prev && shift < 3)
          decided_shift = shift + 1;
        else if (!near_prev && shift > active.min_shift)
          decided_shift = shift - 1;
      end
    endfunction

    function void apply_decision();
      if (decided.g1 != active.g1 || decided.gd != active.gd || decided.a3 != active.a3)
        if (!decision_commit)
          steps_taken++;
      active = decided;
      shift = decided_shift;
      if (decision_commit) begin
        pending = 0;
        set_block = block_cnt;
        commits_applied++;
      end
      decision_valid = 0;
    endfunction

    function void advance(int raw_pins[4]);
      longint n;
      bit second_half;
      longint y_cur[4];
      longint presum_lin;
      longint presum_cub;
      longint total;
      int half;

      cyc++;
      n = cyc;

      // block position
      if (n == 0) begin
        pos = 0;
        block_starts++;
      end else if (pos == block_len() - 1) begin
        pos = 0;
        block_cnt = (block_cnt + 1) & 16'hffff;
        block_starts++;
      end else begin
        pos++;
      end
      if (pos == 24)
        decide();
      if (pos == 32 && decision_valid)
        apply_decision();
      second_half = pos >= (block_len() >> 1);

      // dither codes sent in this cycle
      for (int k = 0; k < 4; k++) begin
        int state;
        int raw_code;
        int scaled;
        state = lfsr[k];
        for (int i = 0; i < 5; i++)
          state = ((state << 1) | (((state >> 30) ^ (state >> 27)) & 1)) & 32'h7fffffff;
        lfsr[k] = state;
        raw_code = sext(state & 31, 5);
        scaled = raw_code >>> shift;
        if (second_half)
          scaled = ~scaled;
        sent[k][n % 16] = active.dither_en ? scaled : 0;
        dith_now[k] = sent[k][n % 16];
      end

      // reconstruction
      presum_lin = 0;
      presum_cub = 0;
      for (int k = 0; k < 4; k++) begin
        longint c1, c2, r, e1, d, q, u, c3;
        longint t1, t2, t3, t4, t5, t;
        longint tl, t8;
        raw_now[k] = raw_pins[k] & 16'hffff;
        c1 = sext(raw_now[k] >> 12, 4);
        c2 = sext(raw_now[k] >> 9, 3);
        r = sext(raw_now[k], 9);
        e1 = c2 * 512 + r;
        d = (n - active.delay >= 0) ? sent[k][(n - active.delay) % 16] : 0;
        d_now[k] = int'(d);
        t1 = (longint'(active.g1) * c1) >>> 2;
        t2 = (longint'(active.g2) * c2) >>> 5;
        t3 = (longint'(active.gr) * r) >>> 14;
        q = e1 * e1;
        u = q * e1;
        c3 = u >>> 14;
        t4 = (longint'(active.a3) * c3) >>> 24;
        t5 = (longint'(active.gd) * d) >>> 9;
        t = t2 + t3 + t4 - t5;
        y_cur[k] = t1 + t;
        t_now[k] = t;
        t_ring[k][n % 8] = int'(t);
        s_now[k] = (d >= 0) ? 1 : -1;
        tl = clamp(t >>> 2, -8192, 8191);
        t8 = clamp(t >>> 6, -128, 127);
        presum_lin += s_now[k] * tl;
        presum_cub += s_now[k] * t8 * t8 * t8;
        if (e1 > 1663 || e1 < -2175)
          near_cur = 1;
      end

      // polyphase FIR, rounding and saturation
      for (int k = 0; k < 4; k++) begin
        longint sum;
        longint rounded;
        sum = 0;
        for (int j = 0; j < fir_taps; j++) begin
          if (k - j >= 0)
            sum += longint'(active.h[j]) * y_cur[k - j];
          else
            sum += longint'(active.h[j]) * y_prev[k - j + 4];
        end
        rounded = (sum + 131072 - ((sum < 0) ? 1 : 0)) >>> 18;
        if (rounded > 32767)
          sat_high++;
        if (rounded < -32768)
          sat_low++;
        out_ring[k][n % 16] = int'(clamp(rounded, -32768, 32767));
      end
      for (int k = 0; k < 4; k++) begin
        y_prev[k] = y_cur[k];
        dout_now[k] = (n >= 13) ? out_ring[k][(n - 13) % 16] : 0;
      end
      valid_now = n >= 13;

      // correlators
      half = second_half ? 1 : 0;
      total = acc[half] + presum_lin;
      if (total > ACC_MAX || total < ACC_MIN) begin
        acc_ovf = 1;
        ovf_cycle = n;
      end
      acc[half] = clamp(total, ACC_MIN, ACC_MAX);
      total = acc[2 + half] + presum_cub;
      if (total > ACC_MAX || total < ACC_MIN) begin
        acc_ovf = 1;
        ovf_cycle = n;
      end
      acc[2 + half] = clamp(total, ACC_MIN, ACC_MAX);

      // capture
      if (cap_armed && pos == 0) begin
        cap_armed = 0;
        cap_active = 1;
        cap_word = 0;
      end
      if (cap_active) begin
        for (int k = 0; k < 4; k++) begin
          int t_old;
          t_old = (n >= 7) ? t_ring[k][(n - 7) % 8] : 0;
          mem[k][cap_word] = {11'd0, 5'(d_now[k]), 16'(raw_now[k]), 16'(t_old), 16'(dout_now[k])};
        end
        cap_word++;
        if (cap_word == 256) begin
          cap_active = 0;
          cap_finish = 2;
          captures++;
        end
      end else if (cap_finish > 0) begin
        cap_finish--;
        if (cap_finish == 0)
          cap_done = 1;
      end

      // block end
      if (pos == block_len() - 1) begin
        for (int i = 0; i < 4; i++) begin
          readback[i] = acc[i];
          acc[i] = 0;
        end
        near_prev = near_cur;
        near_cur = 0;
      end
    endfunction

    function bit cap_busy();
      return cap_armed || cap_active || cap_finish > 0;
    endfunction

    function bit [31:0] status_word();
      bit [31:0] value;
      value = 0;
      value[0] = acc_ovf;
      value[1] = pending;
      value[2] = cap_busy();
      value[3] = cap_done;
      value[5:4] = 2'(shift);
      return value;
    endfunction

    function snap_t snapshot();
      snap_t value;
      value.status = status_word();
      value.block_cnt = 32'(block_cnt);
      for (int i = 0; i < 4; i++)
        value.sums[i] = readback[i];
      value.cap_busy = cap_busy();
      return value;
    endfunction

    function bit [31:0] set_word(coef_set_t set, int index);
      case (index)
        0: return q_read(set.g1);
        1: return q_read(set.g2);
        2: return q_read(set.gr);
        3: return q_read(set.a3);
        4: return q_read(set.gd);
        5, 6, 7, 8: return (index - 5 < fir_taps) ? q_read(set.h[index - 5]) : 32'd0;
        9: return {26'd0, 2'(set.min_shift), 4'(set.delay)};
        10: return {27'd0, 5'(set.blog2)};
        default: return {12'd0, 4'(set.step_a), 4'd0, 4'(set.step_g), 5'd0,
                         set.dither_en, set.auto_scale, set.cal_en};
      endcase
    endfunction

    // {PSLVERR, PRDATA} of a read performed now, with the late values taken from a snapshot
    function bit [32:0] read_word(int addr, snap_t late);
      int a;
      a = addr & 16'h3ffc;
      if (a >= 16'h2000) begin
        int lane;
        int word;
        if (late.cap_busy)
          return {1'b1, 32'd0};
        lane = (a >> 11) & 3;
        word = (a >> 3) & 255;
        return {1'b0, (a & 4) ? mem[lane][word][63:32] : mem[lane][word][31:0]};
      end
      case (a)
        16'h000: return {1'b0, 24'h000100, 8'(fir_taps)};
        16'h008: return {1'b0, late.status};
        16'h00c: return {1'b0, 32'd0};
        16'h014: return {1'b0, late.block_cnt};
        16'h018: return {1'b0, 16'd0, 16'(set_block)};
        16'h01c: return {1'b0, 32'd0};
        default: ;
      endcase
      if (a >= 16'h040 && a <= 16'h06c)
        return {1'b0, set_word(shadow, (a - 16'h040) >> 2)};
      if (a >= 16'h080 && a <= 16'h0ac)
        return {1'b0, set_word(active, (a - 16'h080) >> 2)};
      if (a >= 16'h0c0 && a <= 16'h0dc) begin
        longint sum;
        sum = late.sums[(a - 16'h0c0) >> 3];
        if (a & 4)
          return {1'b0, 32'(sum >>> 32)};
        return {1'b0, sum[31:0]};
      end
      return {1'b1, 32'd0};
    endfunction

    function bit [32:0] read_now(int addr);
      return read_word(addr, snapshot());
    endfunction

    function bit late_register(int addr);
      int a;
      a = addr & 16'h3ffc;
      return a == 16'h008 || a == 16'h014 || (a >= 16'h0c0 && a <= 16'h0dc) || a >= 16'h2000;
    endfunction

    function bit write_rejected(int addr, bit [3:0] strb);
      int a;
      a = addr & 16'h3ffc;
      if (strb != 4'hf)
        return 1;
      return !((a >= 16'h040 && a <= 16'h06c) || a == 16'h008 || a == 16'h00c || a == 16'h01c);
    endfunction

    // An accepted write, performed now
    function void write_word(int addr, bit [31:0] data);
      int a;
      a = addr & 16'h3ffc;
      if (a >= 16'h040 && a <= 16'h06c) begin
        int index;
        index = (a - 16'h040) >> 2;
        case (index)
          0: shadow.g1 = sext(data, 18);
          1: shadow.g2 = sext(data, 18);
          2: shadow.gr = sext(data, 18);
          3: shadow.a3 = sext(data, 18);
          4: shadow.gd = sext(data, 18);
          5, 6, 7, 8: if (index - 5 < fir_taps) shadow.h[index - 5] = sext(data, 18);
          9: begin
            shadow.delay = int'(clamp(data[3:0], 6, 12));
            shadow.min_shift = data[5:4];
          end
          10: shadow.blog2 = int'(clamp(data[4:0], 8, 18));
          default: begin
            shadow.cal_en = data[0];
            shadow.auto_scale = data[1];
            shadow.dither_en = data[2];
            shadow.step_g = data[11:8];
            shadow.step_a = data[19:16];
          end
        endcase
      end else if (a == 16'h008) begin
        if (data[0])
          acc_ovf = 0;
      end else if (a == 16'h00c) begin
        if (data[0])
          pending = 1;
      end else if (a == 16'h01c) begin
        if (data[0] && !cap_busy()) begin
          cap_armed = 1;
          cap_done = 0;
        end
      end
    endfunction
  endclass

  // ADC STIMULUS
  // A pipelined converter whose first stage takes the dither into its residue, with gain,
  // cubic and offset errors. Voltages are in output LSBs.
  class kokyu_adc;
    real stage1_gain;      // interstage gain relative to nominal
    real cubic;            // residue amplifier, per LSB squared
    real dac_error;        // dither DAC, relative
    real comparator[16];   // stage-1 threshold offsets
    real noise;            // rms, LSB
    real tone_amp[3];
    real tone_freq[3];
    real tone_phase[3];
    real offset;
    int mode;              // 0 tones, 1 level with noise
    bench_random rng;
    int clipped;

    function new(bit [63:0] seed);
      rng = new(seed);
      stage1_gain = 0.9;
      cubic = 0.0;
      dac_error = 0.0;
      noise = 1.0;
      offset = 0.0;
      mode = 0;
      clipped = 0;
      for (int i = 0; i < 16; i++)
        comparator[i] = 0.0;
      for (int i = 0; i < 3; i++) begin
        tone_amp[i] = 0.0;
        tone_freq[i] = 0.0;
        tone_phase[i] = 0.0;
      end
    endfunction

    function void set_offsets(real size);
      for (int i = 0; i < 16; i++)
        comparator[i] = size * (2.0 * rng.uniform() - 1.0);
    endfunction

    function void busy(real amplitude);
      mode = 0;
      tone_amp[0] = 0.52 * amplitude;
      tone_amp[1] = 0.31 * amplitude;
      tone_amp[2] = 0.17 * amplitude;
      tone_freq[0] = 0.0371;
      tone_freq[1] = 0.1213;
      tone_freq[2] = 0.3547;
      tone_phase[0] = 0.3;
      tone_phase[1] = 1.7;
      tone_phase[2] = 4.1;
    endfunction

    function void level(real value, real rms);
      mode = 1;
      offset = value;
      noise = rms;
    endfunction

    function real input_at(longint index);
      real value;
      if (mode == 1)
        return offset + noise * rng.normal();
      value = 0.0;
      for (int i = 0; i < 3; i++)
        value += tone_amp[i] * $sin(6.283185307179586 * tone_freq[i] * real'(index) + tone_phase[i]);
      return value + noise * rng.normal();
    endfunction

    // raw word of one sample, with the dither code injected D cycles earlier
    function int convert(real vin, int code);
      int c1;
      int c2;
      int e_q;
      int r;
      real residue;
      real amplified;
      real e1;
      c1 = -8;
      for (int j = -7; j <= 7; j++)
        if (vin >= 4096.0 * real'(j) - 2304.0 + comparator[j + 8])
          c1 = j;
      residue = vin - 4096.0 * real'(c1) + 32.0 * (1.0 + dac_error) * real'(code);
      amplified = stage1_gain * residue;
      e1 = amplified + cubic * amplified * amplified * amplified;
      e_q = int'($floor(e1 + 0.5));
      if (e_q > 1791 || e_q < -2304)
        clipped++;
      e_q = int'(clamp(e_q, -2304, 1791));
      c2 = int'(clamp(int'($floor((real'(e_q) + 256.0) / 512.0)), -4, 3));
      r = int'(clamp(e_q - 512 * c2, -256, 255));
      return ((c1 & 15) << 12) | ((c2 & 7) << 9) | (r & 511);
    endfunction
  endclass

endpackage
