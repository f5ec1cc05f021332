`timescale 1ns/1ps

module xcheck_tb;

  parameter CHAINS = 26;

  reg seq_clk = 1'b0;
  reg adc_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg seq_rst_n = 1'b0;
  reg adc_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;

  wire vload_ready;
  wire vout_valid;
  wire [127:0] vout_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire evt_valid;
  wire evt_taken;
  wire [3:0] evt_entry;
  wire [CHAINS-1:0] scan_out;

  real reset_ns;
  real run_ns;
  reg [8*16-1:0] no_reset;
  reg checking = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  integer reads = 0;
  integer failed_reads = 0;
  integer waited;

  cbu dut (
    .vload_valid(1'b0),
    .vload_ready(vload_ready),
    .vload_addr (10'd0),
    .vload_data (128'd0),
    .vout_valid (vout_valid),
    .vout_data  (vout_data),
    .pcap_data  (32'd0),
    .adc_valid  (1'b0),
    .adc_data   (144'd0),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .evt_valid  (evt_valid),
    .evt_taken  (evt_taken),
    .evt_entry  (evt_entry),
    .seq_clk    (seq_clk),
    .adc_clk    (adc_clk),
    .apb_clk    (apb_clk),
    .test_clk   (1'b0),
    .seq_rst_n  (seq_rst_n),
    .adc_rst_n  (adc_rst_n),
    .apb_rst_n  (apb_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // clocks at their functional periods, offset from each other
  initial begin
    #1.3;
    forever begin
      seq_clk = 1'b1;
      #6.0 seq_clk = 1'b0;
      #6.0;
    end
  end

  initial begin
    #0.7;
    forever begin
      adc_clk = 1'b1;
      #5.0 adc_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #2.7;
    forever begin
      apb_clk = 1'b1;
      #20.0 apb_clk = 1'b0;
      #20.0;
    end
  end

  task automatic sample;
    input [8*16-1:0] name;
    input value;
    begin
      samples = samples + 1;
      if (value === 1'bx) begin
        unknown = unknown + 1;
        $display("XCHECK unknown %0s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge seq_clk)
    if (checking) begin
      sample("vout_valid", ^vout_valid);
      sample("vload_ready", ^vload_ready);
      sample("evt_valid", ^evt_valid);
      sample("evt_taken", ^evt_taken);
      sample("evt_entry", ^evt_entry);
    end

  always @(negedge apb_clk)
    if (checking) begin
      sample("apb_pready", ^apb_pready);
      sample("apb_pslverr", ^apb_pslverr);
      sample("scan_out", ^scan_out);
    end

  // apb_prdata is judged in the cycle in which pready ends the access
  task apb_read;
    input [11:0] address;
    begin
      @(posedge apb_clk);
      #5 apb_psel = 1'b1;
      apb_paddr = address;
      @(posedge apb_clk);
      #5 apb_penable = 1'b1;
      waited = 0;
      @(negedge apb_clk);
      while (apb_pready !== 1'b1 && waited < 64) begin
        @(negedge apb_clk);
        waited = waited + 1;
      end
      reads = reads + 1;
      if (apb_pready !== 1'b1) begin
        failed_reads = failed_reads + 1;
        $display("XCHECK read of 0x%03h did not end within 64 cycles", address);
      end else begin
        sample("apb_prdata", ^apb_prdata);
        $display("XCHECK read 0x%03h: prdata %h pslverr %b at %0.3f ns", address, apb_prdata, apb_pslverr, $realtime);
      end
      @(posedge apb_clk);
      #5 apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns) || !$value$plusargs("run_ns=%f", run_ns)) begin
      $display("SIM ERROR: +reset_ns and +run_ns are needed");
      $finish;
    end
    if (!$value$plusargs("no_reset=%s", no_reset))
      no_reset = "none";
    if (no_reset == "seq")
      seq_rst_n = 1'b1;
    if (no_reset == "adc")
      adc_rst_n = 1'b1;
    if (no_reset == "apb")
      apb_rst_n = 1'b1;

    #(reset_ns);
    seq_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;

    #200;
    apb_read(12'h004);
    apb_read(12'h01C);
    apb_read(12'h800);
    apb_read(12'h884);
    if ($realtime < reset_ns + run_ns)
      #(reset_ns + run_ns - $realtime);
    $display("XCHECK samples %0d unknown %0d reads %0d failed reads %0d", samples, unknown, reads, failed_reads);
    $display("SIM DONE");
    $finish;
  end

endmodule
