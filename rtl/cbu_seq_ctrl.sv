module cbu_seq_ctrl #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start_request,
  input  logic                      stop_request,
  input  logic [9:0]                start_address,
  input  logic [3:0][15:0]          loop_reload,
  input  logic                      table_write,
  input  logic [6:2]                table_address,
  input  logic [31:0]               table_wdata,
  input  logic [6:2]                read_address,
  output logic [31:0]               table_rdata,
  output logic                      stopped,
  output logic                      running,
  output logic                      start_error,
  output logic                      halted,
  output logic                      start_accepted,
  output logic [3:0][15:0]          loop_count,
  input  logic [NUM_CONDITIONS-1:0] condition,
  input  logic [1:0]                head_valid,
  input  logic [1:0][14:0]          head_tag,
  input  logic [1:0][NUM_CONDITIONS-1:0] head_condition_select,
  input  logic [1:0][3:0]           head_counter_select,
  input  logic [1:0]                head_fixed,
  output logic [1:0]                pop,
  output logic [1:0]                flush,
  output logic [1:0]                load,
  output logic                      load_on,
  output logic [9:0]                load_address,
  output logic [3:0]                load_entry,
  output logic                      load_entry_valid,
  output logic [15:0][9:0]          entry_source,
  output logic [15:0][9:0]          entry_info,
  output logic [15:0][3:0]          next_entry,
  output logic [15:0]               next_entry_valid,
  output logic                      advance,
  output logic                      switch_stream,
  output logic                      select_reset,
  output logic                      branch,
  output logic                      branch_taken,
  output logic                      branch_halt,
  output logic [3:0]                branch_entry
);

  localparam logic [1:0] KIND_CONDITIONAL = 2'd0;
  localparam logic [1:0] KIND_LOOP = 2'd1;
  localparam logic [1:0] KIND_HALT = 2'd3;

  typedef enum logic [2:0] {
    STOPPED,
    RANK,
    VERDICT,
    LINK,
    LAUNCH,
    RUN
  } state_t;

  state_t state;

  // branch table
  logic [15:0][9:0] entry_target;
  logic [15:0][1:0] entry_kind;
  logic [15:0]      entry_polarity;
  logic [15:0][1:0] entry_counter;
  logic [15:0][4:0] entry_condition;
  logic [15:0]      entry_valid;

  // start walk
  logic [3:0]       walk_index;
  logic [9:0]       candidate_source;
  logic             candidate_valid;
  logic [15:0][3:0] rank;
  logic [15:0][4:0] target_rank;
  logic [4:0]       start_rank;
  logic [4:0]       valid_count;
  logic             duplicate;
  logic             range_error;
  logic             missing_start;
  logic             missing_next;
  logic             missing_target;
  logic             check_error;
  logic [15:0]      ranked;
  logic             ranked_hit;
  logic [3:0]       ranked_entry;

  // successor tables
  logic [15:0][3:0] target_entry;
  logic [15:0]      target_entry_valid;
  logic [3:0]       start_entry;
  logic             start_entry_valid;

  // run state
  logic [9:0]       run_start;
  logic [3:0][15:0] run_reload;
  logic [3:0]       counter_nonzero;
  logic             active;
  logic             restart_valid;
  logic             restart_buffer;
  logic             restart_from_start;
  logic             restart_taken;
  logic [3:0]       restart_entry;
  logic [3:0]       follow_entry;
  logic             follow_valid;

  // decision
  logic [1:0]       head_taken;
  logic             tag_source;
  logic [3:0]       tag_entry;
  logic [1:0]       tag_kind;
  logic [1:0]       tag_counter;
  logic             taken;
  logic             new_active;
  logic             halt;
  logic             stop_now;
  logic             launch;

  // table registers, one clock gate an entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_clk;

    cbu_clock_gate u_gate (
      .clk      (clk),
      .enable   (table_write && (table_address[6:3] == 4'(index))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [19:0] address_word;
    logic [10:0] control_word;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_word <= '0;
        control_word <= '0;
      end else if (!table_address[2]) begin
        address_word <= {table_wdata[25:16], table_wdata[9:0]};
      end else begin
        control_word <= {table_wdata[31], table_wdata[12:8], table_wdata[5:4], table_wdata[2:0]};
      end
    end

    assign entry_source[index] = address_word[9:0];
    assign entry_target[index] = address_word[19:10];
    assign entry_kind[index] = control_word[1:0];
    assign entry_polarity[index] = control_word[2];
    assign entry_counter[index] = control_word[4:3];
    assign entry_condition[index] = control_word[9:5];
    assign entry_valid[index] = control_word[10];
    assign entry_info[index] = {entry_condition[index], entry_counter[index], entry_polarity[index], entry_kind[index]};
  end

  // readback, registered
  always_ff @(posedge clk) begin
    if (read_address[2]) begin
      table_rdata <= {entry_valid[read_address[6:3]], 18'd0, entry_condition[read_address[6:3]], 2'd0, entry_counter[read_address[6:3]], 1'b0, entry_polarity[read_address[6:3]], entry_kind[read_address[6:3]]};
    end else begin
      table_rdata <= {6'd0, entry_target[read_address[6:3]], 6'd0, entry_source[read_address[6:3]]};
    end
  end

  // start check, pass one: rank every source and target among the valid sources
  assign candidate_source = entry_source[walk_index];
  assign candidate_valid = entry_valid[walk_index];

  always_ff @(posedge clk) begin
    if ((state == STOPPED) && start_request) begin
      rank <= '0;
      target_rank <= '0;
      start_rank <= '0;
      valid_count <= '0;
      duplicate <= 1'b0;
    end else if ((state == RANK) && candidate_valid) begin
      for (int index = 0; index < 16; index++) begin
        if (candidate_source < entry_source[index]) begin
          rank[index] <= rank[index] + 4'd1;
        end
        if (candidate_source < entry_target[index]) begin
          target_rank[index] <= target_rank[index] + 5'd1;
        end
        if (entry_valid[index] && (walk_index != 4'(index)) && (candidate_source == entry_source[index])) begin
          duplicate <= 1'b1;
        end
      end
      if (candidate_source < run_start) begin
        start_rank <= start_rank + 5'd1;
      end
      valid_count <= valid_count + 5'd1;
    end
  end

  // verdict
  always_comb begin
    range_error = 1'b0;
    missing_next = 1'b0;
    missing_target = 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (entry_valid[index] && (entry_kind[index] == KIND_CONDITIONAL) && (entry_condition[index] >= 5'(NUM_CONDITIONS))) begin
        range_error = 1'b1;
      end
      if (entry_valid[index] && !entry_kind[index][1] && ((5'(rank[index]) + 5'd1) == valid_count)) begin
        missing_next = 1'b1;
      end
      if (entry_valid[index] && (entry_kind[index] != KIND_HALT) && (target_rank[index] == valid_count)) begin
        missing_target = 1'b1;
      end
    end
  end

  assign missing_start = (start_rank == valid_count);
  assign check_error = duplicate || range_error || missing_start || missing_next || missing_target;

  // pass two: visit the ranks in order and link each query to the entry of its rank
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      ranked[index] = entry_valid[index] && (rank[index] == walk_index);
    end
  end

  always_comb begin
    ranked_entry = '0;
    for (int index = 0; index < 16; index++) begin
      if (ranked[index]) begin
        ranked_entry = ranked_entry | 4'(index);
      end
    end
  end

  assign ranked_hit = |ranked;

  always_ff @(posedge clk) begin
    if (state == VERDICT) begin
      next_entry_valid <= '0;
      target_entry_valid <= '0;
      start_entry_valid <= 1'b0;
    end else if (state == LINK) begin
      for (int index = 0; index < 16; index++) begin
        if ((5'(rank[index]) + 5'd1) == 5'(walk_index)) begin
          next_entry[index] <= ranked_entry;
          next_entry_valid[index] <= ranked_hit;
        end
        if (target_rank[index] == 5'(walk_index)) begin
          target_entry[index] <= ranked_entry;
          target_entry_valid[index] <= ranked_hit;
        end
      end
      if (start_rank == 5'(walk_index)) begin
        start_entry <= ranked_entry;
        start_entry_valid <= ranked_hit;
      end
    end
  end

  // sequencer state
  assign stop_now = stop_request && (state != STOPPED);
  assign launch = (state == LAUNCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      walk_index <= '0;
      start_error <= 1'b0;
      halted <= 1'b0;
    end else if (stop_now) begin
      state <= STOPPED;
    end else begin
      case (state)
        STOPPED: begin
          if (start_request) begin
            state <= RANK;
            walk_index <= '0;
          end
        end
        RANK: begin
          walk_index <= walk_index + 4'd1;
          if (walk_index == 4'd15) begin
            state <= VERDICT;
          end
        end
        VERDICT: begin
          start_error <= check_error;
          if (check_error) begin
            state <= STOPPED;
          end else begin
            state <= LINK;
            halted <= 1'b0;
          end
        end
        LINK: begin
          walk_index <= walk_index + 4'd1;
          if (walk_index == 4'd15) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= RUN;
        end
        RUN: begin
          if (halt) begin
            state <= STOPPED;
            halted <= 1'b1;
          end
        end
        default: begin
          state <= STOPPED;
        end
      endcase
    end
  end

  assign stopped = (state == STOPPED);
  assign running = (state == LINK) || (state == LAUNCH) || (state == RUN);
  assign start_accepted = (state == VERDICT) && !check_error && !stop_request;

  always_ff @(posedge clk) begin
    if ((state == STOPPED) && start_request) begin
      run_start <= start_address;
      run_reload <= loop_reload;
    end
  end

  // branch decision
  // The condition select comes one-hot from the stream buffer's head, decoded when
  // the tag entered slot 0, so the condition register passes an AND-OR, not a mux.
  for (genvar stream = 0; stream < 2; stream++) begin : g_decide
    logic condition_hit;
    logic counter_hit;

    assign condition_hit = |(condition & head_condition_select[stream]);
    assign counter_hit = |(counter_nonzero & head_counter_select[stream]);
    assign head_taken[stream] = (condition_hit ^ head_fixed[stream]) || counter_hit;
  end

  assign advance = (state == RUN) && head_valid[active] && !stop_request;
  assign tag_source = head_tag[active][0];
  assign tag_entry = head_tag[active][4:1];
  assign tag_kind = head_tag[active][6:5];
  assign tag_counter = head_tag[active][9:8];
  assign branch = advance && tag_source;
  assign taken = head_taken[active];
  assign halt = branch && (tag_kind == KIND_HALT);
  assign switch_stream = branch && taken;
  assign new_active = active ^ taken;
  assign select_reset = launch;

  assign branch_taken = taken;
  assign branch_halt = (tag_kind == KIND_HALT);
  assign branch_entry = tag_entry;

  assign pop[0] = advance && !active;
  assign pop[1] = advance && active;

  // the stream that is not chosen is flushed and refetched
  assign flush[0] = stop_now || halt || (branch && new_active);
  assign flush[1] = stop_now || halt || (branch && !new_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= 1'b0;
    end else if (switch_stream) begin
      active <= !active;
    end
  end

  // loop counters
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      counter_nonzero[index] = |loop_count[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_count <= '0;
    end else if ((state == STOPPED) && start_request) begin
      loop_count <= loop_reload;
    end else if (branch && (tag_kind == KIND_LOOP)) begin
      if (counter_nonzero[tag_counter]) begin
        loop_count[tag_counter] <= loop_count[tag_counter] - 16'd1;
      end else begin
        loop_count[tag_counter] <= run_reload[tag_counter];
      end
    end
  end

  // restart of the freed stream, looked up one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= !stop_now && (launch || (branch && !halt));
    end
  end

  always_ff @(posedge clk) begin
    restart_from_start <= launch;
    restart_buffer <= launch || !new_active;
    restart_taken <= taken;
    restart_entry <= tag_entry;
  end

  always_comb begin
    if (restart_from_start) begin
      follow_entry = start_entry;
      follow_valid = start_entry_valid;
    end else if (restart_taken) begin
      follow_entry = target_entry[restart_entry];
      follow_valid = target_entry_valid[restart_entry];
    end else begin
      follow_entry = next_entry[restart_entry];
      follow_valid = next_entry_valid[restart_entry];
    end
  end

  assign load[0] = launch || (restart_valid && !restart_buffer);
  assign load[1] = restart_valid && restart_buffer;

  always_comb begin
    if (launch) begin
      load_on = 1'b1;
      load_address = run_start;
      load_entry = start_entry;
      load_entry_valid = start_entry_valid;
    end else begin
      load_on = follow_valid && entry_valid[follow_entry] && (entry_kind[follow_entry] != KIND_HALT);
      load_address = entry_target[follow_entry];
      load_entry = target_entry[follow_entry];
      load_entry_valid = target_entry_valid[follow_entry];
    end
  end

endmodule
