module cbu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  cbu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .rst_n   (rst_in_n),
    .async_in(1'b1),
    .sync_out(released)
  );

  // scan drives the reset pin straight through
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
