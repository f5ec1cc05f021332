module cbu_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             vload_valid,
  output logic             vload_ready,
  input  logic [9:0]       vload_addr,
  input  logic [127:0]     vload_data,
  input  logic [1:0]       bank_read,
  input  logic [1:0][8:0]  bank_row,
  output logic [1:0]       write_select_n,
  output logic [8:0]       write_row,
  output logic [127:0]     write_data
);

  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic [137:0]     head;
  logic [137:0]     tail;
  logic [137:0]     incoming;
  logic             accept;
  logic             head_bank;
  logic [8:0]       head_row;
  logic             blocked;
  logic             move;
  logic [1:0]       write_enable;

  assign incoming = {vload_addr, vload_data};
  assign accept = vload_valid && vload_ready;

  // collision hold
  assign head_bank = head[128];
  assign head_row = head[137:129];
  assign blocked = bank_read[head_bank] && (bank_row[head_bank] == head_row);
  assign move = (fill != 2'd0) && !blocked;

  // two-entry skid queue
  always_comb begin
    fill_next = fill;
    if (accept && !move) begin
      fill_next = fill + 2'd1;
    end else if (move && !accept) begin
      fill_next = fill - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      vload_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      vload_ready <= (fill_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (move && (fill == 2'd2)) begin
      head <= tail;
    end else if (accept && ((fill == 2'd0) || move)) begin
      head <= incoming;
    end
    if (accept && (fill == 2'd1) && !move) begin
      tail <= incoming;
    end
  end

  // port 0 write registers
  always_ff @(posedge clk) begin
    if (move) begin
      write_row <= head_row;
      write_data <= head[127:0];
    end
  end

  // the selects alone are reset, so a reset can only drop a whole write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= move && !head_bank;
      write_enable[1] <= move && head_bank;
    end
  end

  assign write_select_n = ~write_enable;

endmodule
