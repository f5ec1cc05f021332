module cbu_prefetch #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         flush,
  input  logic [1:0]         load,
  input  logic               load_on,
  input  logic [9:0]         load_address,
  input  logic [3:0]         load_entry,
  input  logic               load_entry_valid,
  input  logic [15:0][9:0]   entry_source,
  input  logic [15:0][9:0]   entry_info,
  input  logic [15:0][3:0]   next_entry,
  input  logic [15:0]        next_entry_valid,
  input  logic [1:0]         pop,
  output logic [1:0]         head_valid,
  output logic [1:0][127:0]  head_data,
  output logic [1:0][14:0]   head_tag,
  output logic [1:0][NUM_CONDITIONS-1:0] head_condition_select,
  output logic [1:0][3:0]    head_counter_select,
  output logic [1:0]         head_fixed,
  output logic [1:0]         read_select_n,
  output logic [1:0][8:0]    read_row,
  input  logic [1:0][127:0]  read_data,
  output logic [1:0]         issue,
  output logic [1:0][9:0]    issue_address,
  input  logic [1:0]         write_select_n,
  input  logic [8:0]         write_row,
  input  logic [127:0]       write_data
);

  logic               phase;
  logic               read_phase;
  logic [1:0]         owned_bank;
  logic [1:0]         bank_read;
  logic [1:0][8:0]    bank_row;
  logic [1:0][14:0]   issue_tag;
  logic [1:0][1:0]    epoch;
  logic [1:0]         push;
  logic [1:0][127:0]  push_data;
  logic [1:0][14:0]   push_tag;
  logic [1:0][9:0]    push_address;
  logic [1:0]         push_update;
  logic [1:0]         arrival_bank;
  logic               update_valid;
  logic [9:0]         update_address;
  logic [127:0]       update_data;

  logic [1:0]         read_select;
  logic [1:0]         sample_valid;
  logic [1:0]         capture_valid;
  logic [1:0][14:0]   read_tag;
  logic [1:0][14:0]   sample_tag;
  logic [1:0][14:0]   capture_tag;
  logic [1:0][1:0]    read_epoch;
  logic [1:0][1:0]    sample_epoch;
  logic [1:0][1:0]    capture_epoch;
  logic [1:0][8:0]    sample_row;
  logic [1:0][8:0]    capture_row;
  logic [1:0]         capture_update;
  logic [1:0][127:0]  capture_data;

  // bank schedule
  // The read issue has its own copy of the phase, toggled from its own output so that
  // synthesis keeps both. In run 17 it took the phase from the far end of the arrival
  // muxes' buffer tree, 3.5 ns after the clock (phase to u_loader write_enable[0]).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      phase <= !phase;
      read_phase <= !read_phase;
    end
  end

  assign owned_bank[0] = read_phase;
  assign owned_bank[1] = !read_phase;

  // stream buffers A (0) and B (1)
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    cbu_stream_buffer #(
      .NUM_CONDITIONS(NUM_CONDITIONS)
    ) u_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .owned_bank      (owned_bank[stream]),
      .flush           (flush[stream]),
      .load            (load[stream]),
      .load_on         (load_on),
      .load_address    (load_address),
      .load_entry      (load_entry),
      .load_entry_valid(load_entry_valid),
      .entry_source    (entry_source),
      .entry_info      (entry_info),
      .next_entry      (next_entry),
      .next_entry_valid(next_entry_valid),
      .issue           (issue[stream]),
      .issue_address   (issue_address[stream]),
      .issue_tag       (issue_tag[stream]),
      .epoch           (epoch[stream]),
      .push            (push[stream]),
      .push_data       (push_data[stream]),
      .push_tag        (push_tag[stream]),
      .push_address    (push_address[stream]),
      .push_update     (push_update[stream]),
      .update_valid    (update_valid),
      .update_address  (update_address),
      .update_data     (update_data),
      .pop             (pop[stream]),
      .head_valid      (head_valid[stream]),
      .head_data       (head_data[stream]),
      .head_tag        (head_tag[stream]),
      .head_condition_select(head_condition_select[stream]),
      .head_counter_select(head_counter_select[stream]),
      .head_fixed      (head_fixed[stream])
    );
  end

  // read issue, one owner a bank each cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic owner;

    assign owner = (read_phase == 1'(bank)) ? 1'b0 : 1'b1;
    assign bank_read[bank] = issue[owner];
    assign bank_row[bank] = issue_address[owner][9:1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select[bank] <= 1'b0;
        sample_valid[bank] <= 1'b0;
        capture_valid[bank] <= 1'b0;
      end else begin
        read_select[bank] <= bank_read[bank];
        sample_valid[bank] <= read_select[bank];
        capture_valid[bank] <= sample_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read[bank]) begin
        read_row[bank] <= bank_row[bank];
        read_tag[bank] <= issue_tag[owner];
        read_epoch[bank] <= epoch[owner];
      end
      sample_tag[bank] <= read_tag[bank];
      sample_epoch[bank] <= read_epoch[bank];
      sample_row[bank] <= read_row[bank];
      capture_tag[bank] <= sample_tag[bank];
      capture_epoch[bank] <= sample_epoch[bank];
      capture_row[bank] <= sample_row[bank];
    end

    assign capture_update[bank] = update_valid && (update_address == {capture_row[bank], 1'(bank)});

    // dout1 goes straight into the capture register
    always_ff @(posedge clk) begin
      capture_data[bank] <= read_data[bank];
    end

    assign read_select_n[bank] = !read_select[bank];
  end

  // copy of each memory write, one edge behind the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= !(&write_select_n);
    end
  end

  always_ff @(posedge clk) begin
    if (!(&write_select_n)) begin
      update_address <= {write_row, write_select_n[0]};
      update_data <= write_data;
    end
  end

  // A read that buffer A issued three cycles ago arrives in bank !phase, and one of B in bank phase.
  for (genvar stream = 0; stream < 2; stream++) begin : g_arrival
    assign arrival_bank[stream] = (stream == 0) ? !phase : phase;
    assign push[stream] = capture_valid[arrival_bank[stream]] && (capture_epoch[arrival_bank[stream]] == epoch[stream]);
    assign push_data[stream] = capture_data[arrival_bank[stream]];
    assign push_tag[stream] = capture_tag[arrival_bank[stream]];
    assign push_address[stream] = {capture_row[arrival_bank[stream]], arrival_bank[stream]};
    assign push_update[stream] = capture_update[arrival_bank[stream]];
  end

endmodule
