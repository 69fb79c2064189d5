module d2d_lane_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  localparam real CORE_PERIOD = 1000.0;
  localparam real SAMPLE_DELAY = 50.0;   // after each core_clk rising edge
  localparam real EDGE_GUARD = 50.0;     // least distance of a reset change from an rclk edge
  localparam real WATCHDOG_TIME = 200_000_000.0;
  localparam int WORDS = 2200;
  localparam int LOCK_WORD = 1024;
  localparam int NEXT_MARKER = 2048;
  localparam int LANE_ID = 6;
  localparam int REPORT_EDGE = 5;
  localparam int MIN_HOLD = 4;
  localparam int MAX_HOLD = 40;
  localparam int INPUT_EDGE = 6;
  // The interface gives no bound for lane_up after a core reset. Inputs are taken from edge 6, and the lock
  // then crosses two synchronizer stages and the report register, so edge 8 is expected and edge 12 allowed.
  localparam int UP_EDGES = 12;
  localparam int CASES = 10;
  localparam int EARLIEST_WORD = 1120;   // the lane has overflowed by then
  localparam int LATEST_WORD = 1500;

  localparam int LANE = 0;
  localparam int CORE = 1;

  // CASE KINDS
  localparam int LANE_ALONE = 0;
  localparam int CORE_ALONE = 1;
  localparam int OVERLAP = 2;

  // PORTS
  logic        rclk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        phy_valid = 1'b0;
  logic [79:0] phy_word = '0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [2:0]  lane_id = 3'(LANE_ID);
  logic        rel_valid = 1'b0;
  logic [5:0]  rel_seq = '0;
  logic        rel_flush = 1'b0;
  logic        rel_align = 1'b0;
  logic        stat_clear = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  wire         lane_up;
  wire  [4:0]  lane_count;
  wire  [5:0]  lane_head_seq;
  wire         lane_overflow;
  wire  [71:0] lane_word;
  wire         lane_word_ok;
  wire  [31:0] lane_status;
  wire  [1:0]  scan_out;

  d2d_lane dut (
    .rclk          (rclk),
    .lane_rst_n    (lane_rst_n),
    .phy_valid     (phy_valid),
    .phy_word      (phy_word),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (lane_id),
    .rel_valid     (rel_valid),
    .rel_seq       (rel_seq),
    .rel_flush     (rel_flush),
    .rel_align     (rel_align),
    .stat_clear    (stat_clear),
    .lane_up       (lane_up),
    .lane_count    (lane_count),
    .lane_head_seq (lane_head_seq),
    .lane_overflow (lane_overflow),
    .lane_word     (lane_word),
    .lane_word_ok  (lane_word_ok),
    .lane_status   (lane_status),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS AND WATCHDOG
  real     rclk_period = CORE_PERIOD;
  realtime rclk_last_edge = 0.0;
  longint  rclk_count = 0;
  longint  edge_count = 0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // The recovered clock starts at a random phase, so it waits for the seed.
  event seeded;

  initial begin
    @(seeded);
    #($urandom_range(999) * 1.0);
    forever #(rclk_period / 2.0) rclk = ~rclk;
  end

  always @(posedge rclk) begin
    rclk_count++;
    rclk_last_edge = $realtime;
  end

  initial begin : watchdog
    #(WATCHDOG_TIME);
    $fatal(1, "watchdog: no result after %0t", $realtime);
  end

  // TRANSMITTER
  logic [79:0] words [WORDS];
  int          position = 0;         // words driven since the transmitter's reset
  bit          sending = 0;
  bit          restart_pending = 0;
  longint      restart_edge = 0;     // rclk edge that captures word 0
  bit          restarted = 0;

  // Words change at the falling edge, so the lane captures word k at the rising edge after it.
  always @(negedge rclk) begin
    if (restart_pending && rclk_count + 1 == restart_edge) begin
      restart_pending = 0;
      restarted = 1;
      sending = 1;
      position = 0;
    end
    if (sending && position < WORDS) begin
      phy_valid = 1'b1;
      phy_word = words[position];
      position++;
    end else begin
      phy_valid = 1'b0;
      phy_word = '0;
    end
  end

  // RESET RECORD
  longint fall_edge [2];
  longint rise_edge [2];
  longint fall_rclk [2];
  realtime rise_time [2];
  bit     reset_low [2];

  // LAST SAMPLE
  logic        last_up;
  logic [4:0]  last_count;
  logic [5:0]  last_head_seq;
  logic [31:0] last_status;
  logic [31:0] pre_status;          // lane_status at the last edge before lane_rst_n fell
  event        sampled;

  // CHECKER STATE
  bit          status_known = 0;
  logic [31:0] status_kept;
  bit          hunting = 0;
  bit          expect_up = 0;
  bit          awaiting_up = 0;
  int          overflow_pulses = 0;

  // coverage of the contract's cases
  int report_edges = 0;
  int status_zero_edges = 0;
  int status_hold_edges = 0;
  int hunt_edges = 0;
  int holds = 0;
  int shortest_hold = 1000;
  int longest_hold = 0;
  int four_edge_holds = 0;
  int restarts_at_input_edge = 0;
  int lane_cases = 0;
  int core_cases = 0;
  int overlap_cases = 0;
  int lane_fell_first = 0;
  int core_fell_first = 0;
  int lane_rose_first = 0;
  int core_rose_first = 0;
  int nested_overlaps = 0;
  int up_returns = 0;
  int earliest_return = 1000;
  int latest_return = 0;
  int busy_checks = 0;
  int fewest_pulses = 1_000_000;
  int least_count = 100;
  int least_overflows = 100;
  int faster_cases = 0;
  int slower_cases = 0;

  function automatic string reset_name(int which);
    return (which == LANE) ? "lane_rst_n" : "core_rst_n";
  endfunction

  function automatic bit in_window(int which, longint edge_index);
    return edge_index >= fall_edge[which] + REPORT_EDGE
           && (reset_low[which] || edge_index <= rise_edge[which] + REPORT_EDGE);
  endfunction

  // From edge 1 after the fall, where the reset may already be taking effect
  function automatic bit in_span(int which, longint edge_index);
    return edge_index > fall_edge[which]
           && (reset_low[which] || edge_index <= rise_edge[which] + REPORT_EDGE);
  endfunction

  function automatic string position_of(int which, longint edge_index);
    if (reset_low[which] || edge_index <= rise_edge[which])
      return $sformatf("edge %0d after %s fell", edge_index - fall_edge[which], reset_name(which));
    return $sformatf("edge %0d after %s fell and %0d after it rose", edge_index - fall_edge[which],
                     reset_name(which), edge_index - rise_edge[which]);
  endfunction

  function automatic string where(longint edge_index);
    return $sformatf("core_clk edge %0d (%s, %s)", edge_index, position_of(LANE, edge_index),
                     position_of(CORE, edge_index));
  endfunction

  function automatic string reports();
    return $sformatf("lane_up %b lane_count %0d lane_head_seq %0d lane_overflow %b lane_word_ok %b lane_status %h",
                     lane_up, lane_count, lane_head_seq, lane_overflow, lane_word_ok, lane_status);
  endfunction

  function automatic string fields(logic [31:0] status);
    return $sformatf("crc_errors %h overflows %h mismatches %h latency %h",
                     status[31:24], status[23:20], status[19:16], status[15:0]);
  endfunction

  task automatic mismatch(string what, longint edge_index);
    $display("MISMATCH at %s: %s", where(edge_index), what);
    $display("  actual %s", reports());
    $fatal(1, "%s at core_clk edge %0d", what, edge_index);
  endtask

  // CHECKER
  always @(posedge core_clk) begin : report_check
    longint now;
    bit lane_window;
    bit core_window;
    logic [45:0] sample;
    edge_count++;
    now = edge_count;
    #(SAMPLE_DELAY);
    lane_window = in_window(LANE, now);
    core_window = in_window(CORE, now);

    // down and empty lane
    if (lane_window || core_window) begin
      report_edges++;
      if (lane_up !== 1'b0) mismatch("lane_up is not 0 during a reset", now);
      if (lane_count !== 5'd0) mismatch("lane_count is not 0 during a reset", now);
      if (lane_head_seq !== 6'd0) mismatch("lane_head_seq is not 0 during a reset", now);
      if (lane_overflow !== 1'b0) mismatch("lane_overflow is not 0 during a reset", now);
      if (lane_word_ok !== 1'b0) mismatch("lane_word_ok is not 0 during a reset", now);
    end
    if (lane_window) hunting = 1;
    if (lane_window || core_window) overflow_pulses = 0;

    // status across the resets
    if (core_window) begin
      status_zero_edges++;
      if (lane_status !== 32'd0) mismatch("lane_status is not 0 during a core reset", now);
      status_known = 1;
      status_kept = '0;
    end else if (lane_window) begin
      if (in_span(CORE, now)) begin
        status_known = 0;
      end else if (!status_known) begin
        // Events in flight before this edge may still count, and nothing else changes a counter.
        if ($isunknown(lane_status) || lane_status[31:24] < pre_status[31:24]
            || lane_status[23:20] < pre_status[23:20] || lane_status[19:16] < pre_status[19:16]
            || lane_status[15:0] != pre_status[15:0]) begin
          $display("  before the reset %s", fields(pre_status));
          $display("  at this edge     %s", fields(lane_status));
          mismatch("lane_status was not kept across a lane reset", now);
        end
        status_known = 1;
        status_kept = lane_status;
      end else begin
        status_hold_edges++;
        if (lane_status !== status_kept) begin
          $display("  held since edge 5 %s", fields(status_kept));
          $display("  at this edge      %s", fields(lane_status));
          mismatch("lane_status changed during a lane reset", now);
        end
      end
    end else begin
      status_known = 0;
    end

    // outside the windows
    if (!lane_window && !core_window && now >= REPORT_EDGE) begin
      // Icarus misjudges $isunknown of a wide concatenation, so the reports are gathered first.
      sample = {lane_up, lane_count, lane_head_seq, lane_overflow, lane_word_ok, lane_status};
      if ($isunknown(sample)) mismatch("unknown report after a reset", now);
      if (lane_overflow) overflow_pulses++;

      // HUNT until the second marker of the restarted stream
      if (hunting && restarted && position > LOCK_WORD) hunting = 0;
      if (hunting) begin
        hunt_edges++;
        if (lane_up !== 1'b0 || lane_count !== 5'd0)
          mismatch($sformatf("lane reports lock or words in HUNT, %0d words after the transmitter's reset", position),
                   now);
      end

      // lane_up after a core reset alone
      if (awaiting_up && now > rise_edge[CORE] + REPORT_EDGE) begin
        if (lane_up) begin
          awaiting_up = 0;
          up_returns++;
          if (now - rise_edge[CORE] < earliest_return) earliest_return = now - rise_edge[CORE];
          if (now - rise_edge[CORE] > latest_return) latest_return = now - rise_edge[CORE];
          if (position > NEXT_MARKER)
            mismatch($sformatf("lane_up returned only after word %0d, past the next marker", position), now);
        end else if (now >= rise_edge[CORE] + UP_EDGES) begin
          mismatch($sformatf("lane_up not back by edge %0d after a core reset alone", UP_EDGES), now);
        end
      end

      // lock kept between resets
      if (expect_up && lane_up !== 1'b1) mismatch("lane_up fell without a reset", now);
      if (lane_up && !in_span(LANE, now) && !in_span(CORE, now)) expect_up = 1;
    end

    last_up = lane_up;
    last_count = lane_count;
    last_head_seq = lane_head_seq;
    last_status = lane_status;
    -> sampled;
  end

  // RESET DRIVERS

  // Delay from a sample to a reset change, which lands 10 to 90 percent of a period after the core_clk edge
  // and clear of the predicted rclk edges.
  function automatic real change_delay();
    real edge_time;
    real target;
    real phase;
    edge_time = $realtime - SAMPLE_DELAY;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      target = edge_time + CORE_PERIOD * (0.1 + 0.8 * $urandom_range(1000) / 1000.0);
      phase = target - rclk_last_edge;
      phase = phase - rclk_period * $floor(phase / rclk_period);
      if (phase >= EDGE_GUARD && rclk_period - phase >= EDGE_GUARD) return target - $realtime;
    end
    $fatal(1, "no reset time clear of both clocks");
  endfunction

  task automatic set_reset(int which, logic value);
    if (which == LANE) lane_rst_n = value;
    else core_rst_n = value;
    if (!value) begin
      fall_edge[which] = edge_count;
      fall_rclk[which] = rclk_count;
      reset_low[which] = 1;
      expect_up = 0;
      awaiting_up = 0;
      if (which == LANE) begin
        pre_status = last_status;
        restarted = 0;
        restart_pending = 0;
      end
    end else begin
      rise_edge[which] = edge_count;
      rise_time[which] = $realtime;
      reset_low[which] = 0;
    end
  endtask

  // A lane reset ends with the transmitter's restart, whose word 0 reaches the lane at rclk edge
  // INPUT_EDGE + restart_delay after the release.
  task automatic release_reset(int which, int restart_delay);
    set_reset(which, 1'b1);
    if (which == LANE) begin
      restart_edge = rclk_count + INPUT_EDGE + restart_delay;
      restart_pending = 1;
      if (restart_delay == 0) restarts_at_input_edge++;
    end
  endtask

  // Starts at a sample. The reset stays low for hold_edges core_clk edges and at least MIN_HOLD rclk edges.
  task automatic pulse_reset(int which, int delay_edges, int hold_edges, int restart_delay);
    int core_edges;
    int lane_edges;
    repeat (delay_edges) @(sampled);
    #(change_delay());
    set_reset(which, 1'b0);
    repeat (hold_edges) @(sampled);
    #(change_delay());
    while (rclk_count - fall_rclk[which] < MIN_HOLD) begin
      @(sampled);
      #(change_delay());
    end
    core_edges = edge_count - fall_edge[which];
    lane_edges = rclk_count - fall_rclk[which];
    release_reset(which, restart_delay);

    // hold figures
    holds++;
    if (core_edges < MIN_HOLD) $fatal(1, "%s held for only %0d core_clk edges", reset_name(which), core_edges);
    if (core_edges < shortest_hold) shortest_hold = core_edges;
    if (lane_edges < shortest_hold) shortest_hold = lane_edges;
    if (core_edges > longest_hold) longest_hold = core_edges;
    if (core_edges == MIN_HOLD || lane_edges == MIN_HOLD) four_edge_holds++;
  endtask

  task automatic wait_windows();
    while (reset_low[LANE] || reset_low[CORE] || in_span(LANE, edge_count) || in_span(CORE, edge_count))
      @(sampled);
  endtask

  // STIMULUS

  // The reports before a case's reset show a locked lane whose buffers have filled and overflowed.
  task automatic expect_busy(string what);
    busy_checks++;
    if (last_up !== 1'b1 || last_count == 5'd0 || last_head_seq == 6'd0 || overflow_pulses == 0
        || last_status[23:20] == 4'd0 || $isunknown(last_count) || $isunknown(last_head_seq)
        || $isunknown(last_status)) begin
      $display("MISMATCH before %s at core_clk edge %0d: the lane is not locked and busy", what, edge_count);
      $display("  lane_up %b lane_count %0d lane_head_seq %0d, %0d lane_overflow pulses, %s", last_up, last_count,
               last_head_seq, overflow_pulses, fields(last_status));
      $fatal(1, "lane not busy before %s", what);
    end
    if (overflow_pulses < fewest_pulses) fewest_pulses = overflow_pulses;
    if (last_count < least_count) least_count = last_count;
    if (last_status[23:20] < least_overflows) least_overflows = last_status[23:20];
  endtask

  task automatic wait_position(int word);
    while (!restarted || position < word) @(sampled);
  endtask

  function automatic int random_hold();
    return $urandom_range(MAX_HOLD, MIN_HOLD);
  endfunction

  // Recovered clock within 100 to 300 ppm of the core clock, faster on even cases
  task automatic set_rclk(int index);
    real offset;
    offset = $urandom_range(300, 100) * 1.0e-6;
    if (index % 2 == 0) begin
      rclk_period = CORE_PERIOD * (1.0 - offset);
      faster_cases++;
    end else begin
      rclk_period = CORE_PERIOD * (1.0 + offset);
      slower_cases++;
    end
  endtask

  task automatic run_case(int index, int kind, int first, bit nested, bit short_hold, bit prompt_restart);
    string name;
    string held;
    int reset_word;
    int hold;
    int second_hold;
    int gap;
    int restart_delay;
    int second;
    set_rclk(index);
    restart_delay = prompt_restart ? 0 : $urandom_range(20, 1);
    hold = short_hold ? MIN_HOLD : random_hold();
    reset_word = $urandom_range(LATEST_WORD, EARLIEST_WORD);
    if (kind == LANE_ALONE) name = "lane reset";
    else if (kind == CORE_ALONE) name = "core reset";
    else if (nested) name = {reset_name(first), " first, nested"};
    else name = {reset_name(first), " first, released first"};
    wait_position(reset_word);
    expect_busy($sformatf("case %0d (%s)", index, name));
    $display("case %0d: %s at word %0d, rclk period %.2f ps", index, name, position, rclk_period);
    $display("case %0d: before the reset lane_count %0d lane_head_seq %0d, %0d overflow pulses, lane_status %h",
             index, last_count, last_head_seq, overflow_pulses, last_status);

    case (kind)
      LANE_ALONE: begin
        lane_cases++;
        pulse_reset(LANE, 0, hold, restart_delay);
      end
      CORE_ALONE: begin
        core_cases++;
        pulse_reset(CORE, 0, hold, 0);
        awaiting_up = 1;
      end
      default: begin
        overlap_cases++;
        second = (first == LANE) ? CORE : LANE;
        hold = $urandom_range(MAX_HOLD, 12);
        gap = $urandom_range(hold - 8, 0);
        if (nested) second_hold = $urandom_range(hold - gap - 1, MIN_HOLD);
        else second_hold = $urandom_range(hold - gap + 30, hold - gap + 1);
        fork
          pulse_reset(first, 0, hold, restart_delay);
          pulse_reset(second, gap, second_hold, restart_delay);
        join
        if (fall_edge[LANE] < fall_edge[CORE] || (fall_edge[LANE] == fall_edge[CORE] && first == LANE))
          lane_fell_first++;
        else
          core_fell_first++;
        if (rise_time[LANE] < rise_time[CORE]) lane_rose_first++;
        else core_rose_first++;
        if (nested) nested_overlaps++;
      end
    endcase
    wait_windows();
    held = "";
    if (kind != CORE_ALONE)
      held = $sformatf("lane_rst_n low after edges %0d to %0d, ", fall_edge[LANE], rise_edge[LANE]);
    if (kind != LANE_ALONE)
      held = {held, $sformatf("core_rst_n low after edges %0d to %0d, ", fall_edge[CORE], rise_edge[CORE])};
    $display("case %0d: %schecked through edge %0d", index, held, edge_count);

    // Lock is kept, so the lane comes back up and is then restarted by a lane reset for the next case.
    if (kind == CORE_ALONE) begin
      while (awaiting_up) @(sampled);
      wait_position(position + $urandom_range(200, 20));
      pulse_reset(LANE, 0, random_hold(), $urandom_range(20, 0));
      wait_windows();
    end
  endtask

  // START

  initial begin : start
    int seed;
    int random_state;
    int fd;
    string words_file;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    -> seeded;

    // VECTORS
    if (!$value$plusargs("words=%s", words_file)) $fatal(1, "no vector file: pass +words=<lane_words.hex>");
    fd = $fopen(words_file, "r");
    if (fd == 0) $fatal(1, "cannot open vector file %s", words_file);
    $fclose(fd);
    $readmemh(words_file, words);
    for (int i = 0; i < WORDS; i++) begin
      if ($isunknown(words[i])) $fatal(1, "vector file %s has no word %0d", words_file, i);
    end
    foreach (words[i]) begin
      if ((words[i][73:72] == 2'd3) != (i % LOCK_WORD == 0))
        $fatal(1, "vector file %s: word %0d is %0s marker", words_file, i, (i % LOCK_WORD == 0) ? "not a" : "a");
    end
    if (words[0][18:16] != 3'(LANE_ID) || words[LOCK_WORD][18:16] != 3'(LANE_ID))
      $fatal(1, "vector file %s: markers are not of lane %0d", words_file, LANE_ID);

    // POWER-UP RESET
    reset_low[LANE] = 1;
    reset_low[CORE] = 1;
    fall_edge[LANE] = 0;
    fall_edge[CORE] = 0;
    fall_rclk[LANE] = 0;
    fall_rclk[CORE] = 0;
    @(sampled);
    fork
      begin
        repeat ($urandom_range(30, 10)) @(sampled);
        #(change_delay());
        release_reset(LANE, $urandom_range(20, 0));
      end
      begin
        repeat ($urandom_range(30, 10)) @(sampled);
        #(change_delay());
        release_reset(CORE, 0);
      end
    join
    wait_windows();

    // CASES
    run_case(0, LANE_ALONE, LANE, 0, 1, 1);
    run_case(1, CORE_ALONE, CORE, 0, 0, 0);
    run_case(2, OVERLAP, LANE, 0, 0, 0);
    run_case(3, LANE_ALONE, LANE, 0, 0, 0);
    run_case(4, CORE_ALONE, CORE, 0, 1, 0);
    run_case(5, OVERLAP, CORE, 0, 0, 1);
    run_case(6, OVERLAP, LANE, 1, 0, 0);
    run_case(7, CORE_ALONE, CORE, 0, 0, 0);
    run_case(8, OVERLAP, CORE, 1, 0, 0);
    run_case(9, LANE_ALONE, LANE, 0, 0, 0);

    // The lane locks again after the last case.
    wait_position(EARLIEST_WORD);
    expect_busy("the end");

    // COVERAGE
    $display("coverage: %0d lane, %0d core and %0d overlapping cases", lane_cases, core_cases, overlap_cases);
    $display("coverage: overlaps %0d lane first, %0d core first, %0d nested", lane_fell_first, core_fell_first,
             nested_overlaps);
    $display("coverage: overlaps %0d lane released first, %0d core released first", lane_rose_first, core_rose_first);
    $display("coverage: %0d reset edges checked, lane_status 0 at %0d and held at %0d, %0d HUNT edges",
             report_edges, status_zero_edges, status_hold_edges, hunt_edges);
    $display("coverage: %0d holds of %0d to %0d edges, %0d of four edges, %0d restarts at rclk edge %0d",
             holds, shortest_hold, longest_hold, four_edge_holds, restarts_at_input_edge, INPUT_EDGE);
    $display("coverage: lane_up back at edge %0d to %0d after %0d core releases",
             earliest_return, latest_return, up_returns);
    $display("coverage: %0d busy checks, least lane_count %0d, fewest overflow pulses %0d, least overflow count %0d",
             busy_checks, least_count, fewest_pulses, least_overflows);
    $display("coverage: rclk faster in %0d and slower in %0d cases", faster_cases, slower_cases);
    expect_coverage("lane reset cases", lane_cases, 3);
    expect_coverage("core reset cases", core_cases, 3);
    expect_coverage("overlapping cases", overlap_cases, 4);
    expect_coverage("overlaps with lane_rst_n falling first", lane_fell_first, 1);
    expect_coverage("overlaps with core_rst_n falling first", core_fell_first, 1);
    expect_coverage("overlaps with lane_rst_n rising first", lane_rose_first, 1);
    expect_coverage("overlaps with core_rst_n rising first", core_rose_first, 1);
    expect_coverage("lane_up returns after a core reset", up_returns, 3);
    expect_coverage("reset edges checked", report_edges, 150);
    expect_coverage("edges of lane_status held", status_hold_edges, 40);
    expect_coverage("edges of lane_status 0", status_zero_edges, 60);
    expect_coverage("HUNT edges", hunt_edges, 3000);
    expect_coverage("holds of four edges", four_edge_holds, 1);
    expect_coverage("restarts at the first input edge", restarts_at_input_edge, 1);
    expect_coverage("busy checks", busy_checks, CASES + 1);
    expect_coverage("cases with a faster rclk", faster_cases, 1);
    expect_coverage("cases with a slower rclk", slower_cases, 1);

    $display("UNIT PASS d2d_lane: %0d reset cases, %0d reset edges checked, %0d core_clk edges, seed %0d",
             CASES, report_edges, edge_count, seed);
    $finish;
  end

  task automatic expect_coverage(string what, longint count, longint minimum);
    if (count < minimum) $fatal(1, "coverage: %s %0d, expected at least %0d", what, count, minimum);
  endtask

endmodule
