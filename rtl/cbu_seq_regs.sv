module cbu_seq_regs #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [11:2]      read_address,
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

  // The start and stop strobes are registered, so that the bus decode does not
  // reach the stream buffer pops in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      start_request <= write_access && in_low_block && (low_index == 4'h0) && reg_wdata[0];
      stop_request <= write_access && in_low_block && (low_index == 4'h0) && reg_wdata[1];
    end
  end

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

  // Reads take the address from a copy in this domain, loaded while the
  // synchronized request is high, through one register stage. The target
  // takes the read data two edges after its access strobe, so the wide
  // readback mux stays off the crossing from the APB domain.
  logic [31:0] low_rdata;
  logic        read_low_block;
  logic        read_table;
  logic        read_config;

  assign read_low_block = (read_address[11:6] == 6'd0);
  assign read_table = (read_address[11:7] == 5'b00010);
  assign read_config = (read_address[11:10] == 2'b01) && (read_address[9:5] < 5'(NUM_CONDITIONS));

  always_ff @(posedge clk) begin
    case (read_address[5:2])
      4'h1: low_rdata <= {29'd0, halted, start_error, running};
      4'h2: low_rdata <= {22'd0, start_address};
      4'h3: low_rdata <= {29'd0, pcap_delay};
      4'h4: low_rdata <= vout_count;
      4'h5: low_rdata <= taken_count;
      4'h6: low_rdata <= untaken_count;
      4'h7: low_rdata <= 32'(NUM_CONDITIONS);
      4'h8: low_rdata <= {16'd0, loop_reload[0]};
      4'h9: low_rdata <= {16'd0, loop_reload[1]};
      4'hA: low_rdata <= {16'd0, loop_reload[2]};
      4'hB: low_rdata <= {16'd0, loop_reload[3]};
      4'hC: low_rdata <= {16'd0, loop_count[0]};
      4'hD: low_rdata <= {16'd0, loop_count[1]};
      4'hE: low_rdata <= {16'd0, loop_count[2]};
      4'hF: low_rdata <= {16'd0, loop_count[3]};
      default: low_rdata <= '0;
    endcase
  end

  always_comb begin
    reg_rdata = '0;
    if (read_low_block) begin
      reg_rdata = low_rdata;
    end else if (read_table) begin
      reg_rdata = table_rdata;
    end else if (read_config) begin
      reg_rdata = config_rdata;
    end
  end

endmodule
