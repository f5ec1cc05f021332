module cbu_adc_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adc_valid,
  input  logic [143:0] adc_data,
  input  logic [143:0] raw_low,
  input  logic [143:0] raw_high,
  input  logic [143:0] avg_low,
  input  logic [143:0] avg_high,
  output logic [23:0]  flags,
  output logic [31:0]  sample_count
);

  localparam int CHANNELS = 12;

  // port registers
  logic         sample_valid;
  logic [143:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
    end else begin
      sample_valid <= adc_valid;
      sample <= adc_data;
    end
  end

  // fill count and stage valids
  logic [3:0] fill_count;
  logic       filled;
  logic       almost_filled;
  logic       difference_valid;
  logic       sum_valid;
  logic       sum_filled;

  assign filled = fill_count[3];
  assign almost_filled = filled | (&fill_count[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      difference_valid <= 1'b0;
      sum_valid <= 1'b0;
      sum_filled <= 1'b0;
    end else begin
      difference_valid <= sample_valid;
      sum_valid <= difference_valid;
      if (sample_valid && !filled) begin
        fill_count <= fill_count + 4'd1;
      end
      if (difference_valid) begin
        sum_filled <= filled;
      end
    end
  end

  // The sample counter steps on sum_valid, off the heavily loaded sample_valid.
  // It counts in bytes, and a byte steps when every byte below it is all ones,
  // which keeps the carry to one byte of ripple.
  logic [3:0][7:0] count_byte;
  logic [3:0]      count_carry;

  assign count_carry[0] = 1'b1;

  for (genvar k = 1; k < 4; k++) begin : g_count_carry
    assign count_carry[k] = count_carry[k-1] && (count_byte[k-1] == 8'hFF);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_byte <= '0;
    end else if (sum_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (count_carry[k]) begin
          count_byte[k] <= count_byte[k] + 8'd1;
        end
      end
    end
  end

  assign sample_count = count_byte;

  // per-channel windows
  logic [CHANNELS-1:0] raw_outside;
  logic [CHANNELS-1:0] avg_outside;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [11:0] value;
    logic [11:0] history [7];
    logic [11:0] oldest;
    logic [12:0] difference;
    logic [14:0] sum;
    logic [14:0] sum_low;
    logic [14:0] sum_high;
    logic        raw_flag;
    logic        raw_flag_delayed;

    assign value = sample[12*c +: 12];

    always_ff @(posedge clk) begin
      if (sample_valid) begin
        history[0] <= value;
        for (int k = 1; k < 7; k++) begin
          history[k] <= history[k-1];
        end
      end
    end

    // only the last stage of the delay line is reset, and it takes zeros
    // until seven samples have passed, so the sum subtracts zero during the
    // fill without a select in the subtractor path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest <= '0;
      end else if (sample_valid) begin
        oldest <= almost_filled ? history[6] : 12'd0;
      end
    end

    // subtract, accumulate and compare in separate cycles, since one ripple
    // carry of 15 bits already takes most of a cycle at the slow corner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference <= '0;
        raw_flag <= 1'b0;
      end else if (sample_valid) begin
        difference <= {1'b0, value} - {1'b0, oldest};
        raw_flag <= (value < raw_low[12*c +: 12]) | (value > raw_high[12*c +: 12]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
        raw_flag_delayed <= 1'b0;
      end else if (difference_valid) begin
        sum <= sum + {{2{difference[12]}}, difference};
        raw_flag_delayed <= raw_flag;
      end
    end

    assign sum_low = {avg_low[12*c +: 12], 3'd0};
    assign sum_high = {avg_high[12*c +: 12], 3'd0};

    assign raw_outside[c] = raw_flag_delayed;
    assign avg_outside[c] = sum_filled & ((sum < sum_low) | (sum > sum_high));
  end

  // flag register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (sum_valid) begin
      flags <= {avg_outside, raw_outside};
    end
  end

endmodule
