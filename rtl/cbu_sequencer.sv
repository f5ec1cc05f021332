module cbu_sequencer #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vload_valid,
  output logic         vload_ready,
  input  logic [9:0]   vload_addr,
  input  logic [127:0] vload_data,
  output logic         vout_valid,
  output logic [127:0] vout_data,
  input  logic [31:0]  pcap_data,
  input  logic [23:0]  flags,
  output logic         evt_valid,
  output logic         evt_taken,
  output logic [3:0]   evt_entry,
  input  logic         reg_access,
  input  logic         read_enable,
  input  logic         reg_write,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error
);

  // register file
  logic [11:2]               read_address;
  logic                      stopped;
  logic                      running;
  logic                      start_error;
  logic                      halted;
  logic                      start_accepted;
  logic                      start_request;
  logic                      stop_request;
  logic [9:0]                start_address;
  logic [2:0]                pcap_delay;
  logic [3:0][15:0]          loop_reload;
  logic [3:0][15:0]          loop_count;
  logic                      table_write;
  logic                      config_write;
  logic [31:0]               table_rdata;
  logic [31:0]               config_rdata;
  logic [31:0]               vout_count;
  logic [31:0]               taken_count;
  logic [31:0]               untaken_count;

  // conditions
  logic [31:0]               match;
  logic [NUM_CONDITIONS-1:0] condition;

  // streams
  logic [1:0]                pop;
  logic [1:0]                flush;
  logic [1:0]                load;
  logic                      load_on;
  logic [9:0]                load_address;
  logic [3:0]                load_entry;
  logic                      load_entry_valid;
  logic [15:0][9:0]          entry_source;
  logic [15:0][9:0]          entry_info;
  logic [15:0][3:0]          next_entry;
  logic [15:0]               next_entry_valid;
  logic [1:0]                head_valid;
  logic [1:0][127:0]         head_data;
  logic [1:0][14:0]          head_tag;
  logic [1:0][NUM_CONDITIONS-1:0] head_condition_select;
  logic [1:0][3:0]           head_counter_select;
  logic [1:0]                head_fixed;
  logic                      advance;
  logic                      switch_stream;
  logic                      select_reset;
  logic                      branch;
  logic                      branch_taken;
  logic                      branch_halt;
  logic [3:0]                branch_entry;

  // vector memory
  logic [1:0]                read_select_n;
  logic [1:0][8:0]           read_row;
  logic [1:0][127:0]         read_data;
  logic [1:0]                stream_read;
  logic [1:0][9:0]           stream_address;
  logic [1:0]                write_select_n;
  logic [8:0]                write_row;
  logic [127:0]              write_data;

  // copy of the bridge's address for reads, loaded behind the synchronized request
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address <= reg_addr;
    end
  end

  // The SDC gives the readback from read_address into u_cond_tree's
  // config_rdata two cycles. That holds because the copy loads the same
  // address again at the edge after the access strobe.
  always @(posedge clk) begin
    if (reg_access && read_enable) begin
      assert (reg_addr == read_address);
    end
  end

  cbu_seq_regs #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .read_address (read_address),
    .reg_wdata    (reg_wdata[15:0]),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .stopped      (stopped),
    .running      (running),
    .start_error  (start_error),
    .halted       (halted),
    .vout_count   (vout_count),
    .taken_count  (taken_count),
    .untaken_count(untaken_count),
    .loop_count   (loop_count),
    .table_rdata  (table_rdata),
    .config_rdata (config_rdata),
    .start_request(start_request),
    .stop_request (stop_request),
    .start_address(start_address),
    .pcap_delay   (pcap_delay),
    .loop_reload  (loop_reload),
    .table_write  (table_write),
    .config_write (config_write)
  );

  cbu_pin_match u_pin_match (
    .clk        (clk),
    .rst_n      (rst_n),
    .pcap_data  (pcap_data),
    .vout_valid (vout_valid),
    .vout_expect(vout_data[95:64]),
    .vout_mask  (vout_data[127:96]),
    .pcap_delay (pcap_delay),
    .match      (match)
  );

  cbu_cond_tree #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_cond_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flags         (flags),
    .match         (match),
    .config_write  (config_write),
    .config_address(reg_addr[9:2]),
    .config_wdata  (reg_wdata),
    .read_address  (read_address[9:2]),
    .config_rdata  (config_rdata),
    .condition     (condition)
  );

  cbu_seq_ctrl #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .start_address   (start_address),
    .loop_reload     (loop_reload),
    .table_write     (table_write),
    .table_address   (reg_addr[6:2]),
    .table_wdata     (reg_wdata),
    .read_address    (read_address[6:2]),
    .table_rdata     (table_rdata),
    .stopped         (stopped),
    .running         (running),
    .start_error     (start_error),
    .halted          (halted),
    .start_accepted  (start_accepted),
    .loop_count      (loop_count),
    .condition       (condition),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_condition_select(head_condition_select),
    .head_counter_select(head_counter_select),
    .head_fixed      (head_fixed),
    .pop             (pop),
    .flush           (flush),
    .load            (load),
    .load_on         (load_on),
    .load_address    (load_address),
    .load_entry      (load_entry),
    .load_entry_valid(load_entry_valid),
    .entry_source    (entry_source),
    .entry_info      (entry_info),
    .next_entry      (next_entry),
    .next_entry_valid(next_entry_valid),
    .advance         (advance),
    .switch_stream   (switch_stream),
    .select_reset    (select_reset),
    .branch          (branch),
    .branch_taken    (branch_taken),
    .branch_halt     (branch_halt),
    .branch_entry    (branch_entry)
  );

  cbu_prefetch #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .load            (load),
    .load_on         (load_on),
    .load_address    (load_address),
    .load_entry      (load_entry),
    .load_entry_valid(load_entry_valid),
    .entry_source    (entry_source),
    .entry_info      (entry_info),
    .next_entry      (next_entry),
    .next_entry_valid(next_entry_valid),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_tag        (head_tag),
    .head_condition_select(head_condition_select),
    .head_counter_select(head_counter_select),
    .head_fixed      (head_fixed),
    .read_select_n   (read_select_n),
    .read_row        (read_row),
    .read_data       (read_data),
    .issue           (stream_read),
    .issue_address   (stream_address),
    .write_select_n  (write_select_n),
    .write_row       (write_row),
    .write_data      (write_data)
  );

  cbu_vout u_vout (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .switch_stream(switch_stream),
    .select_reset (select_reset),
    .head_data    (head_data),
    .vout_valid   (vout_valid),
    .vout_data    (vout_data)
  );

  cbu_events u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start_accepted),
    .branch       (branch),
    .branch_taken (branch_taken),
    .branch_halt  (branch_halt),
    .branch_entry (branch_entry),
    .vout_valid   (vout_valid),
    .evt_valid    (evt_valid),
    .evt_taken    (evt_taken),
    .evt_entry    (evt_entry),
    .vout_count   (vout_count),
    .taken_count  (taken_count),
    .untaken_count(untaken_count)
  );

  cbu_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .vload_valid   (vload_valid),
    .vload_ready   (vload_ready),
    .vload_addr    (vload_addr),
    .vload_data    (vload_data),
    .stream_read   (stream_read),
    .stream_address(stream_address),
    .write_select_n(write_select_n),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  cbu_vmem u_vmem (
    .clk           (clk),
    .write_select_n(write_select_n),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_select_n (read_select_n),
    .read_row      (read_row),
    .read_data     (read_data)
  );

endmodule
