`timescale 1ns/1ps

module cbu_tb;

  import cbu_model_pkg::*;

  localparam int SCAN_CHAINS = 26;

  logic seq_clk = 0;
  logic adc_clk = 0;
  logic apb_clk = 0;
  logic test_clk = 0;
  logic seq_rst_n = 1;
  logic adc_rst_n = 1;
  logic apb_rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic vload_valid = 0;
  wire vload_ready;
  logic [9:0] vload_addr = '0;
  logic [127:0] vload_data = '0;
  wire vout_valid;
  wire [127:0] vout_data;
  logic [31:0] pcap_data = '0;
  logic adc_valid = 0;
  logic [143:0] adc_data = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire evt_valid;
  wire evt_taken;
  wire [3:0] evt_entry;

  cbu dut (
    .vload_valid (vload_valid),
    .vload_ready (vload_ready),
    .vload_addr  (vload_addr),
    .vload_data  (vload_data),
    .vout_valid  (vout_valid),
    .vout_data   (vout_data),
    .pcap_data   (pcap_data),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .evt_valid   (evt_valid),
    .evt_taken   (evt_taken),
    .evt_entry   (evt_entry),
    .seq_clk     (seq_clk),
    .adc_clk     (adc_clk),
    .apb_clk     (apb_clk),
    .test_clk    (test_clk),
    .seq_rst_n   (seq_rst_n),
    .adc_rst_n   (adc_rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  cbu_model model;
  prng rng;

  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  real seq_period = 12.0;
  real adc_period = 10.0;
  real apb_period = 40.0;
  real test_period = 40.0;
  real reset_length = 320.0;
  string tb_errors[$];
  int tb_error_count = 0;

  function automatic void tb_fail(string message);
    tb_error_count++;
    if (tb_errors.size() < 100) tb_errors.push_back($sformatf("%0t: %s", $realtime, message));
  endfunction

  // clocks

  bit test_clk_run = 0;
  bit clocks_run = 1;
  bit seq_clk_parked = 0;
  bit adc_clk_parked = 0;
  bit apb_clk_parked = 0;

  initial begin
    real seq_phase, adc_phase, apb_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", seq_period));
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    model = new();
    seq_phase = 0.3 + 0.001 * real'(rng.range(0, 5000));
    adc_phase = 1.1 + 0.001 * real'(rng.range(0, 5000));
    apb_phase = 2.7 + 0.001 * real'(rng.range(0, 20000));
    fork
      begin
        #(seq_phase);
        forever begin
          if (!clocks_run) begin
            seq_clk_parked = 1;
            wait (clocks_run);
            seq_clk_parked = 0;
            #(seq_phase);
          end
          seq_clk = 1;
          #(seq_period / 2.0);
          seq_clk = 0;
          #(seq_period / 2.0);
        end
      end
      begin
        #(adc_phase);
        forever begin
          if (!clocks_run) begin
            adc_clk_parked = 1;
            wait (clocks_run);
            adc_clk_parked = 0;
            #(adc_phase);
          end
          adc_clk = 1;
          #(adc_period / 2.0);
          adc_clk = 0;
          #(adc_period / 2.0);
        end
      end
      begin
        #(apb_phase);
        forever begin
          if (!clocks_run) begin
            apb_clk_parked = 1;
            wait (clocks_run);
            apb_clk_parked = 0;
            #(apb_phase);
          end
          apb_clk = 1;
          #(apb_period / 2.0);
          apb_clk = 0;
          #(apb_period / 2.0);
        end
      end
      begin
        #(3.9);
        forever begin
          if (test_clk_run) test_clk = 1;
          #(test_period / 2.0);
          test_clk = 0;
          #(test_period / 2.0);
        end
      end
    join_none
  end

  // A stopped clock parks low at the end of a whole period, so no pulse is
  // cut short, and restarts after its own phase offset. test_clk is left
  // stopped.
  task automatic stop_clocks();
    clocks_run = 0;
    test_clk_run = 0;
    wait (seq_clk_parked && adc_clk_parked && apb_clk_parked && !test_clk);
  endtask

  task automatic start_clocks();
    clocks_run = 1;
  endtask

  // test_mode protocol
  logic test_mode_last = 0;

  always @(test_mode) begin
    if (test_mode != test_mode_last && (!(seq_clk_parked && adc_clk_parked && apb_clk_parked) || test_clk_run || test_clk))
      tb_fail("test_mode changed while a block clock ran");
    test_mode_last = test_mode;
  end

  // resets

  real seq_fall_time = -1.0e9;
  real adc_fall_time = -1.0e9;
  real seq_rise_time = -1.0e9;
  real adc_rise_time = -1.0e9;
  int apb_reset_epoch = 0;

  task automatic assert_resets(bit seq, bit adc, bit apb);
    if (verbose) $display("%0t: resets fall (seq %0b adc %0b apb %0b)", $realtime, seq, adc, apb);
    if (seq) begin
      seq_rst_n = 0;
      seq_fall_time = $realtime;
      model.seq_reset_assert($realtime, seq_cycle);
    end
    if (adc) begin
      adc_rst_n = 0;
      adc_fall_time = $realtime;
      model.adc_reset_assert($realtime);
    end
    if (apb) begin
      apb_rst_n = 0;
      apb_reset_epoch++;
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  task automatic release_resets(bit seq, bit adc, bit apb);
    if (seq) begin
      seq_rst_n = 1;
      seq_rise_time = $realtime;
      model.seq_reset_release($realtime);
    end
    if (adc) begin
      adc_rst_n = 1;
      adc_rise_time = $realtime;
      model.adc_reset_release($realtime);
    end
    if (apb) apb_rst_n = 1;
  endtask

  task automatic pulse_resets(bit seq, bit adc, bit apb);
    assert_resets(seq, adc, apb);
    #(reset_length);
    release_resets(seq, adc, apb);
  endtask

  // seq_clk monitor, pin response and vector loader

  longint seq_cycle = 0;
  real seq_edge_time = 0.0;
  real seq_negedge_time = 0.0;
  bit vload_checks = 1;
  bit pcap_loopback = 1;
  logic [31:0] pcap_noise_mask = 32'hFFFF_FFFF;

  typedef struct {
    logic [9:0] addr;
    logic [127:0] data;
  } transfer_t;

  transfer_t vload_queue[$];
  int vload_rate = 0;
  int vload_low = 0;
  int vload_high = 1023;
  bit vload_ready_seen = 0;
  int vload_low_run = 0;
  longint vload_accepted = 0;

  int seq_edges_released = 0;

  // a transfer presented first at a given edge
  transfer_t vload_timed;
  longint vload_timed_edge = -1;
  longint vload_last_edge = -1;

  always @(posedge seq_clk) begin
    seq_cycle++;
    seq_edge_time = $realtime;
    seq_edges_released = seq_rst_n ? seq_edges_released + 1 : 0;
  end

  always @(negedge seq_clk) begin
    longint k;
    real previous_negedge;
    k = seq_cycle;
    previous_negedge = seq_negedge_time;
    seq_negedge_time = $realtime;
    model.seq_cycle(k, seq_edge_time, vout_valid, vout_data, evt_valid, evt_taken, evt_entry);

    // loader handshake at edge k
    if (vload_valid && vload_ready_seen && seq_rst_n && !(seq_fall_time > previous_negedge)) begin
      model.vector_accept(int'(vload_addr), vload_data, k);
      vload_accepted++;
      vload_last_edge = k;
      void'(vload_queue.pop_front());
    end
    if (vload_checks) begin
      if (!seq_rst_n) begin
        if (vload_ready) tb_fail("vload_ready high while seq_rst_n is low");
        vload_low_run = 0;
      end else if (seq_edges_released <= 2) begin
        // the reset synchronizer holds the domain for the first two edges
        if (vload_ready) tb_fail("vload_ready high within two seq_clk edges of seq_rst_n rising");
      end else if (seq_edge_time > seq_rise_time + 4.0 * seq_period + 1.0) begin
        if (!vload_ready) begin
          vload_low_run++;
          if (vload_low_run > 5) tb_fail($sformatf("vload_ready low for %0d cycles", vload_low_run));
          if (seq_edge_time < seq_rise_time + 5.0 * seq_period + 1.0 && !model.active)
            tb_fail("vload_ready still low five cycles after seq_rst_n rose");
        end else begin
          vload_low_run = 0;
        end
      end
    end
    vload_ready_seen = vload_ready;
    if (vload_rate > 0 && vload_queue.size() < 4 && rng.chance(vload_rate)) begin
      transfer_t x;
      x.addr = 10'(rng.range(vload_low, vload_high));
      x.data = rng.vector();
      vload_queue.push_back(x);
    end
    if (vload_timed_edge == k + 1) begin
      vload_queue.push_front(vload_timed);
      vload_timed_edge = -1;
    end
    if (vload_queue.size() > 0) begin
      vload_valid = 1;
      vload_addr = vload_queue[0].addr;
      vload_data = vload_queue[0].data;
    end else begin
      vload_valid = 0;
      vload_addr = 10'(rng.next());
      vload_data = rng.vector();
    end

    // pin response for edge k+1
    begin
      int n;
      logic [31:0] response;
      n = int'((k + 1 + HISTORY * 4 - (model.pcap_delay + 2)) % HISTORY);
      if (pcap_loopback && model.h_valid[n]) response = model.h_data[n][31:0] ^ (rng.next() & rng.next() & pcap_noise_mask);
      else response = rng.next();
      pcap_data = response;
      model.set_pcap(k + 1, response);
    end
  end

  task automatic seq_cycles(int n);
    repeat (n) @(negedge seq_clk);
  endtask

  task automatic load_vectors(int low, int high, bit compare_all = 0);
    for (int a = low; a <= high; a++) begin
      transfer_t x;
      x.addr = 10'(a);
      x.data = rng.vector();
      if (compare_all) x.data[127:96] = '1;
      vload_queue.push_back(x);
    end
    wait_loader();
  endtask

  task automatic wait_loader();
    int guard;
    guard = 0;
    while (vload_queue.size() > 0 && guard < 20000) begin
      @(negedge seq_clk);
      guard++;
    end
    if (vload_queue.size() > 0) tb_fail("vector loader made no progress");
    seq_cycles(2);
  endtask

  // adc samples

  int adc_level[CHANNELS];
  int adc_noise = 40;
  int adc_pattern = 0;
  bit adc_run = 0;
  int adc_pulses = 0;
  bit adc_reactive = 0;
  bit adc_model_on = 1;
  longint adc_cycle = 0;
  longint adc_driven = 0;
  longint adc_events_seen = 0;
  int adc_levels[5] = '{2000, 1200, 2800, 600, 3500};

  task automatic pick_levels();
    for (int c = 0; c < CHANNELS; c++) adc_level[c] = adc_levels[rng.range(0, 4)];
  endtask

  always @(negedge adc_clk) begin
    logic [143:0] d;
    bit v;
    adc_cycle++;
    if (adc_reactive && model.analog_decision_events != adc_events_seen) begin
      adc_events_seen = model.analog_decision_events;
      pick_levels();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int s;
      s = adc_level[c] + rng.range(-adc_noise, adc_noise);
      if (adc_pattern == 1 && c == 0) s = adc_cycle[0] ? 2000 : 3500;
      if (adc_pattern == 1 && c == 1) s = adc_cycle[0] ? 3500 : 2000;
      if (adc_pattern == 2 && c == 0) s = adc_cycle[1:0] == 0 ? 3500 : 2000;
      if (adc_pattern == 2 && c == 1) s = adc_cycle[1:0] == 2 ? 3500 : 2000;
      if (s < 0) s = 0;
      if (s > 4095) s = 4095;
      d[12 * c +: 12] = 12'(s);
    end
    v = adc_run;
    if (!v && adc_pulses > 0) begin
      v = 1;
      adc_pulses--;
    end
    adc_valid = v;
    adc_data = d;
  end

  always @(posedge adc_clk) begin
    if (adc_model_on) model.adc_edge($realtime, adc_valid, adc_data);
    if (adc_valid && adc_rst_n) adc_driven++;
  end

  // APB master

  bit apb_busy = 0;
  int apb_last_cycles = 0;
  bit apb_last_cut = 0;
  bit apb_on_test_clk = 0;

  // in test mode the slave runs on test_clk
  task automatic apb_edge();
    if (apb_on_test_clk) @(negedge test_clk);
    else @(negedge apb_clk);
  endtask

  always @(negedge apb_clk) begin
    if (!apb_rst_n && (apb_pready || apb_pslverr)) tb_fail("apb_pready or apb_pslverr high while apb_rst_n is low");
  end

  // edges of the slave's clock
  longint apb_slave_edges = 0;

  always @(posedge apb_clk) if (!model.apb_on_test_clk(test_mode)) apb_slave_edges++;
  always @(posedge test_clk) if (model.apb_on_test_clk(test_mode)) apb_slave_edges++;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit cut);
    int epoch, waits;
    bit domain_adc, domain_low, fell_strict, fell_late;
    real begin_time, ready_time, fall, rise;
    string kind;
    kind = write ? "write" : "read";
    rdata = '0;
    slverr = 0;
    cut = 0;
    while (apb_busy) apb_edge();
    apb_busy = 1;
    apb_edge();
    if (!apb_rst_n) begin
      cut = 1;
      apb_busy = 0;
      apb_last_cut = 1;
      return;
    end
    epoch = apb_reset_epoch;
    domain_adc = address[11];
    domain_low = domain_adc ? !adc_rst_n : !seq_rst_n;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : rng.next();
    begin_time = $realtime;
    model.access_begin(write, address, data, begin_time, seq_cycle, domain_low);

    apb_edge();
    if (epoch == apb_reset_epoch) begin
      if (apb_pready) tb_fail($sformatf("apb_pready high in the setup cycle of %03h", address));
      apb_penable = 1;
    end
    waits = 0;
    while (epoch == apb_reset_epoch) begin
      apb_edge();
      if (epoch != apb_reset_epoch) break;
      if (apb_pready) break;
      waits++;
      if (waits > 64) begin
        tb_fail($sformatf("APB %s of %03h from %0t did not complete in 64 cycles", kind,
                          address, begin_time));
        break;
      end
    end
    ready_time = $realtime - apb_period / 2.0;
    if (epoch == apb_reset_epoch && waits <= 64) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
      apb_edge();
    end
    apb_last_cycles = waits + 2;
    if (epoch != apb_reset_epoch || waits > 64) begin
      cut = 1;
      apb_last_cut = 1;
      apb_psel = 0;
      apb_penable = 0;
      model.access_cut();
      apb_busy = 0;
      return;
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_last_cut = 0;
    if (verbose)
      $display("%0t: APB %s %03h data %08h pslverr %0b, %0d wait cycles", begin_time, kind,
               address, write ? data : rdata, slverr, waits);
    if (apb_pready) tb_fail($sformatf("apb_pready high for more than one cycle at %03h", address));
    fall = domain_adc ? adc_fall_time : seq_fall_time;
    rise = domain_adc ? adc_rise_time : seq_rise_time;

    // the access ends at the edge after ready_time
    fell_strict = !domain_low && fall > begin_time && fall < ready_time - 2.0 * apb_period;
    fell_late = !domain_low && fall >= ready_time - 2.0 * apb_period && fall <= $realtime;
    if (domain_low && rise > begin_time && rise <= begin_time + 2.0 * apb_period)
      model.access_end_near_release(rdata, slverr, $realtime, seq_cycle);
    else
      model.access_end(rdata, slverr, $realtime, seq_cycle, domain_low, fell_strict, fell_late);
    apb_busy = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] r;
    bit e, c;
    apb_access(1, address, data, r, e, c);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit e, c;
    apb_access(0, address, '0, data, e, c);
  endtask

  task automatic apb_check(logic [11:0] address);
    logic [31:0] r;
    apb_read(address, r);
  endtask

  task automatic write_if_changed(logic [11:0] address, logic [31:0] data);
    if (model.rw_value(address) != (data & reg_mask(address))) apb_write(address, data);
  endtask

  // programs

  typedef struct {
    int source;
    int target;
    int kind;
    bit polarity;
    int counter;
    int condition;
    bit valid;
  } entry_t;

  entry_t entries[ENTRIES];
  int start_address = 0;
  int reloads[COUNTERS];

  function automatic int condition_index(int k);
    return k % model.num_conditions;
  endfunction

  function automatic void clear_program();
    for (int e = 0; e < ENTRIES; e++) begin
      entries[e].source = 0;
      entries[e].target = 0;
      entries[e].kind = 0;
      entries[e].polarity = 0;
      entries[e].counter = 0;
      entries[e].condition = 0;
      entries[e].valid = 0;
    end
    for (int c = 0; c < COUNTERS; c++) reloads[c] = 0;
    start_address = 0;
  endfunction

  function automatic void set_entry(int e, int source, int target, int kind, int condition, bit polarity, int counter);
    entries[e].source = source;
    entries[e].target = target;
    entries[e].kind = kind;
    entries[e].condition = condition;
    entries[e].polarity = polarity;
    entries[e].counter = counter;
    entries[e].valid = 1;
  endfunction

  function automatic logic [31:0] entry_addr_word(int e);
    return {6'h0, 10'(entries[e].target), 6'h0, 10'(entries[e].source)};
  endfunction

  function automatic logic [31:0] entry_ctrl_word(int e);
    return {entries[e].valid, 18'h0, 5'(entries[e].condition), 2'h0, 2'(entries[e].counter), 1'b0,
            entries[e].polarity, 2'(entries[e].kind)};
  endfunction

  task automatic load_program();
    for (int e = 0; e < ENTRIES; e++) begin
      write_if_changed(REG_ENTRY_ADDR + 12'(8 * e), entry_addr_word(e));
      write_if_changed(REG_ENTRY_CTRL + 12'(8 * e), entry_ctrl_word(e));
    end
    for (int c = 0; c < COUNTERS; c++) write_if_changed(REG_LOOP_RELOAD + 12'(4 * c), 32'(reloads[c]));
    write_if_changed(REG_START_ADDR, 32'(start_address));
  endtask

  task automatic set_condition(int c, int t, logic [55:0] care, logic [55:0] value);
    logic [11:0] base;
    base = REG_CONDITION + 12'(32 * c + 8 * t);
    write_if_changed(base, care[31:0]);
    write_if_changed(base + 12'h004, {8'h0, care[55:32]});
    write_if_changed(base + 12'h010, value[31:0]);
    write_if_changed(base + 12'h014, {8'h0, value[55:32]});
  endtask

  task automatic clear_conditions();
    for (int c = 0; c < model.num_conditions; c++) begin
      set_condition(c, 0, '0, '0);
      set_condition(c, 1, '0, '0);
    end
  endtask

  function automatic logic [55:0] bit_at(int position);
    return 56'h1 << position;
  endfunction

  function automatic int raw_flag(int c);
    return c;
  endfunction

  function automatic int avg_flag(int c);
    return 12 + c;
  endfunction

  function automatic int pin_match(int p);
    return 24 + p;
  endfunction

  task automatic set_windows(int raw_low, int raw_high, int avg_low, int avg_high);
    for (int c = 0; c < CHANNELS; c++) begin
      write_if_changed(REG_RAW_WINDOW + 12'(8 * c), {4'h0, 12'(raw_high - 8 * c), 4'h0, 12'(raw_low + 8 * c)});
      write_if_changed(REG_AVG_WINDOW + 12'(8 * c), {4'h0, 12'(avg_high - 4 * c), 4'h0, 12'(avg_low + 4 * c)});
    end
  endtask

  task automatic start_sequence();
    apb_write(REG_CTRL, 32'h1);
  endtask

  task automatic stop_sequence();
    apb_write(REG_CTRL, 32'h2);
    seq_cycles(12);
  endtask

  task automatic wait_sequence_end(int max_cycles);
    int n;
    n = 0;
    while (model.active && n < max_cycles) begin
      @(negedge seq_clk);
      n++;
    end
    if (model.active) tb_fail($sformatf("sequence still running after %0d cycles", max_cycles));
    seq_cycles(16);
  endtask

  task automatic wait_first_vector();
    int n;
    n = 0;
    while (model.awaiting_first && n < 200) begin
      @(negedge seq_clk);
      n++;
    end
  endtask

  task automatic check_counts();
    apb_check(REG_STATUS);
    apb_check(REG_VOUT_COUNT);
    apb_check(REG_TAKEN_COUNT);
    apb_check(REG_UNTAKEN_COUNT);
    for (int c = 0; c < COUNTERS; c++) apb_check(REG_LOOP_COUNT + 12'(4 * c));
  endtask

  // bring-up from power-on

  // The clocks run with the resets high before the power-on reset, so that
  // the reset synchronizers hold ones and every asynchronous reset sees a
  // falling edge. Verilator starts them at zero, which would leave registers
  // behind a closed clock gate unreset.
  task automatic bring_up();
    logic [31:0] r;
    model.checking = 0;
    vload_checks = 0;
    #(200.0 + 0.011 * real'(rng.range(0, 3000)));
    assert_resets(1, 1, 1);
    model.checking = 1;
    vload_checks = 1;
    #(400.0 + 0.013 * real'(rng.range(0, 3000)));
    release_resets(0, 0, 1);
    #(0.7 + 0.01 * real'(rng.range(0, 2000)));
    release_resets(0, 1, 0);
    #(0.9 + 0.01 * real'(rng.range(0, 2000)));
    release_resets(1, 0, 0);
    seq_cycles(8);
    apb_read(REG_NUM_CONDITIONS, r);
    if (r < 1 || r > 32) begin
      tb_fail($sformatf("NUM_CONDITIONS reads %0d", r));
      model.num_conditions = 16;
    end
    apb_check(REG_STATUS);
    apb_check(REG_START_ADDR);
    apb_check(REG_RAW_WINDOW);
  endtask

  // results

  task automatic finish_run();
    int total;
    seq_cycles(4);
    total = tb_error_count + model.error_count;
    foreach (tb_errors[i]) $display("ERROR %s", tb_errors[i]);
    foreach (model.errors[i]) $display("ERROR model: %s", model.errors[i]);
    $display("checked: %0d vectors, %0d branches taken, %0d untaken, %0d halts, %0d idle, %0d ambiguous decisions, %0d loads",
             model.figure_vectors, model.figure_taken, model.figure_untaken, model.figure_halts,
             model.figure_idle, model.figure_ambiguous, vload_accepted);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      string first;
      first = tb_errors.size() > 0 ? tb_errors[0] : model.errors[0];
      $display("BENCH FAIL %0d errors, first: %s", total, first);
    end
    $finish;
  endtask

  function automatic void require(bit condition, string message);
    if (!condition) tb_fail(message);
  endfunction

  // tests

  // workload program

  task automatic workload_conditions();
    if (model.num_conditions < 9) tb_fail($sformatf("the workload needs 9 conditions, NUM_CONDITIONS is %0d", model.num_conditions));
    set_condition(condition_index(0), 0, bit_at(pin_match(3)) | bit_at(pin_match(17)), bit_at(pin_match(3)) | bit_at(pin_match(17)));
    set_condition(condition_index(0), 1, bit_at(pin_match(30)), '0);
    set_condition(condition_index(1), 0, bit_at(raw_flag(0)), bit_at(raw_flag(0)));
    set_condition(condition_index(1), 1, bit_at(avg_flag(5)), bit_at(avg_flag(5)));
    set_condition(condition_index(2), 0, bit_at(pin_match(8)), '0);
    set_condition(condition_index(2), 1, bit_at(pin_match(12)) | bit_at(pin_match(20)), '0);
    set_condition(condition_index(3), 0, bit_at(raw_flag(3)) | bit_at(avg_flag(3)), bit_at(raw_flag(3)));
    set_condition(condition_index(3), 1, bit_at(avg_flag(9)) | bit_at(raw_flag(9)), bit_at(avg_flag(9)) | bit_at(raw_flag(9)));
    set_condition(condition_index(4), 0, bit_at(pin_match(0)) | bit_at(pin_match(1)), bit_at(pin_match(0)));
    set_condition(condition_index(4), 1, bit_at(pin_match(31)), '0);
    set_condition(condition_index(5), 0, bit_at(pin_match(5)), '0);
    set_condition(condition_index(5), 1, bit_at(pin_match(6)) | bit_at(pin_match(7)), bit_at(pin_match(7)));
    set_condition(condition_index(6), 0, bit_at(raw_flag(7)) | bit_at(pin_match(9)), bit_at(raw_flag(7)) | bit_at(pin_match(9)));
    set_condition(condition_index(6), 1, bit_at(avg_flag(11)) | bit_at(pin_match(21)), bit_at(avg_flag(11)));
    set_condition(condition_index(7), 0, bit_at(pin_match(14)) | bit_at(pin_match(15)) | bit_at(pin_match(16)),
                  bit_at(pin_match(14)) | bit_at(pin_match(15)) | bit_at(pin_match(16)));
    set_condition(condition_index(7), 1, bit_at(pin_match(14)) | bit_at(pin_match(15)) | bit_at(pin_match(16)),
                  bit_at(pin_match(14)) | bit_at(pin_match(15)) | bit_at(pin_match(16)));
    set_condition(condition_index(8), 0, bit_at(pin_match(25)), '0);
    set_condition(condition_index(8), 1, bit_at(pin_match(26)), '0);
  endtask

  // Every segment holds at least 8 vectors, and analog decisions are at
  // least 26 vectors apart on every path, so that the flags settle after
  // each change of the ADC inputs.
  function automatic void workload_program(int outer);
    clear_program();
    set_entry(0, 15, 49, KIND_CONDITIONAL, condition_index(0), 0, 0);
    set_entry(1, 31, 66, KIND_CONDITIONAL, condition_index(2), 1, 0);
    set_entry(2, 47, 32, KIND_LOOP, 0, 0, 0);
    set_entry(3, 79, 97, KIND_CONDITIONAL, condition_index(1), 0, 0);
    set_entry(4, 95, 129, KIND_CONDITIONAL, condition_index(4), 0, 0);
    set_entry(5, 111, 97, KIND_LOOP, 0, 0, 1);
    set_entry(6, 127, 144, KIND_CONDITIONAL, condition_index(5), 1, 0);
    set_entry(7, 159, 176, KIND_CONDITIONAL, condition_index(3), 0, 0);
    set_entry(8, 175, 207, KIND_CONDITIONAL, condition_index(7), 0, 0);
    set_entry(9, 191, 226, KIND_CONDITIONAL, condition_index(8), 1, 0);
    set_entry(10, 223, 240, KIND_CONDITIONAL, condition_index(6), 0, 0);
    set_entry(11, 255, 0, KIND_LOOP, 0, 0, 2);
    set_entry(12, 263, 0, KIND_HALT, 0, 0, 0);
    set_entry(13, 237, 246, KIND_UNCONDITIONAL, 0, 0, 0);
    reloads[0] = 2;
    reloads[1] = 1;
    reloads[2] = outer;
  endfunction

  task automatic test_workload();
    logic [31:0] counted;
    int latency;
    bring_up();
    load_vectors(0, 271);
    set_windows(1000, 3000, 1500, 2500);
    apb_write(REG_PCAP_DELAY, 32'd3);
    workload_conditions();
    workload_program(60);
    load_program();
    pick_levels();
    adc_reactive = 1;
    adc_run = 1;
    vload_low = 0;
    vload_high = 1023;
    vload_rate = 20;
    seq_cycles(20);
    start_sequence();
    wait_sequence_end(60000);
    vload_rate = 0;
    wait_loader();
    check_counts();
    adc_run = 0;
    adc_reactive = 0;
    #(200.0);
    apb_read(REG_ADC_SAMPLES, counted);

    latency = model.figure_latency_max;
    $display("FIGURE vout_bubbles %0d", model.figure_bubbles);
    $display("FIGURE vout_vectors %0d", model.figure_vectors);
    $display("FIGURE branches_taken %0d", model.figure_taken);
    $display("FIGURE branches_untaken %0d", model.figure_untaken);
    $display("FIGURE branch_latency_max %0d", latency);
    $display("FIGURE adc_samples %0d", adc_driven);
    $display("FIGURE adc_samples_missed %0d", adc_driven - longint'(counted));
    $display("FIGURE cycles %0d", seq_cycle);
    require(model.figure_bubbles == 0, "bubbles in the workload");
    require(model.figure_vectors >= 8192, "fewer than 8192 vectors");
    require(model.figure_taken >= 100, "fewer than 100 taken branches");
    require(model.figure_untaken >= 100, "fewer than 100 untaken branches");
    require(latency <= 6 && latency >= 3, $sformatf("branch latency %0d", latency));
    require(adc_driven >= 8192, "fewer than 8192 ADC samples");
    require(adc_driven == longint'(counted), "ADC samples missed");
    require(model.figure_ambiguous == 0, $sformatf("%0d decisions on unsettled flags", model.figure_ambiguous));
    require(model.figure_analog_decisions >= 100, "fewer than 100 analog decisions");
    require(model.figure_halts == 1, "the workload did not halt");
    require(vload_accepted >= 1000, "too few loads during the workload");
  endtask

  // resets in mid-traffic

  task automatic random_access();
    int choice;
    logic [31:0] r;
    choice = rng.range(0, 9);
    case (choice)
      0: apb_check(REG_STATUS);
      1: apb_check(REG_VOUT_COUNT);
      2: apb_check(REG_TAKEN_COUNT);
      3: apb_check(REG_ADC_SAMPLES);
      4: apb_check(REG_RAW_WINDOW + 12'(8 * rng.range(0, 11)));
      5: apb_check(REG_START_ADDR);
      6: apb_write(REG_LOOP_RELOAD + 12'h00C, rng.next());
      7: apb_check(REG_LOOP_RELOAD + 12'h00C);
      8: apb_write(REG_AVG_WINDOW + 12'(8 * rng.range(0, 11)), {4'h0, 12'd2500, 4'h0, 12'd1500});
      default: apb_check(12'h0F0);
    endcase
  endtask

  task automatic restore_workload(bit tables, bit windows);
    if (windows) set_windows(1000, 3000, 1500, 2500);
    if (tables) begin
      apb_write(REG_PCAP_DELAY, 32'(rng.range(0, 7)));
      workload_conditions();
      workload_program(65535);
      load_program();
      start_sequence();
    end
  endtask

  task automatic reset_case(int kind);
    bit s, a, p;
    logic [11:0] cut_address;
    s = kind == 0 || kind == 3;
    a = kind == 1 || kind == 3;
    p = kind == 2 || kind == 3;
    $display("%0t: reset case %0d", $realtime, kind);
    repeat (rng.range(1, 4)) random_access();
    fork
      begin
        cut_address = 12'h0;
        random_access();
        cut_address = apb_paddr;
      end
      begin
        wait (apb_psel);
        #(real'(rng.range(0, 6)) * apb_period + 0.001 * real'(rng.range(1, 39999)));
        assert_resets(s, a, p);
        if (s) begin
          transfer_t x;
          x.addr = 10'(rng.range(0, 1023));
          x.data = rng.vector();
          vload_queue.push_back(x);
        end
        #(reset_length);
        release_resets(s, a, p);
      end
    join

    // first access after the reset
    case (kind)
      0: apb_check(REG_START_ADDR);
      1: apb_check(REG_RAW_WINDOW + 12'(8 * rng.range(0, 11)));
      2: apb_check(apb_last_cut ? apb_paddr : REG_STATUS);
      default: apb_check(REG_STATUS);
    endcase
    seq_cycles(8);

    // what each reset clears and keeps
    apb_check(REG_STATUS);
    apb_check(REG_ENTRY_CTRL + 12'h018);
    apb_check(REG_CONDITION + 12'h004);
    apb_check(REG_LOOP_RELOAD + 12'h008);
    apb_check(REG_RAW_WINDOW + 12'h018);
    apb_check(REG_AVG_WINDOW + 12'h050);
    apb_check(REG_ADC_SAMPLES);
    apb_check(REG_LOOP_RELOAD + 12'h00C);
    restore_workload(s, a);
    repeat (rng.range(2, 6)) random_access();
  endtask

  task automatic test_resets();
    int order[8];
    bring_up();
    load_vectors(0, 271);
    restore_workload(0, 1);
    pick_levels();
    adc_reactive = 1;
    adc_run = 1;
    vload_low = 0;
    vload_high = 1023;
    vload_rate = 25;
    restore_workload(1, 0);
    #(real'(rng.range(100, 3000)) + 0.001 * real'(rng.range(0, 999)));
    for (int i = 0; i < 8; i++) order[i] = i % 4;
    for (int i = 7; i > 0; i--) begin
      int j, x;
      j = rng.range(0, i);
      x = order[i];
      order[i] = order[j];
      order[j] = x;
    end
    foreach (order[i]) reset_case(order[i]);
    seq_cycles(200);
    stop_sequence();
    vload_rate = 0;
    wait_loader();
    check_counts();
    require(model.figure_taken > 20 && model.figure_untaken > 20, "too few branches around the resets");
  endtask

  // register map, start checks, halt and stop

  task automatic register_sweep();
    logic [11:0] unlisted[$];
    for (int a = 'h008; a < 'h1000; a += 4) begin
      if (reg_kind(12'(a), model.num_conditions) == READ_WRITE) apb_write(12'(a), rng.next());
    end
    for (int a = 'h000; a < 'h1000; a += 4) begin
      if (reg_kind(12'(a), model.num_conditions) != UNLISTED) apb_check(12'(a));
    end
    apb_check(REG_START_ADDR + 12'h003);

    // read-only registers ignore writes
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_VOUT_COUNT, rng.next());
    apb_write(REG_NUM_CONDITIONS, 32'h1F);
    apb_write(REG_LOOP_COUNT + 12'h004, rng.next());
    apb_write(REG_ADC_SAMPLES, rng.next());
    apb_write(REG_ADC_FLAGS, rng.next());
    apb_check(REG_STATUS);
    apb_check(REG_VOUT_COUNT);
    apb_check(REG_NUM_CONDITIONS);
    apb_check(REG_LOOP_COUNT + 12'h004);
    apb_check(REG_ADC_SAMPLES);
    apb_check(REG_CTRL);

    // unlisted addresses
    unlisted = '{12'h040, 12'h0FC, 12'h180, 12'h3FC, 12'h860, 12'h87C, 12'h888, 12'hFFC};
    if (model.num_conditions < 32) begin
      unlisted.push_back(12'(12'h400 + 32 * model.num_conditions));
      unlisted.push_back(12'h7FC);
    end
    for (int i = 0; i < 6; i++) begin
      logic [11:0] x;
      x = 12'(rng.next());
      if (reg_kind(x, model.num_conditions) == UNLISTED) unlisted.push_back(x);
    end
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], rng.next());
      apb_check(unlisted[i]);
    end
    for (int a = 'h000; a < 'h1000; a += 4) begin
      if (reg_kind(12'(a), model.num_conditions) == READ_WRITE && rng.chance(20)) apb_check(12'(a));
    end
  endtask

  function automatic void base_program();
    clear_program();
    set_entry(0, 20, 41, KIND_CONDITIONAL, 0, 0, 0);
    set_entry(1, 50, 0, KIND_HALT, 0, 0, 0);
    set_entry(2, 30, 10, KIND_LOOP, 0, 0, 1);
    reloads[1] = 2;
  endfunction

  task automatic expect_refused(string what);
    longint vectors_before;
    vectors_before = model.figure_vectors;
    load_program();
    start_sequence();
    seq_cycles(80);
    apb_check(REG_STATUS);
    require(model.st_start_error && !model.st_running, {"start not refused: ", what});
    require(model.figure_vectors == vectors_before, {"vectors after a refused start: ", what});
  endtask

  task automatic expect_accepted(string what);
    load_program();
    start_sequence();
    wait_first_vector();
    require(model.figure_vectors > 0 && !model.st_start_error, {"start refused: ", what});
    wait_sequence_end(4000);
    check_counts();
  endtask

  task automatic start_checks();
    clear_conditions();
    apb_write(REG_PCAP_DELAY, 32'd0);

    base_program();
    entries[3] = entries[0];
    entries[3].kind = KIND_UNCONDITIONAL;
    expect_refused("two entries share a source");

    base_program();
    entries[0].condition = model.num_conditions;
    if (model.num_conditions < 32) expect_refused("condition index equal to NUM_CONDITIONS");
    entries[0].condition = 31;
    if (model.num_conditions < 32) expect_refused("condition index 31");

    base_program();
    start_address = 51;
    expect_refused("start address after every entry");

    base_program();
    entries[1].kind = KIND_CONDITIONAL;
    expect_refused("conditional entry with no entry after its source");
    entries[1].kind = KIND_LOOP;
    expect_refused("loop entry with no entry after its source");

    base_program();
    entries[0].target = 51;
    expect_refused("conditional target after every entry");
    base_program();
    entries[2].target = 60;
    expect_refused("loop target after every entry");
    base_program();
    entries[0].kind = KIND_UNCONDITIONAL;
    entries[0].target = 55;
    expect_refused("unconditional target after every entry");

    // accepted corner cases
    base_program();
    entries[2].condition = 31;
    entries[1].target = 1000;
    entries[4].source = 20;
    entries[4].target = 900;
    entries[4].kind = KIND_CONDITIONAL;
    entries[4].condition = 31;
    entries[4].valid = 0;
    expect_accepted("halt target and loop condition index are not checked");

    base_program();
    entries[1].kind = KIND_UNCONDITIONAL;
    entries[1].target = 3;
    start_address = 50;
    load_program();
    start_sequence();
    wait_first_vector();
    seq_cycles(150);
    stop_sequence();
    require(!model.active, "stop did not end the sequence");
    check_counts();
    apb_check(REG_VOUT_COUNT);
    stop_sequence();
    apb_check(REG_STATUS);

    // both bits start a stopped sequencer and stop a running one
    apb_write(REG_CTRL, 32'h3);
    wait_first_vector();
    require(model.active, "CTRL write of 3 did not start the sequencer");
    seq_cycles(60);
    apb_write(REG_CTRL, 32'h3);
    seq_cycles(12);
    require(!model.active, "CTRL write of 3 did not stop the sequencer");
    check_counts();
  endtask

  task automatic writes_while_running();
    clear_program();
    set_entry(0, 40, 9, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(1, 20, 30, KIND_CONDITIONAL, 0, 0, 0);
    set_condition(0, 0, bit_at(pin_match(4)), bit_at(pin_match(4)));
    set_condition(0, 1, bit_at(pin_match(4)), bit_at(pin_match(4)));
    load_program();
    start_sequence();
    wait_first_vector();
    apb_write(REG_ENTRY_ADDR + 12'h018, rng.next());
    apb_write(REG_ENTRY_CTRL, rng.next());
    apb_write(REG_ENTRY_CTRL + 12'h008, 32'h0);
    apb_write(REG_CONDITION, rng.next());
    apb_write(REG_CONDITION + 12'h01C, rng.next());
    apb_write(REG_CONDITION + 12'(32 * (model.num_conditions - 1) + 8), rng.next());
    apb_check(REG_ENTRY_ADDR + 12'h018);
    apb_check(REG_ENTRY_CTRL);
    apb_check(REG_ENTRY_CTRL + 12'h008);
    apb_check(REG_CONDITION);
    apb_check(REG_CONDITION + 12'h01C);
    apb_write(REG_START_ADDR, 32'd21);
    apb_write(REG_LOOP_RELOAD, 32'd5);
    apb_write(REG_PCAP_DELAY, 32'd6);
    apb_check(REG_START_ADDR);
    apb_check(REG_LOOP_RELOAD);
    apb_check(REG_STATUS);
    seq_cycles(100);
    stop_sequence();
    check_counts();

    // the new start address applies at the next start
    start_sequence();
    wait_first_vector();
    seq_cycles(100);
    stop_sequence();
    check_counts();
  endtask

  // a start that reaches the sequencer at the edge after a halt

  typedef int event_list_t[$];

  bit event_log_on = 0;
  event_list_t event_log;
  real first_vector_edge = -1.0;

  always @(negedge seq_clk) begin
    if (event_log_on) begin
      if (vout_valid && first_vector_edge < 0.0) first_vector_edge = seq_edge_time;
      if (evt_valid) event_log.push_back(2 * int'(evt_entry) + int'(evt_taken));
    end
  end

  // entry 0 loops inside entry 1, then entry 2 halts; each event is entry * 2 + taken
  function automatic event_list_t nested_loop_events(int inner, int outer);
    event_list_t events;
    for (int pass = 0; pass <= outer; pass++) begin
      repeat (inner) events.push_back(1);
      events.push_back(0);
      events.push_back(pass < outer ? 3 : 2);
    end
    events.push_back(4);
    return events;
  endfunction

  function automatic string events_text(event_list_t events, int from, int count);
    string text;
    text = "";
    for (int i = from; i < from + count && i < events.size(); i++)
      text = {text, $sformatf(" %0d%s", events[i] / 2, events[i] % 2 ? "T" : "N")};
    return text;
  endfunction

  // The second CTRL.start is timed to reach the sequencer at the edge after
  // the halt: the request rises 1.5 apb_clk periods after psel, and the start
  // strobe acts at the fifth seq_clk edge after that. The start may be taken
  // or not there, so the model stands aside until a seq reset.
  task automatic start_after_halt();
    int inner_first, inner_second, outer, vectors, timed, started;
    real issue;
    bit found;
    event_list_t first_run, second_run;
    inner_first = 1;
    inner_second = 3;
    outer = 1;
    timed = 0;
    started = 0;
    model.checking = 0;
    first_run = nested_loop_events(inner_first, outer);
    second_run = nested_loop_events(inner_second, outer);
    for (int j = 0; j < 8 && timed < 2; j++) begin
      clear_program();
      set_entry(0, 7, 0, KIND_LOOP, 0, 0, 0);
      set_entry(1, 15, 0, KIND_LOOP, 0, 0, 1);
      set_entry(2, 23 + j % 4, 0, KIND_HALT, 0, 0, 0);
      reloads[0] = inner_first;
      reloads[1] = outer;
      load_program();
      vectors = (outer + 1) * (8 * inner_first + 16) + 8 + j % 4;
      event_log.delete();
      first_vector_edge = -1.0;
      event_log_on = 1;
      start_sequence();
      for (int n = 0; n < 100 && first_vector_edge < 0.0; n++) @(negedge seq_clk);
      require(first_vector_edge >= 0.0, "no first vector after CTRL.start");
      apb_write(REG_LOOP_RELOAD, 32'(inner_second));

      // with no idle cycle the halt is loaded at edge vectors - 1 after the first vector
      @(negedge apb_clk);
      found = 0;
      issue = $realtime;
      for (int k = 1; k <= 12 && !found; k++) begin
        issue = $realtime + real'(k) * apb_period;
        found = int'($floor((issue + 1.5 * apb_period - first_vector_edge) / seq_period)) + 5 == vectors;
      end
      if (found) begin
        timed++;
        #(issue - apb_period + 1.0 - $realtime);
        apb_write(REG_CTRL, 32'h1);
        seq_cycles(200);
        event_log_on = 0;
        if (event_log.size() < first_run.size()
            || events_text(event_log, 0, first_run.size()) != events_text(first_run, 0, first_run.size())) begin
          tb_fail($sformatf("nested loops with reload %0d gave events%s", inner_first,
                            events_text(event_log, 0, event_log.size())));
        end else if (event_log.size() > first_run.size()) begin
          started++;
          if (events_text(event_log, first_run.size(), event_log.size()) != events_text(second_run, 0, second_run.size()))
            tb_fail($sformatf("start at the edge after the halt, inner reload %0d: events%s", inner_second,
                              events_text(event_log, first_run.size(), event_log.size())));
        end
      end
      event_log_on = 0;
      stop_sequence();
    end
    $display("start after halt: %0d of %0d timed starts taken", started, timed);

    // clear of the falling edge, at which the bench samples vload_ready
    @(posedge seq_clk);
    #(seq_period / 4.0);
    pulse_resets(1, 0, 0);
    seq_cycles(10);
    model.checking = 1;
  endtask

  task automatic test_registers();
    bring_up();
    register_sweep();
    pulse_resets(1, 1, 0);
    seq_cycles(10);
    for (int a = 'h000; a < 'h1000; a += 4) begin
      if (reg_kind(12'(a), model.num_conditions) != UNLISTED && (a < 'h100 || a >= 'h800 || rng.chance(25)))
        apb_check(12'(a));
    end
    load_vectors(0, 63);
    start_checks();
    writes_while_running();
    start_after_halt();
  endtask

  // a reset of each domain in every cycle of a transfer

  task automatic reset_in_access(int domain, bit write, logic [11:0] address, int cycle_index);
    logic [31:0] r;
    bit e, c, s, a, p;
    s = domain == 0;
    a = domain == 1;
    p = domain == 2;
    apb_write(address, rng.next());
    fork
      apb_access(write, address, rng.next(), r, e, c);
      begin
        wait (apb_psel);
        #(real'(cycle_index) * apb_period + 0.001 * real'(rng.range(1000, 39000)));
        pulse_resets(s, a, p);
      end
    join
    apb_check(address);
    seq_cycles(4);
  endtask

  task automatic test_access_resets();
    int length;
    logic [11:0] targets[2];
    bring_up();
    apb_write(REG_START_ADDR, 32'h155);
    length = apb_last_cycles;
    apb_check(REG_START_ADDR);
    if (apb_last_cycles > length) length = apb_last_cycles;
    $display("APB access length %0d cycles", length);
    targets[0] = REG_LOOP_RELOAD + 12'h004;
    targets[1] = REG_RAW_WINDOW + 12'h028;
    for (int domain = 0; domain < 3; domain++) begin
      for (int t = 0; t < 2; t++) begin
        for (int w = 0; w < 2; w++) begin
          for (int j = 0; j <= length + 1; j++) begin
            if (domain < 2 && domain != t && !rng.chance(30)) continue;
            reset_in_access(domain, w[0], targets[t], j);
          end
        end
      end
    end
  endtask

  // loads into a running 8-vector loop

  task automatic test_loader();
    bring_up();
    load_vectors(0, 63);
    clear_program();
    set_entry(0, 23, 16, KIND_LOOP, 0, 0, 0);
    set_entry(1, 31, 0, KIND_HALT, 0, 0, 0);
    reloads[0] = 300;
    load_program();
    start_sequence();
    wait_first_vector();
    seq_cycles(30);
    for (int round = 0; round < 64; round++) begin
      int order[8];
      for (int i = 0; i < 8; i++) order[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j, x;
        j = rng.range(0, i);
        x = order[i];
        order[i] = order[j];
        order[j] = x;
      end
      seq_cycles(round % 11);
      foreach (order[i]) begin
        transfer_t x;
        x.addr = 10'(16 + order[i]);
        x.data = rng.vector();
        vload_queue.push_back(x);
        if (round % 4 == 3) begin
          x.data = rng.vector();
          vload_queue.push_back(x);
        end
      end
      wait_loader();
      seq_cycles(rng.range(0, 8));
    end
    wait_sequence_end(6000);
    check_counts();

    // every address of both banks
    load_vectors(0, 1023);
    clear_program();
    set_entry(0, 1023, 0, KIND_HALT, 0, 0, 0);
    load_program();
    vload_low = 0;
    vload_high = 1023;
    vload_rate = 30;
    start_sequence();
    wait_sequence_end(3000);
    vload_rate = 0;
    wait_loader();
    require(model.figure_vectors >= 2400, "too few vectors in the loader test");
    rewrite_cases();
  endtask

  // vectors rewritten while the sequencer runs

  typedef struct {
    bit valid;
    logic [127:0] data;
    bit branch;
    bit taken;
  } trace_t;

  bit trace_on = 0;
  trace_t trace[longint];

  always @(negedge seq_clk) begin
    if (trace_on) begin
      trace[seq_cycle].valid = vout_valid;
      trace[seq_cycle].data = vout_data;
      trace[seq_cycle].branch = evt_valid;
      trace[seq_cycle].taken = evt_taken;
    end
  end

  function automatic string vector_name(logic [127:0] data);
    for (int a = 0; a < VECTORS; a++) begin
      foreach (model.versions[a][i]) begin
        if (model.versions[a][i].known && model.versions[a][i].data == data)
          return $sformatf("vector %0d as accepted at %0d", a, model.versions[a][i].accepted);
      end
    end
    return $sformatf("%032h", data);
  endfunction

  function automatic longint first_output(longint from);
    foreach (trace[n]) begin
      if (n >= from && trace[n].valid) return n;
    end
    return -1;
  endfunction

  function automatic longint next_output_of(logic [127:0] data, longint from);
    foreach (trace[n]) begin
      if (n >= from && trace[n].valid && trace[n].data == data) return n;
    end
    return -1;
  endfunction

  function automatic void expect_vector(string label, longint a, int offset, int address, logic [127:0] data, string contents);
    longint n;
    n = a + offset;
    if (!trace.exists(n) || !trace[n].valid)
      tb_fail($sformatf("%s: no vector at a+%0d (edge %0d), expected vector %0d with the %s contents",
                        label, offset, n, address, contents));
    else if (trace[n].data != data)
      tb_fail($sformatf("%s: vout_data at a+%0d (edge %0d) is %s, expected vector %0d with the %s contents",
                        label, offset, n, vector_name(trace[n].data), address, contents));
  endfunction

  function automatic void expect_taken(string label, longint a, int offset);
    longint n;
    n = a + offset;
    if (!trace.exists(n) || !trace[n].branch || !trace[n].taken)
      tb_fail($sformatf("%s: no taken branch at a+%0d (edge %0d)", label, offset, n));
  endfunction

  function automatic void schedule_transfer(int address, logic [127:0] data, longint edge_number);
    vload_timed.addr = 10'(address);
    vload_timed.data = data;
    vload_timed_edge = edge_number;
  endfunction

  function automatic void expect_transfer_at(string label, longint edge_number);
    if (vload_last_edge != edge_number)
      tb_fail($sformatf("%s: transfer accepted at edge %0d, expected %0d", label, vload_last_edge, edge_number));
  endfunction

  // Ten seq_clk periods make three of apb_clk, so a CTRL write issued here
  // meets the same phases each time and the first vector follows it by a
  // fixed number of edges.
  task automatic align_to_apb(output longint edge_number);
    @(negedge seq_clk);
    while (seq_cycle % 10 != 0) @(negedge seq_clk);
    edge_number = seq_cycle;
  endtask

  task automatic wait_output(logic [127:0] data, int max_cycles, output longint edge_number);
    int n;
    n = 0;
    while (!(vout_valid && vout_data == data) && n < max_cycles) begin
      @(negedge seq_clk);
      n++;
    end
    edge_number = vout_valid && vout_data == data ? seq_cycle : -1;
  endtask

  // The target stream 392 to 396 is fetched at the launch. 394 is rewritten
  // at edge a, just after that read and one edge before the first vector.
  task automatic rewrite_case_a();
    logic [127:0] old_data, new_data;
    longint start, lead, a, third;
    string label;
    label = "case A";
    load_vectors(376, 397);
    clear_program();
    set_entry(2, 396, 392, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(9, 397, 0, KIND_HALT, 0, 0, 0);
    start_address = 376;
    load_program();
    old_data = model.vector_newest(394);
    new_data = rng.vector();

    // first vector without a transfer
    trace.delete();
    trace_on = 1;
    align_to_apb(start);
    start_sequence();
    seq_cycles(100);
    lead = first_output(start) - start;
    stop_sequence();
    trace_on = 0;
    if (lead < 4) begin
      tb_fail($sformatf("%s: no first vector after CTRL.start", label));
      return;
    end

    trace.delete();
    trace_on = 1;
    align_to_apb(start);
    a = start + lead - 1;
    schedule_transfer(394, new_data, a);
    start_sequence();
    while (seq_cycle < a + 60) @(negedge seq_clk);
    stop_sequence();
    trace_on = 0;
    expect_transfer_at(label, a);
    expect_vector(label, a, 1, 376, model.vector_newest(376), "loaded");
    expect_vector(label, a, 19, 394, new_data, "new");
    expect_vector(label, a, 21, 396, model.vector_newest(396), "loaded");
    expect_taken(label, a, 21);
    expect_vector(label, a, 22, 392, model.vector_newest(392), "loaded");
    expect_vector(label, a, 23, 393, model.vector_newest(393), "loaded");
    expect_vector(label, a, 24, 394, new_data, "new");
    third = next_output_of(old_data, a + 25);
    if (third < 0) third = next_output_of(new_data, a + 25);
    if (third < 0) tb_fail($sformatf("%s: no third pass through 394", label));
    else expect_vector(label, a, int'(third - a), 394, new_data, "new");
  endtask

  // 900 to 905 are fetched at the launch, and 902 is rewritten 500 vectors
  // before the straight pass reaches it.
  task automatic rewrite_case_b();
    logic [127:0] new_data;
    longint seen, a;
    string label;
    label = "case B";
    load_vectors(100, 906);
    clear_program();
    set_entry(5, 905, 900, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(7, 906, 0, KIND_HALT, 0, 0, 0);
    start_address = 100;
    load_program();
    new_data = rng.vector();

    trace.delete();
    trace_on = 1;
    start_sequence();
    wait_output(model.vector_newest(400), 500, seen);
    if (seen < 0) begin
      tb_fail($sformatf("%s: vector 400 not output", label));
      stop_sequence();
      trace_on = 0;
      return;
    end
    a = seen + 2;
    schedule_transfer(902, new_data, a);
    seq_cycles(560);
    stop_sequence();
    trace_on = 0;
    expect_transfer_at(label, a);
    expect_vector(label, a, 0, 402, model.vector_newest(402), "loaded");
    expect_vector(label, a, 500, 902, new_data, "new");
    expect_vector(label, a, 503, 905, model.vector_newest(905), "loaded");
    expect_taken(label, a, 503);
    expect_vector(label, a, 506, 902, new_data, "new");
  endtask

  // 611 to 618 are fetched one cycle after the branch from 105, and 613 is
  // rewritten k edges after that branch.
  task automatic rewrite_case_c();
    logic [127:0] new_data;
    longint seen, d, a;
    string label;
    load_vectors(100, 105);
    load_vectors(600, 619);
    clear_program();
    set_entry(4, 105, 600, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(11, 618, 611, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(13, 619, 0, KIND_HALT, 0, 0, 0);
    start_address = 100;
    load_program();
    for (int k = 1; k <= 8; k++) begin
      label = $sformatf("case C, transfer at d+%0d", k);
      new_data = rng.vector();
      trace.delete();
      trace_on = 1;
      start_sequence();
      wait_output(model.vector_newest(103), 200, seen);
      if (seen < 0) begin
        tb_fail($sformatf("%s: vector 103 not output", label));
        stop_sequence();
        trace_on = 0;
        continue;
      end
      d = seen + 2;
      a = d + k;
      schedule_transfer(613, new_data, a);
      seq_cycles(60);
      stop_sequence();
      trace_on = 0;
      expect_transfer_at(label, a);
      expect_taken(label, d, 0);
      if (k <= 6) expect_vector(label, a, 14 - k, 613, new_data, "new");
      expect_taken(label, a, 19 - k);
      expect_vector(label, a, 22 - k, 613, new_data, "new");
    end
  endtask

  task automatic rewrite_cases();
    rewrite_case_a();
    rewrite_case_b();
    rewrite_case_c();
  endtask

  task automatic test_rewrite();
    bring_up();
    rewrite_cases();
  endtask

  // analog flag crossing

  function automatic void chain_program();
    clear_program();
    for (int e = 0; e < 6; e++) set_entry(e, 8 * e + 7, 8 * e + 16, KIND_CONDITIONAL, condition_index(e), 0, 0);
    set_entry(6, 55, 0, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(7, 63, 0, KIND_UNCONDITIONAL, 0, 0, 0);
  endfunction

  task automatic flag_conditions(logic [55:0] care0, logic [55:0] value0, logic [55:0] care1, logic [55:0] value1);
    for (int c = 0; c < 6; c++) begin
      set_condition(condition_index(c), 0, care0, value0);
      set_condition(condition_index(c), 1, care1, value1);
    end
  endtask

  task automatic restart_chain(logic [55:0] care0, logic [55:0] value0, logic [55:0] care1, logic [55:0] value1);
    if (model.st_running) stop_sequence();
    flag_conditions(care0, value0, care1, value1);
    chain_program();
    load_program();
    start_sequence();
    wait_first_vector();
  endtask

  task automatic count_decisions(int n, output longint taken, output longint untaken);
    longint t0, u0;
    t0 = model.figure_conditional_taken;
    u0 = model.figure_conditional_untaken;
    seq_cycles(n);
    taken = model.figure_conditional_taken - t0;
    untaken = model.figure_conditional_untaken - u0;
  endtask

  // decisions on flags from before an adc reset

  real decision_edge = -1.0;
  real decision_target = -1.0;
  bit decision_target_seen = 0;
  real flags_zero_from = 0.0;
  real flags_zero_until = -1.0;

  always @(negedge seq_clk) begin
    if (evt_valid) begin
      decision_edge = seq_edge_time;
      if (seq_edge_time > decision_target - 1.0 && seq_edge_time < decision_target + 1.0) decision_target_seen = 1;
      if (seq_edge_time > flags_zero_from && seq_edge_time <= flags_zero_until && evt_entry < 6 && evt_taken)
        tb_fail($sformatf("entry %0d taken at %0t on flags from before the adc reset released at %0t",
                          evt_entry, seq_edge_time, flags_zero_from));
    end
  end

  // The chain decides every 8 cycles, and the decision at edge d takes the
  // flags loaded at edge d-2. adc_rst_n rises 1 ns before edge d-4, so the
  // flag reader may leave reset by edge d-2, 25 ns later, while no pair taken
  // after the release can arrive before 40 ns.
  task automatic release_before_decision();
    real decision, rise;
    for (int i = 0; i < 4; i++) begin
      seq_cycles(40);
      decision = decision_edge;
      rise = decision - 4.0 * seq_period - 1.0;
      while (rise - reset_length - 10.0 < $realtime) begin
        decision += 8.0 * seq_period;
        rise += 8.0 * seq_period;
      end
      #(rise - reset_length - 10.0 - $realtime);
      assert_resets(0, 1, 0);
      #(rise - $realtime);
      release_resets(0, 1, 0);
      decision_target = decision;
      decision_target_seen = 0;
      flags_zero_from = rise;
      flags_zero_until = rise + 30.0 * seq_period;
      seq_cycles(30);
      require(decision_target_seen, $sformatf("no decision at %0t, four cycles after the adc reset", decision));
      apb_write(REG_RAW_WINDOW, {4'h0, 12'd3000, 4'h0, 12'd1000});
    end
  endtask

  task automatic test_flags();
    longint taken, untaken;
    logic [55:0] both_raw;
    bring_up();
    load_vectors(0, 63);
    for (int c = 0; c < CHANNELS; c++) adc_level[c] = 2000;
    adc_noise = 30;
    adc_run = 1;
    set_windows(1000, 3000, 0, 4095);
    both_raw = bit_at(raw_flag(0)) | bit_at(raw_flag(1));

    // two channels outside in the two samples of one pair
    adc_pattern = 1;
    restart_chain(both_raw, both_raw, both_raw, both_raw);
    count_decisions(1200, taken, untaken);
    require(taken > 80, "alternating channels did not read as outside together");
    adc_pattern = 2;
    seq_cycles(40);
    count_decisions(1200, taken, untaken);
    require(untaken > 80, "channels outside in different pairs read as outside together");
    adc_pattern = 0;

    // adc reset alone while the flags are set
    adc_level[0] = 3500;
    restart_chain(bit_at(raw_flag(0)), bit_at(raw_flag(0)), bit_at(raw_flag(0)), bit_at(raw_flag(0)));
    for (int i = 0; i < 10; i++) begin
      seq_cycles(40);
      @(posedge adc_clk);
      #(2.0 * real'(i) + 0.37);
      pulse_resets(0, 1, 0);
      count_decisions(30, taken, untaken);
      require(taken == 0, "branch taken on flags from before the adc reset");
      apb_check(REG_ADC_FLAGS);
      apb_write(REG_RAW_WINDOW, {4'h0, 12'd3000, 4'h0, 12'd1000});
      seq_cycles(30);
      count_decisions(100, taken, untaken);
      require(taken > 0, "flags did not return after the adc reset");
    end
    release_before_decision();

    // seq reset alone while the flags are set
    for (int i = 0; i < 4; i++) begin
      adc_level[0] = 3500;
      restart_chain(bit_at(raw_flag(0)), bit_at(raw_flag(0)), bit_at(raw_flag(0)), bit_at(raw_flag(0)));
      seq_cycles(60);
      @(posedge adc_clk);
      #(3.0 * real'(i) + 0.61);
      assert_resets(1, 0, 0);
      #(100.0);
      adc_level[0] = 2000;
      #(reset_length - 100.0);
      release_resets(1, 0, 0);
      apb_check(REG_RAW_WINDOW);
      restart_chain(bit_at(raw_flag(0)), bit_at(raw_flag(0)), bit_at(raw_flag(0)), bit_at(raw_flag(0)));
      count_decisions(200, taken, untaken);
      require(taken == 0, "branch taken on flags from before the seq reset");
    end

    // adc reset with a steady input inside the average window
    for (int c = 0; c < CHANNELS; c++) adc_level[c] = 2000;
    adc_noise = 0;
    set_windows(1000, 3000, 1000, 3000);
    if (model.st_running) stop_sequence();
    for (int c = 0; c < 6; c++) begin
      set_condition(condition_index(c), 0, bit_at(avg_flag(2 * c)), bit_at(avg_flag(2 * c)));
      set_condition(condition_index(c), 1, bit_at(avg_flag(2 * c + 1)), bit_at(avg_flag(2 * c + 1)));
    end
    chain_program();
    load_program();
    start_sequence();
    wait_first_vector();
    seq_cycles(100);
    pulse_resets(0, 1, 0);
    seq_cycles(40);
    set_windows(1000, 3000, 1000, 3000);
    seq_cycles(100);
    assert_resets(0, 1, 0);
    #(reset_length / 2.0);
    adc_run = 0;
    #(reset_length / 2.0);
    release_resets(0, 1, 0);
    set_windows(1000, 3000, 1000, 3000);
    for (int i = 0; i < 10; i++) begin
      adc_pulses = 1;
      #(150.0);
      apb_check(REG_ADC_FLAGS);
      apb_check(REG_ADC_SAMPLES);
    end
    adc_run = 1;
    seq_cycles(100);
    apb_check(REG_ADC_FLAGS);
    require(model.figure_taken == 0 || model.figure_untaken > 0, "no decisions in the average check");
    stop_sequence();
  endtask

  // branch spacing, pin alignment and short segments

  task automatic pin_conditions();
    for (int c = 0; c < 6; c++) begin
      int p, q;
      p = rng.range(0, 31);
      q = rng.range(0, 31);
      set_condition(condition_index(c), 0, bit_at(pin_match(p)) | bit_at(pin_match(q)), bit_at(pin_match(p)));
      set_condition(condition_index(c), 1, bit_at(pin_match((p + 7) % 32)), '0);
    end
  endtask

  // Every pin is compared and the pin states are random in every cycle, so
  // each match bit is an even chance whatever the vector contents. Looped-back
  // responses left each outcome to the mask and expect of one vector, and
  // some branches were then almost never taken.
  task automatic test_branches();
    longint taken, untaken;
    bring_up();
    pcap_loopback = 0;
    load_vectors(0, 127, 1);
    set_windows(0, 4095, 0, 4095);
    adc_run = 1;

    // branches exactly 8 vectors apart, every pin delay
    for (int delay = 0; delay < 8; delay++) begin
      apb_write(REG_PCAP_DELAY, 32'(delay));
      pin_conditions();
      chain_program();
      load_program();
      start_sequence();
      wait_first_vector();
      count_decisions(700, taken, untaken);
      require(taken > 10 && untaken > 10, $sformatf("pin delay %0d gave %0d taken and %0d untaken", delay, taken, untaken));
      if (delay == 7) begin
        apb_write(REG_PCAP_DELAY, 32'd1);
        count_decisions(400, taken, untaken);
      end
      stop_sequence();
    end
    require(model.figure_idle == 0, "idle cycles with 8-vector segments");

    // segments shorter than 8 vectors
    pin_conditions();
    clear_program();
    set_entry(0, 3, 10, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(1, 10, 20, KIND_CONDITIONAL, condition_index(0), 0, 0);
    set_entry(2, 12, 11, KIND_LOOP, 0, 0, 0);
    set_entry(3, 15, 16, KIND_UNCONDITIONAL, 0, 0, 0);
    set_entry(4, 17, 17, KIND_LOOP, 0, 0, 1);
    set_entry(5, 20, 5, KIND_CONDITIONAL, condition_index(1), 0, 0);
    set_entry(6, 25, 0, KIND_LOOP, 0, 0, 2);
    set_entry(7, 26, 0, KIND_HALT, 0, 0, 0);
    set_entry(8, 18, 19, KIND_CONDITIONAL, condition_index(2), 1, 0);
    reloads[0] = 3;
    reloads[1] = 2;
    reloads[2] = 40;
    load_program();
    start_sequence();
    wait_sequence_end(20000);
    check_counts();

    // a halt at an odd start address, and a loop with reload 0
    clear_program();
    set_entry(0, 33, 0, KIND_HALT, 0, 0, 0);
    start_address = 33;
    load_program();
    start_sequence();
    wait_sequence_end(200);
    check_counts();
    clear_program();
    set_entry(0, 44, 35, KIND_LOOP, 0, 0, 3);
    set_entry(1, 52, 0, KIND_HALT, 0, 0, 0);
    start_address = 34;
    load_program();
    start_sequence();
    wait_sequence_end(400);
    check_counts();
  endtask

  // at-speed capture

  task automatic test_capture();
    logic [31:0] before_samples;
    logic [127:0] before_vector, after_vector;
    int before_address, after_address, match_count;
    bring_up();
    load_vectors(0, 299);
    clear_program();
    set_entry(0, 290, 10, KIND_UNCONDITIONAL, 0, 0, 0);
    load_program();
    start_sequence();
    wait_first_vector();
    seq_cycles(60);
    apb_read(REG_ADC_SAMPLES, before_samples);

    // test mode entry
    // In a scanned netlist every register with scan_en high takes its chain
    // neighbour on any edge, so the bench gives no shift pulses, and scan_en
    // is high only while test_mode is. test_mode changes only with every
    // block clock stopped low.
    @(negedge seq_clk);
    model.checking = 0;
    vload_checks = 0;
    adc_model_on = 0;
    scan_in = '0;
    stop_clocks();
    test_mode = 1;
    #(1.3);
    scan_en = 1;
    #(5.0);
    start_clocks();
    #(2.0 * test_period);

    // capture window, with test_clk stopped throughout
    adc_run = 1;
    #(50.0);
    before_vector = vout_data;
    #(3.1);
    scan_en = 0;
    #(40.0 * seq_period);
    after_vector = vout_data;
    #(20.0);
    adc_run = 0;
    #(100.0);

    // test mode exit
    stop_clocks();
    test_mode = 0;
    #(5.0);
    start_clocks();
    #(202.3);

    // seq_clk pulses
    before_address = -1;
    after_address = -1;
    match_count = 0;
    for (int a = 0; a < 300; a++) begin
      if (model.vector_newest(a) == before_vector) begin
        before_address = a;
        match_count++;
      end
      if (model.vector_newest(a) == after_vector) after_address = a;
    end
    $display("capture: vout from vector %0d to vector %0d", before_address, after_address);
    require(before_address >= 0 && match_count == 1, "vout_data before the capture is no loaded vector");
    require(after_address == (before_address >= 289 ? before_address - 279 : before_address + 2),
            $sformatf("seq_clk registers did not take exactly two pulses (vector %0d to %0d)", before_address, after_address));

    // adc_clk pulses
    // Read the sample count before the resets clear it, in place of a scan
    // unload, since no port shows the adc domain. Nothing was shifted, so the
    // registers still hold the captured count.
    model.adc_add_samples(2, $realtime);
    apb_check(REG_ADC_SAMPLES);
    apb_read(REG_ADC_SAMPLES, after_vector[31:0]);
    require(after_vector[31:0] == before_samples + 2,
            $sformatf("adc_clk registers took %0d pulses", after_vector[31:0] - before_samples));

    // resets after test mode
    assert_resets(1, 1, 1);
    model.checking = 1;
    vload_checks = 1;
    adc_model_on = 1;
    #(reset_length);
    release_resets(1, 1, 1);
    seq_cycles(8);

    // Load the table again, since the resets cleared it. The vector memory
    // keeps its contents through every reset.
    check_counts();
    apb_check(REG_ADC_SAMPLES);
    apb_check(REG_START_ADDR);
    load_program();
    start_sequence();
    wait_first_vector();
    seq_cycles(60);
    stop_sequence();
    check_counts();
  endtask

  // directed corner cases

  // samples taken after an adc reset

  // The domain leaves reset at the second or third adc_clk edge after
  // adc_rst_n rises, so the samples at the first two edges are never counted.
  task automatic adc_release();
    logic [31:0] counted;
    longint driven;
    adc_noise = 0;
    for (int i = 0; i < 3; i++) begin
      adc_run = 1;
      assert_resets(0, 1, 0);
      #(reset_length);
      @(posedge adc_clk);
      #(2.0 + 3.0 * real'(i));
      driven = adc_driven;
      release_resets(0, 1, 0);
      repeat (12 + 5 * i) @(posedge adc_clk);
      adc_run = 0;
      #(200.0);
      apb_read(REG_ADC_SAMPLES, counted);
      driven = adc_driven - driven;
      require(longint'(counted) == driven - 2 || longint'(counted) == driven - 3,
              $sformatf("ADC_SAMPLES reads %0d after %0d valid edges since adc_rst_n rose", counted, driven));
    end
    adc_run = 1;
  endtask

  // every bit of every window threshold, with samples on and next to it

  task automatic window_edges();
    logic [11:0] pattern[CHANNELS];
    logic [11:0] threshold[CHANNELS];
    logic [31:0] flags;
    adc_noise = 0;
    adc_run = 1;
    for (int c = 0; c < CHANNELS; c++) pattern[c] = 12'(rng.range(1, 4094));
    for (int phase = 0; phase < 4; phase++) begin
      bit high_side;
      high_side = phase < 2;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] window;
        threshold[c] = phase[0] ? ~pattern[c] : pattern[c];
        window = high_side ? {4'h0, threshold[c], 16'h0000} : {20'h0FFF0, threshold[c]};
        apb_write(REG_RAW_WINDOW + 12'(8 * c), window);
        apb_write(REG_AVG_WINDOW + 12'(8 * c), window);
      end
      for (int step = 0; step < 2; step++) begin
        for (int c = 0; c < CHANNELS; c++)
          adc_level[c] = int'(threshold[c]) + (step == 0 ? 0 : (high_side ? 1 : -1));
        #(300.0);
        apb_read(REG_ADC_FLAGS, flags);
        require(flags == (step == 0 ? 32'h0 : 32'h00FF_FFFF),
                $sformatf("ADC_FLAGS reads %06h with samples %s the %s thresholds", flags,
                          step == 0 ? "at" : "just outside", high_side ? "high" : "low"));
      end
    end
  endtask

  // every care bit of every condition

  // The 15 conditional entries branch to S+1, so the path is fixed and the
  // pattern vector of each entry (S-5, the match tap at PCAP_DELAY 0) is
  // rewritten right after the entry decides. Each term cares for all 56
  // inputs, and term 1 holds the complement of term 0's pin value, so a case
  // that differs from one term in a single input leaves both terms false.
  localparam int SWEEP_TAIL = 40;
  localparam int SWEEP_PIN_PASSES = 66;
  localparam int SWEEP_PASSES = SWEEP_PIN_PASSES + 48;

  int flag_levels[4] = '{2000, 1200, 3200, 500};
  bit sweep_on = 0;
  int sweep_entries = 0;
  int sweep_condition[ENTRIES];
  int sweep_pass[ENTRIES];
  bit sweep_expect[ENTRIES];
  longint sweep_checked = 0;
  logic [31:0] sweep_value[MAX_CONDITIONS];
  logic [23:0] sweep_flags = '0;

  function automatic void set_flag_levels(logic [23:0] flags);
    for (int c = 0; c < CHANNELS; c++) adc_level[c] = flag_levels[{flags[c], flags[12 + c]}];
  endfunction

  // pin match and flags of entry e in pass p, and whether it is taken
  function automatic void sweep_case(int p, int e, output logic [31:0] match, output logic [23:0] flags,
                                     output bit taken);
    logic [31:0] base;
    int k;
    flags = sweep_flags;
    taken = 0;
    if (p < SWEEP_PIN_PASSES) begin
      base = sweep_value[sweep_condition[e]];
      match = p < SWEEP_PIN_PASSES / 2 ? base : ~base;
      k = (p % 33 + e) % 33;
      if (k < 32) match[k] = ~match[k];
      else taken = 1;
    end else begin
      k = p - SWEEP_PIN_PASSES;
      base = sweep_value[sweep_condition[e]];
      match = (k + e) % 2 == 0 ? base : ~base;
      flags[k / 2] = ~flags[k / 2];
    end
  endfunction

  function automatic void sweep_prepare(int p, int e);
    transfer_t x;
    logic [31:0] match;
    logic [23:0] flags;
    bit taken;
    sweep_case(p, e, match, flags, taken);
    x.addr = 10'(8 * e + 2);
    x.data = rng.vector();
    x.data[127:96] = '1;
    x.data[95:64] = x.data[31:0] ^ ~match;
    vload_queue.push_back(x);
    sweep_expect[e] = taken;
    if (e == sweep_entries - 1) set_flag_levels(flags);
  endfunction

  always @(negedge seq_clk) begin
    if (sweep_on && evt_valid && int'(evt_entry) < sweep_entries) begin
      int e;
      e = int'(evt_entry);
      if (evt_taken != sweep_expect[e])
        tb_fail($sformatf("condition %0d at entry %0d, pass %0d: evt_taken %0b, expected %0b",
                          sweep_condition[e], e, sweep_pass[e], evt_taken, sweep_expect[e]));
      sweep_checked++;
      sweep_pass[e]++;
      if (sweep_pass[e] < SWEEP_PASSES) sweep_prepare(sweep_pass[e], e);
    end
  end

  task automatic condition_sweep();
    int n, waited;
    longint checked;
    apb_write(REG_PCAP_DELAY, 32'd0);
    pcap_noise_mask = '0;
    adc_noise = 0;
    adc_run = 1;
    set_windows(1000, 3000, 1500, 3500);
    sweep_flags = 24'(rng.next());
    for (int c = 0; c < model.num_conditions; c++) begin
      sweep_value[c] = rng.next();
      set_condition(c, 0, '1, {sweep_value[c], sweep_flags});
      set_condition(c, 1, '1, {~sweep_value[c], sweep_flags});
    end
    load_vectors(0, 8 * (ENTRIES - 1) + SWEEP_TAIL - 1);
    for (int first = 0; first < model.num_conditions; first += ENTRIES - 1) begin
      n = model.num_conditions - first;
      if (n > ENTRIES - 1) n = ENTRIES - 1;
      clear_program();
      for (int e = 0; e < n; e++) begin
        sweep_condition[e] = first + e;
        sweep_pass[e] = 0;
        set_entry(e, 8 * e + 7, 8 * e + 8, KIND_CONDITIONAL, first + e, 0, 0);
      end
      set_entry(n, 8 * n + SWEEP_TAIL - 1, 0, KIND_UNCONDITIONAL, 0, 0, 0);
      load_program();
      sweep_entries = n;
      for (int e = 0; e < n; e++) sweep_prepare(0, e);
      wait_loader();
      #(400.0);
      checked = sweep_checked;
      sweep_on = 1;
      start_sequence();
      waited = 0;
      while (sweep_pass[n - 1] < SWEEP_PASSES && waited < SWEEP_PASSES * (8 * n + SWEEP_TAIL) + 1000) begin
        @(negedge seq_clk);
        waited++;
      end
      sweep_on = 0;
      stop_sequence();
      check_counts();
      require(sweep_checked - checked == longint'(n * SWEEP_PASSES),
              $sformatf("%0d of %0d sweep decisions seen for conditions %0d to %0d",
                        sweep_checked - checked, n * SWEEP_PASSES, first, first + n - 1));
    end
    pcap_noise_mask = '1;
  endtask

  // loop counters reloaded with values above 127

  // Values 0x0AA and 0x155 give every counter both levels of bits 0 to 8.
  // The first program jumps back for a second pass on the reloaded counts
  // and is stopped in its third.
  task automatic loop_reloads();
    int values[2] = '{'h0AA, 'h155};
    int length;
    load_vectors(0, 8 * COUNTERS + 7);
    for (int round = 0; round < 2; round++) begin
      clear_program();
      length = 8;
      for (int c = 0; c < COUNTERS; c++) begin
        set_entry(c, 8 * c + 7, 8 * c, KIND_LOOP, 0, 0, c);
        reloads[c] = values[(c + round) % 2];
        length += 8 * (reloads[c] + 1);
      end
      set_entry(COUNTERS, 8 * COUNTERS + 7, 0, round == 0 ? KIND_UNCONDITIONAL : KIND_HALT, 0, 0, 0);
      load_program();
      start_sequence();
      wait_first_vector();
      for (int c = 0; c < COUNTERS; c++) apb_write(REG_LOOP_RELOAD + 12'(4 * c), 32'(c + 1));
      if (round == 0) begin
        seq_cycles(2 * length + 4 * reloads[0]);
        stop_sequence();
      end else begin
        wait_sequence_end(length + 200);
      end
      check_counts();
    end
  endtask

  // APB in capture mode

  // The register domains are held in reset, since their clocks stop in
  // capture, and the slave must still end every access.
  task automatic capture_access();
    logic [31:0] r;
    bit e, c;
    assert_resets(1, 1, 0);
    #(reset_length);

    // test mode entry
    stop_clocks();
    test_mode = 1;
    apb_on_test_clk = 1;
    #(5.0);
    start_clocks();
    test_clk_run = 1;

    // accesses on test_clk
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i[0] ? REG_RAW_WINDOW + 12'(8 * i) : REG_START_ADDR;
      apb_access(i[1], address, rng.next(), r, e, c);
      require(!c && e && r == 0, $sformatf("%s of %03h in capture mode: cut %0b, pslverr %0b, apb_prdata %08h",
                                           i[1] ? "write" : "read", address, c, e, r));
    end

    capture_exit();
    apb_check(REG_START_ADDR);
    apb_check(REG_RAW_WINDOW + 12'h008);
    apb_check(REG_STATUS);
  endtask

  task automatic capture_exit();
    stop_clocks();
    test_mode = 0;
    apb_on_test_clk = 0;
    #(5.0);

    // resets after test mode
    // The reset time counts from the first edge of the last clock to restart,
    // since every clock must run through all of it.
    assert_resets(0, 0, 1);
    start_clocks();
    fork
      @(posedge seq_clk);
      @(posedge adc_clk);
      @(posedge apb_clk);
    join
    #(reset_length);
    release_resets(1, 1, 1);
    seq_cycles(8);
  endtask

  // APB in capture with test_clk idle

  // A master that stays on apb_clk gets no answer in capture, because the
  // slave runs on test_clk, which is held low here. The register domains are
  // held in reset, so a slave on apb_clk would refuse the access within a few
  // cycles.
  task automatic test_apb_capture();
    logic [31:0] r;
    bit e, c;
    logic [11:0] addresses[2];
    bring_up();
    addresses[0] = REG_STATUS;
    addresses[1] = REG_AVG_WINDOW + 12'h018;
    assert_resets(1, 1, 0);
    #(reset_length);

    // test mode entry
    stop_clocks();
    test_mode = 1;
    #(5.0);
    start_clocks();

    // accesses timed to apb_clk
    // Each is held past the 64-cycle completion bound and then dropped. The
    // slave never sees it, so no access is open when test_clk starts.
    for (int i = 0; i < 2; i++) begin
      longint first_edge;
      @(negedge apb_clk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = i[0];
      apb_paddr = addresses[i];
      apb_pwdata = rng.next();
      first_edge = apb_slave_edges;
      @(negedge apb_clk);
      apb_penable = 1;
      repeat (80) begin
        @(negedge apb_clk);
        model.apb_ready_at(int'(apb_slave_edges - first_edge), apb_pready, apb_paddr);
      end
      require(apb_slave_edges == first_edge, "test_clk ran while it was meant to stay low");
      apb_psel = 0;
      apb_penable = 0;
    end

    // accesses on test_clk
    apb_on_test_clk = 1;
    test_clk_run = 1;
    for (int i = 0; i < 2; i++) begin
      apb_access(i[0], addresses[i], rng.next(), r, e, c);
      require(!c && e && r == 0, $sformatf("%s of %03h on test_clk in capture: cut %0b, pslverr %0b, apb_prdata %08h",
                                           i[0] ? "write" : "read", addresses[i], c, e, r));
    end

    capture_exit();
    apb_check(REG_STATUS);
    apb_check(REG_AVG_WINDOW + 12'h018);
    apb_write(REG_START_ADDR, 32'h2A5);
    apb_check(REG_START_ADDR);
  endtask

  task automatic test_corners();
    bring_up();
    adc_release();
    window_edges();
    condition_sweep();
    loop_reloads();
    capture_access();
  endtask

  initial begin
    real limit;
    #0.1;
    limit = 400000.0;
    case (test_name)
      "workload": limit = 600000.0;
      "corners": limit = 2000000.0;
      default: ;
    endcase
    #(limit);
    $display("BENCH FAIL watchdog expired at %0t in test %s", $realtime, test_name);
    $finish;
  end

  initial begin
    #0.2;
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "registers": test_registers();
      "access_resets": test_access_resets();
      "loader": test_loader();
      "rewrite": test_rewrite();
      "flags": test_flags();
      "branches": test_branches();
      "capture": test_capture();
      "apb_capture": test_apb_capture();
      "corners": test_corners();
      default: tb_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
