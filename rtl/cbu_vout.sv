module cbu_vout (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              switch_stream,
  input  logic              select_reset,
  input  logic [1:0][127:0] head_data,
  output logic              vout_valid,
  output logic [127:0]      vout_data
);

  localparam int SLICES = 8;
  localparam int SLICE_WIDTH = 128 / SLICES;

  // Each slice has its own copy of the stream select, toggled from its own output so
  // that synthesis cannot merge the copies. One copy drives 16 mux selects.
  logic [SLICES-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else if (select_reset) begin
      select <= '0;
    end else if (switch_stream) begin
      select <= ~select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
    end else begin
      vout_valid <= advance;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vout_data[SLICE_WIDTH*slice +: SLICE_WIDTH] <= '0;
      end else if (advance) begin
        vout_data[SLICE_WIDTH*slice +: SLICE_WIDTH] <= head_data[select[slice]][SLICE_WIDTH*slice +: SLICE_WIDTH];
      end
    end
  end

endmodule
