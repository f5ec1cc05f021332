module cbu_occ (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_seen;
  logic scan_en_last;
  logic first_pulse;
  logic second_pulse;
  logic gate_enable;

  // control registers run on the free-running clock and need no reset,
  // since scan_en held high in shift flushes them within four cycles
  cbu_sync #(
    .WIDTH(1)
  ) u_scan_en_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(scan_en),
    .sync_out(scan_en_seen)
  );

  always_ff @(posedge clk) begin
    scan_en_last <= scan_en_seen;
    first_pulse <= scan_en_last & ~scan_en_seen;
    second_pulse <= first_pulse;
  end

  // capture window
  assign gate_enable = ~test_mode | first_pulse | second_pulse;

  // scan_en must change while test_clk is low, so the switch leaves no runt pulse
  cbu_gated_clock_mux u_mux (
    .clk0   (clk),
    .enable (gate_enable),
    .clk1   (test_clk),
    .select (test_mode & scan_en),
    .clk_out(clk_out)
  );

endmodule
