// Simulation model of the 256 x 64 SRAM macro, written from its pins.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // ACCESS
  // The output register of the macro is only defined after a read, so a
  // cycle that follows a write, an idle cycle or an unknown enable gives X.
  // An unknown address or write enable may have hit any word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || (^{addr_in, we_in}) === 1'bx) begin
      for (int word = 0; word < 256; word++)
        mem[word] <= 'x;
      rd_out <= 'x;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
