module cbu_seq_regs #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  input  logic             stopped,
  input  logic             running,
  input  logic             start_error,
  input  logic             halted,
  input  logic [31:0]      vout_count,
  input  logic [31:0]      taken_count,
  input  logic [31:0]      untaken_count,
  input  logic [3:0][15:0] loop_count,
  input  logic [31:0]      table_rdata,
  input  logic [31:0]      config_rdata,
  output logic             start_request,
  output logic             stop_request,
  output logic [9:0]       start_address,
  output logic [2:0]       pcap_delay,
  output logic [3:0][15:0] loop_reload,
  output logic             table_write,
  output logic             config_write
);

  logic write_access;
  logic in_low_block;
  logic in_table;
  logic in_config;
  logic [3:0] low_index;

  // address decode
  assign in_low_block = (reg_addr[11:6] == 6'd0);
  assign in_table = (reg_addr[11:7] == 5'b00010);
  assign in_config = (reg_addr[11:10] == 2'b01) && (reg_addr[9:5] < 5'(NUM_CONDITIONS));
  assign low_index = reg_addr[5:2];

  assign write_access = reg_access && reg_write;
  assign reg_error = !(in_low_block || in_table || in_config) || (reg_write && (in_table || in_config) && !stopped);

  // control strobes
  assign start_request = write_access && in_low_block && (low_index == 4'h0) && reg_wdata[0];
  assign stop_request = write_access && in_low_block && (low_index == 4'h0) && reg_wdata[1];
  assign table_write = write_access && in_table && stopped;
  assign config_write = write_access && in_config && stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_address <= '0;
      pcap_delay <= '0;
      loop_reload <= '0;
    end else if (write_access && in_low_block) begin
      case (low_index)
        4'h2: start_address <= reg_wdata[9:0];
        4'h3: pcap_delay <= reg_wdata[2:0];
        4'h8: loop_reload[0] <= reg_wdata[15:0];
        4'h9: loop_reload[1] <= reg_wdata[15:0];
        4'hA: loop_reload[2] <= reg_wdata[15:0];
        4'hB: loop_reload[3] <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;
    if (in_low_block) begin
      case (low_index)
        4'h1: reg_rdata = {29'd0, halted, start_error, running};
        4'h2: reg_rdata = {22'd0, start_address};
        4'h3: reg_rdata = {29'd0, pcap_delay};
        4'h4: reg_rdata = vout_count;
        4'h5: reg_rdata = taken_count;
        4'h6: reg_rdata = untaken_count;
        4'h7: reg_rdata = 32'(NUM_CONDITIONS);
        4'h8: reg_rdata = {16'd0, loop_reload[0]};
        4'h9: reg_rdata = {16'd0, loop_reload[1]};
        4'hA: reg_rdata = {16'd0, loop_reload[2]};
        4'hB: reg_rdata = {16'd0, loop_reload[3]};
        4'hC: reg_rdata = {16'd0, loop_count[0]};
        4'hD: reg_rdata = {16'd0, loop_count[1]};
        4'hE: reg_rdata = {16'd0, loop_count[2]};
        4'hF: reg_rdata = {16'd0, loop_count[3]};
        default: reg_rdata = '0;
      endcase
    end else if (in_table) begin
      reg_rdata = table_rdata;
    end else if (in_config) begin
      reg_rdata = config_rdata;
    end
  end

endmodule
