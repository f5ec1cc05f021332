module cbu #(
  parameter int NUM_CONDITIONS = 24,
  localparam int SCAN_CHAINS = 26
) (
  input  logic                   vload_valid,
  output logic                   vload_ready,
  input  logic [9:0]             vload_addr,
  input  logic [127:0]           vload_data,
  output logic                   vout_valid,
  output logic [127:0]           vout_data,
  input  logic [31:0]            pcap_data,
  input  logic                   adc_valid,
  input  logic [143:0]           adc_data,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   evt_valid,
  output logic                   evt_taken,
  output logic [3:0]             evt_entry,
  input  logic                   seq_clk,
  input  logic                   adc_clk,
  input  logic                   apb_clk,
  input  logic                   test_clk,
  input  logic                   seq_rst_n,
  input  logic                   adc_rst_n,
  input  logic                   apb_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks
  logic seq_clock;
  logic adc_clock;
  logic apb_clock;

  cbu_occ u_seq_occ (
    .clk      (seq_clk),
    .test_clk (test_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (seq_clock)
  );

  cbu_occ u_adc_occ (
    .clk      (adc_clk),
    .test_clk (test_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (adc_clock)
  );

  cbu_clock_mux u_apb_clock_mux (
    .clk0   (apb_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(apb_clock)
  );

  // resets
  logic seq_reset_n;
  logic adc_reset_n;
  logic apb_reset_n;

  cbu_reset_sync u_seq_reset_sync (
    .clk      (seq_clock),
    .rst_in_n (seq_rst_n),
    .test_mode(test_mode),
    .rst_out_n(seq_reset_n)
  );

  cbu_reset_sync u_adc_reset_sync (
    .clk      (adc_clock),
    .rst_in_n (adc_rst_n),
    .test_mode(test_mode),
    .rst_out_n(adc_reset_n)
  );

  cbu_reset_sync u_apb_reset_sync (
    .clk      (apb_clock),
    .rst_in_n (apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // register access
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        seq_request;
  logic        seq_acknowledge;
  logic        seq_access;
  logic        seq_request_seen;
  logic [31:0] seq_rdata;
  logic        seq_error;
  logic [31:0] seq_read_data;
  logic        seq_read_error;
  logic        adc_request;
  logic        adc_acknowledge;
  logic        adc_access;
  logic [31:0] adc_rdata;
  logic        adc_error;
  logic [31:0] adc_read_data;
  logic        adc_read_error;

  cbu_apb_bridge u_apb_bridge (
    .clk            (apb_clock),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .seq_rst_n      (seq_rst_n),
    .adc_rst_n      (adc_rst_n),
    .seq_request    (seq_request),
    .adc_request    (adc_request),
    .seq_acknowledge(seq_acknowledge),
    .adc_acknowledge(adc_acknowledge),
    .seq_read_data  (seq_read_data),
    .seq_read_error (seq_read_error),
    .adc_read_data  (adc_read_data),
    .adc_read_error (adc_read_error),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata)
  );

  cbu_reg_target u_seq_target (
    .clk         (seq_clock),
    .rst_n       (seq_reset_n),
    .request     (seq_request),
    .acknowledge (seq_acknowledge),
    .request_seen(seq_request_seen),
    .reg_access  (seq_access),
    .reg_rdata   (seq_rdata),
    .reg_error   (seq_error),
    .read_data   (seq_read_data),
    .read_error  (seq_read_error)
  );

  cbu_reg_target u_adc_target (
    .clk         (adc_clock),
    .rst_n       (adc_reset_n),
    .request     (adc_request),
    .acknowledge (adc_acknowledge),
    .request_seen(),
    .reg_access  (adc_access),
    .reg_rdata   (adc_rdata),
    .reg_error   (adc_error),
    .read_data   (adc_read_data),
    .read_error  (adc_read_error)
  );

  // analog front
  logic [143:0] raw_low;
  logic [143:0] raw_high;
  logic [143:0] avg_low;
  logic [143:0] avg_high;
  logic [23:0]  adc_flags;
  logic [31:0]  sample_count;

  cbu_adc_regs u_adc_regs (
    .clk         (adc_clock),
    .rst_n       (adc_reset_n),
    .scan_en     (scan_en),
    .reg_access  (adc_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (adc_rdata),
    .reg_error   (adc_error),
    .sample_count(sample_count),
    .flags       (adc_flags),
    .raw_low     (raw_low),
    .raw_high    (raw_high),
    .avg_low     (avg_low),
    .avg_high    (avg_high)
  );

  cbu_adc_front u_adc_front (
    .clk         (adc_clock),
    .rst_n       (adc_reset_n),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .raw_low     (raw_low),
    .raw_high    (raw_high),
    .avg_low     (avg_low),
    .avg_high    (avg_high),
    .flags       (adc_flags),
    .sample_count(sample_count)
  );

  // flag crossing
  logic [23:0] tree_flags;

  cbu_flag_cdc u_flag_cdc (
    .write_clk(adc_clock),
    .read_clk (seq_clock),
    .seq_rst_n(seq_rst_n),
    .adc_rst_n(adc_rst_n),
    .test_mode(test_mode),
    .flags_in (adc_flags),
    .flags_out(tree_flags)
  );

  // sequencer
  cbu_sequencer #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_sequencer (
    .clk        (seq_clock),
    .rst_n      (seq_reset_n),
    .scan_en    (scan_en),
    .vload_valid(vload_valid),
    .vload_ready(vload_ready),
    .vload_addr (vload_addr),
    .vload_data (vload_data),
    .vout_valid (vout_valid),
    .vout_data  (vout_data),
    .pcap_data  (pcap_data),
    .flags      (tree_flags),
    .evt_valid  (evt_valid),
    .evt_taken  (evt_taken),
    .evt_entry  (evt_entry),
    .reg_access (seq_access),
    .read_enable(seq_request_seen),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (seq_rdata),
    .reg_error  (seq_error)
  );

endmodule
