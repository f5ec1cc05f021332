module cbu_sram (
  input  logic        clk,
  input  logic        write_select_n,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data
);

  // port 0 read data is not used; every write is a whole word
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_row),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (read_select_n),
    .addr1 (read_row),
    .dout1 (read_data)
  );

endmodule
