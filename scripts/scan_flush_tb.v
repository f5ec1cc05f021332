`timescale 1ns/1ps

module scan_flush_tb;

  parameter CHAINS = 26;
  parameter MAX_CYCLES = 4096;

  reg test_clk = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] stimulus [0:MAX_CYCLES];
  reg [8*512-1:0] stimulus_file;
  reg [8*512-1:0] response_file;
  integer cycles;
  integer cycle;
  integer response;

  // functional clocks idle, resets held inactive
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
    .seq_clk    (1'b0),
    .adc_clk    (1'b0),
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

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("SIM ERROR: +cycles, +stimulus and +response are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SIM ERROR: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // scan_in changes and scan_out is sampled while test_clk is low
    scan_in = stimulus[0];
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      #20 test_clk = 1'b1;
      #20 test_clk = 1'b0;
      $fwrite(response, "%b\n", scan_out);
      if (cycle < cycles)
        scan_in = stimulus[cycle];
    end

    $fclose(response);
    $display("SIM DONE %0d shift cycles", cycles);
    $finish;
  end

endmodule
