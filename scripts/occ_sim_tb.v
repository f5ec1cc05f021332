`timescale 1ns/1ps

module occ_sim_tb;

  parameter CHAINS = 26;

  reg seq_clk = 1'b0;
  reg adc_clk = 1'b0;
  reg test_clk = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  real seq_period;
  real adc_period;
  real capture_ns;
  real offset;
  integer captures;
  integer shift_cycles;
  integer capture;
  integer cycle;
  integer events;
  reg [8*512-1:0] events_file;
  reg running = 1'b1;

  // resets held inactive, apb_clk idle
  cbu dut (
    .vload_valid(1'b0),
    .vload_ready(),
    .vload_addr (10'd0),
    .vload_data (128'd0),
    .vout_valid (),
    .vout_data  (),
    .pcap_data  (32'd0),
    .adc_valid  (1'b0),
    .adc_data   (144'd0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .evt_valid  (),
    .evt_taken  (),
    .evt_entry  (),
    .seq_clk    (seq_clk),
    .adc_clk    (adc_clk),
    .apb_clk    (1'b0),
    .test_clk   (test_clk),
    .seq_rst_n  (1'b1),
    .adc_rst_n  (1'b1),
    .apb_rst_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "occ_probes.vh"

  always @(scan_en) $fwrite(events, "%0.3f scan_en %b\n", $realtime, scan_en);
  always @(test_clk) $fwrite(events, "%0.3f test_clk %b\n", $realtime, test_clk);

  // free-running functional clocks, offset from the test_clk grid
  initial begin
    #1.3;
    while (running) begin
      seq_clk = 1'b1;
      #(seq_period / 2.0);
      seq_clk = 1'b0;
      #(seq_period / 2.0);
    end
  end

  initial begin
    #0.7;
    while (running) begin
      adc_clk = 1'b1;
      #(adc_period / 2.0);
      adc_clk = 1'b0;
      #(adc_period / 2.0);
    end
  end

  task shift;
    input integer count;
    begin
      for (cycle = 0; cycle < count; cycle = cycle + 1) begin
        scan_in = ~scan_in;
        #20 test_clk = 1'b1;
        #20 test_clk = 1'b0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seq_period=%f", seq_period) || !$value$plusargs("adc_period=%f", adc_period)
        || !$value$plusargs("captures=%d", captures) || !$value$plusargs("shift=%d", shift_cycles)
        || !$value$plusargs("capture_ns=%f", capture_ns) || !$value$plusargs("events=%s", events_file)) begin
      $display("SIM ERROR: +seq_period, +adc_period, +captures, +shift, +capture_ns and +events are needed");
      $finish;
    end
    events = $fopen(events_file, "w");

    // scan_en moves while test_clk is low, at a phase that differs from capture to capture
    shift(shift_cycles);
    for (capture = 0; capture < captures; capture = capture + 1) begin
      offset = 5.0 + 2.9 * (capture % 5);
      #(offset);
      scan_en = 1'b0;
      #(capture_ns);
      scan_en = 1'b1;
      #(20.0 - offset);
      shift(shift_cycles);
    end

    running = 1'b0;
    #40;
    $fclose(events);
    $display("SIM DONE %0d captures", captures);
    $finish;
  end

endmodule
