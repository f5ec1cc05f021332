module cbu_vmem (
  input  logic             clk,
  input  logic [1:0]       write_select_n,
  input  logic [8:0]       write_row,
  input  logic [127:0]     write_data,
  input  logic [1:0]       read_select_n,
  input  logic [1:0][8:0]  read_row,
  output logic [1:0][127:0] read_data
);

  // bank b holds the vectors with address bit 0 equal to b, one macro per 32-bit field
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar field = 0; field < 4; field++) begin : g_field
      cbu_sram u_sram (
        .clk           (clk),
        .write_select_n(write_select_n[bank]),
        .write_row     (write_row),
        .write_data    (write_data[32*field +: 32]),
        .read_select_n (read_select_n[bank]),
        .read_row      (read_row[bank]),
        .read_data     (read_data[bank][32*field +: 32])
      );
    end
  end

endmodule
