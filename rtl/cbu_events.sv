module cbu_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        branch,
  input  logic        branch_taken,
  input  logic        branch_halt,
  input  logic [3:0]  branch_entry,
  input  logic        vout_valid,
  output logic        evt_valid,
  output logic        evt_taken,
  output logic [3:0]  evt_entry,
  output logic [31:0] vout_count,
  output logic [31:0] taken_count,
  output logic [31:0] untaken_count
);

  logic evt_halt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_taken <= 1'b0;
      evt_halt <= 1'b0;
      evt_entry <= 4'd0;
    end else begin
      evt_valid <= branch;
      if (branch) begin
        evt_taken <= branch_taken;
        evt_halt <= branch_halt;
        evt_entry <= branch_entry;
      end
    end
  end

  // counters run one cycle behind the outputs they count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_count <= '0;
      taken_count <= '0;
      untaken_count <= '0;
    end else if (clear) begin
      vout_count <= '0;
      taken_count <= '0;
      untaken_count <= '0;
    end else begin
      vout_count <= vout_count + 32'(vout_valid);
      taken_count <= taken_count + 32'(evt_valid && evt_taken);
      untaken_count <= untaken_count + 32'(evt_valid && !evt_taken && !evt_halt);
    end
  end

endmodule
