module cbu_clock_gate_plain (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__dlclkp_4 u_cell (
    .CLK (clk),
    .GATE(enable),
    .GCLK(gated_clk)
  );

endmodule
