module cbu_cond_tree #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [23:0]               flags,
  input  logic [31:0]               match,
  input  logic                      config_write,
  input  logic [9:2]                config_address,
  input  logic [31:0]               config_wdata,
  input  logic [9:2]                read_address,
  output logic [31:0]               config_rdata,
  output logic [NUM_CONDITIONS-1:0] condition
);

  logic [55:0]                          tree_input;
  logic [NUM_CONDITIONS-1:0][1:0][55:0] care;
  logic [NUM_CONDITIONS-1:0][1:0][55:0] value;
  logic [NUM_CONDITIONS-1:0][7:0][31:0] config_word;
  logic [NUM_CONDITIONS-1:0]            condition_next;
  logic [2:0]                           word;

  assign tree_input = {match, flags};
  assign word = config_address[4:2];

  for (genvar index = 0; index < NUM_CONDITIONS; index++) begin : g_condition
    logic [1:0]       term;
    logic [1:0][55:0] care_term;
    logic [1:0][55:0] value_term;
    logic [7:0][31:0] stored;

    // one clock gate per configuration word, so the words need no hold muxes
    for (genvar w = 0; w < 8; w++) begin : g_word
      localparam int WIDTH = (w % 2 == 0) ? 32 : 24;

      logic             word_clk;
      logic [WIDTH-1:0] word_bits;

      cbu_clock_gate u_gate (
        .clk      (clk),
        .enable   (config_write && (config_address[9:5] == 5'(index)) && (word == 3'(w))),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_bits <= '0;
        end else begin
          word_bits <= config_wdata[WIDTH-1:0];
        end
      end

      assign stored[w] = 32'(word_bits);
    end

    // words: care low/high of terms 0 and 1, then value low/high of terms 0 and 1
    for (genvar t = 0; t < 2; t++) begin : g_fields
      assign care_term[t] = {stored[2*t+1][23:0], stored[2*t]};
      assign value_term[t] = {stored[2*t+5][23:0], stored[2*t+4]};
    end

    assign care[index] = care_term;
    assign value[index] = value_term;
    assign config_word[index] = stored;

    for (genvar t = 0; t < 2; t++) begin : g_term
      assign term[t] = &(~care[index][t] | ~(tree_input ^ value[index][t]));
    end

    assign condition_next[index] = |term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      condition <= '0;
    end else begin
      condition <= condition_next;
    end
  end

  // readback, registered
  always_ff @(posedge clk) begin
    config_rdata <= '0;
    for (int index = 0; index < NUM_CONDITIONS; index++) begin
      if (read_address[9:5] == 5'(index)) begin
        config_rdata <= config_word[index][read_address[4:2]];
      end
    end
  end

endmodule
