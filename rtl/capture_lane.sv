// Capture staging, SRAM and read-back register of one lane.
module capture_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic [15:0]        cap_raw,
  input  logic [4:0]         cap_d,
  input  logic signed [15:0] cap_t,
  input  logic [15:0]        cap_dout,
  input  logic               cap_we,
  input  logic [7:0]         cap_addr,
  input  logic               rd_en,
  input  logic [7:0]         rd_addr,
  output logic [63:0]        rd_data,
  output logic               rd_valid
);

  localparam int FIELDS = 53;  // d, raw, t and dout

  // LANE STAGE
  logic              lane_gclk;
  logic              lane_we_q;
  logic [7:0]        lane_addr_q;
  logic [FIELDS-1:0] lane_data_q;

  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (rst | cap_we),
    .test_en (test_en),
    .gclk    (lane_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_we_q   <= 1'b0;
      lane_addr_q <= '0;
    end else begin
      lane_we_q   <= cap_we;
      lane_addr_q <= cap_addr;
    end
  end

  always_ff @(posedge lane_gclk) begin
    if (rst)
      lane_data_q <= '0;
    else
      lane_data_q <= {cap_d, cap_raw, cap_t, cap_dout};
  end

  // SRAM STAGE
  // These registers drive the macro pins and are placed in its channel.
  logic              sram_gclk;
  logic              sram_ce_q;
  logic              sram_we_q;
  logic [7:0]        sram_addr_q;
  logic [FIELDS-1:0] sram_wdata_q;

  clock_gate u_sram_gate (
    .clk     (clk),
    .en      (rst | lane_we_q),
    .test_en (test_en),
    .gclk    (sram_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce_q   <= 1'b0;
      sram_we_q   <= 1'b0;
      sram_addr_q <= '0;
    end else begin
      sram_ce_q   <= lane_we_q | rd_en;
      sram_we_q   <= lane_we_q;
      sram_addr_q <= lane_we_q ? lane_addr_q : rd_addr;
    end
  end

  always_ff @(posedge sram_gclk) begin
    if (rst)
      sram_wdata_q <= '0;
    else
      sram_wdata_q <= lane_data_q;
  end

  // SRAM
  logic [63:0]        sram_rdata;
  logic [FIELDS-1:0]  sram_fields;
  logic [63-FIELDS:0] sram_unused;  // always written as zero

  capture_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata ({{(64 - FIELDS){1'b0}}, sram_wdata_q}),
    .rdata (sram_rdata)
  );

  assign {sram_unused, sram_fields} = sram_rdata;

  // READ DATA
  // The macro output is unknown in a cycle without a read, so it is taken
  // only in the cycle after the read edge.
  logic              read_q;
  logic              read_gclk;
  logic              rd_valid_q;
  logic [FIELDS-1:0] rd_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q     <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      read_q     <= sram_ce_q & ~sram_we_q;
      rd_valid_q <= read_q;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (rst | read_q),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (rst)
      rd_data_q <= '0;
    else
      rd_data_q <= sram_fields;
  end

  assign rd_data  = {{(64 - FIELDS){1'b0}}, rd_data_q};
  assign rd_valid = rd_valid_q;

endmodule
