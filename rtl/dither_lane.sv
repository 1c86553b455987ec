// Dither generator and alignment delay line of one lane.
module dither_lane #(
  parameter logic [30:0] SEED = 31'h1234567
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              set_pulse,
  input  logic [3:0]        nxt_delay,
  input  logic [1:0]        nxt_shift,
  input  logic              nxt_dither_en,
  input  logic [17:0]       pos,
  input  logic [4:0]        act_block_log2,
  output logic [4:0]        dith,           // code sent in this cycle
  output logic signed [4:0] code            // aligned code of the sample in the input register
);

  // SET OF THE NEXT CYCLE
  // Both the sent code and the aligned code are registered, so they are formed
  // one cycle ahead with the set that applies from the next edge on.
  logic [3:0] delay_q;
  logic [1:0] shift_q;
  logic       enable_q;
  logic [3:0] delay_next;
  logic [1:0] shift_next;
  logic       enable_next;

  assign delay_next  = set_pulse ? nxt_delay : delay_q;
  assign shift_next  = set_pulse ? nxt_shift : shift_q;
  assign enable_next = set_pulse ? nxt_dither_en : enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_q  <= 4'd8;
      shift_q  <= 2'd0;
      enable_q <= 1'b1;
    end else begin
      delay_q  <= delay_next;
      shift_q  <= shift_next;
      enable_q <= enable_next;
    end
  end

  // LFSR
  logic [30:0] lfsr_q;
  logic [30:0] lfsr_next;

  // five steps of x^31 + x^28 + 1
  assign lfsr_next = {lfsr_q[25:0], lfsr_q[30:26] ^ lfsr_q[27:23]};

  always_ff @(posedge clk) begin
    if (rst)
      lfsr_q <= SEED;
    else
      lfsr_q <= lfsr_next;
  end

  // BLOCK HALF OF THE NEXT CYCLE
  // The position after the last one of a block reads 2^B, whose bit B-1 is clear.
  logic [18:0] pos_next;
  logic [18:0] half_bit;
  logic        second_half;

  assign pos_next    = {1'b0, pos} + 19'd1;
  assign half_bit    = 19'd1 << (act_block_log2 - 5'd1);
  assign second_half = |(pos_next & half_bit);

  // SENT CODE
  logic signed [4:0] raw_code;
  logic signed [4:0] scaled;
  logic [4:0]        send_code;

  assign raw_code = lfsr_next[4:0];
  assign scaled   = raw_code >>> shift_next;

  always_comb begin
    if (!enable_next)
      send_code = 5'd0;
    else if (second_half)
      send_code = ~scaled;
    else
      send_code = scaled;
  end

  // DELAY LINE
  // Entry i holds the code sent i-1 cycles before the current one.
  logic [4:0] line_q [2:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      dith <= 5'd0;
      for (int i = 2; i <= 12; i++)
        line_q[i] <= 5'd0;
    end else begin
      dith      <= send_code;
      line_q[2] <= dith;
      for (int i = 3; i <= 12; i++)
        line_q[i] <= line_q[i-1];
    end
  end

  // ALIGNED CODE
  logic [4:0] aligned;

  always_comb begin
    case (delay_next)
      4'd6:    aligned = line_q[6];
      4'd7:    aligned = line_q[7];
      4'd8:    aligned = line_q[8];
      4'd9:    aligned = line_q[9];
      4'd10:   aligned = line_q[10];
      4'd11:   aligned = line_q[11];
      default: aligned = line_q[12];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      code <= 5'sd0;
    else
      code <= aligned;
  end

endmodule
