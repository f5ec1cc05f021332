module cbu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic leg0_n;
  logic leg1_n;

  // Two NAND stages take about 0.33 ns at ss against 0.63 ns for a mux2_4,
  // which the clock tree's insertion budget needs. select is static while
  // either clock runs, so the NAND form switches as cleanly as a mux cell.
  sky130_fd_sc_hd__nand2b_4 u_leg0 (
    .A_N(select),
    .B  (clk0),
    .Y  (leg0_n)
  );

  sky130_fd_sc_hd__nand2_4 u_leg1 (
    .A(clk1),
    .B(select),
    .Y(leg1_n)
  );

  sky130_fd_sc_hd__nand2_8 u_out (
    .A(leg0_n),
    .B(leg1_n),
    .Y(clk_out)
  );

endmodule
