module cbu_reg_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        acknowledge,
  output logic        request_seen,
  output logic        reg_access,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  output logic [31:0] read_data,
  output logic        read_error
);

  logic       armed;
  logic [1:0] read_delay;

  // the synchronizer keeps tracking through the domain reset, so the low
  // level that arms the target is a real one and not a cleared stage
  cbu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(request),
    .sync_out(request_seen)
  );

  // The read data is taken two edges after the access strobe, so that a
  // register file may read through registers from an address copy that
  // loads while request_seen is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      reg_access <= 1'b0;
      read_delay <= 2'b00;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      reg_access <= armed & request_seen & ~reg_access & ~(|read_delay) & ~acknowledge;
      read_delay <= {read_delay[0], reg_access};
      if (read_delay[1]) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // response, held until the next access
  always_ff @(posedge clk) begin
    if (reg_access) begin
      read_error <= reg_error;
    end
    if (read_delay[1]) begin
      read_data <= reg_rdata;
    end
  end

endmodule
