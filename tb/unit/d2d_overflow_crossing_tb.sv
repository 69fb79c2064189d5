// Overflow count of the lane partition under capture uncertainty at the core clock.
module d2d_overflow_crossing_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FORCE_DELAY = 0.001;     // after an rclk edge
  localparam realtime CAPTURE_DELAY = 0.001;   // after a core_clk edge, past the nonblocking update
  localparam realtime CHECK_DELAY = 0.1;       // after a core_clk falling edge
  localparam int RESET_EDGES = 8;
  localparam int SETTLE_EDGES = 20;
  localparam int DRAIN_EDGES = 30;
  localparam int MAX_RUN = 15;
  localparam int MAX_GAPPED_RUN = 7;
  localparam int MAX_GAP = 4;
  localparam int MAX_IDLE = 20;
  localparam int COUNT_LIMIT = 15;
  localparam int DEFAULT_CYCLES = 40_000;

  // COVERAGE MINIMA
  localparam int MIN_BURSTS = 120;
  localparam int MIN_GAPPED = 20;
  localparam int MIN_SATURATED = 10;
  localparam int MIN_CLEARS = 30;
  localparam int MIN_DELAYED = 10;
  localparam real MIN_WRAPS = 2.0;

  // PORTS
  logic        rclk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        stat_clear = 1'b0;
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
    .phy_valid     (1'b0),
    .phy_word      (80'd0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (3'd0),
    .rel_valid     (1'b0),
    .rel_seq       (6'd0),
    .rel_flush     (1'b0),
    .rel_align     (1'b0),
    .stat_clear    (stat_clear),
    .lane_up       (lane_up),
    .lane_count    (lane_count),
    .lane_head_seq (lane_head_seq),
    .lane_overflow (lane_overflow),
    .lane_word     (lane_word),
    .lane_word_ok  (lane_word_ok),
    .lane_status   (lane_status),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // SETTINGS
  int seed;
  int rclk_ppm;
  int cycles = 0;
  real window_ps;
  realtime rclk_period;
  int stimulus_state;
  int capture_state;

  // The FIFO never overflows here, so the event source is forced from the start.
  logic overflow_drive = 1'b0;
  initial force dut.overflow = overflow_drive;

  // CORE CLOCK
  longint core_cycles = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(posedge core_clk) core_cycles++;

  // CAPTURE UNCERTAINTY
  // A synchronizer input bit that changed within the window before a core edge may be taken one edge late. The
  // model puts the bit's old value back into the first stage after the edge, with probability one half.
  localparam int WIDTH = $bits(`SYNC.d);

  logic [WIDTH-1:0] sync_input;
  logic [WIDTH-1:0] old_input;
  realtime changed_at [WIDTH];
  int window_changes = 0;
  int delayed_captures = 0;

  initial
    for (int i = 0; i < WIDTH; i++) changed_at[i] = -1.0;

  always @(`SYNC.d) begin
    for (int i = 0; i < WIDTH; i++)
      if (`SYNC.d[i] !== sync_input[i]) begin
        old_input[i] = sync_input[i];
        changed_at[i] = $realtime;
      end
    sync_input = `SYNC.d;
  end

  always @(posedge core_clk) begin : capture
    realtime sampled_at;
    sampled_at = $realtime;
    #(CAPTURE_DELAY);
    if (`SYNC.rst === 1'b0)
      for (int i = 0; i < WIDTH; i++)
        if (changed_at[i] > sampled_at - window_ps / 1000.0 && changed_at[i] <= sampled_at) begin
          window_changes++;
          if ($random(capture_state) & 1) begin
            `SYNC.first_stage[i] = old_input[i];
            delayed_captures++;
          end
        end
  end

  // OVERFLOW PULSE MONITOR
  bit checking = 0;
  bit burst_open = 0;
  int burst_pulses;
  int mismatches = 0;

  always @(negedge core_clk) begin : monitor
    if (checking && lane_overflow !== 1'b0) begin
      if (burst_open && lane_overflow === 1'b1) begin
        burst_pulses++;
      end else begin
        mismatches++;
        $display("MISMATCH at %.3f ns: lane_overflow %b with no overflow in flight", $realtime, lane_overflow);
      end
    end
  end

  // STIMULUS
  function automatic int draw(int low, int high);
    return low + int'($unsigned($random(stimulus_state)) % (high - low + 1));
  endfunction

  task automatic rclk_generator(realtime offset);
    #(offset);
    forever #(rclk_period / 2) rclk = ~rclk;
  endtask

  task automatic core_edges(int edges);
    repeat (edges) @(negedge core_clk);
    #(CHECK_DELAY);
  endtask

  // Events at consecutive rclk edges, each counted at the edge that samples the forced value
  task automatic send_run(int length);
    repeat (length) begin
      @(posedge rclk);
      #(FORCE_DELAY);
      overflow_drive = 1'b1;
    end
    @(posedge rclk);
    #(FORCE_DELAY);
    overflow_drive = 1'b0;
  endtask

  task automatic rclk_idle(int length);
    repeat (length) @(posedge rclk);
    #(FORCE_DELAY);
  endtask

  int since_clear = 0;

  task automatic check_count(string what);
    int expected;
    expected = (since_clear > COUNT_LIMIT) ? COUNT_LIMIT : since_clear;
    if (lane_status[23:20] !== 4'(expected)) begin
      mismatches++;
      $display("MISMATCH at %.3f ns: %s: overflow count %0d, expected %0d (%0d events since the last clear)",
               $realtime, what, lane_status[23:20], expected, since_clear);
    end
  endtask

  bit covered = 1'b1;

  task automatic require(string what, real count, real minimum);
    if (count < minimum) begin
      $display("COVERAGE SHORT: %g %s, expected at least %g", count, what, minimum);
      covered = 1'b0;
    end
  endtask

  // START
  initial begin : start
    int bursts;
    int gapped_bursts;
    int events_sent;
    int saturated_checks;
    int clears;
    longint first_cycle;
    real drift_ps;
    real wraps;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rclk_ppm=%d", rclk_ppm)) $fatal(1, "no +rclk_ppm given");
    if (!$value$plusargs("cycles=%d", cycles)) cycles = DEFAULT_CYCLES;
    if (!$value$plusargs("window_ps=%f", window_ps)) window_ps = 20.0;
    stimulus_state = seed;
    // The capture model draws from its own stream, so both RTL versions get the same bursts.
    capture_state = seed ^ 32'h5A5A_0F0F;

    // A positive offset makes rclk faster than core_clk.
    rclk_period = CORE_PERIOD * (1.0 - rclk_ppm * 1.0e-6);
    drift_ps = (CORE_PERIOD - rclk_period) * 1000.0;
    fork
      rclk_generator(draw(0, 999) / 1000.0);
    join_none
    $display("rclk period %.4f ns (%0d ppm), phase drift %.3f ps per core cycle, window %.1f ps, seed %0d",
             rclk_period, rclk_ppm, drift_ps, window_ps, seed);

    // RESET
    core_edges(RESET_EDGES);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_edges(SETTLE_EDGES);
    checking = 1'b1;
    check_count("after reset");
    first_cycle = core_cycles;

    // BURSTS
    bursts = 0;
    gapped_bursts = 0;
    events_sent = 0;
    saturated_checks = 0;
    clears = 0;
    while (core_cycles - first_cycle < cycles) begin
      int runs;
      int events;
      burst_pulses = 0;
      burst_open = 1'b1;

      runs = (draw(0, 2) == 0) ? draw(2, 3) : 1;
      events = 0;
      for (int run = 0; run < runs; run++) begin
        int length;
        length = draw(1, (runs > 1) ? MAX_GAPPED_RUN : MAX_RUN);
        if (run > 0) rclk_idle(draw(1, MAX_GAP));
        send_run(length);
        events += length;
      end
      bursts++;
      if (runs > 1) gapped_bursts++;
      events_sent += events;
      since_clear += events;

      core_edges(DRAIN_EDGES);
      if (since_clear > COUNT_LIMIT) saturated_checks++;
      check_count($sformatf("burst %0d (%0d events, %0d runs)", bursts, events, runs));
      if (burst_pulses < 1 || burst_pulses > events) begin
        mismatches++;
        $display("MISMATCH at %.3f ns: burst %0d (%0d events) gave %0d cycles of lane_overflow",
                 $realtime, bursts, events, burst_pulses);
      end
      burst_open = 1'b0;

      // Three bursts in four end in a clear, since a saturated count hides lost events.
      if (draw(0, 3) != 0) begin
        stat_clear = 1'b1;
        core_edges(1);
        stat_clear = 1'b0;
        since_clear = 0;
        clears++;
        core_edges(1);
        check_count("after a clear");
      end

      rclk_idle(draw(0, MAX_IDLE));
    end

    // SUMMARY
    wraps = (core_cycles - first_cycle) * (drift_ps < 0.0 ? -drift_ps : drift_ps) / (rclk_period * 1000.0);
    $display("%0d core cycles, phase slip %.2f rclk periods", core_cycles - first_cycle, wraps);
    $display("%0d bursts (%0d with gaps), %0d events, %0d checks at saturation, %0d clears",
             bursts, gapped_bursts, events_sent, saturated_checks, clears);
    $display("%0d synchronizer input changes in the window, %0d captures delayed", window_changes, delayed_captures);
    require("bursts", bursts, MIN_BURSTS);
    require("bursts with gaps", gapped_bursts, MIN_GAPPED);
    require("checks at saturation", saturated_checks, MIN_SATURATED);
    require("clears", clears, MIN_CLEARS);
    require("delayed captures", delayed_captures, MIN_DELAYED);
    require("rclk periods of phase slip", wraps, MIN_WRAPS);

    if (mismatches == 0 && covered) begin
      $display("UNIT PASS d2d_overflow_crossing: %0d bursts, %0d events, %0d delayed captures, rclk %0d ppm, seed %0d",
               bursts, events_sent, delayed_captures, rclk_ppm, seed);
      $finish;
    end
    if (covered)
      $fatal(1, "UNIT FAIL d2d_overflow_crossing: %0d mismatches, coverage met", mismatches);
    $fatal(1, "UNIT FAIL d2d_overflow_crossing: %0d mismatches, coverage short", mismatches);
  end

  initial begin : watchdog
    wait (cycles > 0);
    #(CORE_PERIOD * (2 * cycles + 10_000));
    $fatal(1, "watchdog: no result after %0d core cycles", core_cycles);
  end

endmodule
