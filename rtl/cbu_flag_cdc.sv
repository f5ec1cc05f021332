module cbu_flag_cdc (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        seq_rst_n,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic [23:0] flags_in,
  output logic [23:0] flags_out
);

  // eight entries and no full flag, since a pair is written every 20 ns and
  // read within 50 ns, so no more than three entries are ever in use
  logic [23:0] entry [8];

  // writer reset view
  logic write_seq_run;
  logic write_adc_run;
  logic write_run;
  logic reader_held_seen;

  // the reset synchronizers in this block have no reset of their own, so
  // assertion is seen at a clock edge and the pointers only move on edges
  cbu_sync #(
    .WIDTH(2)
  ) u_write_reset_sync (
    .clk     (write_clk),
    .rst_n   (1'b1),
    .async_in({seq_rst_n, adc_rst_n}),
    .sync_out({write_seq_run, write_adc_run})
  );

  assign write_run = write_seq_run & write_adc_run;

  // writer
  logic        reader_held;
  logic        pair_second;
  logic [23:0] pair_first;
  logic [2:0]  write_pointer;
  logic [2:0]  write_gray;
  logic [2:0]  write_pointer_next;

  cbu_sync #(
    .WIDTH(1)
  ) u_reader_held_sync (
    .clk     (write_clk),
    .rst_n   (1'b1),
    .async_in(reader_held),
    .sync_out(reader_held_seen)
  );

  assign write_pointer_next = write_pointer + 3'd1;

  // the pointer is cleared only once the reader is known to be held, so the
  // reader never samples it in the middle of a multi-bit change
  always_ff @(posedge write_clk) begin
    if (!write_run) begin
      pair_second <= 1'b0;
      if (reader_held_seen) begin
        write_pointer <= '0;
        write_gray <= '0;
      end
    end else begin
      pair_second <= ~pair_second;
      if (!pair_second) begin
        pair_first <= flags_in;
      end else begin
        entry[write_pointer] <= pair_first | flags_in;
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // reader reset view
  logic read_seq_run;
  logic read_adc_run;
  logic read_run;

  cbu_sync #(
    .WIDTH(2)
  ) u_read_reset_sync (
    .clk     (read_clk),
    .rst_n   (1'b1),
    .async_in({seq_rst_n, adc_rst_n}),
    .sync_out({read_seq_run, read_adc_run})
  );

  // gate the pop straight from the synchronizers: a pair written after an
  // adc reset has started then arrives no earlier than the reset itself
  assign read_run = read_seq_run & read_adc_run;

  always_ff @(posedge read_clk) begin
    reader_held <= ~read_run;
  end

  // reader
  logic [2:0] write_gray_seen;
  logic [2:0] read_pointer;
  logic [2:0] read_gray;
  logic [2:0] read_pointer_next;
  logic       not_empty;

  cbu_sync #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .rst_n   (~reader_held | test_mode),
    .async_in(write_gray),
    .sync_out(write_gray_seen)
  );

  assign read_pointer_next = read_pointer + 3'd1;
  assign not_empty = read_gray != write_gray_seen;

  always_ff @(posedge read_clk) begin
    if (!read_run) begin
      read_pointer <= '0;
      read_gray <= '0;
      flags_out <= '0;
    end else if (not_empty) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      flags_out <= entry[read_pointer];
    end
  end

endmodule
