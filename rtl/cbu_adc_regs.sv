module cbu_adc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_access,
  input  logic         reg_write,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic [31:0]  sample_count,
  input  logic [23:0]  flags,
  output logic [143:0] raw_low,
  output logic [143:0] raw_high,
  output logic [143:0] avg_low,
  output logic [143:0] avg_high
);

  localparam int CHANNELS = 12;
  localparam logic [9:0] SAMPLES_WORD = 10'h220;
  localparam logic [9:0] FLAGS_WORD = 10'h221;

  // address decode
  logic       window_hit;
  logic [3:0] window_channel;
  logic       window_average;
  logic       write_strobe;

  assign window_hit = reg_addr[11:7] == 5'b10000 && reg_addr[6:3] < 4'd12;
  assign window_channel = reg_addr[6:3];
  assign window_average = reg_addr[2];
  assign write_strobe = reg_access & reg_write & window_hit;

  // threshold registers, one clock gate a register
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        raw_enable;
    logic        avg_enable;
    logic        raw_clk;
    logic        avg_clk;
    logic [11:0] raw_low_value;
    logic [11:0] raw_high_value;
    logic [11:0] avg_low_value;
    logic [11:0] avg_high_value;

    assign raw_enable = write_strobe && window_channel == 4'(c) && !window_average;
    assign avg_enable = write_strobe && window_channel == 4'(c) && window_average;

    cbu_clock_gate u_raw_gate (
      .clk      (clk),
      .enable   (raw_enable),
      .scan_en  (scan_en),
      .gated_clk(raw_clk)
    );

    cbu_clock_gate u_avg_gate (
      .clk      (clk),
      .enable   (avg_enable),
      .scan_en  (scan_en),
      .gated_clk(avg_clk)
    );

    always_ff @(posedge raw_clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_low_value <= '0;
        raw_high_value <= 12'hfff;
      end else begin
        raw_low_value <= reg_wdata[11:0];
        raw_high_value <= reg_wdata[27:16];
      end
    end

    always_ff @(posedge avg_clk or negedge rst_n) begin
      if (!rst_n) begin
        avg_low_value <= '0;
        avg_high_value <= 12'hfff;
      end else begin
        avg_low_value <= reg_wdata[11:0];
        avg_high_value <= reg_wdata[27:16];
      end
    end

    assign raw_low[12*c +: 12] = raw_low_value;
    assign raw_high[12*c +: 12] = raw_high_value;
    assign avg_low[12*c +: 12] = avg_low_value;
    assign avg_high[12*c +: 12] = avg_high_value;
  end

  // read back
  logic [11:0] window_low;
  logic [11:0] window_high;

  always_comb begin
    window_low = '0;
    window_high = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (window_channel == 4'(c)) begin
        window_low = window_average ? avg_low[12*c +: 12] : raw_low[12*c +: 12];
        window_high = window_average ? avg_high[12*c +: 12] : raw_high[12*c +: 12];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (window_hit) begin
      reg_rdata = {4'd0, window_high, 4'd0, window_low};
    end else if (reg_addr == SAMPLES_WORD) begin
      reg_rdata = sample_count;
    end else if (reg_addr == FLAGS_WORD) begin
      reg_rdata = {8'd0, flags};
    end else begin
      reg_error = 1'b1;
    end
  end

endmodule
