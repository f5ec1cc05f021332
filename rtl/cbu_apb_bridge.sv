module cbu_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        seq_rst_n,
  input  logic        adc_rst_n,
  output logic        seq_request,
  output logic        adc_request,
  input  logic        seq_acknowledge,
  input  logic        adc_acknowledge,
  input  logic [31:0] seq_read_data,
  input  logic        seq_read_error,
  input  logic [31:0] adc_read_data,
  input  logic        adc_read_error,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    REQUEST,
    DONE
  } state_t;

  // an access is refused when its target still shows reset this many
  // cycles after the start, which hides the synchronizer delay of a reset
  // that ended just before the setup cycle
  localparam logic [1:0] START_WAIT = 2'd2;

  // target views
  logic seq_running;
  logic adc_running;
  logic seq_acknowledge_seen;
  logic adc_acknowledge_seen;

  // no reset here, so the views are valid in the first cycle after apb_rst_n.
  // A target reset is seen from its pin, and a request rises at least two
  // edges after the release shows, by when the target has left its own
  // reset synchronizer and seen the request low.
  cbu_sync #(
    .WIDTH(4)
  ) u_target_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in({seq_rst_n, adc_rst_n, seq_acknowledge, adc_acknowledge}),
    .sync_out({seq_running, adc_running, seq_acknowledge_seen, adc_acknowledge_seen})
  );

  // selected target
  state_t      state;
  logic [1:0]  start_count;
  logic        target_adc;
  logic        target_running;
  logic        target_acknowledge;
  logic [31:0] target_data;
  logic        target_error;
  logic        target_idle;

  assign target_running = target_adc ? adc_running : seq_running;
  assign target_acknowledge = target_adc ? adc_acknowledge_seen : seq_acknowledge_seen;
  assign target_data = target_adc ? adc_read_data : seq_read_data;
  assign target_error = target_adc ? adc_read_error : seq_read_error;
  assign target_idle = ~seq_acknowledge_seen & ~adc_acknowledge_seen;

  // request registers have no reset, so a write cut by apb_rst_n keeps its
  // address and data while the target may still perform it
  always_ff @(posedge clk) begin
    if (state == CHECK && target_running && target_idle) begin
      reg_write <= apb_pwrite;
      reg_addr <= apb_paddr[11:2];
      reg_wdata <= apb_pwdata;
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_count <= '0;
      target_adc <= 1'b0;
      seq_request <= 1'b0;
      adc_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            state <= CHECK;
            start_count <= '0;
            target_adc <= apb_paddr[11];
          end
        end

        CHECK: begin
          if (start_count != START_WAIT) begin
            start_count <= start_count + 2'd1;
          end
          if (!target_running) begin
            if (start_count == START_WAIT && apb_penable) begin
              state <= DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end
          end else if (target_idle) begin
            state <= REQUEST;
            seq_request <= ~target_adc;
            adc_request <= target_adc;
          end
        end

        REQUEST: begin
          if ((!target_running || target_acknowledge) && apb_penable) begin
            state <= DONE;
            seq_request <= 1'b0;
            adc_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ~target_running | target_error;
            apb_prdata <= target_running && !target_error && !reg_write ? target_data : '0;
          end
        end

        DONE: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

endmodule
