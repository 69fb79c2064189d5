module d2d_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import d2d_rx_tb_pkg::*;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic [LANES-1:0] rclk;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] phy_valid;
  logic [79:0] phy_word [LANES];
  logic [1:0] mesh_credit;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire mesh_valid;
  wire [575:0] mesh_line;
  wire txb_replay;
  wire txb_restart;
  wire [7:0] txb_tag;
  wire txb_cfg_valid;
  wire [3:0] txb_cfg_addr;
  wire [31:0] txb_cfg_data;
  wire [19:0] scan_out;

  d2d_rx dut (
    .rclk0         (rclk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .phy0_valid    (phy_valid[0]),
    .phy0_word     (phy_word[0]),
    .rclk1         (rclk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .phy1_valid    (phy_valid[1]),
    .phy1_word     (phy_word[1]),
    .rclk2         (rclk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .phy2_valid    (phy_valid[2]),
    .phy2_word     (phy_word[2]),
    .rclk3         (rclk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .phy3_valid    (phy_valid[3]),
    .phy3_word     (phy_word[3]),
    .rclk4         (rclk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .phy4_valid    (phy_valid[4]),
    .phy4_word     (phy_word[4]),
    .rclk5         (rclk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .phy5_valid    (phy_valid[5]),
    .phy5_word     (phy_word[5]),
    .rclk6         (rclk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .phy6_valid    (phy_valid[6]),
    .phy6_word     (phy_word[6]),
    .rclk7         (rclk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .phy7_valid    (phy_valid[7]),
    .phy7_word     (phy_word[7]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mesh_valid    (mesh_valid),
    .mesh_line     (mesh_line),
    .mesh_credit   (mesh_credit),
    .txb_replay    (txb_replay),
    .txb_restart   (txb_restart),
    .txb_tag       (txb_tag),
    .txb_cfg_valid (txb_cfg_valid),
    .txb_cfg_addr  (txb_cfg_addr),
    .txb_cfg_data  (txb_cfg_data),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed = 0;
  bit settings_ready = 0;
  real core_period = 0.0;
  real core_phase = 0.0;
  real lane_period [LANES] = '{default: 0.0};
  real lane_phase [LANES] = '{default: 0.0};
  real lane_shift [LANES] = '{default: 0.0};
  int lane_skew [LANES] = '{default: 0};
  int skip_rate = 0;   // one SKIP in this many words, 0 for none
  int gap_rate = 0;    // one cycle without a word in this many, 0 for none
  bit idle_random = 0;
  bit phy_noise = 0;   // random phy_word while phy_valid is low
  int tx_latency = 0;  // core cycles before the transmitter sees txb_*
  longint watchdog_cycles = 0;

  // BENCH STATE
  logic [71:0] key_table [MARKER_SPACING];
  longint cycle = 0;
  realtime last_core_edge = 0.0;
  int core_edges_after_release = 0;
  bit outputs_valid = 0;
  bit failed = 0;
  bit trace = 0;
  longint core_release_cycle = 0;
  longint core_assert_cycle = 0;
  int lane_edges_after_release [LANES] = '{default: 0};

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $realtime);
    $finish;
  endfunction

  // CLOCKS
  initial begin : core_clock_generator
    real edge_time;
    core_clk = 1'b0;
    wait (settings_ready);
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period / 2.0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ==========================================================================
  // TRANSMITTER LINES
  // ==========================================================================

  typedef struct {
    logic [575:0] bits;
    line_class_t line_class;
    int id;
    longint created;
  } tx_line_t;

  typedef struct {
    logic [71:0] data;
    logic [5:0] seq;
    inject_t inject;
    int push;
  } lane_entry_t;

  typedef lane_entry_t lane_queue_t [$];

  typedef struct {
    bit valid;
    bit marker;
    bit clean;
    int push;
    logic [79:0] word;
  } phy_out_t;

  typedef phy_out_t delay_queue_t [$];

  typedef struct {
    int lane;
    inject_kind_t kind;
    int bit_index;
    int sends;  // pushes of that tag still to corrupt
  } tag_plan_t;

  tx_line_t window [$];           // unacknowledged lines as the transmitter sees them
  int window_sent = 0;            // window lines sent since the last rewind
  tx_line_t new_lines [$];        // lines queued by the test, tag and CRC not yet set
  int auto_lines = 0;             // random data lines still to create
  bit tx_repeat = 0;              // send the window again while nothing new is due
  bit tx_started = 0;
  bit restart_transition = 0;     // transmitter waits for a restart request
  logic [7:0] next_tag = 0;
  logic [5:0] tx_seq = 0;
  int line_count = 0;
  int push_count = 0;
  int data_lines_created = 0;
  int line_status [int];          // 1 delivered, 2 lost to a core reset
  int line_of_push [int];         // line id of each push
  int corrupt_restart_sends = 0;  // pushes of the restart line to corrupt
  int old_zero_sends = 0;         // lines of tag 0 sent between a core reset release and the restart
  tag_plan_t tag_plan [int];
  inject_t arm_inject [LANES];
  logic [LANES-1:0] line_masks [$];    // lanes that carry the first sending of each next new line
  int line_pace = 0;                   // lane clock periods from one line to the next, 0 for back to back
  realtime last_push_time = 0.0;
  realtime line_hold_until = 0.0;      // pushes wait until then

  lane_queue_t lane_queue [LANES];
  delay_queue_t delay_line [LANES];
  int marker_countdown [LANES] = '{default: 0};
  longint lane_edges [LANES] = '{default: 0};  // rising edges so far
  int key_index [LANES] = '{default: 0};
  logic [15:0] tx_crc [LANES] = '{default: 0};
  logic [5:0] last_seq [LANES] = '{default: 0};
  int idle_flip [LANES] = '{default: 0};     // wire bit to flip on the next IDLE word, -1 for none
  int marker_wrong_lane [LANES] = '{default: 0};
  int marker_wrong_crc [LANES] = '{default: 0};
  int marker_wrong_type [LANES] = '{default: 0};
  int marker_extra [LANES] = '{default: 0};  // replace the next IDLE word by a marker of this lane
  bit marker_noise = 0;
  int slip_words [LANES] = '{default: 0};
  bit no_gaps [LANES] = '{default: 0};
  bit release_armed [LANES] = '{default: 0};
  int release_edge [LANES] = '{default: 0};  // rising edge after release that carries the first marker
  bit release_now [LANES] = '{default: 0};

  // effective skew of lines on the PHYs
  int skew_push [4096] = '{default: 0};
  real skew_first [4096] = '{default: 0.0};
  real skew_last [4096] = '{default: 0.0};
  int skew_seen [4096] = '{default: 0};
  real skew_max_words = 0.0;

  function automatic logic [575:0] random_bits();
    logic [575:0] bits;
    for (int i = 0; i < 18; i++) begin
      bits[32 * i +: 32] = $urandom;
    end
    return bits;
  endfunction

  function automatic tx_line_t make_data_line();
    tx_line_t line;
    line.bits = random_bits();
    while (line_kind(line.bits) == KIND_CONFIG || line_kind(line.bits) == KIND_RESTART) begin
      line.bits[520 +: 8] = 8'($urandom);
    end
    line.line_class = LINE_DATA;
    return line;
  endfunction

  function automatic tx_line_t make_config_line(bit write, logic [3:0] address, logic [31:0] data);
    tx_line_t line;
    line.bits = random_bits();
    line.bits[520 +: 8] = KIND_CONFIG;
    line.bits[63] = write;
    line.bits[35:32] = address;
    line.bits[31:0] = write ? data : 32'($urandom);
    line.line_class = LINE_CONFIG;
    return line;
  endfunction

  // ==========================================================================
  // SCOREBOARD STATE
  // ==========================================================================

  typedef struct {
    int id;
    logic [7:0] tag;
    bit write;
    logic [3:0] address;
    logic [31:0] data;
    bit accepted;
    longint accept_cycle;
    longint accepted_count;
    logic [15:0] timeout;
    logic [31:0] scratch;
    bit dropped_known;
    longint dropped;
    bit duplicates_known;
    longint duplicates;
    bit link_quiet;
    logic [7:0] lanes_up;
  } config_record_t;

  typedef struct {
    longint at;
    logic [3:0] address;
    logic [31:0] data;
  } config_response_t;

  typedef struct {
    longint at;
    logic [575:0] bits;
  } mesh_arrival_t;

  typedef struct {
    longint due;
    logic [7:0] tag;
    bit replay;
    bit restart;
  } tx_inbox_t;

  tx_line_t unaccepted [$];   // created lines, oldest first, not yet passed by txb_tag
  tx_line_t expect_mesh [$];  // accepted data lines not yet on mesh_line
  longint expect_since [$];
  mesh_arrival_t mesh_arrivals [$];
  config_record_t config_order [$];
  config_response_t config_responses [$];
  logic [31:0] config_result [int];
  bit config_done [int];
  tx_inbox_t tx_inbox [$];

  bit tag_view_valid = 0;
  logic [7:0] tag_view = 0;
  bit restarting = 0;
  longint accepted_count = 0;
  logic [15:0] timeout_value = 0;
  logic [31:0] scratch_value = 0;
  longint last_accept_cycle = 0;
  longint accepts_total = 0;
  longint delivered_total = 0;
  longint delivered_in_window = 0;
  longint measure_start = 0;
  longint measure_end = 0;
  longint progress_base = 0;
  longint delivered_cycle [int];

  // counters of the registers
  counter_model crc_model [LANES];
  counter_model overflow_model [LANES];
  counter_model mismatch_model [LANES];
  counter_model entries_model;
  counter_model failures_model;
  counter_model replays_model;

  // marker-to-data latency, from the first DATA word after each marker
  typedef struct {
    longint marker;
    int push;
  } latency_record_t;

  typedef latency_record_t latency_queue_t [$];

  latency_queue_t latency_records [LANES];
  bit latency_tracking = 0;
  bit latency_cleared [LANES] = '{default: 0};
  longint latency_clear_first [LANES] = '{default: 0};
  longint latency_clear_last [LANES] = '{default: 0};
  int phy_push [LANES] = '{default: 0};
  longint accepted_cycle [int];

  // prediction of DROPPED and DUPLICATES from the order of pushed lines
  bit predict_valid = 0;
  logic [7:0] predict_expected = 0;
  bit predict_dropped_known = 0;
  bit predict_duplicates_known = 0;
  longint predict_dropped = 0;
  longint predict_duplicates = 0;

  // replay requests
  longint pulses_total = 0;
  longint last_pulse_cycle = 0;
  bit last_pulse_open = 0;  // no accept seen since the last pulse
  bit expect_no_replay = 0;
  bit first_request_due = 0;
  longint last_lane_event_cycle = 0;
  int pulse_pairs_checked = 0;
  longint early_pulse_cycle = 0;
  longint early_pulse_gap = 0;
  int latency_checked = 0;

  // mesh stop
  int credit_capacity = 0;
  int credits_held = 0;
  int credits_initial_left = 0;
  int credit_delay_min = 0;
  int credit_delay_max = 0;
  bit credit_pairs = 0;
  bit starve = 0;
  int first_credit_edge = 0;
  bit credit_noise = 0;
  longint credit_return [$];
  int credit_stall = 0;
  longint credit_double_with_send = 0;

  // lane model of lock, as the specification defines it
  bit model_locked [LANES] = '{default: 0};
  bit model_candidate [LANES] = '{default: 0};
  int model_count [LANES] = '{default: 0};
  int model_bad [LANES] = '{default: 0};
  logic [15:0] model_crc [LANES] = '{default: 0};
  longint model_up_cycle [LANES] = '{default: 0};
  longint model_down_cycle [LANES] = '{default: 0};
  longint model_marker_cycle [LANES] = '{default: 0};
  bit model_first_data [LANES] = '{default: 0};
  longint interval_marker [LANES] = '{default: -1};  // cycle of the lane's last marker, -1 while down
  int interval_first [LANES] = '{default: -1};       // push of the first DATA word after it
  bit expect_stuck = 0;
  bit expect_outage = 0;  // lines may fail for several marker intervals
  longint crc_events_total = 0;

  // ==========================================================================
  // PREDICTION OF LINE OUTCOMES
  // ==========================================================================

  function automatic int find_config(int id);
    foreach (config_order[i]) begin
      if (config_order[i].id == id) return i;
    end
    return -1;
  endfunction

  function automatic void predict_push(tx_line_t line, bit line_bad, bit lane_level);
    logic [7:0] tag;
    logic [7:0] distance;
    int index;
    if (lane_level || starve) predict_valid = 1'b0;
    if (!predict_valid) begin
      predict_dropped_known = 1'b0;
      predict_duplicates_known = 1'b0;
      return;
    end
    tag = line_tag(line.bits);
    distance = predict_expected - tag;
    if (!line_bad && tag == predict_expected) begin
      predict_expected++;
      if (line.line_class == LINE_CONFIG) begin
        index = find_config(line.id);
        if (index >= 0) begin
          config_order[index].dropped_known = predict_dropped_known;
          config_order[index].dropped = predict_dropped;
          config_order[index].duplicates_known = predict_duplicates_known;
          config_order[index].duplicates = predict_duplicates;
          if (line.bits[63] && line.bits[35:32] == REG_DROPPED) begin
            predict_dropped_known = 1'b1;
            predict_dropped = line.bits[31:0];
          end
          if (line.bits[63] && line.bits[35:32] == REG_DUPLICATES) begin
            predict_duplicates_known = 1'b1;
            predict_duplicates = line.bits[31:0];
          end
        end
      end
    end else if (!line_bad && distance >= 1 && distance <= 128) begin
      predict_duplicates++;
    end else begin
      predict_dropped++;
    end
  endfunction

  // The window must be empty, so the next line created carries the expected tag.
  function automatic void predict_sync();
    predict_valid = 1'b1;
    predict_expected = next_tag;
    predict_dropped_known = 1'b0;
    predict_duplicates_known = 1'b0;
  endfunction

  // A disturbance on one lane: the link goes through ALIGN once, unless it is there already.
  function automatic void lane_disturbance(int lane, longint low_mismatch, longint high_mismatch, longint low_entries = 1);
    predict_valid = 1'b0;
    latency_stop();
    last_lane_event_cycle = cycle;
    mismatch_model[lane].add_event(cycle + 2, cycle + 260, low_mismatch, high_mismatch);
    entries_model.add_event(cycle + 2, cycle + 260, low_entries, 1);
  endfunction

  // ==========================================================================
  // TRANSMITTER SCHEDULER
  // ==========================================================================

  function automatic config_record_t new_record(tx_line_t line);
    config_record_t record;
    record = '{default: 0};
    record.id = line.id;
    record.tag = line_tag(line.bits);
    record.write = line.bits[63];
    record.address = line.bits[35:32];
    record.data = line.bits[31:0];
    return record;
  endfunction

  function automatic void mark_lost(int id);
    if (!line_status.exists(id)) line_status[id] = 2;
  endfunction

  function automatic void create_line(tx_line_t line);
    line.id = line_count;
    line_count++;
    line.created = cycle;
    if (line.line_class == LINE_RESTART) begin
      line.bits[512 +: 8] = 8'h00;
    end else begin
      line.bits[512 +: 8] = next_tag;
    end
    next_tag = line_tag(line.bits) + 8'd1;
    line.bits = seal_line(line.bits);
    window.push_back(line);
    unaccepted.push_back(line);
    if (line.line_class == LINE_DATA) data_lines_created++;
    if (line.line_class == LINE_CONFIG) config_order.push_back(new_record(line));
  endfunction

  // Lines queued by the test wait for the restart request after a core reset.
  function automatic bit next_new_line(output tx_line_t line);
    if (new_lines.size() > 0 && !restart_transition) begin
      line = new_lines.pop_front();
      return 1;
    end
    if (auto_lines > 0) begin
      auto_lines--;
      line = make_data_line();
      return 1;
    end
    return 0;
  endfunction

  // The first sending of a new line reaches only the lanes of its mask, as if the other
  // PHYs had lost its words. Its replays reach every lane.
  function automatic void push_line(tx_line_t line, bit first_send = 1'b0);
    bit line_bad;
    bit lane_level;
    logic [LANES-1:0] lanes;
    int tag;
    tag = line_tag(line.bits);
    line_bad = 1'b0;
    lane_level = 1'b0;
    line_of_push[push_count] = line.id;
    if (restart_transition && core_rst_n && tag == 0 && line.line_class != LINE_RESTART) old_zero_sends++;
    if (line.line_class == LINE_RESTART && corrupt_restart_sends > 0) begin
      corrupt_restart_sends--;
      arm_inject[$urandom_range(LANES - 1)] = '{kind: INJECT_SOURCE, bit_index: $urandom_range(63)};
    end
    if (tag_plan.exists(tag) && tag_plan[tag].sends > 0) begin
      arm_inject[tag_plan[tag].lane] = '{kind: tag_plan[tag].kind, bit_index: tag_plan[tag].bit_index};
      tag_plan[tag].sends--;
      if (tag_plan[tag].sends == 0) tag_plan.delete(tag);
    end
    lanes = '1;
    if (first_send && line_masks.size() > 0) lanes = line_masks.pop_front();
    if (lanes != '1) lane_level = 1'b1;
    last_push_time = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry_t entry;
      if (!lanes[lane]) continue;
      entry.data = lane_data(line.bits, lane);
      entry.seq = tx_seq;
      entry.inject = arm_inject[lane];
      entry.push = push_count;
      if (entry.inject.kind == INJECT_SOURCE) line_bad = 1'b1;
      if (entry.inject.kind == INJECT_WIRE && entry.inject.bit_index < 72) line_bad = 1'b1;
      if (entry.inject.kind == INJECT_WIRE && entry.inject.bit_index >= 72) lane_level = 1'b1;
      arm_inject[lane] = '{kind: INJECT_NONE, bit_index: 0};
      lane_queue[lane].push_back(entry);
    end
    tx_seq++;
    push_count++;
    predict_push(line, line_bad, lane_level);
  endfunction

  function automatic void schedule_lines();
    int deepest;
    tx_line_t line;
    if (!tx_started) return;
    if ($realtime < line_hold_until) return;
    if (line_pace > 0 && $realtime - last_push_time < (line_pace - 0.5) * core_period) return;
    deepest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > deepest) deepest = lane_queue[lane].size();
    end
    if (deepest >= 2) return;
    if (window_sent < window.size()) begin
      line = window[window_sent];
      window_sent++;
      push_line(line);
      return;
    end
    if (window.size() >= WINDOW_LINES || !next_new_line(line)) begin
      if (tx_repeat && window.size() > 0) begin
        window_sent = 1;
        push_line(window[0]);
      end
      return;
    end
    create_line(line);
    window_sent++;
    push_line(window[window.size() - 1], 1'b1);
  endfunction

  // ==========================================================================
  // LANE TRANSMITTERS
  // ==========================================================================

  function automatic logic [79:0] scramble(int lane, logic [1:0] word_type, logic [5:0] seq, logic [71:0] data);
    logic [79:0] word;
    word = {seq, word_type, data ^ key_table[key_index[lane]]};
    key_index[lane]++;
    tx_crc[lane] = crc16_word(tx_crc[lane], word);
    return word;
  endfunction

  function automatic void wire_flip(inout logic [79:0] word, input int bit_index);
    if (bit_index == 80) begin
      word[73:72] = word[73:72] ^ 2'b11;
    end else begin
      word[bit_index] = ~word[bit_index];
    end
  endfunction

  function automatic phy_out_t next_word(int lane);
    phy_out_t out;
    lane_entry_t entry;
    logic [71:0] data;
    out.valid = 1'b1;
    out.marker = 1'b0;
    out.clean = 1'b0;
    out.push = -1;
    if (gap_rate != 0 && !no_gaps[lane] && $urandom_range(gap_rate - 1) == 0) begin
      out.valid = 1'b0;
      out.word = phy_noise ? {16'($urandom), random_bits()[63:0]} : '0;
      return out;
    end

    // marker slot
    if (marker_countdown[lane] == 0) begin
      logic [2:0] lane_number;
      logic [15:0] crc;
      lane_number = 3'(lane);
      crc = tx_crc[lane];
      out.marker = 1'b1;
      if (marker_wrong_lane[lane] > 0) begin
        marker_wrong_lane[lane]--;
        lane_number = 3'(lane + 1 + $urandom_range(6));
      end
      if (marker_wrong_crc[lane] > 0) begin
        int flip;
        marker_wrong_crc[lane]--;
        flip = $urandom_range(15);
        crc[flip] = !crc[flip];
      end
      out.word = '0;
      out.word[73:72] = TYPE_MARKER;
      out.word[18:16] = lane_number;
      out.word[15:0] = crc;
      if (marker_noise) begin
        out.word[63:19] = 45'({$urandom, $urandom});
        out.word[71:64] = 8'($urandom);
        out.word[79:74] = 6'($urandom);
      end
      if (marker_wrong_type[lane] > 0) begin
        marker_wrong_type[lane]--;
        out.word[73:72] = 2'($urandom_range(2));
      end
      marker_countdown[lane] = MARKER_SPACING - 1;
      key_index[lane] = 0;
      tx_crc[lane] = 16'hFFFF;
    end else begin
      marker_countdown[lane]--;
      if (skip_rate != 0 && $urandom_range(skip_rate - 1) == 0) begin
        out.word = {last_seq[lane], TYPE_SKIP, 8'($urandom), 64'({$urandom, $urandom})};
      end else if (lane_queue[lane].size() > 0) begin
        entry = lane_queue[lane].pop_front();
        data = entry.data;
        if (entry.inject.kind == INJECT_SOURCE) data[entry.inject.bit_index] = ~data[entry.inject.bit_index];
        out.word = scramble(lane, TYPE_DATA, entry.seq, data);
        out.push = entry.push;
        out.clean = entry.inject.kind == INJECT_NONE;
        if (entry.inject.kind == INJECT_WIRE) begin
          wire_flip(out.word, entry.inject.bit_index);
          if (entry.inject.bit_index >= 74 && entry.inject.bit_index < 80) begin
            lane_disturbance(lane, 1, 1);
          end else if (entry.inject.bit_index >= 72) begin
            lane_disturbance(lane, 0, 4);
          end
        end
        last_seq[lane] = entry.seq;
      end else begin
        data = idle_random ? random_bits()[71:0] : '0;
        out.word = scramble(lane, TYPE_IDLE, last_seq[lane], data);
        if (marker_extra[lane] >= 0) begin
          out.word = '0;
          out.word[73:72] = TYPE_MARKER;
          out.word[18:16] = 3'(marker_extra[lane]);
          marker_extra[lane] = -1;
        end else if (idle_flip[lane] >= 0) begin
          wire_flip(out.word, idle_flip[lane]);
          idle_flip[lane] = -1;
          lane_disturbance(lane, 0, 4);
        end
      end
    end

    // word lost on the wire
    if (slip_words[lane] > 0) begin
      slip_words[lane]--;
      if (out.push >= 0) lane_disturbance(lane, 1, 4);
      out.valid = 1'b0;
      out.push = -1;
    end
    return out;
  endfunction

  // Whether the word that the design samples j edges after this one is a marker.
  function automatic bit marker_ahead(int lane, int j);
    if (delay_line[lane].size() != lane_skew[lane]) return 0;
    if (j <= delay_line[lane].size()) return delay_line[lane][j - 1].valid && delay_line[lane][j - 1].marker;
    return marker_countdown[lane] == j - delay_line[lane].size() - 1;
  endfunction

  function automatic void note_skew(phy_out_t out, int lane);
    int slot;
    if (out.push < 0 || !out.clean) return;
    slot = out.push % 4096;
    if (skew_push[slot] != out.push) begin
      skew_push[slot] = out.push;
      skew_seen[slot] = 0;
      skew_first[slot] = $realtime;
      skew_last[slot] = $realtime;
    end
    skew_seen[slot]++;
    if ($realtime < skew_first[slot]) skew_first[slot] = $realtime;
    if ($realtime > skew_last[slot]) skew_last[slot] = $realtime;
    if (skew_seen[slot] == LANES && (skew_last[slot] - skew_first[slot]) / core_period > skew_max_words) begin
      skew_max_words = (skew_last[slot] - skew_first[slot]) / core_period;
    end
  endfunction

  // ==========================================================================
  // LANE RECEIVE MODEL
  // ==========================================================================

  function automatic void model_compare(int lane, logic [79:0] word);
    if (word[15:0] != model_crc[lane]) begin
      crc_model[lane].add_event(cycle + 1, cycle + 30, 1, 1);
      crc_events_total++;
    end
  endfunction

  function automatic void model_lane_down(int lane);
    if (trace) $display("%0d: lane %0d goes down", cycle, lane);
    if (model_locked[lane]) model_down_cycle[lane] = cycle;
    model_locked[lane] = 1'b0;
    model_candidate[lane] = 1'b0;
    interval_marker[lane] = -1;
    predict_valid = 1'b0;
    latency_stop();
  endfunction

  function automatic void model_word(int lane, logic [79:0] word);
    logic [1:0] word_type;
    bit own_marker;
    word_type = word[73:72];
    own_marker = word_type == TYPE_MARKER && word[18:16] == 3'(lane);
    if (!model_locked[lane]) begin
      if (model_candidate[lane]) model_count[lane]++;
      if (own_marker) begin
        if (model_candidate[lane] && model_count[lane] == MARKER_SPACING) begin
          model_locked[lane] = 1'b1;
          model_bad[lane] = 0;
          model_up_cycle[lane] = cycle;
          if (trace) $display("%0d: lane %0d locks", cycle, lane);
          model_compare(lane, word);
          model_marker_cycle[lane] = cycle;
          model_first_data[lane] = 1'b1;
          interval_marker[lane] = cycle;
          interval_first[lane] = -1;
        end
        model_candidate[lane] = 1'b1;
        model_count[lane] = 0;
        model_crc[lane] = 16'hFFFF;
      end else if (word_type == TYPE_DATA || word_type == TYPE_IDLE) begin
        model_crc[lane] = crc16_word(model_crc[lane], word);
      end
      return;
    end
    model_count[lane]++;
    if (model_count[lane] == MARKER_SPACING) begin
      model_count[lane] = 0;
      if (own_marker) begin
        model_bad[lane] = 0;
        model_compare(lane, word);
      end else begin
        model_bad[lane]++;
        if (phy_push[lane] >= 0) lane_disturbance(lane, 0, 4, 0);
        if (model_bad[lane] == 4) begin
          model_lane_down(lane);
          entries_model.add_event(cycle + 1, cycle + 40, 0, 1);
          last_lane_event_cycle = cycle;
        end
      end
      model_crc[lane] = 16'hFFFF;
      model_marker_cycle[lane] = cycle;
      model_first_data[lane] = 1'b1;
      if (model_locked[lane]) interval_marker[lane] = cycle;
      interval_first[lane] = -1;
    end else if (word_type == TYPE_DATA || word_type == TYPE_IDLE) begin
      model_crc[lane] = crc16_word(model_crc[lane], word);
      if (word_type == TYPE_DATA && model_first_data[lane]) begin
        model_first_data[lane] = 1'b0;
        interval_first[lane] = (phy_push[lane] >= 0) ? phy_push[lane] : -2;
        if (latency_tracking) latency_records[lane].push_back('{marker: model_marker_cycle[lane], push: phy_push[lane]});
      end
    end
  endfunction

  function automatic void latency_start();
    latency_tracking = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      latency_records[lane].delete();
      latency_cleared[lane] = 1'b0;
    end
  endfunction

  function automatic void latency_stop();
    latency_tracking = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      latency_records[lane].delete();
    end
  endfunction

  // Release cycle of a record's line, from its accept and its arrival on mesh_line.
  function automatic bit release_window(latency_record_t record, output longint low, output longint high);
    int id;
    if (record.push < 0 || !line_of_push.exists(record.push)) return 0;
    id = line_of_push[record.push];
    if (!delivered_cycle.exists(id) || !accepted_cycle.exists(id)) return 0;
    high = delivered_cycle[id] - 7;
    low = accepted_cycle[id] - 9;
    if (low > high) low = high;
    return 1;
  endfunction

  // Latency field read in cycles first to last, when it can be told.
  function automatic bit latency_expect(int lane, longint first, longint last, output longint low, output longint high);
    longint release_low;
    longint release_high;
    bit found;
    latency_record_t chosen;
    longint chosen_low;
    longint chosen_high;
    if (!latency_tracking) return 0;
    found = 1'b0;
    foreach (latency_records[lane][i]) begin
      if (latency_records[lane][i].marker > last) break;
      if (!release_window(latency_records[lane][i], release_low, release_high)) return 0;
      if (release_high + 3 >= first && release_low - 3 <= last) return 0;
      if (latency_cleared[lane] && release_high + 3 >= latency_clear_first[lane]
          && release_low - 3 <= latency_clear_last[lane]) return 0;
      if (release_high + 3 < first) begin
        found = 1'b1;
        chosen = latency_records[lane][i];
        chosen_low = release_low;
        chosen_high = release_high;
      end
    end
    if (found && (!latency_cleared[lane] || chosen_low > latency_clear_last[lane] + 3)) begin
      low = chosen_low - chosen.marker - 16;
      high = chosen_high - chosen.marker + 3;
      return 1;
    end
    if (latency_cleared[lane] && latency_clear_last[lane] + 3 < first) begin
      low = 0;
      high = 0;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit all_lanes_up();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!model_locked[lane]) return 0;
    end
    return 1;
  endfunction

  function automatic longint all_up_cycle();
    longint latest;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_up_cycle[lane] > latest) latest = model_up_cycle[lane];
    end
    return latest;
  endfunction

  // ==========================================================================
  // LANE PROCESS
  // ==========================================================================

  function automatic void lane_step(int lane);
    phy_out_t generated;
    phy_out_t out;
    lane_edges[lane]++;

    // word sampled by the design at this edge
    if (lane_rst_n[lane]) begin
      lane_edges_after_release[lane]++;
    end else begin
      lane_edges_after_release[lane] = 0;
    end
    if (lane_edges_after_release[lane] >= 6 && phy_valid[lane]) model_word(lane, phy_word[lane]);

    // new word
    schedule_lines();
    generated = next_word(lane);
    delay_line[lane].push_back(generated);
    out = '{valid: 1'b0, marker: 1'b0, clean: 1'b0, push: -1, word: '0};
    while (delay_line[lane].size() > lane_skew[lane]) out = delay_line[lane].pop_front();
    if (!out.valid && phy_noise) out.word = {16'($urandom), random_bits()[63:0]};
    note_skew(out, lane);
    phy_valid[lane] <= out.valid;
    phy_word[lane] <= out.word;
    phy_push[lane] <= out.valid ? out.push : -1;

    // release of an armed lane reset, timed so the chosen edge carries a marker
    if (release_armed[lane] && marker_ahead(lane, release_edge[lane] - 1)) begin
      release_armed[lane] = 1'b0;
      release_now[lane] = 1'b1;
    end
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : lane
    // A phase shift is applied in steps of 0.1 ns a half period, so a negative one
    // never places an edge in the past.
    initial begin : clock_generator
      real edge_time;
      real step;
      rclk[k] = 1'b0;
      wait (settings_ready);
      edge_time = lane_phase[k];
      forever begin
        #(edge_time - $realtime);
        rclk[k] = ~rclk[k];
        step = lane_shift[k];
        if (step > 0.1) step = 0.1;
        if (step < -0.1) step = -0.1;
        lane_shift[k] -= step;
        edge_time += lane_period[k] / 2.0 + step;
      end
    end

    always @(posedge rclk[k]) begin : transmitter
      lane_step(k);
      if (release_now[k]) begin
        release_now[k] = 1'b0;
        #(lane_period[k] * 0.3);
        lane_rst_n[k] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // PHY MONITORS
  // ==========================================================================

  // The marker and lane CRC error events cross through toggles, which need three lane
  // cycles between events (specification, "Event crossings"). A lane checks its CRC only
  // at a marker, so the spacing of the marker words bounds both events.
  localparam int MARKER_GAP_MIN = 3;

  // latest DATA run of each lane
  longint data_run_first [LANES] = '{default: -1};
  int data_run_words [LANES] = '{default: 0};

  for (genvar k = 0; k < LANES; k++) begin : phy_monitor
    longint edges = 0;
    longint last_marker = -1;
    int edges_after_release = 0;
    bit data_before = 1'b0;

    // words the design samples
    always @(posedge rclk[k]) begin
      edges_after_release = lane_rst_n[k] ? edges_after_release + 1 : 0;
      if (edges_after_release >= 6 && phy_valid[k] && phy_word[k][73:72] == TYPE_MARKER) begin
        if (last_marker >= 0 && edges - last_marker < MARKER_GAP_MIN) begin
          fail($sformatf("lane %0d marker words %0d rclk cycles apart, the event crossings need %0d", k,
                         edges - last_marker, MARKER_GAP_MIN));
        end
        last_marker = edges;
      end
      if (edges_after_release >= 6 && phy_valid[k] && phy_word[k][73:72] == TYPE_DATA) begin
        if (!data_before) begin
          data_run_first[k] = edges;
          data_run_words[k] = 0;
        end
        data_run_words[k]++;
        data_before = 1'b1;
      end else begin
        data_before = 1'b0;
      end
      edges++;
    end
  end

  // ==========================================================================
  // CORE SIDE: ACCEPTANCE, MESH STOP, REPLAY AND CONFIGURATION
  // ==========================================================================

  function automatic void line_accepted();
    tx_line_t line;
    int index;
    if (unaccepted.size() == 0) begin
      fail($sformatf("txb_tag passed tag %h, which was never sent", tag_view - 8'd1));
      return;
    end
    line = unaccepted.pop_front();
    if (line_tag(line.bits) != tag_view - 8'd1) begin
      fail($sformatf("txb_tag passed %h but the oldest line sent is %h", tag_view - 8'd1, line_tag(line.bits)));
      return;
    end
    if (!all_lanes_up() || all_up_cycle() > cycle - 5) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!model_locked[lane] && cycle - model_down_cycle[lane] > 40) begin
          fail($sformatf("line %h accepted while lane %0d is not locked", line_tag(line.bits), lane));
        end
        if (model_locked[lane] && model_up_cycle[lane] > cycle - 5) begin
          fail($sformatf("line %h accepted before lane %0d could lock", line_tag(line.bits), lane));
        end
      end
    end
    if (expect_stuck) fail($sformatf("line %h accepted while the skew should keep the link in ALIGN", line_tag(line.bits)));
    accepts_total++;
    accepted_count++;
    accepted_cycle[line.id] = cycle;
    last_accept_cycle = cycle;
    last_pulse_open = 1'b0;
    case (line.line_class)
      LINE_DATA: begin
        expect_mesh.push_back(line);
        expect_since.push_back(cycle);
      end
      LINE_RESTART: begin
        if (!restarting) fail("restart line accepted outside a restart");
        restarting = 1'b0;
      end
      LINE_CONFIG: begin
        index = find_config(line.id);
        if (index < 0) begin
          fail("configuration line without a record");
          return;
        end
        config_order[index].accepted = 1'b1;
        config_order[index].accept_cycle = cycle;
        if (config_order[index].write && config_order[index].address == REG_ACCEPTED) begin
          accepted_count = config_order[index].data;
        end
        if (config_order[index].write && config_order[index].address == REG_REPLAY_TIMEOUT) begin
          timeout_value = config_order[index].data[15:0];
        end
        if (config_order[index].write && config_order[index].address == REG_SCRATCH) begin
          scratch_value = config_order[index].data;
        end
        config_order[index].accepted_count = accepted_count;
        config_order[index].timeout = timeout_value;
        config_order[index].scratch = scratch_value;
        config_order[index].link_quiet = cycle - last_lane_event_cycle > 400 && all_lanes_up()
                                         && cycle - all_up_cycle() > 400;
        for (int lane = 0; lane < LANES; lane++) begin
          config_order[index].lanes_up[lane] = model_locked[lane];
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void sample_tag();
    if (!outputs_valid) begin
      tag_view_valid = 1'b0;
      return;
    end
    if (!tag_view_valid) begin
      tag_view_valid = 1'b1;
      tag_view = txb_tag;
      if (restarting && txb_tag != 8'h00) fail($sformatf("txb_tag shows %h after reset instead of 0", txb_tag));
      return;
    end
    if (txb_tag == tag_view) return;
    if (txb_tag != tag_view + 8'd1) begin
      fail($sformatf("txb_tag jumped from %h to %h", tag_view, txb_tag));
      return;
    end
    tag_view = txb_tag;
    if (trace) $display("%0d: accept %h", cycle, tag_view - 8'd1);
    line_accepted();
  endfunction

  function automatic void compare_mesh(mesh_arrival_t arrival);
    tx_line_t line;
    line = expect_mesh.pop_front();
    void'(expect_since.pop_front());
    if (arrival.bits !== line.bits) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_data(arrival.bits, lane) !== lane_data(line.bits, lane)) begin
          fail($sformatf("mesh_line lane %0d is %h, expected %h (line tag %h, expected tag %h)", lane,
                         lane_data(arrival.bits, lane), lane_data(line.bits, lane), line_tag(arrival.bits),
                         line_tag(line.bits)));
          return;
        end
      end
    end
    if (line_status.exists(line.id)) fail($sformatf("line %h delivered twice or after its loss", line_tag(line.bits)));
    line_status[line.id] = 1;
    delivered_cycle[line.id] = arrival.at;
    delivered_total++;
  endfunction

  function automatic void match_mesh();
    while (mesh_arrivals.size() > 0) begin
      if (expect_mesh.size() > 0) begin
        compare_mesh(mesh_arrivals.pop_front());
      end else if (cycle - mesh_arrivals[0].at > 6) begin
        fail($sformatf("mesh_line carries tag %h kind %h, which was not accepted as mesh data",
                       line_tag(mesh_arrivals[0].bits), line_kind(mesh_arrivals[0].bits)));
        return;
      end else begin
        return;
      end
    end
  endfunction

  function automatic void sample_mesh();
    int credits_in;
    mesh_arrival_t arrival;

    // credits the design samples at this edge
    credits_in = 0;
    if (core_rst_n && core_edges_after_release >= 6) credits_in = int'(mesh_credit[0]) + int'(mesh_credit[1]);

    if (outputs_valid && mesh_valid) begin
      if (credits_held < 1) fail("mesh_valid without a credit");
      credits_held--;
      if (credits_in == 2) credit_double_with_send++;
      arrival.at = cycle;
      arrival.bits = mesh_line;
      mesh_arrivals.push_back(arrival);
      credit_return.push_back(cycle + longint'($urandom_range(credit_delay_max, credit_delay_min)));
      if (cycle >= measure_start && cycle < measure_end) delivered_in_window++;
    end
    credits_held += credits_in;
    if (credits_held > 64) fail("the mesh stop granted more than 64 credits");
    match_mesh();

    // a buffered line with a credit must leave
    if (outputs_valid && !mesh_valid && credits_held > 0 && expect_since.size() > 0 && cycle - expect_since[0] > 4) begin
      credit_stall++;
      if (credit_stall > 8) fail($sformatf("line %h held back although %0d credits are held",
                                           line_tag(expect_mesh[0].bits), credits_held));
    end else begin
      credit_stall = 0;
    end
  endfunction

  function automatic void drive_credits();
    int due;
    int give;
    logic [1:0] value;
    if (!core_rst_n) begin
      mesh_credit <= credit_noise ? 2'($urandom) : 2'b00;
      return;
    end
    if (core_edges_after_release < 5) begin
      mesh_credit <= credit_noise ? 2'($urandom) : 2'b00;
      return;
    end
    give = 0;
    if (core_edges_after_release + 1 >= first_credit_edge) begin
      while (credits_initial_left > 0 && give < 2) begin
        credits_initial_left--;
        give++;
      end
    end
    due = 0;
    foreach (credit_return[i]) begin
      if (credit_return[i] <= cycle + 1) due++;
    end
    if (starve) due = 0;
    if (credit_pairs && due == 1 && give == 0 && $urandom_range(1) == 0) due = 0;
    while (due > 0 && give < 2) begin
      void'(credit_return.pop_front());
      due--;
      give++;
    end
    value = give == 2 ? 2'b11 : (give == 1 ? 2'($urandom_range(1, 2)) : 2'b00);
    mesh_credit <= value;
  endfunction

  // The tag and the request reach the ports through their own registers, so an
  // accept seen up to two cycles away from a request may have come before it.
  function automatic void sample_replay();
    if (early_pulse_cycle > 0 && cycle >= early_pulse_cycle + 3) begin
      if (last_accept_cycle <= early_pulse_cycle) begin
        fail($sformatf("replay request %0d cycles after the last one with no accept between (REPLAY_TIMEOUT %0d)",
                       early_pulse_gap, timeout_value));
      end
      early_pulse_cycle = 0;
    end
    if (!outputs_valid) return;
    if (txb_restart && !txb_replay) fail("txb_restart without txb_replay");
    if (first_request_due && core_edges_after_release > 22) fail("no replay request within 22 cycles of the core reset release");
    if (!txb_replay) begin
      if (last_pulse_open && cycle > last_pulse_cycle + longint'(timeout_value) + 6) begin
        fail($sformatf("no repeated replay request %0d cycles after the last one (REPLAY_TIMEOUT %0d)",
                       cycle - last_pulse_cycle, timeout_value));
      end
      return;
    end
    if (last_pulse_cycle == cycle - 1) fail("txb_replay high for two cycles");
    if (expect_no_replay) fail($sformatf("unexpected replay request from tag %h", txb_tag));
    if (txb_restart != restarting) fail($sformatf("txb_restart is %b while the block is %s restarting", txb_restart,
                                                  restarting ? "" : "not"));
    if (first_request_due) begin
      first_request_due = 1'b0;
      if (!txb_restart) fail("first request after a core reset without txb_restart");
    end
    if (last_pulse_open) begin
      if (cycle - last_pulse_cycle < timeout_value) begin
        early_pulse_cycle = cycle;
        early_pulse_gap = cycle - last_pulse_cycle;
      end else begin
        pulse_pairs_checked++;
      end
    end
    pulses_total++;
    if (trace) $display("%0d: request from %h%s", cycle, txb_tag, txb_restart ? " with restart" : "");
    latency_stop();
    replays_model.add_event(cycle - 4, cycle - 1, 1, 1);
    last_pulse_cycle = cycle;
    last_pulse_open = cycle - last_accept_cycle > 2;
  endfunction

  function automatic void transmitter_inbox();
    tx_inbox_t item;
    if (outputs_valid) begin
      item.due = cycle + tx_latency;
      item.tag = txb_tag;
      item.replay = txb_replay;
      item.restart = txb_restart;
      tx_inbox.push_back(item);
    end
    while (tx_inbox.size() > 0 && tx_inbox[0].due <= cycle) begin
      item = tx_inbox.pop_front();
      if (item.replay && item.restart) begin
        transmitter_restart(item.tag);
      end else if (!restart_transition) begin
        transmitter_acknowledge(item.tag);
        if (item.replay) transmitter_rewind(item.tag);
      end
    end
  endfunction

  function automatic void transmitter_acknowledge(logic [7:0] tag);
    logic [7:0] base;
    int advance;
    if (!tx_started) return;
    base = window.size() > 0 ? line_tag(window[0].bits) : next_tag;
    advance = int'(8'(tag - base));
    if (advance == 0) return;
    if (advance > window.size()) begin
      fail($sformatf("txb_tag %h lies outside the window from %h", tag, base));
      return;
    end
    repeat (advance) void'(window.pop_front());
    window_sent = window_sent > advance ? window_sent - advance : 0;
  endfunction

  function automatic void transmitter_rewind(logic [7:0] tag);
    if (trace) $display("%0d: transmitter goes back to %h with %0d lines unacknowledged", cycle, tag, window.size());
    window_sent = 0;
  endfunction

  function automatic void transmitter_restart(logic [7:0] tag);
    tx_line_t line;
    if (tag != 8'h00) fail($sformatf("restart request with txb_tag %h", tag));
    restart_transition = 1'b0;
    if (tx_started && window.size() > 0 && window[0].line_class == LINE_RESTART) begin
      window_sent = 0;
      unaccepted = window;
      config_order.delete();
      foreach (window[i]) begin
        if (window[i].line_class == LINE_CONFIG) config_order.push_back(new_record(window[i]));
      end
      return;
    end
    foreach (window[i]) begin
      if (window[i].line_class == LINE_DATA) mark_lost(window[i].id);
    end
    window.delete();
    unaccepted.delete();
    config_order.delete();
    window_sent = 0;
    tx_started = 1'b1;
    line = make_data_line();
    line.bits[520 +: 8] = KIND_RESTART;
    line.line_class = LINE_RESTART;
    create_line(line);
  endfunction

  function automatic void sample_config();
    config_response_t response;
    if (outputs_valid && txb_cfg_valid) begin
      response.at = cycle;
      response.address = txb_cfg_addr;
      response.data = txb_cfg_data;
      config_responses.push_back(response);
    end
    while (config_responses.size() > 0) begin
      if (config_order.size() == 0) begin
        fail($sformatf("configuration response for register %0d with no configuration line sent",
                       config_responses[0].address));
        return;
      end
      if (!config_order[0].accepted) begin
        if (cycle - config_responses[0].at > 10) fail("configuration response for a line that was not accepted");
        return;
      end
      if (cycle < config_responses[0].at + 12) return;
      check_response(config_order.pop_front(), config_responses.pop_front());
    end
    if (config_order.size() > 0 && config_order[0].accepted && cycle - config_order[0].accept_cycle > 12) begin
      fail($sformatf("no response to the configuration line with tag %h", config_order[0].tag));
    end
  endfunction

  function automatic void check_counter(counter_model model, longint value, longint first, longint last);
    string detail;
    if (!model.agrees(value, first, last, detail)) fail(detail);
  endfunction

  function automatic void check_response(config_record_t record, config_response_t response);
    longint first;
    longint last;
    longint latency_low;
    longint latency_high;
    logic [31:0] expected;
    if (response.address != record.address) begin
      fail($sformatf("response for register %0d, expected %0d", response.address, record.address));
      return;
    end
    if (response.at > record.accept_cycle + 8) begin
      fail($sformatf("response %0d cycles after txb_tag passed the line", response.at - record.accept_cycle));
    end
    config_result[record.id] = response.data;
    config_done[record.id] = 1'b1;

    // cycle of the access, from the response
    first = response.at - 7;
    last = response.at;
    if (record.write) begin
      if (response.data != record.data) fail($sformatf("write response data %h, expected %h", response.data, record.data));
      if (record.address < 8) begin
        crc_model[record.address].write(0, first, last);
        overflow_model[record.address].write(0, first, last);
        mismatch_model[record.address].write(0, first, last);
        latency_cleared[record.address] = 1'b1;
        latency_clear_first[record.address] = first;
        latency_clear_last[record.address] = last;
      end
      if (record.address == REG_REPLAYS) replays_model.write(record.data, first, last);
      if (record.address == REG_ALIGNS) begin
        entries_model.write(record.data[15:0], first, last);
        failures_model.write(record.data[31:16], first, last);
      end
      return;
    end

    case (record.address)
      REG_REPLAY_TIMEOUT: expected = {16'h0000, record.timeout};
      REG_ACCEPTED: expected = record.accepted_count[31:0];
      REG_SCRATCH: expected = record.scratch;
      default: expected = response.data;
    endcase
    if (response.data != expected) begin
      fail($sformatf("register %0d read %h, expected %h", record.address, response.data, expected));
      return;
    end
    if (record.address < 8) begin
      check_counter(crc_model[record.address], response.data[31:24], first, last);
      check_counter(overflow_model[record.address], response.data[23:20], first, last);
      check_counter(mismatch_model[record.address], response.data[19:16], first, last);
      if (latency_expect(record.address, first, last, latency_low, latency_high)) begin
        latency_checked++;
        if (longint'(response.data[15:0]) < latency_low || longint'(response.data[15:0]) > latency_high) begin
          fail($sformatf("lane %0d latency %0d, expected %0d to %0d", record.address, response.data[15:0],
                         latency_low, latency_high));
        end
      end
    end
    if (record.address == REG_LINK_STATUS) begin
      if (response.data[7:0] != record.tag + 8'd1) fail($sformatf("LINK_STATUS E %h, expected %h", response.data[7:0],
                                                                  record.tag + 8'd1));
      if (response.data[9:8] != 2'b00) fail($sformatf("LINK_STATUS pending/restarting %b after an accept", response.data[9:8]));
      if (response.data[15:11] != 0 || response.data[31:24] != 0) fail($sformatf("LINK_STATUS unused bits set: %h", response.data));
      if (record.link_quiet && !response.data[10]) fail("LINK_STATUS RUN clear on a quiet link");
      if (record.link_quiet && response.data[23:16] != record.lanes_up) begin
        fail($sformatf("LINK_STATUS lanes up %b, expected %b", response.data[23:16], record.lanes_up));
      end
    end
    if (record.address == REG_REPLAYS) check_counter(replays_model, response.data, first, last);
    if (record.address == REG_ALIGNS) begin
      check_counter(entries_model, response.data[15:0], first, last);
      check_counter(failures_model, response.data[31:16], first, last);
    end
    if (record.address == REG_DROPPED && record.dropped_known && response.data != 32'(record.dropped)) begin
      fail($sformatf("DROPPED read %0d, expected %0d", response.data, record.dropped));
    end
    if (record.address == REG_DUPLICATES && record.duplicates_known && response.data != 32'(record.duplicates)) begin
      fail($sformatf("DUPLICATES read %0d, expected %0d", response.data, record.duplicates));
    end
  endfunction

  // Lines waiting with every lane locked must be accepted within a replay timeout and a realignment.
  function automatic void check_progress();
    longint since;
    if (cycle > watchdog_cycles) fail("watchdog: run did not finish in time");
    if (!outputs_valid || expect_stuck || expect_outage || starve || !all_lanes_up() || unaccepted.size() == 0) begin
      progress_base = cycle;
      return;
    end
    since = (last_accept_cycle > progress_base) ? last_accept_cycle : progress_base;
    if (cycle - since > longint'(timeout_value) + 2500) begin
      fail($sformatf("no line accepted for %0d cycles with all lanes locked and line %h waiting", cycle - since,
                     line_tag(unaccepted[0].bits)));
    end
  endfunction

  always @(posedge core_clk) begin : core_side
    cycle++;
    last_core_edge = $realtime;
    if (core_rst_n) begin
      core_edges_after_release++;
    end else begin
      core_edges_after_release = 0;
    end
    outputs_valid = core_rst_n && core_edges_after_release >= 7;
    sample_mesh();
    sample_tag();
    sample_replay();
    sample_config();
    transmitter_inbox();
    check_progress();
    drive_credits();
  end

  // Core outputs come from registers, and both resets reach the logic through
  // synchronizers, so an output may change only at a core_clk edge.
  always @(mesh_valid or mesh_line or txb_replay or txb_restart or txb_tag or txb_cfg_valid or txb_cfg_addr
           or txb_cfg_data) begin
    if (cycle > 2 && $realtime != last_core_edge) fail("core output changed between core_clk edges");
  end

  // ==========================================================================
  // TEST STEPS
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit link_idle();
    return new_lines.size() == 0 && auto_lines == 0 && window.size() == 0 && unaccepted.size() == 0
           && expect_mesh.size() == 0 && mesh_arrivals.size() == 0 && config_order.size() == 0
           && config_responses.size() == 0;
  endfunction

  task automatic wait_idle(int settle, longint limit, string what);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < settle) begin
      @(posedge core_clk);
      quiet = link_idle() ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: link not idle after %0d cycles (%0d unaccepted, %0d to deliver, next tag %h, tag %h)",
                       what, limit, unaccepted.size(), expect_mesh.size(), next_tag, tag_view));
        return;
      end
    end
  endtask

  task automatic send_data(int count);
    repeat (count) new_lines.push_back(make_data_line());
  endtask

  function automatic void queue_config(bit write, logic [3:0] address, logic [31:0] data);
    new_lines.push_back(make_config_line(write, address, data));
  endfunction

  // Access a register and wait for its response.
  task automatic access(bit write, logic [3:0] address, logic [31:0] data, output logic [31:0] result);
    int id;
    longint start;
    id = line_count + new_lines.size();
    queue_config(write, address, data);
    start = cycle;
    while (!config_done.exists(id)) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("no response to the access of register %0d", address));
        return;
      end
    end
    result = config_result[id];
  endtask

  task automatic read_all_status();
    logic [31:0] value;
    for (int address = 0; address < 16; address++) begin
      access(1'b0, 4'(address), 32'h0, value);
    end
  endtask

  // Zero DROPPED, DUPLICATES, REPLAYS and ALIGNS on an idle link.
  task automatic sync_counters();
    logic [31:0] value;
    wait_idle(60, 20000, "sync");
    predict_sync();
    access(1'b1, REG_DROPPED, 32'h0, value);
    access(1'b1, REG_DUPLICATES, 32'h0, value);
    access(1'b1, REG_REPLAYS, 32'h0, value);
    access(1'b1, REG_ALIGNS, 32'h0, value);
  endtask

  function automatic void plan_tag(logic [7:0] tag, int lane, inject_kind_t kind, int bit_index, int sends);
    tag_plan[int'(tag)] = '{lane: lane, kind: kind, bit_index: bit_index, sends: sends};
  endfunction

  // Release a lane reset so that rising edge `edge_number` after the release carries a marker.
  // A new skew moves the lane's markers with its words, so they keep their arrival time.
  task automatic lane_reset(int lane, int hold, int edge_number, int new_skew, real new_shift);
    longint start;
    while (marker_countdown[lane] < 120 || marker_countdown[lane] > 250) @(posedge core_clk);
    #(core_period * (0.2 + 0.5 * $urandom_range(100) / 100.0));
    lane_rst_n[lane] = 1'b0;
    model_lane_down(lane);
    last_lane_event_cycle = cycle;
    entries_model.add_event(cycle, cycle + 40, (cycle - last_accept_cycle < 100) ? 1 : 0, 1);
    mismatch_model[lane].add_event(cycle, cycle + 40, 0, 4);
    wait_cycles(hold);
    if (new_skew >= 0) begin
      marker_countdown[lane] = (marker_countdown[lane] - (new_skew - lane_skew[lane]) + MARKER_SPACING) % MARKER_SPACING;
      lane_skew[lane] = new_skew;
    end
    lane_shift[lane] = new_shift;
    no_gaps[lane] = 1'b1;
    release_edge[lane] = edge_number;
    release_armed[lane] = 1'b1;
    start = cycle;
    while (!lane_rst_n[lane]) begin
      @(posedge core_clk);
      if (cycle - start > 3000) fail("lane reset release never found its marker");
    end
    wait_cycles(20);
    no_gaps[lane] = 1'b0;
  endtask

  function automatic void counters_reset(longint first, longint last);
    for (int lane = 0; lane < LANES; lane++) begin
      crc_model[lane].write(0, first, last);
      overflow_model[lane].write(0, first, last);
      mismatch_model[lane].write(0, first, last);
    end
    latency_stop();
    entries_model.write(0, first, last);
    failures_model.write(0, first, last);
    replays_model.write(0, first, last);
  endfunction

  // Assert core_rst_n between edges and release it after `hold` cycles.
  task automatic core_reset(int hold, bit first_reads);
    mesh_arrival_t arrival;
    @(posedge core_clk);
    #(core_period * (0.2 + 0.6 * $urandom_range(100) / 100.0));
    core_rst_n = 1'b0;
    core_assert_cycle = cycle;

    // what was delivered before the reset still counts
    while (mesh_arrivals.size() > 0) begin
      arrival = mesh_arrivals.pop_front();
      while (expect_mesh.size() == 0 && unaccepted.size() > 0) begin
        if (unaccepted[0].line_class == LINE_DATA) begin
          expect_mesh.push_back(unaccepted[0]);
          expect_since.push_back(cycle);
        end
        void'(unaccepted.pop_front());
      end
      if (expect_mesh.size() == 0) fail("line on mesh_line before a core reset that was never sent");
      compare_mesh(arrival);
    end
    foreach (expect_mesh[i]) mark_lost(expect_mesh[i].id);
    expect_mesh.delete();
    expect_since.delete();
    unaccepted.delete();
    config_order.delete();
    config_responses.delete();
    tx_inbox.delete();
    restarting = 1'b1;
    restart_transition = 1'b1;
    predict_valid = 1'b0;
    last_pulse_open = 1'b0;
    credits_held = 0;
    starve = 1'b0;
    credit_return.delete();
    credits_initial_left = credit_capacity;
    accepted_count = 0;
    timeout_value = 16'd512;
    scratch_value = 32'h0;
    new_lines.delete();
    if (first_reads) begin
      queue_config(1'b0, REG_ACCEPTED, 32'h0);
      queue_config(1'b0, REG_REPLAY_TIMEOUT, 32'h0);
      queue_config(1'b0, REG_SCRATCH, 32'h0);
      queue_config(1'b0, REG_LINK_STATUS, 32'h0);
      queue_config(1'b0, REG_REPLAYS, 32'h0);
      for (int lane = 0; lane < LANES; lane++) begin
        queue_config(1'b0, 4'(lane), 32'h0);
      end
    end
    wait_cycles(hold);
    #(core_period * (0.2 + 0.6 * $urandom_range(100) / 100.0));
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    first_request_due = 1'b1;
    counters_reset(core_assert_cycle, cycle + 8);
    entries_model.add_event(cycle, cycle + 30, 0, 1);
  endtask

  task automatic bring_up(bit lock_first);
    longint start;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      #(core_period * 0.37);
      lane_rst_n[lane] = 1'b1;
    end
    if (lock_first) begin
      start = cycle;
      while (!all_lanes_up()) begin
        @(posedge core_clk);
        if (cycle - start > 4000) begin
          fail("lanes did not lock at start");
          return;
        end
      end
      wait_cycles(20);
    end
    #(core_period * 0.45);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    first_request_due = 1'b1;
    counters_reset(0, cycle + 8);
    entries_model.add_event(cycle, cycle + 30, 0, 1);
    start = cycle;
    while (restarting) begin
      @(posedge core_clk);
      if (cycle - start > 8000) begin
        fail("restart line never accepted after reset");
        return;
      end
    end
  endtask

  // Rate of mesh lines over a window of core cycles.
  task automatic measure(int cycles, output real gbytes_per_s);
    measure_start = cycle + 1;
    measure_end = cycle + 1 + cycles;
    delivered_in_window = 0;
    wait_cycles(cycles + 1);
    gbytes_per_s = real'(delivered_in_window) * 64.0 / (real'(cycles) * core_period);
  endtask

  task automatic finish_run();
    int lines_lost;
    wait_idle(100, 60000, "final drain");
    if (failed) return;
    lines_lost = 0;
    foreach (line_status[id]) begin
      if (line_status[id] == 2) lines_lost++;
    end
    $display("lines: %0d data lines created, %0d delivered, %0d lost to core resets, %0d accepts, %0d replay requests",
             data_lines_created, delivered_total, lines_lost, accepts_total, pulses_total);
    $display("checks: %0d lane CRC errors predicted, %0d timer intervals, %0d latency fields, %0d credit pairs with a send",
             crc_events_total, pulse_pairs_checked, latency_checked, credit_double_with_send);
    $display("run: %0d core cycles, largest skew between lanes %.1f words", cycle, skew_max_words);
    if (delivered_total + lines_lost != data_lines_created) begin
      fail($sformatf("%0d data lines created but %0d delivered and %0d lost", data_lines_created, delivered_total,
                     lines_lost));
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // SELF-CHECKS OF THE TRANSMITTER AGAINST THE PROJECT'S VECTORS
  // ==========================================================================

  function automatic void check_vectors();
    int count_random_checks = 20;
    int file;
    string text;
    logic [575:0] line;
    logic [79:0] word;
    logic [575:0] lines [$];
    int count;
    int data_words;
    int w;
    logic [15:0] crc;
    logic [5:0] seq;

    if (line_crc({576{1'b0}}) != ZERO_LINE_CRC) fail("line CRC of 560 zero bits is not 16'h5819");
    for (int i = 0; i < count_random_checks; i++) begin
      line = random_bits();
      word = line[79:0];
      if (crc16_word(16'hFFFF, word) != word_crc_serial(word) || line_crc(line) != line_crc_serial(line)) begin
        fail("CRC table differs from the bit-serial CRC");
      end
    end
    for (int i = 0; i < 31; i++) begin
      if (key_table[0][i] != SCRAMBLER_SEED[i]) fail("scrambler key does not start with the seed");
    end

    file = $fopen("tests/cases/line_crc.hex", "r");
    if (file == 0) begin
      fail("tests/cases/line_crc.hex missing");
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() < 10 || text.substr(0, 1) == "//") continue;
      void'($sscanf(text, "%h", line));
      if (seal_line(line) !== line) fail($sformatf("line %0d of line_crc.hex has another CRC", count));
      lines.push_back(line);
      count++;
    end
    $fclose(file);
    if (count < 3) fail("line_crc.hex holds too few lines");

    // DATA words of lane 6 carry the vector lines in order, and markers the lane CRC
    file = $fopen("tests/cases/lane_words.hex", "r");
    if (file == 0) begin
      fail("tests/cases/lane_words.hex missing");
      return;
    end
    count = 0;
    data_words = 0;
    w = 0;
    crc = 16'hFFFF;
    seq = 6'd0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() < 10 || text.substr(0, 1) == "//") continue;
      void'($sscanf(text, "%h", word));
      case (word[73:72])
        TYPE_MARKER: begin
          if (word[18:16] != 3'd6) fail("lane_words.hex marker with another lane number");
          if (word[15:0] != crc) fail($sformatf("lane_words.hex word %0d: marker CRC %h, computed %h", count, word[15:0], crc));
          crc = 16'hFFFF;
          w = 0;
        end
        TYPE_DATA: begin
          if ((word[71:0] ^ key_table[w]) != lane_data(lines[data_words % lines.size()], 6)) begin
            fail($sformatf("lane_words.hex word %0d does not descramble to its line", count));
          end
          if (word[79:74] != seq) fail($sformatf("lane_words.hex word %0d sequence %0d, expected %0d", count, word[79:74], seq));
          seq++;
          data_words++;
          crc = crc16_word(crc, word);
          w++;
        end
        TYPE_IDLE: begin
          crc = crc16_word(crc, word);
          w++;
        end
        default: ;
      endcase
      count++;
    end
    $fclose(file);
    if (count < 2048) fail("lane_words.hex holds too few words");
  endfunction

  // ==========================================================================
  // RUNS
  // ==========================================================================

  task automatic wait_lane_locked(int lane, longint limit);
    longint start;
    start = cycle;
    while (!model_locked[lane]) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("lane %0d did not lock again", lane));
        return;
      end
    end
  endtask

  // After a lane locks again, lines must flow within one replay timeout and the realignment.
  task automatic wait_resume(int lane);
    longint lock_cycle;
    wait_lane_locked(lane, 6000);
    lock_cycle = cycle;
    while (last_accept_cycle <= lock_cycle) begin
      @(posedge core_clk);
      if (cycle - lock_cycle > longint'(timeout_value) + 400) begin
        fail($sformatf("no line accepted %0d cycles after lane %0d locked", cycle - lock_cycle, lane));
        return;
      end
    end
  endtask

  task automatic wait_delivered(int id, longint limit, string what);
    longint start;
    start = cycle;
    while (!line_status.exists(id)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: line not delivered within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic run_workload();
    real rate;
    bring_up(1'b1);
    sync_counters();
    expect_no_replay = 1'b1;
    latency_start();
    auto_lines = 1 << 30;
    wait_cycles(600);
    measure(20000, rate);
    auto_lines = 0;
    $display("FIGURE throughput_gbytes_per_s %.3f", rate);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 63.85) fail($sformatf("throughput %.3f GB/s below 63.85", rate));
    wait_idle(60, 20000, "workload drain");
    read_all_status();
    if (latency_checked == 0) fail("no latency field could be checked");
    finish_run();
  endtask

  task automatic run_skew();
    logic [31:0] value;
    int lane;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd200, value);
    sync_counters();
    auto_lines = 9000;
    while (auto_lines > 0 && !failed) begin
      wait_cycles($urandom_range(150, 400));
      lane = $urandom_range(LANES - 1);
      case ($urandom_range(3))
        0: plan_tag(next_tag + 8'd3, lane, INJECT_WIRE, $urandom_range(63), 1);
        1: plan_tag(next_tag + 8'd3, lane, INJECT_SOURCE, $urandom_range(71), 1);
        2: plan_tag(next_tag + 8'd3, 6 + $urandom_range(1), INJECT_WIRE, 64 + $urandom_range(7), 1);
        default: plan_tag(next_tag + 8'd3, lane, INJECT_WIRE, $urandom_range(71), 2);
      endcase
    end
    wait_idle(100, 20000, "skew drain");
    read_all_status();
    finish_run();
  endtask

  // Alignment with a skew beyond the range must fail while words keep arriving, so
  // the transmitter repeats its window instead of falling idle, here and through the
  // recovery that follows.
  task automatic stuck_phase(int lane, int new_skew, real new_shift);
    auto_lines = 1000;
    wait_cycles(200);
    tx_repeat = 1'b1;
    lane_reset(lane, 30, 6, new_skew, new_shift);
    expect_stuck = 1'b1;
    wait_lane_locked(lane, 3000);
    failures_model.add_event(cycle, cycle + 4000, 1, 65535);
    for (int other = 0; other < LANES; other++) begin
      overflow_model[other].add_event(cycle, cycle + 4000, 0, 15);
    end
    wait_cycles(3000);
    expect_stuck = 1'b0;
  endtask

  // A marker delays the sequence numbers behind it by one word, so markers that reach
  // the lanes at different times change the sequence distance between the heads. Every
  // lane's markers are therefore sent so that they reach the block at the same time, and
  // the sequence distance equals the skew in words at every moment.
  task automatic run_skew_limit();
    logic [31:0] value;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd300, value);
    sync_counters();

    // lane 7 at the end of the range
    auto_lines = 1500;
    wait_idle(60, 20000, "traffic at the end of the deskew range");
    access(1'b0, REG_ALIGNS, 32'h0, value);

    // one word beyond the range, and a fraction of a word later
    stuck_phase(7, SKEW_RANGE + 1, 0.6);
    lane_reset(7, 30, 6, SKEW_RANGE, -0.6);
    wait_resume(7);
    tx_repeat = 1'b0;
    wait_idle(100, 20000, "recovery from one word beyond the range");

    // 40 words on lane 3, which would alias modulo 64
    stuck_phase(3, 40, 0.0);
    lane_reset(3, 30, 6, 0, 0.0);
    wait_resume(3);
    tx_repeat = 1'b0;
    wait_idle(100, 20000, "recovery from 40 words");
    read_all_status();
    finish_run();
  endtask

  task automatic run_corrupt();
    logic [31:0] value;
    int lane;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd150, value);
    sync_counters();

    // line CRC failures in payload and CRC bytes, on the wire and at the source
    auto_lines = 2000;
    for (int i = 0; i < 16; i++) begin
      wait_cycles($urandom_range(40, 110));
      lane = $urandom_range(LANES - 1);
      case (i % 4)
        0: plan_tag(next_tag + 8'd2, lane, INJECT_WIRE, $urandom_range(63), (i % 5 == 0) ? 2 : 1);
        1: plan_tag(next_tag + 8'd2, lane, INJECT_SOURCE, $urandom_range(63), 1);
        2: plan_tag(next_tag + 8'd2, 6 + $urandom_range(1), INJECT_WIRE, 64 + $urandom_range(7), 1);
        default: plan_tag(next_tag + 8'd2, $urandom_range(5), INJECT_SOURCE, 64 + $urandom_range(7), (i % 3 == 0) ? 3 : 1);
      endcase
    end
    wait_idle(100, 30000, "line corruption");
    read_all_status();

    // a wrong sequence number costs one mismatch and one ALIGN round
    sync_counters();
    for (int i = 0; i < 3; i++) begin
      auto_lines = 500;
      wait_cycles(150);
      plan_tag(next_tag + 8'd2, (3 * i + 1) % LANES, INJECT_WIRE, 74 + $urandom_range(5), 1);
      wait_idle(100, 20000, "sequence number flip");
    end
    read_all_status();

    // type flips: DATA to IDLE, to SKIP (key stream slip) and to MARKER, IDLE to DATA
    sync_counters();
    for (int i = 0; i < 3; i++) begin
      auto_lines = 500;
      wait_cycles(150);
      plan_tag(next_tag + 8'd2, $urandom_range(LANES - 1), INJECT_WIRE, (i == 0) ? 72 : ((i == 1) ? 73 : 80), 1);
      wait_idle(100, 20000, "type flip");
    end
    idle_flip[5] = 72;
    wait_cycles(400);
    auto_lines = 300;
    wait_idle(100, 20000, "IDLE to DATA");
    read_all_status();

    // corrupted markers do not touch the lines
    sync_counters();
    expect_no_replay = 1'b1;
    auto_lines = 1 << 30;
    marker_wrong_crc[2] = 1;
    marker_wrong_crc[5] = 1;
    wait_cycles(1300);
    marker_wrong_lane[4] = 3;
    marker_wrong_type[1] = 2;
    marker_noise = 1'b1;
    wait_cycles(3300);
    marker_noise = 1'b0;
    auto_lines = 0;
    wait_idle(100, 20000, "marker corruption");
    expect_no_replay = 1'b0;
    read_all_status();
    finish_run();
  endtask

  task automatic run_lane_reset();
    logic [31:0] value;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd200, value);
    sync_counters();

    // Every lane counts one lane CRC error first, and its reset must keep that count as it is.
    auto_lines = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) marker_wrong_crc[lane] = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      while (marker_wrong_crc[lane] > 0 && !failed) @(posedge core_clk);
    end
    wait_cycles(60);

    for (int lane = 0; lane < LANES && !failed; lane++) begin
      auto_lines = 1 << 30;
      wait_cycles($urandom_range(100, 300));

      // the first marker after the release on the sixth edge is taken, on the fifth it is not
      lane_reset(lane, $urandom_range(10, 60), (lane % 4 == 1) ? 5 : 6, -1, 0.0);
      wait_resume(lane);
      auto_lines = 0;
      wait_idle(60, 20000, "lane reset");
      access(1'b0, 4'(lane), 32'h0, value);
      access(1'b0, REG_LINK_STATUS, 32'h0, value);
      access(1'b0, REG_ALIGNS, 32'h0, value);
    end
    read_all_status();
    finish_run();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint start;
    bring_up(1'b1);
    sync_counters();

    // In traffic, timed so that old lines with tag 0 reach the block after the
    // release and before the restart line.
    auto_lines = 1 << 30;
    while (!(accepts_total > 300 && next_tag == 8'd240) && !failed) @(posedge core_clk);
    first_credit_edge = 16;
    core_reset(5, 1'b1);
    while (restart_transition && !failed) @(posedge core_clk);
    if (old_zero_sends == 0) fail("no old line with tag 0 was sent after the core reset release");
    auto_lines = 400;
    wait_idle(100, 20000, "core reset in traffic");

    // the restart line is lost once, so the timer repeats the restart request
    auto_lines = 1 << 30;
    wait_cycles(300);
    corrupt_restart_sends = 1;
    first_credit_edge = $urandom_range(16, 30);
    core_reset(12, 1'b0);
    start = cycle;
    while (restarting && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 3000) fail("restart line not accepted after its loss");
    end
    if (cycle - start < 500) fail("restart line accepted before the timer could repeat the request");
    auto_lines = 400;
    wait_idle(100, 20000, "lost restart line");

    // a second core reset while the restart line is unacknowledged
    auto_lines = 1 << 30;
    wait_cycles(300);
    core_reset(8, 1'b0);
    while (restart_transition && !failed) @(posedge core_clk);
    if (!restarting) fail("restart line accepted before the second core reset");
    core_reset(8, 1'b0);
    auto_lines = 400;
    wait_idle(100, 20000, "second core reset");

    // a core reset empties a full line buffer
    starve = 1'b1;
    auto_lines = 300;
    start = cycle;
    while (expect_mesh.size() < 60 && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 3000) fail("line buffer did not fill");
    end
    wait_cycles(100);
    core_reset(10, 1'b0);
    auto_lines = 400;
    wait_idle(100, 20000, "core reset with a full line buffer");
    read_all_status();
    finish_run();
  endtask

  task automatic run_lock();
    logic [31:0] value;
    longint start;
    fork
      begin
        wait_cycles(320);
        marker_extra[5] = 5;
      end
    join_none
    bring_up(1'b0);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd250, value);
    sync_counters();

    // three bad markers in a row leave the lane locked and the lines untouched
    expect_no_replay = 1'b1;
    auto_lines = 1 << 30;
    marker_wrong_lane[4] = 3;
    marker_wrong_type[1] = 3;
    while ((marker_wrong_lane[4] > 0 || marker_wrong_type[1] > 0) && !failed) @(posedge core_clk);
    wait_cycles(1200);
    auto_lines = 0;
    wait_idle(60, 20000, "three bad markers");
    expect_no_replay = 1'b0;
    access(1'b0, REG_ALIGNS, 32'h0, value);
    access(1'b0, REG_LINK_STATUS, 32'h0, value);

    // four bad markers send the lane back to HUNT
    auto_lines = 1 << 30;
    marker_wrong_lane[4] = 4;
    start = cycle;
    while (model_locked[4] && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 6000) fail("lane 4 model did not lose lock");
    end
    wait_resume(4);
    auto_lines = 0;
    wait_idle(60, 20000, "lock loss");

    // A word lost on the wire moves the marker slot onto the first word after each
    // marker, so lane 6 descrambles with the wrong key until it loses lock.
    auto_lines = 1 << 30;
    expect_outage = 1'b1;
    slip_words[6] = 1;
    start = cycle;
    while (model_locked[6] && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 6000) fail("lane 6 model did not lose lock after a slip");
    end
    while (!model_candidate[6] && !failed) @(posedge core_clk);
    marker_wrong_crc[6] = 1;
    wait_resume(6);
    expect_outage = 1'b0;
    auto_lines = 0;
    wait_idle(60, 20000, "slip");
    read_all_status();
    finish_run();
  endtask

  task automatic run_credit();
    logic [31:0] value;
    longint start;
    int id;
    int held;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd100, value);
    sync_counters();

    // six credits returned at once
    auto_lines = 1500;
    wait_idle(60, 20000, "six credits");

    // up to 64 credits, returned late and two at a time
    credits_initial_left = 64 - credit_capacity;
    credit_capacity = 64;
    credit_delay_max = 6;
    credit_pairs = 1'b1;
    auto_lines = 1500;
    wait_idle(60, 20000, "64 credits");

    // starvation fills the line buffer, and a configuration line is still accepted
    starve = 1'b1;
    held = credits_held;
    send_data(held + 64);
    id = line_count + new_lines.size();
    queue_config(1'b0, REG_SCRATCH, 32'h0);
    send_data(20);
    start = cycle;
    while (!config_done.exists(id) && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 4000) fail($sformatf("line buffer did not take 64 lines: %0d held, txb_tag %h",
                                               expect_mesh.size(), tag_view));
    end
    wait_cycles(20);
    if (expect_mesh.size() != 64 || credits_held != 0) begin
      fail($sformatf("%0d lines buffered and %0d credits held under starvation, expected 64 and 0",
                     expect_mesh.size(), credits_held));
    end
    start = cycle;
    wait_cycles(1500);
    if (last_accept_cycle > start) fail("line accepted into a full line buffer");
    if (pulse_pairs_checked < 5) fail("replay timer not exercised under starvation");
    starve = 1'b0;
    wait_idle(100, 20000, "drain after starvation");
    if (credit_double_with_send == 0) fail("no cycle with two credits and a line");
    read_all_status();
    finish_run();
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [31:0] random_value;
    logic [3:0] sweep [10];
    int line_before;
    int line_after;
    int collisions;
    logic [7:0] base;
    bring_up(1'b1);

    // values after reset
    access(1'b0, REG_REPLAY_TIMEOUT, 32'h0, value);
    access(1'b0, REG_SCRATCH, 32'h0, value);
    access(1'b0, REG_ACCEPTED, 32'h0, value);
    access(1'b0, REG_LINK_STATUS, 32'h0, value);

    // plain registers
    random_value = $urandom;
    access(1'b1, REG_SCRATCH, random_value, value);
    access(1'b0, REG_SCRATCH, 32'h0, value);
    access(1'b1, REG_SCRATCH, ~random_value, value);
    access(1'b0, REG_SCRATCH, 32'h0, value);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'hABCD_0123, value);
    access(1'b0, REG_REPLAY_TIMEOUT, 32'h0, value);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd200, value);
    access(1'b1, REG_LINK_STATUS, 32'hFFFF_FFFF, value);
    access(1'b0, REG_LINK_STATUS, 32'h0, value);

    // a 32-bit counter wraps
    access(1'b1, REG_ACCEPTED, 32'hFFFF_FFFD, value);
    send_data(6);
    access(1'b0, REG_ACCEPTED, 32'h0, value);
    if (value > 32'd16) fail($sformatf("ACCEPTED did not wrap: %h", value));

    // writes and reads of ACCEPTED in the cycle of the next accept
    sync_counters();
    collisions = 0;
    for (int i = 0; i < 6; i++) begin
      send_data(10);
      line_before = line_count + new_lines.size() - 1;
      queue_config(i % 2 == 0, REG_ACCEPTED, $urandom);
      line_after = line_count + new_lines.size();
      send_data(10);
      wait_idle(20, 5000, "ACCEPTED collision");
      if (delivered_cycle[line_after] - delivered_cycle[line_before] == 2) collisions++;
    end
    access(1'b0, REG_ACCEPTED, 32'h0, value);
    if (collisions == 0) fail("no access met an accept in the same cycle");

    // a DROPPED write in the cycle of a drop, then REPLAYS and DUPLICATES
    sync_counters();
    send_data(10);
    queue_config(1'b1, REG_DROPPED, 32'd500);
    plan_tag(next_tag + 8'd11, 4, INJECT_SOURCE, 17, 1);
    send_data(10);
    wait_idle(20, 5000, "DROPPED collision");
    access(1'b0, REG_DROPPED, 32'h0, value);
    if (value <= 32'd500) fail($sformatf("DROPPED %0d after a drop", value));
    access(1'b0, REG_REPLAYS, 32'h0, value);
    access(1'b0, REG_DUPLICATES, 32'h0, value);

    // ALIGNS entries and failures saturate
    access(1'b1, REG_ALIGNS, 32'hFFFF_FFFF, value);
    send_data(20);
    plan_tag(next_tag + 8'd10, 2, INJECT_WIRE, 75, 1);
    wait_idle(60, 5000, "ALIGNS saturation");
    access(1'b0, REG_ALIGNS, 32'h0, value);
    access(1'b1, REG_ALIGNS, 32'h0001_FFF0, value);
    send_data(20);
    plan_tag(next_tag + 8'd10, 6, INJECT_WIRE, 77, 1);
    wait_idle(60, 5000, "ALIGNS count");
    access(1'b0, REG_ALIGNS, 32'h0, value);

    // a LANE_STATUS write clears the lane's counters
    send_data(20);
    plan_tag(next_tag + 8'd10, 3, INJECT_WIRE, 78, 1);
    wait_idle(60, 5000, "mismatch on lane 3");
    access(1'b0, 4'd3, 32'h0, value);
    if (value[19:16] != 4'd1) fail($sformatf("lane 3 mismatches %0d, expected 1", value[19:16]));
    access(1'b1, 4'd3, $urandom, value);
    access(1'b0, 4'd3, 32'h0, value);

    // a LANE_STATUS clear meets a mismatch on its lane, over a sweep of distances
    for (int distance = 0; distance < 10 && !failed; distance++) begin
      wait_idle(40, 5000, "clear sweep");
      base = next_tag;
      send_data(8);
      queue_config(1'b1, 4'd5, 32'h0);
      send_data(distance);
      plan_tag(base + 8'd9 + 8'(distance), 5, INJECT_WIRE, 76, 1);
      send_data(12);
      wait_idle(40, 5000, "clear sweep");
      access(1'b0, 4'd5, 32'h0, value);
      sweep[distance] = value[19:16];
    end
    for (int distance = 1; distance < 10; distance++) begin
      if (sweep[distance] < sweep[distance - 1]) fail("LANE_STATUS clear kept an earlier mismatch but lost a later one");
    end
    if (sweep[9] != 1) fail($sformatf("LANE_STATUS clear ten lines before a mismatch left %0d, expected 1", sweep[9]));

    // back-to-back configuration lines
    for (int i = 0; i < 12; i++) begin
      queue_config(i % 2 == 0, (i % 3 == 0) ? REG_SCRATCH : REG_REPLAY_TIMEOUT, $urandom);
    end
    wait_idle(40, 5000, "back-to-back accesses");

    // latency fields over several marker intervals
    latency_start();
    auto_lines = 5000;
    wait_idle(60, 20000, "latency traffic");
    read_all_status();
    if (latency_checked == 0) fail("no latency field could be checked");
    finish_run();
  endtask

  task automatic run_stall_dup();
    logic [31:0] value;
    real rate;
    longint pulses_before;
    int id;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd200, value);
    sync_counters();

    // the last line before a pause misses its word on one lane
    for (int i = 0; i < 3 && !failed; i++) begin
      send_data(30);
      plan_tag(next_tag + 8'd29, (2 * i + 3) % LANES, INJECT_WIRE, 72, 1);
      id = line_count + 29;
      wait_delivered(id, 1200, "last line before a pause");
      wait_idle(100, 5000, "stall");
    end
    read_all_status();

    // the timer repeats a request before the replayed line arrives
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd24, value);
    sync_counters();
    auto_lines = 1 << 30;
    wait_cycles(600);
    pulses_before = pulses_total;
    plan_tag(next_tag + 8'd3, 2, INJECT_SOURCE, 9, 1);
    wait_cycles(400);
    if (pulses_total - pulses_before < 2) fail("the replay request was not repeated late");
    measure(2000, rate);
    $display("rate after a late replay %.2f GB/s", rate);
    if (rate < 60.0) fail($sformatf("rate %.2f GB/s after a late replay", rate));
    auto_lines = 0;
    wait_idle(100, 20000, "late replay");
    read_all_status();
    finish_run();
  endtask

  // ==========================================================================
  // EXACT STATUS CHECKS
  // ==========================================================================

  // The field lags the release decision less the marker by the crossing of the marker
  // event and the strobe stages, which are the same for every lane. One core cycle of
  // spread is left for the crossing and one for the phase of the lane clock.
  localparam int LATENCY_OFFSET_MAX = 16;
  localparam int LATENCY_SPREAD = 2;

  longint offset_low = 0;
  longint offset_high = 0;
  int offsets_seen = 0;

  function automatic void check_latency(int lane, logic [15:0] field, longint raw, string what);
    longint offset;
    offset = raw - longint'(field);
    if (trace) $display("%0d: lane %0d %s latency %0d, release less marker %0d", cycle, lane, what, field, raw);
    if (offset < 0 || offset > LATENCY_OFFSET_MAX) begin
      fail($sformatf("lane %0d %s latency %0d, but the release came %0d cycles after the marker", lane, what,
                     field, raw));
      return;
    end
    if (offsets_seen == 0) begin
      offset_low = offset;
      offset_high = offset;
    end
    if (offset < offset_low) offset_low = offset;
    if (offset > offset_high) offset_high = offset;
    offsets_seen++;
    if (offset_high - offset_low > LATENCY_SPREAD) begin
      fail($sformatf("lane %0d %s latency %0d lags the release by %0d cycles, other fields by %0d to %0d", lane,
                     what, field, offset, offset_low, offset_high));
    end
  endfunction

  // Accesses to every LANE_STATUS register, sent back to back.
  task automatic status_accesses(bit write, output logic [31:0] values [LANES]);
    int first_id;
    longint start;
    first_id = line_count + new_lines.size();
    for (int lane = 0; lane < LANES; lane++) queue_config(write, 4'(lane), 32'h0);
    start = cycle;
    while (!config_done.exists(first_id + LANES - 1) && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 20000) fail("no response to the LANE_STATUS accesses");
    end
    for (int lane = 0; lane < LANES; lane++) values[lane] = config_result[first_id + lane];
  endtask

  task automatic read_status(output logic [31:0] values [LANES]);
    status_accesses(1'b0, values);
  endtask

  task automatic clear_status();
    logic [31:0] values [LANES];
    status_accesses(1'b1, values);
  endtask

  // Wait until every lane has just passed its marker and taken no DATA word since, so a
  // whole interval lies ahead.
  task automatic wait_after_markers();
    longint start;
    bit ready;
    start = cycle;
    ready = 1'b0;
    while (!ready && !failed) begin
      @(posedge core_clk);
      ready = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (interval_marker[lane] < 0 || interval_first[lane] != -1 || cycle - interval_marker[lane] > 150
            || marker_countdown[lane] < 800) ready = 1'b0;
      end
      if (cycle - start > 3000) fail("no marker seen on every lane");
    end
  endtask

  function automatic bit markers_moved(longint markers [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (interval_marker[lane] != markers[lane]) return 1;
    end
    return 0;
  endfunction

  // Compare each lane's field with the release of the first DATA word after its marker.
  function automatic void check_intervals(logic [31:0] values [LANES], string what);
    int id;
    for (int lane = 0; lane < LANES; lane++) begin
      if (interval_first[lane] < 0 || !line_of_push.exists(interval_first[lane])) begin
        fail($sformatf("%s: lane %0d has no DATA word from a line after its marker", what, lane));
        return;
      end
      id = line_of_push[interval_first[lane]];
      if (!delivered_cycle.exists(id)) begin
        fail($sformatf("%s: the first line after the marker of lane %0d was not delivered", what, lane));
        return;
      end
      check_latency(lane, values[lane][15:0], delivered_cycle[id] - 7 - interval_marker[lane], what);
    end
  endfunction

  // One line after an idle stretch that follows the markers.
  task automatic latency_after_idle(int delay);
    logic [31:0] values [LANES];
    longint markers [LANES];
    int id;
    string what;
    what = $sformatf("one line %0d cycles after the markers", delay);
    wait_after_markers();
    markers = interval_marker;
    wait_cycles(delay);
    id = line_count + new_lines.size();
    send_data(1);
    wait_delivered(id, 400, what);
    read_status(values);
    if (markers_moved(markers)) fail($sformatf("%s: a marker passed before the reads ended", what));
    check_intervals(values, what);
  endtask

  // Back-to-back lines across the markers, so words sent before a marker are still
  // queued when its event reaches the core clock.
  task automatic latency_in_traffic();
    logic [31:0] values [LANES];
    longint markers [LANES];
    longint start;
    bit passed;
    string what;
    what = "traffic across the markers";
    wait_after_markers();
    markers = interval_marker;
    start = cycle;
    while (!failed) begin
      bit near;
      @(posedge core_clk);
      near = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (marker_countdown[lane] < 100) near = 1'b1;
      end
      if (near) break;
      if (cycle - start > 1200) fail("markers did not come round");
    end
    auto_lines = 1 << 30;
    passed = 1'b0;
    while (!passed && !failed) begin
      @(posedge core_clk);
      passed = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (interval_marker[lane] == markers[lane] || cycle - interval_marker[lane] < 150) passed = 1'b0;
      end
    end
    auto_lines = 0;
    wait_idle(40, 3000, what);
    markers = interval_marker;
    read_status(values);
    if (markers_moved(markers)) fail($sformatf("%s: a marker passed before the reads ended", what));
    check_intervals(values, what);
  endtask

  // A flush after the markers and before any line abandons every measurement, so the
  // cleared fields stay 0 when the first line follows the flush.
  task automatic latency_abandoned(int lane_with_word);
    logic [31:0] values [LANES];
    longint markers [LANES];
    longint pulses_before;
    longint start;
    int id;
    clear_status();
    wait_after_markers();
    markers = interval_marker;
    wait_cycles(20);
    pulses_before = pulses_total;
    idle_flip[lane_with_word] = 72;
    start = cycle;
    while (pulses_total == pulses_before && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 300) fail("a word held on one lane did not send the link to ALIGN");
    end
    wait_cycles(120);
    id = line_count + new_lines.size();
    send_data(1);
    wait_delivered(id, 600, "line after the flush");
    read_status(values);
    if (markers_moved(markers)) fail("abandoned measurement: a marker passed before the reads ended");
    for (int lane = 0; lane < LANES; lane++) begin
      if (values[lane][15:0] != 16'h0) begin
        fail($sformatf("lane %0d latency %0d after a flush abandoned its measurement, expected 0", lane,
                       values[lane][15:0]));
      end
    end
  endtask

  // Words on one lane alone fill its FIFO and deskew buffer, and each word beyond
  // them is lost and counted. The overflow returns the link to ALIGN and the replay
  // brings the lines to every lane.
  task automatic overflow_burst(int lane, int extra);
    int id;
    wait_idle(60, 20000, "before an overflow");

    // The burst starts at an accept, so the replay timer cannot run out before the overflow.
    id = line_count + new_lines.size();
    send_data(1);
    while (!accepted_cycle.exists(id) && !failed) @(posedge core_clk);
    repeat (FIFO_ENTRIES + DESKEW_DEPTH + extra) line_masks.push_back(LANES'(1) << lane);
    predict_valid = 1'b0;
    last_lane_event_cycle = cycle;
    overflow_model[lane].add_event(cycle, cycle + 300, extra, extra);
    entries_model.add_event(cycle, cycle + 300, 1, 1);
    send_data(FIFO_ENTRIES + DESKEW_DEPTH + extra);
    wait_idle(60, 20000, "overflow");
  endtask

  task automatic run_status();
    logic [31:0] value;
    logic [31:0] values [LANES];
    longint markers [LANES];
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd3000, value);
    sync_counters();

    // latency after short and long idle stretches and in traffic, and a clear of every field
    latency_after_idle(30);
    markers = interval_marker;
    clear_status();
    read_status(values);
    if (markers_moved(markers)) fail("clear: a marker passed before the reads ended");
    for (int lane = 0; lane < LANES; lane++) begin
      if (values[lane] != 32'h0) fail($sformatf("lane %0d status %h after a clear, expected 0", lane, values[lane]));
    end
    latency_after_idle(300);
    latency_after_idle(600);
    latency_in_traffic();
    latency_abandoned(3);
    if (offsets_seen != 4 * LANES) fail($sformatf("%0d latency fields checked, expected %0d", offsets_seen, 4 * LANES));

    // overflows on every lane, then counted up to saturation on lane 0
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd200, value);
    sync_counters();
    for (int lane = 0; lane < LANES; lane++) overflow_burst(lane, 5);
    read_status(values);
    for (int lane = 0; lane < LANES; lane++) begin
      if (values[lane][23:20] != 4'd5) fail($sformatf("lane %0d overflows %0d, expected 5", lane, values[lane][23:20]));
    end
    overflow_burst(0, 6);
    overflow_burst(0, 3);
    access(1'b0, 4'd0, 32'h0, value);
    if (value[23:20] != 4'd14) fail($sformatf("lane 0 overflows %0d, expected 14", value[23:20]));
    overflow_burst(0, 2);
    access(1'b0, 4'd0, 32'h0, value);
    if (value[23:20] != 4'hF) fail($sformatf("lane 0 overflows %0d, expected saturation at 15", value[23:20]));
    clear_status();
    read_status(values);
    finish_run();
  endtask

  // Lines sent with gaps between them, so a lane that discards words at alignment
  // empties its deskew buffer between two words.
  task automatic paced_alignment(int pace, int lane);
    line_pace = pace;
    auto_lines = 150;
    wait_cycles(150);
    plan_tag(next_tag + 8'd2, lane, INJECT_WIRE, 74 + $urandom_range(5), 1);
    wait_idle(100, 20000, "paced alignment");
    line_pace = 0;
  endtask

  // Words already sent keep their place, so a lane's words only arrive later.
  function automatic void delay_lanes(logic [LANES-1:0] lanes, int words);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) lane_skew[lane] += words;
    end
  endfunction

  // A DATA word on one lane of an idle link sends it to ALIGN, and the flush ends before
  // the next line arrives.
  task automatic idle_flush(int lane);
    longint pulses_before;
    longint start;
    pulses_before = pulses_total;
    idle_flip[lane] = 72;
    start = cycle;
    while (pulses_total == pulses_before && !failed) begin
      @(posedge core_clk);
      if (cycle - start > 300) fail("a word held on one lane did not send the link to ALIGN");
    end
    wait_cycles(80);
  endtask

  // One lane misses the first lines sent after a flush, so its head is that many words
  // ahead and every other lane holds one line more. The last line sent is the one at the
  // latest head, so an alignment to any other sequence number would never complete.
  task automatic head_ahead(int lane, int words);
    wait_idle(60, 20000, "before a lane ahead");
    if (tx_seq[0] != words[0]) begin
      send_data(1);
      wait_idle(60, 20000, "even sequence number at the latest head");
    end
    idle_flush((lane + 3) % LANES);
    if (words > SKEW_RANGE) failures_model.add_event(cycle, cycle + 1000, 1, 1);
    repeat (words) line_masks.push_back(~(LANES'(1) << lane));
    send_data(words + 1);
    wait_idle(60, 20000, "a lane ahead");
  endtask

  // One lane misses the first line after a flush and another the second, so the second
  // lane never shows the latest head and the check runs out after 64 cycles.
  task automatic head_missing(int lane_ahead, int lane_short);
    wait_idle(60, 20000, "before a missing head");
    idle_flush((lane_ahead + 3) % LANES);
    failures_model.add_event(cycle, cycle + 1000, 1, 1);
    line_masks.push_back(~(LANES'(1) << lane_ahead));
    line_masks.push_back(~(LANES'(1) << lane_short));
    send_data(3);
    wait_idle(60, 20000, "a missing head");
  endtask

  task automatic run_align();
    logic [31:0] value;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd300, value);
    sync_counters();

    // even lanes behind, then odd lanes behind
    delay_lanes(8'h55, 12);
    paced_alignment(2, 3);
    paced_alignment(4, 0);
    delay_lanes(8'hAA, 24);
    paced_alignment(3, 5);
    paced_alignment(5, 6);

    // heads apart by one word, by the skew limit, one word more and half the sequence space
    head_ahead(2, 1);
    head_ahead(6, 1);
    head_ahead(0, 1);
    head_ahead(5, SKEW_RANGE);
    head_ahead(1, SKEW_RANGE + 1);
    head_ahead(4, 32);
    head_missing(7, 3);
    read_all_status();
    finish_run();
  endtask

  // ==========================================================================
  // OVERFLOW AT A DOUBLE EDGE
  // ==========================================================================

  // A lane that takes words while the others stay empty releases no line, so it holds
  // DESKEW_DEPTH words in its deskew buffer and FIFO_ENTRIES in its FIFO, and each word
  // after them on the next lane cycle is a write into a full FIFO. The flush that the
  // first of these writes starts frees an entry after nine of them at the earliest, so
  // all eight of a burst count. The overflow reaches the release controller about 40
  // cycles after the lane first reports a word, inside the 64 cycles in which a lane may
  // hold words while another stays empty.
  localparam int BURST_OVERFLOWS = 8;
  localparam int BURST_FILL = DESKEW_DEPTH + FIFO_ENTRIES;
  localparam int BURST_WORDS = BURST_FILL + BURST_OVERFLOWS;
  localparam int BURST_LEAD = 120;  // cycles for the line before it

  // A word driven at a lane edge changes the overflow crossing's source five edges later
  // (input register, two pipeline stages, FIFO write, overflow flag). The bench sees the
  // replay request ten core edges after the first one that takes that change (second
  // synchronizer stage, lane report, release decision, four stages of the ALIGN entry,
  // protocol unit, east end, sample).
  localparam int CROSSING_EDGES = 5;
  localparam int REQUEST_EDGES = 10;

  // first word to fourth overflow
  localparam int DOUBLE_OFFSET = BURST_FILL + CROSSING_EDGES + BURST_OVERFLOWS / 2 - 1;

  int double_bursts = 0;

  // rising edge in ps
  function automatic longint edge_ps(real phase, real period, longint index);
    return longint'((phase + real'(index) * period) * 1000.0);
  endfunction

  function automatic longint lane_edge_ps(int lane, longint index);
    return edge_ps(lane_phase[lane], lane_period[lane], index);
  endfunction

  // core edge that takes a change
  function automatic longint core_edge_after(longint time_ps);
    longint index;
    index = longint'($floor((real'(time_ps) / 1000.0 - core_phase) / core_period));
    if (index < 0) index = 0;
    while (edge_ps(core_phase, core_period, index) <= time_ps) index++;
    while (index > 0 && edge_ps(core_phase, core_period, index - 1) > time_ps) index--;
    return index;
  endfunction

  // Lane edge that drives the first word of a burst. On a fast lane the fourth and fifth
  // overflows change the crossing's source at two lane edges that one core edge takes.
  // No marker may come among the words of a burst.
  function automatic longint burst_start(int lane, longint earliest);
    longint start;
    longint pair;
    longint marker;
    start = earliest;
    forever begin
      if (lane_period[lane] < core_period) begin
        pair = start + DOUBLE_OFFSET;
        while (core_edge_after(lane_edge_ps(lane, pair)) != core_edge_after(lane_edge_ps(lane, pair + 1))) pair++;
        start = pair - DOUBLE_OFFSET;
      end
      marker = lane_edges[lane] + marker_countdown[lane] + lane_skew[lane];
      while (marker < start) marker += MARKER_SPACING;
      if (marker >= start + BURST_WORDS) return start;
      start = marker + 1;
    end
  endfunction

  // The idle link's replay timer runs out every REPLAY_TIMEOUT cycles, and a request that
  // reaches the transmitter while a line is unacknowledged sends that line again. A burst
  // follows an accept, so the timer cannot run out before its overflow.
  function automatic bit timer_clear(int cycles);
    longint restart;
    restart = (last_accept_cycle > last_pulse_cycle) ? last_accept_cycle : last_pulse_cycle;
    return cycle > last_pulse_cycle + tx_latency + 2 && cycle + cycles < restart + longint'(timeout_value);
  endfunction

  task automatic timed_overflow(int lane);
    logic [31:0] values [LANES];
    longint start;
    realtime start_time;
    longint flip_ps;
    longint early;
    longint late;
    longint queued;
    longint pulses_before;
    int id;
    wait_idle(60, 20000, "before an overflow burst");
    start = burst_start(lane, lane_edges[lane] + 2 * BURST_LEAD);
    start_time = lane_edge_ps(lane, start) / 1000.0;
    if (lane_period[lane] < core_period) double_bursts++;

    // line before the burst
    while ($realtime < start_time - BURST_LEAD * core_period || !timer_clear(40)) @(posedge core_clk);
    id = line_count + new_lines.size();
    send_data(1);
    while (!accepted_cycle.exists(id) && !failed) begin
      @(posedge core_clk);
      if ($realtime > start_time - 10 * core_period) begin
        fail($sformatf("lane %0d: the line before the burst was not accepted in time", lane));
        return;
      end
    end

    // burst on the lane
    line_hold_until = lane_edge_ps(lane, start - lane_skew[lane]) / 1000.0 - lane_period[lane] / 4.0;
    pulses_before = pulses_total;
    queued = cycle;
    repeat (BURST_WORDS) line_masks.push_back(LANES'(1) << lane);
    predict_valid = 1'b0;
    last_lane_event_cycle = cycle;
    send_data(BURST_WORDS);

    // A change at the instant of a core edge is taken by the next one. The model places an
    // edge within a picosecond of its generator, so a change that close may be taken by either.
    flip_ps = lane_edge_ps(lane, start + BURST_FILL + CROSSING_EDGES);
    early = core_edge_after(flip_ps - 1) + 1 + REQUEST_EDGES;
    late = core_edge_after(flip_ps + 1) + 1 + REQUEST_EDGES;

    // replay request and sampled words
    while (pulses_total == pulses_before && cycle < late + 100 && !failed) @(posedge core_clk);
    if (pulses_total == pulses_before || last_pulse_cycle < early || last_pulse_cycle > late) begin
      fail($sformatf("lane %0d: replay request of the overflow in cycle %0d, the clock model gives %0d to %0d", lane,
                     (pulses_total == pulses_before) ? -1 : last_pulse_cycle, early, late));
      return;
    end
    if (data_run_first[lane] != start + 1 || data_run_words[lane] != BURST_WORDS) begin
      fail($sformatf("lane %0d: burst of %0d words sampled from lane edge %0d, planned %0d from %0d", lane,
                     data_run_words[lane], data_run_first[lane], BURST_WORDS, start + 1));
      return;
    end
    overflow_model[lane].add_event(queued, cycle + 10, BURST_OVERFLOWS, BURST_OVERFLOWS);
    entries_model.add_event(queued, cycle + 10, 1, 1);
    wait_idle(60, 20000, "overflow burst");

    // counts checked by the models
    read_status(values);
    clear_status();
  endtask

  // one burst on each lane
  task automatic run_overflow();
    logic [31:0] value;
    bring_up(1'b1);
    access(1'b1, REG_REPLAY_TIMEOUT, 32'd300, value);
    sync_counters();
    for (int lane = 0; lane < LANES && !failed; lane++) timed_overflow(lane);
    $display("overflows: %0d bursts of %0d, %0d of them across a double edge of the lane clock", LANES,
             BURST_OVERFLOWS, double_bursts);
    read_all_status();
    finish_run();
  endtask

  // ==========================================================================
  // START
  // ==========================================================================

  // Lanes alternately 300 ppm fast and slow.
  function automatic void lanes_apart();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = core_period * ((lane % 2 == 0) ? 0.9997 : 1.0003);
    end
  endfunction

  // Skews spread over the deskew range, both ends included.
  function automatic void spread_skew();
    int skews [LANES] = '{0, SKEW_RANGE, 2, SKEW_RANGE - 2, 5, 11, 8, 13};
    skews.shuffle();
    foreach (skews[lane]) lane_skew[lane] = skews[lane];
  endfunction

  initial begin : start
    string arguments;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    phy_valid = '0;
    mesh_credit = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      phy_word[lane] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    void'($urandom(seed));
    build_crc_table();
    build_key_table(key_table);

    // defaults
    core_phase = 0.5 * core_period * (1.0 + $urandom_range(99) / 100.0);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = core_period * 0.9997;
      lane_phase[lane] = core_period * $urandom_range(999) / 1000.0;
      lane_shift[lane] = 0.0;
      lane_skew[lane] = $urandom_range(3);
      marker_countdown[lane] = $urandom_range(20, 60);
      key_index[lane] = 0;
      tx_crc[lane] = 16'hFFFF;
      last_seq[lane] = 6'd63;
      idle_flip[lane] = -1;
      marker_extra[lane] = -1;
      arm_inject[lane] = '{kind: INJECT_NONE, bit_index: 0};
      crc_model[lane] = new($sformatf("lane %0d CRC errors", lane), 255, 0);
      overflow_model[lane] = new($sformatf("lane %0d deskew overflows", lane), 15, 0);
      mismatch_model[lane] = new($sformatf("lane %0d sequence mismatches", lane), 15, 0);
      model_down_cycle[lane] = 0;
    end
    entries_model = new("ALIGN entries", 65535, 0);
    failures_model = new("alignment failures", 65535, 0);
    replays_model = new("REPLAYS", 0, 0);
    foreach (skew_push[i]) skew_push[i] = -1;
    tx_latency = $urandom_range(2, 6);
    credit_capacity = 6;
    credits_initial_left = 6;
    credit_delay_min = 1;
    credit_delay_max = 1;
    first_credit_edge = $urandom_range(16, 24);
    restarting = 1'b1;
    restart_transition = 1'b1;
    timeout_value = 16'd512;
    next_tag = 8'h00;
    watchdog_cycles = 100000;
    last_accept_cycle = 0;
    last_lane_event_cycle = 0;
    measure_end = -1;

    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
      end
      "skew": begin
        lanes_apart();
        spread_skew();
        skip_rate = 500;
        gap_rate = 900;
        idle_random = 1'b1;
        phy_noise = 1'b1;
        credit_capacity = $urandom_range(24, 64);
        credit_delay_max = $urandom_range(2, 12);
        credit_pairs = 1'b1;
        watchdog_cycles = 40000;
      end
      "skew_limit": begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_phase[lane] = core_period * (0.59 + 0.02 * $urandom_range(100) / 100.0);
          lane_skew[lane] = 0;
          marker_countdown[lane] = 30;
        end
        lane_phase[7] = core_period * 0.05;
        lane_skew[7] = SKEW_RANGE;
        marker_countdown[7] = 30 - SKEW_RANGE;
        credit_capacity = 32;
        credit_delay_max = 4;
        watchdog_cycles = 40000;
      end
      "corrupt": begin
        lanes_apart();
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(8);
        skip_rate = 600;
        credit_capacity = $urandom_range(32, 64);
        credit_delay_max = 6;
        watchdog_cycles = 60000;
      end
      "lane_reset": begin
        lanes_apart();
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(10);
        credit_capacity = 48;
        credit_delay_max = 3;
        watchdog_cycles = 40000;
      end
      "core_reset": begin
        lanes_apart();
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(8);
        credit_capacity = 16;
        credit_delay_max = 3;
        credit_noise = 1'b1;
        tx_latency = 12;
        watchdog_cycles = 40000;
      end
      "lock": begin
        lanes_apart();
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(6);
        marker_wrong_lane[2] = 2;
        marker_wrong_lane[7] = 1;
        credit_capacity = 32;
        credit_delay_max = 4;
        watchdog_cycles = 40000;
      end
      "credit": begin
        first_credit_edge = 16;
        watchdog_cycles = 30000;
      end
      "config": begin
        credit_capacity = 64;
        watchdog_cycles = 40000;
      end
      "align": begin
        lanes_apart();
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(3);
        credit_capacity = 64;
        watchdog_cycles = 30000;
      end
      "status": begin
        for (int lane = 0; lane < LANES; lane++) lane_period[lane] = core_period * 1.0003;
        credit_capacity = 64;
        watchdog_cycles = 30000;
      end
      "overflow": begin
        lanes_apart();
        credit_capacity = 64;
        watchdog_cycles = 40000;
      end
      "stall_dup": begin
        lanes_apart();
        for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(10);
        credit_capacity = 48;
        credit_delay_max = 2;
        tx_latency = 10;
        watchdog_cycles = 30000;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    credits_initial_left = credit_capacity;
    check_vectors();
    settings_ready = 1'b1;

    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "skew_limit": run_skew_limit();
      "corrupt": run_corrupt();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "lock": run_lock();
      "credit": run_credit();
      "config": run_config();
      "stall_dup": run_stall_dup();
      "status": run_status();
      "align": run_align();
      "overflow": run_overflow();
      default: ;
    endcase
  end

endmodule
