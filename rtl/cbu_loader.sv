module cbu_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             vload_valid,
  output logic             vload_ready,
  input  logic [9:0]       vload_addr,
  input  logic [127:0]     vload_data,
  input  logic [1:0]       stream_read,
  input  logic [1:0][9:0]  stream_address,
  output logic [1:0]       write_select_n,
  output logic [8:0]       write_row,
  output logic [127:0]     write_data
);

  logic [1:0][137:0] slot;
  logic [1:0]        occupied;
  logic [1:0]        occupied_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              compare_pointer;
  logic [137:0]      head;
  logic [137:0]      incoming;
  logic              accept;
  logic              head_bank;
  logic [8:0]        head_row;
  logic [1:0]        collision;
  logic              blocked;
  logic              move;
  logic [1:0]        write_enable;

  assign incoming = {vload_addr, vload_data};
  assign accept = vload_valid && vload_ready;

  // collision hold
  // Each slot is compared with both streams' read addresses, and a copy of the read
  // pointer kept for the hold picks the slot. In run 17 the bank owner mux and the
  // read pointer's 138-load tree ahead of the compare set the chip select path
  // (phase to u_loader write_enable[0], -0.103 ns at ss). A stream reads only the
  // bank that it owns, so the whole vector address stands for the row of that bank.
  assign head = slot[read_pointer];
  assign head_row = head[137:129];
  assign head_bank = slot[compare_pointer][128];

  for (genvar k = 0; k < 2; k++) begin : g_collision
    logic [1:0] match;

    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
      assign match[stream] = stream_read[stream] && (stream_address[stream] == slot[k][137:128]);
    end

    assign collision[k] = |match;
  end

  assign blocked = collision[compare_pointer];
  assign move = occupied[compare_pointer] && !blocked;

  // Two-entry skid queue kept as a ring. A free slot takes the port at every
  // edge, valid or not, so that the slot enables come from registers alone and
  // neither vload_valid nor the late collision hold reaches the 276 entry bits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!occupied[k]) begin
        slot[k] <= incoming;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      occupied_next[k] = (occupied[k] && !(move && (read_pointer == 1'(k)))) || (accept && (write_pointer == 1'(k)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      compare_pointer <= 1'b0;
      vload_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ move;
      compare_pointer <= compare_pointer ^ move;
      vload_ready <= !(&occupied_next);
    end
  end

  // port 0 write registers, loaded in every cycle and used only where a select is low
  always_ff @(posedge clk) begin
    write_row <= head_row;
    write_data <= head[127:0];
  end

  // The chip selects have no reset. They load at clock edges from the slot
  // flags, which seq_rst_n clears, so a reset at any time cancels a whole
  // write or none and never moves a select between edges.
  always_ff @(posedge clk) begin
    write_enable[0] <= move && !head_bank;
    write_enable[1] <= move && head_bank;
  end

  assign write_select_n = ~write_enable;

endmodule
