module cbu_gated_clock_mux (
  input  logic clk0,
  input  logic enable,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic enable_held;
  logic leg0_n;
  logic leg1_n;

  // enable latch, open while clk0 is low
  sky130_fd_sc_hd__dlxtn_1 u_latch (
    .D     (enable),
    .GATE_N(clk0),
    .Q     (enable_held)
  );

  // The latch feeds the functional NAND in place of a dlclkp ahead of it,
  // which keeps the clock path to two NAND stages. enable_held moves only
  // while clk0 is low, when u_leg0 holds its output high, so the gated clock
  // has no glitch.
  sky130_fd_sc_hd__nand3b_4 u_leg0 (
    .A_N(select),
    .B  (clk0),
    .C  (enable_held),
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
