module cbu_stream_buffer #(
  parameter int NUM_CONDITIONS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              owned_bank,
  input  logic              flush,
  input  logic              load,
  input  logic              load_on,
  input  logic [9:0]        load_address,
  input  logic [3:0]        load_entry,
  input  logic              load_entry_valid,
  input  logic [15:0][9:0]  entry_source,
  input  logic [15:0][9:0]  entry_info,
  input  logic [15:0][3:0]  next_entry,
  input  logic [15:0]       next_entry_valid,
  output logic              issue,
  output logic [9:0]        issue_address,
  output logic [14:0]       issue_tag,
  output logic [1:0]        epoch,
  input  logic              push,
  input  logic [127:0]      push_data,
  input  logic [14:0]       push_tag,
  input  logic [9:0]        push_address,
  input  logic              push_update,
  input  logic              update_valid,
  input  logic [9:0]        update_address,
  input  logic [127:0]      update_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [127:0]      head_data,
  output logic [14:0]       head_tag,
  output logic [NUM_CONDITIONS-1:0] head_condition_select,
  output logic [3:0]        head_counter_select,
  output logic              head_fixed
);

  localparam int DEPTH = 6;
  localparam logic [1:0] KIND_CONDITIONAL = 2'd0;
  localparam logic [1:0] KIND_LOOP = 2'd1;
  localparam logic [1:0] KIND_UNCONDITIONAL = 2'd2;

  logic                    streaming;
  logic [9:0]              fetch_address;
  logic [3:0]              entry;
  logic                    entry_valid;
  logic                    source_hit;
  logic [2:0]              reserved;
  logic [DEPTH:0]          fill;
  logic [DEPTH-1:0]        push_slot;
  logic [DEPTH-1:0][127:0] slot_data;
  logic [DEPTH-1:0][14:0]  slot_tag;
  logic [DEPTH-1:0][9:0]   slot_address;
  logic [DEPTH-1:0]        slot_update;
  logic [NUM_CONDITIONS+4:0] head_decision;

  // fetch engine
  assign source_hit = entry_valid && (fetch_address == entry_source[entry]);
  assign issue = streaming && (reserved != 3'(DEPTH)) && (fetch_address[0] == owned_bank);
  assign issue_address = fetch_address;
  assign issue_tag = {entry_info[entry], entry, source_hit};

  // The epoch has two bits because short segments can flush a buffer at two or three
  // consecutive edges while its older reads are still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      entry_valid <= 1'b0;
      epoch <= 2'd0;
    end else if (flush) begin
      streaming <= 1'b0;
      epoch <= epoch + 2'd1;
    end else if (load) begin
      streaming <= load_on;
      entry_valid <= load_entry_valid;
    end else if (issue && source_hit) begin
      entry_valid <= next_entry_valid[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fetch_address <= load_address;
      entry <= load_entry;
    end else if (issue) begin
      fetch_address <= fetch_address + 10'd1;
      if (source_hit) begin
        entry <= next_entry[entry];
      end
    end
  end

  // room counts reads in flight as well as vectors held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else if (flush) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  // The fill count is one-hot, so the push slot enables come straight from
  // flops. The decoded count set the setup path into the slots at ss in
  // run 20 (fill[0] to a slot, -0.212 ns).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= (DEPTH + 1)'(1);
    end else if (flush) begin
      fill <= (DEPTH + 1)'(1);
    end else if (push && !pop) begin
      fill <= fill << 1;
    end else if (pop && !push) begin
      fill <= fill >> 1;
    end
  end

  // shift queue, slot 0 is the head
  for (genvar i = 0; i < DEPTH; i++) begin : g_push_slot
    assign push_slot[i] = push && (pop ? fill[i + 1] : fill[i]);
  end

  // A write to the vector memory also updates every held copy of the vector,
  // one edge after the macro write. The copy arriving from a capture register
  // at that edge was read one edge before the write, so it is replaced too.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot_update
    assign slot_update[i] = update_valid && (slot_address[i] == update_address);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot[i]) begin
        slot_data[i] <= push_update ? update_data : push_data;
        slot_tag[i] <= push_tag;
        slot_address[i] <= push_address;
      end else if (pop && (i < DEPTH - 1)) begin
        slot_data[i] <= slot_update[(i < DEPTH - 1) ? i + 1 : i] ? update_data : slot_data[(i < DEPTH - 1) ? i + 1 : i];
        slot_tag[i] <= slot_tag[(i < DEPTH - 1) ? i + 1 : i];
        slot_address[i] <= slot_address[(i < DEPTH - 1) ? i + 1 : i];
      end else if (slot_update[i]) begin
        slot_data[i] <= update_data;
      end
    end
  end

  assign head_valid = |fill[DEPTH:1];
  assign head_data = slot_data[0];
  assign head_tag = slot_tag[0];

  // decision fields of the head
  // The tag's condition index, kind and polarity are decoded into these fields as
  // the tag enters slot 0, so that the branch decision needs no mux on the index.
  // That mux and the kind decode missed setup at ss in run 17 (head_tag[12] to
  // u_vout select[0], -0.121 ns).
  function automatic logic [NUM_CONDITIONS+4:0] decision_of(input logic [14:0] tag);
    logic [NUM_CONDITIONS-1:0] condition_select;
    logic [3:0]                counter_select;
    logic                      fixed;

    condition_select = '0;
    counter_select = '0;
    fixed = 1'b0;
    case (tag[6:5])
      KIND_CONDITIONAL: begin
        for (int index = 0; index < NUM_CONDITIONS; index++) begin
          condition_select[index] = (tag[14:10] == 5'(index));
        end
        fixed = tag[7];
      end
      KIND_LOOP: begin
        counter_select[tag[9:8]] = 1'b1;
      end
      KIND_UNCONDITIONAL: begin
        fixed = 1'b1;
      end
      default: begin
      end
    endcase
    return {condition_select, counter_select, fixed};
  endfunction

  always_ff @(posedge clk) begin
    if (push_slot[0]) begin
      head_decision <= decision_of(push_tag);
    end else if (pop) begin
      head_decision <= decision_of(slot_tag[1]);
    end
  end

  assign head_condition_select = head_decision[NUM_CONDITIONS+4:5];
  assign head_counter_select = head_decision[4:1];
  assign head_fixed = head_decision[0];

  // held fields against the tag
  always @(posedge clk) begin
    if (head_valid) begin
      assert (head_decision == decision_of(head_tag));
    end
  end

endmodule
