module gate_hold (
  input logic en,
  input logic hold
);

  // While the testbench holds the gates, an enable that is 1 from its reset term alone stays 1,
  // and any other value, unknown included, is taken as a functional enable and held at 0.
  always @(hold) begin
    if (hold)
      force clock_gate.u_icg.ENA = (en === 1'b1);
    else
      release clock_gate.u_icg.ENA;
  end

endmodule

bind clock_gate gate_hold u_gate_hold (.en(en), .hold(reset_x_tb.hold_gates));
