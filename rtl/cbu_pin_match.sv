module cbu_pin_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pcap_data,
  input  logic        vout_valid,
  input  logic [31:0] vout_expect,
  input  logic [31:0] vout_mask,
  input  logic [2:0]  pcap_delay,
  output logic [31:0] match
);

  localparam int STAGES = 9;

  logic [31:0]              capture;
  logic [STAGES:1]          valid_line;
  logic [STAGES:1][63:0]    pattern_line;
  logic                     tap_valid;
  logic [31:0]              tap_expect;
  logic [31:0]              tap_mask;

  always_ff @(posedge clk) begin
    capture <= pcap_data;
  end

  // expect and mask delay line, stage k holds the vector of k cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGES-1:1], vout_valid};
    end
  end

  always_ff @(posedge clk) begin
    pattern_line <= {pattern_line[STAGES-1:1], vout_mask, vout_expect};
  end

  // tap at P = pcap_delay + 2
  always_comb begin
    tap_valid = valid_line[2];
    tap_expect = pattern_line[2][31:0];
    tap_mask = pattern_line[2][63:32];
    for (int stage = 3; stage <= STAGES; stage++) begin
      if (pcap_delay == 3'(stage - 2)) begin
        tap_valid = valid_line[stage];
        tap_expect = pattern_line[stage][31:0];
        tap_mask = pattern_line[stage][63:32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= {32{tap_valid}} & (~tap_mask | ~(capture ^ tap_expect));
    end
  end

endmodule
