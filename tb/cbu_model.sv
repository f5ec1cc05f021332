`timescale 1ns/1ps

package cbu_model_pkg;

  localparam int ENTRIES = 16;
  localparam int COUNTERS = 4;
  localparam int CHANNELS = 12;
  localparam int VECTORS = 1024;
  localparam int LOAD_BOUND = 13;
  localparam int HISTORY = 64;
  localparam int MAX_CONDITIONS = 32;
  localparam int MAX_VERSIONS = 16;

  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_START_ADDR     = 12'h008;
  localparam logic [11:0] REG_PCAP_DELAY     = 12'h00C;
  localparam logic [11:0] REG_VOUT_COUNT     = 12'h010;
  localparam logic [11:0] REG_TAKEN_COUNT    = 12'h014;
  localparam logic [11:0] REG_UNTAKEN_COUNT  = 12'h018;
  localparam logic [11:0] REG_NUM_CONDITIONS = 12'h01C;
  localparam logic [11:0] REG_LOOP_RELOAD    = 12'h020;
  localparam logic [11:0] REG_LOOP_COUNT     = 12'h030;
  localparam logic [11:0] REG_ENTRY_ADDR     = 12'h100;
  localparam logic [11:0] REG_ENTRY_CTRL     = 12'h104;
  localparam logic [11:0] REG_CONDITION      = 12'h400;
  localparam logic [11:0] REG_RAW_WINDOW     = 12'h800;
  localparam logic [11:0] REG_AVG_WINDOW     = 12'h804;
  localparam logic [11:0] REG_ADC_SAMPLES    = 12'h880;
  localparam logic [11:0] REG_ADC_FLAGS      = 12'h884;

  localparam logic [31:0] WINDOW_RESET = 32'h0FFF_0000;

  localparam int KIND_CONDITIONAL = 0;
  localparam int KIND_LOOP = 1;
  localparam int KIND_UNCONDITIONAL = 2;
  localparam int KIND_HALT = 3;

  localparam int UNLISTED = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY = 2;
  localparam int WRITE_ONLY = 3;

  // flag crossing bounds in ns, with 1 ns of slack on each side
  localparam real FLAG_LATENCY_MIN = 39.0;
  localparam real FLAG_LATENCY_MAX = 141.0;

  // The spec does not bound how soon the tree inputs clear after a reset
  // falls, nor which pairs near a release are taken. These windows are
  // treated as uncertain.
  localparam real FLAG_CLEAR_TIME = 60.0;
  localparam real PAIR_RELEASE_WINDOW = 100.0;
  localparam real SAMPLE_RELEASE_WINDOW = 50.0;

  function automatic logic [11:0] word(logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic int reg_kind(logic [11:0] address, int num_conditions);
    int a;
    a = int'(word(address));
    if (a == 'h000) return WRITE_ONLY;
    if (a == 'h004 || a == 'h010 || a == 'h014 || a == 'h018 || a == 'h01C) return READ_ONLY;
    if (a == 'h008 || a == 'h00C) return READ_WRITE;
    if (a >= 'h020 && a <= 'h02C) return READ_WRITE;
    if (a >= 'h030 && a <= 'h03C) return READ_ONLY;
    if (a >= 'h100 && a <= 'h17C) return READ_WRITE;
    if (a >= 'h400 && a < 'h400 + 32 * num_conditions) return READ_WRITE;
    if (a >= 'h800 && a <= 'h85C) return READ_WRITE;
    if (a == 'h880 || a == 'h884) return READ_ONLY;
    return UNLISTED;
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] address);
    int a;
    a = int'(word(address));
    if (a == 'h008) return 32'h0000_03FF;
    if (a == 'h00C) return 32'h0000_0007;
    if (a >= 'h020 && a <= 'h02C) return 32'h0000_FFFF;
    if (a >= 'h100 && a <= 'h17C) return a[2] ? 32'h8000_1F37 : 32'h03FF_03FF;
    if (a >= 'h400 && a < 'h800) return a[2] ? 32'h00FF_FFFF : 32'hFFFF_FFFF;
    if (a >= 'h800 && a <= 'h85C) return 32'h0FFF_0FFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reg_reset(logic [11:0] address);
    int a;
    a = int'(word(address));
    if (a >= 'h800 && a <= 'h85C) return WINDOW_RESET;
    return 32'h0;
  endfunction

  function automatic bit is_table_or_condition(logic [11:0] address);
    int a;
    a = int'(word(address));
    return (a >= 'h100 && a <= 'h17C) || (a >= 'h400 && a < 'h800);
  endfunction

  class prng;
    local logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] vector();
      logic [127:0] v;
      for (int i = 0; i < 4; i++) v[32*i +: 32] = next();
      return v;
    endfunction
  endclass

  typedef struct {
    logic [127:0] data;
    longint accepted;
    bit optional;
    bit known;
  } version_t;

  typedef struct {
    real time_ns;
    logic [23:0] value;
    logic [23:0] unknown;
    longint count_sure;
    longint count_maybe;
  } flag_record_t;

  typedef struct {
    longint cycle;
    logic [15:0] value;
  } count_record_t;

  class cbu_model;

    int num_conditions = 0;
    string errors[$];
    int error_count = 0;
    bit checking = 1;

    // register files
    logic [31:0] seq_regs[int];
    logic [31:0] adc_regs[int];

    // vector memory
    version_t versions[VECTORS][$];
    longint shown[VECTORS];

    // condition configuration
    logic [55:0] care[MAX_CONDITIONS][2];
    logic [55:0] value[MAX_CONDITIONS][2];
    bit condition_has_analog[MAX_CONDITIONS];

    // per-cycle history of the seq_clk domain
    real h_time[HISTORY];
    bit h_valid[HISTORY];
    logic [127:0] h_data[HISTORY];
    logic [31:0] h_pcap[HISTORY];
    logic [31:0] h_cond_value[HISTORY];
    logic [31:0] h_cond_unknown[HISTORY];
    longint cycle_now = 0;

    // pin response delay, with the window of a write in progress
    int pcap_delay = 0;
    int pcap_delay_old = 0;
    real pcap_change_begin = -1.0;
    real pcap_change_end = -1.0;

    // sequencer
    bit st_running = 0;
    bit st_start_error = 0;
    bit st_halted = 0;
    bit active = 0;
    bit ended = 0;
    bit awaiting_first = 0;
    longint first_deadline = 0;
    bit stop_requested = 0;
    longint stop_deadline = -1;
    int cur_addr = 0;
    int cur_entry = -1;
    int seg_len = 0;
    int idle_allow = 0;
    longint latency_base = -1;
    logic [31:0] vout_count = 0;
    logic [31:0] taken_count = 0;
    logic [31:0] untaken_count = 0;
    logic [15:0] loop_count[COUNTERS];
    logic [15:0] reload_latched[COUNTERS];
    bit loop_count_known = 1;
    count_record_t loop_history[COUNTERS][$];
    logic [127:0] last_vector = '0;
    bit last_evt_taken = 0;
    logic [3:0] last_evt_entry = '0;
    int status_epoch = 0;

    // figures
    longint figure_vectors = 0;
    longint figure_bubbles = 0;
    longint figure_idle = 0;
    longint figure_taken = 0;
    longint figure_untaken = 0;
    longint figure_halts = 0;
    longint figure_conditional_taken = 0;
    longint figure_conditional_untaken = 0;
    longint figure_ambiguous = 0;
    longint figure_analog_decisions = 0;
    longint figure_pin_decisions = 0;
    int figure_latency_max = 0;
    longint analog_decision_events = 0;
    longint decisions_total = 0;

    // adc domain
    logic [11:0] window_samples[CHANNELS][8];
    int window_next = 0;
    int fill_sure = 0;
    int fill_maybe = 0;
    longint count_sure = 0;
    longint count_maybe = 0;
    logic [23:0] flags_now = '0;
    logic [23:0] flags_now_unknown = '0;
    flag_record_t flag_records[$];
    int threshold_pending_address = -1;
    logic [31:0] threshold_pending_value = '0;

    // resets, times in ns
    bit seq_low = 0;
    bit adc_low = 0;
    real seq_fall = -1.0e9;
    real adc_fall = -1.0e9;
    real seq_rise = -1.0e9;
    real adc_rise = -1.0e9;

    // access in progress
    bit access_write;
    logic [11:0] access_addr;
    logic [31:0] access_data;
    real access_begin_time;
    longint access_begin_cycle;
    logic [31:0] access_expect_begin;
    bit access_running_begin;
    int access_epoch_begin;
    longint access_samples_begin;
    bit access_start_accepted;
    bit access_stop;
    bit access_domain_low;

    // a write cut by apb_rst_n, performed completely or not at all
    int either_address = -1;
    logic [31:0] either_value = '0;

    // STATUS and the table lock settle 17 cycles after a CTRL.start write
    logic [31:0] status_previous = '0;
    longint start_window_end = -1;

    function new();
      for (int a = 0; a < VECTORS; a++) begin
        version_t v;
        v.data = '0;
        v.accepted = -1000000;
        v.optional = 0;
        v.known = 0;
        versions[a].push_back(v);
        shown[a] = v.accepted;
      end
      for (int i = 0; i < HISTORY; i++) begin
        h_time[i] = 0.0;
        h_valid[i] = 0;
        h_data[i] = '0;
        h_pcap[i] = '0;
        h_cond_value[i] = '0;
        h_cond_unknown[i] = '1;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        loop_count[c] = '0;
        reload_latched[c] = '0;
      end
      clear_seq_regs();
      clear_adc_regs();
    endfunction

    function void fail(string message);
      error_count++;
      if (errors.size() < 200) errors.push_back($sformatf("%0t: %s", $realtime, message));
    endfunction

    // register files

    function void clear_seq_regs();
      seq_regs.delete();
      for (int a = 'h000; a < 'h800; a += 4) begin
        if (reg_kind(a[11:0], MAX_CONDITIONS) == READ_WRITE) seq_regs[a] = 32'h0;
      end
      update_conditions();
    endfunction

    function void clear_adc_regs();
      adc_regs.delete();
      for (int a = 'h800; a <= 'h85C; a += 4) adc_regs[a] = WINDOW_RESET;
    endfunction

    function logic [31:0] rw_value(logic [11:0] address);
      int a;
      a = int'(word(address));
      if (a < 'h800) return seq_regs.exists(a) ? seq_regs[a] : 32'h0;
      return adc_regs.exists(a) ? adc_regs[a] : WINDOW_RESET;
    endfunction

    function void update_conditions();
      for (int c = 0; c < MAX_CONDITIONS; c++) begin
        for (int t = 0; t < 2; t++) begin
          int base;
          logic [31:0] care_low, care_high, value_low, value_high;
          base = 'h400 + 32 * c + 8 * t;
          care_low = seq_regs.exists(base) ? seq_regs[base] : 32'h0;
          care_high = seq_regs.exists(base + 4) ? seq_regs[base + 4] : 32'h0;
          value_low = seq_regs.exists(base + 'h10) ? seq_regs[base + 'h10] : 32'h0;
          value_high = seq_regs.exists(base + 'h14) ? seq_regs[base + 'h14] : 32'h0;
          care[c][t] = {care_high[23:0], care_low};
          value[c][t] = {value_high[23:0], value_low};
        end
        condition_has_analog[c] = ((care[c][0] | care[c][1]) & 56'h00_0000_00FF_FFFF) != 0;
      end
    endfunction

    // branch table

    function logic [9:0] entry_source(int e);
      logic [31:0] r;
      r = seq_regs['h100 + 8 * e];
      return r[9:0];
    endfunction

    function logic [9:0] entry_target(int e);
      logic [31:0] r;
      r = seq_regs['h100 + 8 * e];
      return r[25:16];
    endfunction

    function int entry_kind(int e);
      logic [31:0] r;
      r = seq_regs['h104 + 8 * e];
      return int'(r[1:0]);
    endfunction

    function bit entry_polarity(int e);
      logic [31:0] r;
      r = seq_regs['h104 + 8 * e];
      return r[2];
    endfunction

    function int entry_counter(int e);
      logic [31:0] r;
      r = seq_regs['h104 + 8 * e];
      return int'(r[5:4]);
    endfunction

    function int entry_condition(int e);
      logic [31:0] r;
      r = seq_regs['h104 + 8 * e];
      return int'(r[12:8]);
    endfunction

    function bit entry_valid(int e);
      logic [31:0] r;
      r = seq_regs['h104 + 8 * e];
      return r[31];
    endfunction

    // valid entry with the smallest source at or after the address
    function int next_entry(int address);
      int best;
      best = -1;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid(e) && int'(entry_source(e)) >= address) begin
          if (best < 0 || entry_source(e) < entry_source(best)) best = e;
        end
      end
      return best;
    endfunction

    function bit start_check(output string reason);
      int start_address;
      start_address = int'(seq_regs['h008][9:0]);
      reason = "";
      for (int e = 0; e < ENTRIES; e++) begin
        if (!entry_valid(e)) continue;
        for (int f = e + 1; f < ENTRIES; f++) begin
          if (entry_valid(f) && entry_source(f) == entry_source(e)) begin
            reason = $sformatf("entries %0d and %0d share source %0d", e, f, entry_source(e));
            return 0;
          end
        end
        if (entry_kind(e) == KIND_CONDITIONAL && entry_condition(e) >= num_conditions) begin
          reason = $sformatf("entry %0d uses condition %0d", e, entry_condition(e));
          return 0;
        end
        if ((entry_kind(e) == KIND_CONDITIONAL || entry_kind(e) == KIND_LOOP)
            && next_entry(int'(entry_source(e)) + 1) < 0) begin
          reason = $sformatf("entry %0d has no entry after its source", e);
          return 0;
        end
        if (entry_kind(e) != KIND_HALT && next_entry(int'(entry_target(e))) < 0) begin
          reason = $sformatf("entry %0d has no entry at or after its target", e);
          return 0;
        end
      end
      if (next_entry(start_address) < 0) begin
        reason = "no entry at or after the start address";
        return 0;
      end
      return 1;
    endfunction

    // vector memory

    function void vector_accept(int address, logic [127:0] data, longint cycle);
      version_t v;
      v.data = data;
      v.accepted = cycle;
      v.optional = 0;
      v.known = 1;
      versions[address].push_back(v);
      if (versions[address].size() > MAX_VERSIONS) void'(versions[address].pop_front());
    endfunction

    // A transfer accepted just before seq_rst_n falls may be dropped whole.
    function void vector_reset_window(longint from_cycle);
      for (int a = 0; a < VECTORS; a++) begin
        for (int i = 0; i < versions[a].size(); i++) begin
          if (versions[a][i].accepted >= from_cycle) versions[a][i].optional = 1;
        end
      end
    endfunction

    // An output at edge c carries the newest transfer accepted at c - LOAD_BOUND or
    // earlier, or a later one, and never contents older than those of an
    // earlier output, whose acceptance edge shown[] holds. A transfer that a
    // seq reset may have dropped sets no floor.
    function bit vector_allowed(int address, logic [127:0] data, longint cycle,
                                output longint contents, output string allowed);
      longint floor;
      bit matched, unknown;
      floor = shown[address];
      for (int i = versions[address].size() - 1; i >= 0; i--) begin
        if (!versions[address][i].optional && versions[address][i].accepted + LOAD_BOUND <= cycle) begin
          if (versions[address][i].accepted > floor) floor = versions[address][i].accepted;
          break;
        end
      end
      allowed = "";
      contents = floor;
      matched = 0;
      unknown = 0;
      for (int i = versions[address].size() - 1; i >= 0; i--) begin
        version_t v;
        v = versions[address][i];
        if (v.accepted > cycle - 2) continue;
        if (v.accepted < floor) break;
        if (!v.known) begin
          unknown = 1;
        end else if (v.data == data) begin
          matched = 1;
          contents = v.accepted;
        end else begin
          allowed = {allowed, $sformatf(" %032h(at %0d)", v.data, v.accepted)};
        end
      end
      if (matched || unknown) return 1;
      foreach (versions[address][i]) begin
        if (versions[address][i].known && versions[address][i].data == data && versions[address][i].accepted < floor)
          allowed = {allowed, $sformatf(", not the contents accepted at %0d, replaced since %0d",
                                        versions[address][i].accepted, floor)};
      end
      return 0;
    endfunction

    function void record_output(int address, longint contents);
      shown[address] = contents;
    endfunction

    function bit vector_is_known(int address);
      return versions[address][versions[address].size() - 1].known;
    endfunction

    function logic [127:0] vector_newest(int address);
      return versions[address][versions[address].size() - 1].data;
    endfunction

    // adc domain

    function void adc_clear();
      for (int c = 0; c < CHANNELS; c++) for (int i = 0; i < 8; i++) window_samples[c][i] = '0;
      window_next = 0;
      fill_sure = 0;
      fill_maybe = 0;
      count_sure = 0;
      count_maybe = 0;
      flags_now = '0;
      flags_now_unknown = '0;
      threshold_pending_address = -1;
      clear_adc_regs();
    endfunction

    function logic [23:0] compute_flags(logic [143:0] data, int window_address, logic [31:0] window_value);
      logic [23:0] f;
      f = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] raw_window, avg_window;
        int sample, sum;
        raw_window = adc_regs['h800 + 8 * c];
        avg_window = adc_regs['h804 + 8 * c];
        if (window_address == 'h800 + 8 * c) raw_window = window_value;
        if (window_address == 'h804 + 8 * c) avg_window = window_value;
        sample = int'(data[12 * c +: 12]);
        f[c] = sample < int'(raw_window[11:0]) || sample > int'(raw_window[27:16]);
        sum = 0;
        for (int i = 0; i < 8; i++) sum += int'(window_samples[c][i]);
        f[12 + c] = sum < 8 * int'(avg_window[11:0]) || sum > 8 * int'(avg_window[27:16]);
      end
      return f;
    endfunction

    function void adc_edge(real t, bit valid, logic [143:0] data);
      flag_record_t r;
      if (adc_low) begin
        flags_now = '0;
        flags_now_unknown = '0;
      end else if (valid) begin
        logic [23:0] f, g, previous;
        bit maybe;
        maybe = t < adc_rise + SAMPLE_RELEASE_WINDOW;
        for (int c = 0; c < CHANNELS; c++) window_samples[c][window_next] = data[12 * c +: 12];
        window_next = (window_next + 1) % 8;
        if (maybe) begin
          fill_maybe++;
          count_maybe++;
        end else begin
          fill_sure++;
          count_sure++;
        end
        f = compute_flags(data, -1, '0);
        previous = flags_now;
        flags_now_unknown = '0;
        if (threshold_pending_address >= 0) begin
          g = compute_flags(data, threshold_pending_address, threshold_pending_value);
          flags_now_unknown = f ^ g;
        end
        if (fill_sure + fill_maybe < 8) f[23:12] = '0;
        else if (fill_sure < 8) flags_now_unknown[23:12] = '1;
        if (maybe) flags_now_unknown = flags_now_unknown | (f ^ previous);
        flags_now = f;
      end
      r.time_ns = t;
      r.value = flags_now;
      r.unknown = flags_now_unknown;
      r.count_sure = count_sure;
      r.count_maybe = count_maybe;
      flag_records.push_back(r);
      while (flag_records.size() > 0 && flag_records[0].time_ns < t - 2000.0) void'(flag_records.pop_front());
    endfunction

    logic [23:0] candidate_value[$];
    logic [23:0] candidate_unknown[$];

    function void add_candidate(logic [23:0] v, logic [23:0] u);
      foreach (candidate_value[i]) begin
        if (candidate_value[i] == v && candidate_unknown[i] == u) return;
      end
      candidate_value.push_back(v);
      candidate_unknown.push_back(u);
    endfunction

    function void merge(inout bit any, inout logic [23:0] v, inout logic [23:0] u,
                        input logic [23:0] nv, input logic [23:0] nu);
      if (!any) begin
        v = nv;
        u = nu;
        any = 1;
      end else begin
        u = u | nu | (v ^ nv);
      end
    endfunction

    // Analog flags at the tree inputs loaded at time t. Every pair that may
    // be there is kept as a candidate, because merging them bit by bit would
    // hide which flags arrive together.
    function void flags_at(real t, output logic [23:0] v, output logic [23:0] u);
      bit any, zero_possible, sure_after_release;
      real release_time;
      int n, jmc, low;
      any = 0;
      v = '0;
      u = '0;
      zero_possible = 0;
      candidate_value.delete();
      candidate_unknown.delete();
      if (seq_low || adc_low) begin
        real fall;
        fall = -1.0e9;
        if (seq_low && seq_fall > fall) fall = seq_fall;
        if (adc_low && adc_fall > fall) fall = adc_fall;
        if (t - fall > FLAG_CLEAR_TIME) begin
          add_candidate('0, '0);
          return;
        end
        zero_possible = 1;
      end
      release_time = seq_rise > adc_rise ? seq_rise : adc_rise;
      n = flag_records.size();
      jmc = -1;
      for (int j = n - 1; j >= 0; j--) begin
        if (flag_records[j].time_ns <= t - FLAG_LATENCY_MAX) begin
          jmc = j;
          break;
        end
      end
      low = jmc - 1;
      if (low < 1) low = 1;
      sure_after_release = 0;
      for (int j = 1; j < n; j++) begin
        if (flag_records[j - 1].time_ns >= release_time + PAIR_RELEASE_WINDOW
            && flag_records[j].time_ns <= t - FLAG_LATENCY_MAX) begin
          sure_after_release = 1;
          break;
        end
      end
      if (!sure_after_release) zero_possible = 1;
      for (int j = low; j < n; j++) begin
        logic [23:0] pv, pu, one_a, one_b, zero_a, zero_b;
        if (flag_records[j].time_ns > t - FLAG_LATENCY_MIN) break;
        if (flag_records[j - 1].time_ns <= release_time) continue;
        if (seq_low && flag_records[j - 1].time_ns >= seq_fall) continue;
        if (adc_low && flag_records[j - 1].time_ns >= adc_fall) continue;
        one_a = flag_records[j - 1].value & ~flag_records[j - 1].unknown;
        one_b = flag_records[j].value & ~flag_records[j].unknown;
        zero_a = ~flag_records[j - 1].value & ~flag_records[j - 1].unknown;
        zero_b = ~flag_records[j].value & ~flag_records[j].unknown;
        pv = one_a | one_b;
        pu = ~(one_a | one_b) & ~(zero_a & zero_b);
        merge(any, v, u, pv, pu);
        add_candidate(pv, pu);
      end
      if (zero_possible || !any) begin
        merge(any, v, u, '0, '0);
        add_candidate('0, '0);
      end
    endfunction

    function bit flags_stable(real from_time, real to_time, output logic [23:0] v);
      bit first;
      first = 1;
      v = '0;
      foreach (flag_records[j]) begin
        if (flag_records[j].time_ns < from_time - 10.0) continue;
        if (flag_records[j].time_ns > to_time) break;
        if (flag_records[j].unknown != 0) return 0;
        if (first) begin
          v = flag_records[j].value;
          first = 0;
        end else if (flag_records[j].value != v) begin
          return 0;
        end
      end
      return !first;
    endfunction

    function void samples_window(real from_time, real to_time, output longint low, output longint high);
      low = -1;
      high = 0;
      foreach (flag_records[j]) begin
        if (flag_records[j].time_ns <= from_time && low < 0) low = 0;
        if (flag_records[j].time_ns <= from_time) low = flag_records[j].count_sure;
        if (flag_records[j].time_ns <= to_time)
          high = flag_records[j].count_sure + flag_records[j].count_maybe;
      end
      if (low < 0) low = 0;
    endfunction

    // resets

    function void seq_reset_assert(real t, longint cycle);
      seq_low = 1;
      seq_fall = t;
      clear_seq_regs();
      pcap_delay = 0;
      pcap_delay_old = 0;
      pcap_change_begin = -1.0;
      st_running = 0;
      st_start_error = 0;
      st_halted = 0;
      active = 0;
      ended = 0;
      awaiting_first = 0;
      stop_requested = 0;
      stop_deadline = -1;
      vout_count = 0;
      taken_count = 0;
      untaken_count = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        loop_count[c] = '0;
        loop_history[c].delete();
      end
      loop_count_known = 1;
      last_vector = '0;
      last_evt_taken = 0;
      last_evt_entry = '0;
      latency_base = -1;
      status_epoch++;
      vector_reset_window(cycle - 10);
    endfunction

    function void seq_reset_release(real t);
      seq_low = 0;
      seq_rise = t;
    endfunction

    function void adc_reset_assert(real t);
      adc_low = 1;
      adc_fall = t;
      adc_clear();
    endfunction

    function void adc_reset_release(real t);
      adc_low = 0;
      adc_rise = t;
    endfunction

    // pin capture

    function void set_pcap(longint edge_cycle, logic [31:0] data);
      h_pcap[edge_cycle % HISTORY] = data;
    endfunction

    function int pcap_tap(longint cycle, int delay);
      return int'((cycle + HISTORY * 4 - 1 - (delay + 2)) % HISTORY);
    endfunction

    function logic [31:0] match_bits(longint cycle, int delay);
      int n;
      logic [127:0] d;
      logic [31:0] pcap;
      n = pcap_tap(cycle, delay);
      if (!h_valid[n]) return '0;
      d = h_data[n];
      pcap = h_pcap[(cycle + HISTORY - 1) % HISTORY];
      return ~d[127:96] | ~(pcap ^ d[95:64]);
    endfunction

    function void eval_conditions(logic [55:0] xv, logic [55:0] xu, output logic [31:0] cv, output logic [31:0] cu);
      cv = '0;
      cu = '0;
      for (int c = 0; c < num_conditions && c < MAX_CONDITIONS; c++) begin
        bit term_true[2], term_false[2];
        for (int t = 0; t < 2; t++) begin
          logic [55:0] mismatch;
          mismatch = care[c][t] & ~xu & (xv ^ value[c][t]);
          term_false[t] = mismatch != 0;
          term_true[t] = !term_false[t] && ((care[c][t] & xu) == 0);
        end
        if (term_true[0] || term_true[1]) cv[c] = 1;
        else if (!(term_false[0] && term_false[1])) cu[c] = 1;
      end
    endfunction

    // sequencer per cycle, called once in every seq_clk cycle with the
    // outputs that were loaded at the edge of that cycle

    function void seq_cycle(longint cycle, real t, bit vvalid, logic [127:0] vdata,
                            bit evalid, bit etaken, logic [3:0] eentry);
      int idx;
      logic [23:0] fv, fu;
      logic [31:0] mv, mu, m_other;
      logic [55:0] xv, xu;
      cycle_now = cycle;
      idx = int'(cycle % HISTORY);
      h_time[idx] = t;
      h_valid[idx] = vvalid && !seq_low;
      h_data[idx] = vdata;

      // tree inputs loaded at this edge
      flags_at(t, fv, fu);
      mv = match_bits(cycle, pcap_delay);
      mu = '0;
      if (pcap_change_begin >= 0.0 && t >= pcap_change_begin - 1.0 && t <= pcap_change_end + 1.0) begin
        m_other = match_bits(cycle, pcap_delay_old);
        mu = mv ^ m_other;
      end
      h_cond_value[idx] = '0;
      h_cond_unknown[idx] = '0;
      foreach (candidate_value[i]) begin
        logic [31:0] cv, cu;
        xv = {mv, candidate_value[i]};
        xu = {mu, candidate_unknown[i]};
        eval_conditions(xv, xu, cv, cu);
        if (i == 0) begin
          h_cond_value[idx] = cv;
          h_cond_unknown[idx] = cu;
        end else begin
          h_cond_unknown[idx] = h_cond_unknown[idx] | cu | (cv ^ h_cond_value[idx]);
        end
      end

      if (seq_low) begin
        if (checking && (vvalid || vdata != '0 || evalid || etaken || eentry != '0))
          fail($sformatf("cycle %0d: outputs not cleared in seq reset (vout_valid %0b, evt_valid %0b)",
                         cycle, vvalid, evalid));
        return;
      end
      if (!checking) begin
        last_vector = vdata;
        last_evt_taken = etaken;
        last_evt_entry = eentry;
        return;
      end

      if (stop_deadline >= 0 && cycle > stop_deadline && vvalid)
        fail($sformatf("cycle %0d: vout_valid high more than 8 cycles after the stop", cycle));

      if (vvalid) begin
        if (!active || ended) begin
          fail($sformatf("cycle %0d: vector %032h output while no sequence runs", cycle, vdata));
        end else begin
          string allowed;
          longint contents;
          int e;
          awaiting_first = 0;
          if (latency_base >= 0) begin
            int latency;
            latency = int'(cycle - latency_base);
            if (latency > figure_latency_max) figure_latency_max = latency;
            latency_base = -1;
          end
          if (vector_allowed(cur_addr, vdata, cycle, contents, allowed)) record_output(cur_addr, contents);
          else fail($sformatf("cycle %0d: vector %0d is %032h, expected one of%s", cycle, cur_addr, vdata, allowed));
          vout_count++;
          figure_vectors++;
          seg_len++;
          e = cur_entry;
          if (e >= 0 && int'(entry_source(e)) == cur_addr) begin
            decide(e, cycle, evalid, etaken, eentry);
          end else begin
            if (evalid) fail($sformatf("cycle %0d: branch event at vector %0d, which is no source", cycle, cur_addr));
            cur_addr++;
            idle_allow = 0;
          end
        end
        last_vector = vdata;
      end else begin
        if (vdata != last_vector)
          fail($sformatf("cycle %0d: vout_data changed to %032h while vout_valid is low", cycle, vdata));
        if (evalid) fail($sformatf("cycle %0d: branch event while vout_valid is low", cycle));
        if (active && !ended && !awaiting_first) begin
          if (idle_allow > 0) begin
            idle_allow--;
            figure_idle++;
          end else if (stop_requested) begin
            end_sequence(0);
          end else begin
            figure_bubbles++;
            fail($sformatf("cycle %0d: idle cycle at vector %0d (segment %0d)", cycle, cur_addr, seg_len));
          end
        end
        if (awaiting_first && !stop_requested && first_deadline >= 0 && cycle > first_deadline) begin
          fail($sformatf("cycle %0d: no first vector within 64 cycles of the start", cycle));
          awaiting_first = 0;
        end
      end

      if (!evalid) begin
        if (etaken != last_evt_taken || eentry != last_evt_entry)
          fail($sformatf("cycle %0d: evt_taken or evt_entry changed while evt_valid is low", cycle));
      end
      last_evt_taken = etaken;
      last_evt_entry = eentry;
    endfunction

    function void resolve(logic [11:0] address, logic [31:0] data);
      int a;
      a = int'(word(address));
      if (a < 'h800) seq_regs[a] = data;
      else adc_regs[a] = data;
      if (a >= 'h400 && a < 'h800) update_conditions();
      if (a == 'h00C) begin
        pcap_delay = int'(data[2:0]);
        pcap_change_end = -1.0;
        pcap_change_begin = -1.0;
      end
      if (a == threshold_pending_address) threshold_pending_address = -1;
    endfunction

    // an access that started in the last two cycles of its domain's reset
    function void access_end_near_release(logic [31:0] rdata, bit slverr, real t, longint cycle);
      if (slverr) begin
        if (rdata != 0) fail($sformatf("access to %03h ends with pslverr and apb_prdata %08h", access_addr, rdata));
        return;
      end
      if (access_write) begin
        if (reg_kind(access_addr, num_conditions) == READ_WRITE) resolve(access_addr, access_data & reg_mask(access_addr));
      end else begin
        access_end(rdata, slverr, t, cycle, 0, 0, 0);
      end
    endfunction

    // APB slave clock

    // the slave's registers take test_clk whenever test_mode is high
    function bit apb_on_test_clk(bit test_mode);
      return test_mode;
    endfunction

    // A setup cycle and one wait cycle come first, so apb_pready can rise no
    // sooner than the second edge of the slave's clock after psel rises.
    function void apb_ready_at(int slave_edges, bit ready, logic [11:0] address);
      if (ready && slave_edges < 2)
        fail($sformatf("apb_pready high for %03h after %0d edges of the APB slave's clock", address, slave_edges));
    endfunction

    function void access_cut();
      if (access_write && !access_domain_low && reg_kind(access_addr, num_conditions) == READ_WRITE) begin
        either_address = int'(access_addr);
        either_value = access_data & reg_mask(access_addr);
      end
    endfunction

    function void adc_add_samples(int n, real t);
      flag_record_t r;
      count_sure += n;
      r.time_ns = t;
      r.value = flags_now;
      r.unknown = '1;
      r.count_sure = count_sure;
      r.count_maybe = count_maybe;
      flag_records.push_back(r);
    endfunction

    function void set_loop_count(int c, logic [15:0] v);
      count_record_t r;
      loop_count[c] = v;
      r.cycle = cycle_now;
      r.value = v;
      loop_history[c].push_back(r);
      if (loop_history[c].size() > 64) void'(loop_history[c].pop_front());
      status_epoch++;
    endfunction

    function void decide(int e, longint d, bit evalid, bit etaken, logic [3:0] eentry);
      bit taken;
      int kind;
      kind = entry_kind(e);
      decisions_total++;
      taken = 0;
      case (kind)
        KIND_CONDITIONAL: begin
          int c, idx;
          c = entry_condition(e);
          idx = int'((d + HISTORY - 2) % HISTORY);
          if (condition_has_analog[c]) begin
            figure_analog_decisions++;
            analog_decision_events++;
          end else begin
            figure_pin_decisions++;
          end
          if (h_cond_unknown[idx][c]) begin
            figure_ambiguous++;
            taken = etaken;
          end else begin
            taken = h_cond_value[idx][c] ^ entry_polarity(e);
          end
        end
        KIND_LOOP: begin
          int c;
          c = entry_counter(e);
          if (!loop_count_known) begin
            taken = etaken;
          end else if (loop_count[c] != 0) begin
            taken = 1;
            set_loop_count(c, loop_count[c] - 16'd1);
          end else begin
            taken = 0;
            set_loop_count(c, reload_latched[c]);
          end
        end
        KIND_UNCONDITIONAL: taken = 1;
        default: taken = 0;
      endcase
      if (!evalid || eentry != e[3:0] || etaken != taken)
        fail($sformatf("cycle %0d: branch at %0d entry %0d kind %0d expected event taken %0b, seen valid %0b entry %0d taken %0b",
                       d, cur_addr, e, kind, taken, evalid, eentry, etaken));
      if (kind == KIND_HALT) begin
        figure_halts++;
        end_sequence(1);
        return;
      end
      if (kind == KIND_CONDITIONAL) begin
        if (taken) figure_conditional_taken++;
        else figure_conditional_untaken++;
      end
      if (taken) begin
        taken_count++;
        figure_taken++;
      end else begin
        untaken_count++;
        figure_untaken++;
      end
      status_epoch++;
      idle_allow = seg_len < 8 ? 8 : 0;
      seg_len = 0;
      latency_base = d - 2;
      cur_addr = taken ? int'(entry_target(e)) : int'(entry_source(e)) + 1;
      cur_entry = next_entry(cur_addr);
    endfunction

    function void end_sequence(bit halted);
      ended = 1;
      active = 0;
      st_running = 0;
      if (halted) st_halted = 1;
      latency_base = -1;
      status_epoch++;
    endfunction

    // register access, begin and end of one APB transfer

    function logic [31:0] read_expect(logic [11:0] address);
      int a;
      a = int'(word(address));
      case (a)
        'h000: return 32'h0;
        'h004: return {29'h0, st_halted, st_start_error, st_running};
        'h010: return vout_count;
        'h014: return taken_count;
        'h018: return untaken_count;
        'h01C: return 32'(num_conditions);
        'h884: return {8'h0, flags_now};
        default: ;
      endcase
      if (a >= 'h030 && a <= 'h03C) return {16'h0, loop_count[(a - 'h030) / 4]};
      if (reg_kind(address, num_conditions) == READ_WRITE) return rw_value(address);
      return 32'h0;
    endfunction

    function void access_begin(bit write, logic [11:0] address, logic [31:0] data, real t, longint cycle,
                               bit domain_low);
      access_write = write;
      access_addr = word(address);
      access_data = data;
      access_begin_time = t;
      access_begin_cycle = cycle;
      access_expect_begin = read_expect(address);
      access_running_begin = st_running;
      access_epoch_begin = status_epoch;
      access_samples_begin = count_sure;
      access_start_accepted = 0;
      access_stop = 0;
      access_domain_low = domain_low;
      if (!write || domain_low) return;
      if (access_addr == REG_CTRL && data[0] && !access_running_begin) begin
        string reason;
        status_previous = read_expect(REG_STATUS);
        for (int c = 0; c < COUNTERS; c++) begin
          reload_latched[c] = seq_regs['h020 + 4 * c][15:0];
          set_loop_count(c, reload_latched[c]);
        end
        start_window_end = 64'h7FFF_FFFF_FFFF;
        if (start_check(reason)) begin
          access_start_accepted = 1;
          st_running = 1;
          st_start_error = 0;
          st_halted = 0;
          active = 1;
          ended = 0;
          awaiting_first = 1;
          first_deadline = -1;
          stop_requested = 0;
          stop_deadline = -1;
          cur_addr = int'(seq_regs['h008][9:0]);
          cur_entry = next_entry(cur_addr);
          seg_len = 0;
          idle_allow = 0;
          latency_base = -1;
          vout_count = 0;
          taken_count = 0;
          untaken_count = 0;
        end else begin
          st_start_error = 1;
        end
        status_epoch++;
      end
      if (access_addr == REG_CTRL && data[1] && access_running_begin) begin
        access_stop = 1;
        stop_requested = 1;
      end
      if (access_addr == REG_PCAP_DELAY) begin
        pcap_delay_old = pcap_delay;
        pcap_delay = int'(data[2:0]);
        pcap_change_begin = t;
        pcap_change_end = 1.0e12;
      end
      if (access_addr >= 'h800 && access_addr <= 'h85C) begin
        threshold_pending_address = int'(access_addr);
        threshold_pending_value = data & reg_mask(access_addr);
      end
    endfunction

    function void access_end(logic [31:0] rdata, bit slverr, real t, longint cycle,
                             bit domain_low_at_begin, bit domain_fell_strict, bit domain_fell_late);
      int kind;
      bit expect_error, error_either;
      logic [31:0] expect_end;
      kind = reg_kind(access_addr, num_conditions);
      expect_error = 0;
      error_either = 0;

      if (access_addr == REG_PCAP_DELAY && access_write) pcap_change_end = t;
      if (threshold_pending_address == int'(access_addr) && access_write) begin
        if (!domain_low_at_begin && !domain_fell_strict && !domain_fell_late && !slverr)
          adc_regs[threshold_pending_address] = threshold_pending_value;
        threshold_pending_address = -1;
      end
      if (access_stop) begin
        stop_deadline = cycle + 8;
        st_running = 0;
        status_epoch++;
      end
      if (access_start_accepted) first_deadline = cycle + 64;
      if (access_write && access_addr == REG_CTRL && access_data[0] && !access_running_begin && !domain_low_at_begin)
        start_window_end = cycle + 17 + 8;
      if ((access_write || slverr) && rdata != 0)
        fail($sformatf("%s %03h ends with apb_prdata %08h", access_write ? "write" : "read with pslverr", access_addr, rdata));

      if (domain_low_at_begin) begin
        if (!slverr) fail($sformatf("access to %03h while its domain is in reset ends without pslverr", access_addr));
        if (!access_write && rdata != 0) fail($sformatf("access to %03h in reset reads %08h", access_addr, rdata));
        return;
      end
      if (domain_fell_strict) begin
        if (!slverr) fail($sformatf("access to %03h cut by its domain reset ends without pslverr", access_addr));
        return;
      end
      if (domain_fell_late) return;

      if (kind == UNLISTED) begin
        expect_error = 1;
      end else if (access_write && is_table_or_condition(access_addr)) begin
        if (access_running_begin != st_running || access_begin_cycle <= start_window_end) error_either = 1;
        else expect_error = access_running_begin;
      end
      if (!error_either && slverr != expect_error)
        fail($sformatf("%s %03h: pslverr %0b, expected %0b", access_write ? "write" : "read", access_addr, slverr, expect_error));
      if (kind == UNLISTED && !access_write && rdata != 0)
        fail($sformatf("read of unlisted %03h returns %08h", access_addr, rdata));

      if (int'(access_addr) == either_address) begin
        if (access_write) begin
          either_address = -1;
        end else begin
          if (rdata != rw_value(access_addr) && rdata != either_value)
            fail($sformatf("read %03h = %08h after a cut write, expected %08h or %08h",
                           access_addr, rdata, rw_value(access_addr), either_value));
          else resolve(access_addr, rdata);
          either_address = -1;
          return;
        end
      end
      if (access_write) begin
        if (kind == READ_WRITE && !slverr) begin
          if (int'(access_addr) < 'h800) seq_regs[int'(access_addr)] = access_data & reg_mask(access_addr);
          else adc_regs[int'(access_addr)] = access_data & reg_mask(access_addr);
          if (int'(access_addr) >= 'h400) update_conditions();
        end
        return;
      end

      expect_end = read_expect(access_addr);
      if (access_addr == REG_VOUT_COUNT || access_addr == REG_TAKEN_COUNT || access_addr == REG_UNTAKEN_COUNT) begin
        if (rdata - access_expect_begin > expect_end - access_expect_begin)
          fail($sformatf("read %03h = %0d, expected %0d to %0d", access_addr, rdata, access_expect_begin, expect_end));
      end else if (access_addr >= REG_LOOP_COUNT && access_addr <= 12'h03C) begin
        int c;
        bit seen;
        c = (int'(access_addr) - 'h030) / 4;
        seen = rdata == {16'h0, loop_count[c]};
        foreach (loop_history[c][i]) begin
          if (loop_history[c][i].cycle >= access_begin_cycle - 1 && loop_history[c][i].cycle <= cycle
              && rdata == {16'h0, loop_history[c][i].value}) seen = 1;
        end
        if (access_epoch_begin == status_epoch && rdata == access_expect_begin) seen = 1;
        if (rdata[31:16] != 0) seen = 0;
        if (loop_count_known && !seen)
          fail($sformatf("read LOOP_COUNT[%0d] = %0d, expected %0d", c, rdata, loop_count[c]));
      end else if (access_addr == REG_STATUS) begin
        if (rdata != expect_end && rdata != access_expect_begin
            && !(access_begin_cycle <= start_window_end && rdata == status_previous))
          fail($sformatf("read STATUS = %08h, expected %08h", rdata, expect_end));
      end else if (access_addr == REG_NUM_CONDITIONS) begin
        if (num_conditions == 0) num_conditions = int'(rdata);
        if (rdata != 32'(num_conditions)) fail($sformatf("NUM_CONDITIONS changed to %0d", rdata));
      end else if (access_addr == REG_ADC_SAMPLES) begin
        longint low, high;
        samples_window(access_begin_time - 30.0, t, low, high);
        if (!(rdata - low[31:0] <= high[31:0] - low[31:0]))
          fail($sformatf("read ADC_SAMPLES = %0d, expected %0d to %0d", rdata, low, high));
      end else if (access_addr == REG_ADC_FLAGS) begin
        logic [23:0] f;
        if (flags_stable(access_begin_time - 50.0, t, f) && rdata != {8'h0, f})
          fail($sformatf("read ADC_FLAGS = %06h, expected %06h", rdata, f));
      end else if (rdata != expect_end) begin
        fail($sformatf("read %03h = %08h, expected %08h", access_addr, rdata, expect_end));
      end
    endfunction

  endclass

endpackage
