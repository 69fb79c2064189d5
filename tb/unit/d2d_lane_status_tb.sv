module d2d_lane_status_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 10;
  localparam int WATCHDOG_EDGES = 1_500_000;
  localparam int RANDOM_SEGMENTS = 75;
  localparam int SEGMENT_EDGES = 4000;
  localparam int LENGTH_RANGE = 1 << 17;

  // STIMULUS CODES
  // The overflow count of a cycle is {OVERFLOW_PAIR, OVERFLOW}, so both together are three overflows.
  typedef logic [8:0] stimulus_t;
  localparam stimulus_t NONE = 9'h000;
  localparam stimulus_t RESET = 9'h001;
  localparam stimulus_t ABANDON = 9'h002;
  localparam stimulus_t CLEAR = 9'h004;
  localparam stimulus_t CRC_ERROR = 9'h008;
  localparam stimulus_t OVERFLOW = 9'h010;
  localparam stimulus_t MISMATCH = 9'h020;
  localparam stimulus_t MARKER = 9'h040;
  localparam stimulus_t FIRST = 9'h080;
  localparam stimulus_t OVERFLOW_PAIR = 9'h100;
  localparam stimulus_t OVERFLOW_TRIPLE = OVERFLOW | OVERFLOW_PAIR;
  localparam stimulus_t EVENTS = CRC_ERROR | OVERFLOW | MISMATCH;
  localparam stimulus_t EVERYTHING = 9'h1FF;

  // PORTS
  logic clk;
  stimulus_t inputs = RESET;
  wire rst = inputs[0];
  wire abandon = inputs[1];
  wire stat_clear = inputs[2];
  wire crc_error_event = inputs[3];
  wire [1:0] overflow_events = {inputs[8], inputs[4]};
  wire mismatch_event = inputs[5];
  wire marker_event = inputs[6];
  wire first_event = inputs[7];
  wire [31:0] lane_status;

  d2d_lane_status dut (
    .clk             (clk),
    .rst             (rst),
    .abandon         (abandon),
    .stat_clear      (stat_clear),
    .crc_error_event (crc_error_event),
    .overflow_events (overflow_events),
    .mismatch_event  (mismatch_event),
    .marker_event    (marker_event),
    .first_event     (first_event),
    .lane_status     (lane_status)
  );

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin : watchdog
    #(WATCHDOG_EDGES * PERIOD);
    $fatal(1, "watchdog: no result after %0d edges", WATCHDOG_EDGES);
  end

  // REFERENCE

  logic [7:0] crc_errors = '0;
  logic [3:0] overflows = '0;
  logic [3:0] mismatches = '0;
  logic [15:0] latency = '0;
  logic [31:0] expected = '0;
  bit measuring = 0;
  longint started = 0;
  bit checking = 0;
  longint cycle = 0;

  // coverage of the contract's cases
  bit length_seen [LENGTH_RANGE];
  int distinct_lengths = 0;
  int completions = 0;
  int long_completions = 0;
  int saturated_completions = 0;
  int clear_completions = 0;
  int restart_completions = 0;
  int abandon_completions = 0;
  int abandoned_measurements = 0;
  int reset_measurements = 0;
  int stray_first_events = 0;
  int crc_saturated_events = 0;
  int overflow_saturated_events = 0;
  int overflow_counts [4];
  int overflow_limit_crossings = 0;
  int clears_with_overflow_counts = 0;
  int mismatch_saturated_events = 0;
  int clears_with_events = 0;

  function automatic string fields(logic [31:0] status);
    return $sformatf("crc_errors %h overflows %h mismatches %h latency %h",
                     status[31:24], status[23:20], status[19:16], status[15:0]);
  endfunction

  // An edge at which every input is low changes nothing, and most edges are such.
  always @(posedge clk) begin : reference
    bit completes;
    longint length;
    cycle++;
    if (rst) begin
      if (measuring) reset_measurements++;
      crc_errors = '0;
      overflows = '0;
      mismatches = '0;
      latency = '0;
      measuring = 0;
      checking = 1'b1;
      expected = '0;
    end else if (inputs !== NONE) begin
      // event counters
      overflow_counts[overflow_events]++;
      if (stat_clear) begin
        if (crc_error_event || overflow_events != 0 || mismatch_event) clears_with_events++;
        if (overflow_events > 1) clears_with_overflow_counts++;
        crc_errors = {7'd0, crc_error_event};
        overflows = 4'(overflow_events);
        mismatches = {3'd0, mismatch_event};
      end else begin
        if (crc_error_event && crc_errors == 8'hFF) crc_saturated_events++;
        else if (crc_error_event) crc_errors++;
        if (overflow_events != 0 && overflows == 4'hF) begin
          overflow_saturated_events++;
        end else if (overflows + overflow_events > 15) begin
          overflow_limit_crossings++;
          overflows = 4'hF;
        end else begin
          overflows += overflow_events;
        end
        if (mismatch_event && mismatches == 4'hF) mismatch_saturated_events++;
        else if (mismatch_event) mismatches++;
      end

      // completion
      completes = measuring && first_event;
      length = cycle - started;
      if (first_event && !measuring) stray_first_events++;
      if (completes) begin
        latency = (length > 65535) ? 16'hFFFF : 16'(length);
        if (!length_seen[(length < LENGTH_RANGE) ? length : LENGTH_RANGE - 1]) begin
          length_seen[(length < LENGTH_RANGE) ? length : LENGTH_RANGE - 1] = 1'b1;
          distinct_lengths++;
        end
        completions++;
        if (length > 1000 && length < 65535) long_completions++;
        if (length >= 65535) saturated_completions++;
        if (stat_clear) clear_completions++;
        if (marker_event) restart_completions++;
        if (abandon) abandon_completions++;
      end else if (stat_clear) begin
        latency = '0;
      end

      // start and end
      if (abandon) begin
        if (measuring && !completes) abandoned_measurements++;
        measuring = 0;
      end else if (marker_event) begin
        measuring = 1'b1;
        started = cycle;
      end else if (completes) begin
        measuring = 0;
      end
      expected = {crc_errors, overflows, mismatches, latency};
    end
  end

  // Inputs change one time unit after the falling edge, so the output is settled here.
  always @(negedge clk) begin : compare
    if (checking && lane_status !== expected) begin
      $display("MISMATCH at cycle %0d", cycle);
      $display("  expected %s", fields(expected));
      $display("  actual   %s", fields(lane_status));
      $fatal(1, "lane_status differs from the reference at cycle %0d", cycle);
    end
  end

  // STIMULUS

  task automatic apply(stimulus_t stimulus);
    inputs = stimulus;
    #(PERIOD);
  endtask

  task automatic idle(longint edges);
    inputs = NONE;
    #(edges * PERIOD);
  endtask

  // Marker at one edge and first event length edges later
  task automatic measure(longint length, stimulus_t at_end = NONE);
    apply(MARKER);
    idle(length - 1);
    apply(FIRST | at_end);
  endtask

  // The contract's values, checked against the reference and the output alike
  task automatic expect_status(int crc_value, int overflow_value, int mismatch_value, int latency_value, string what);
    logic [31:0] wanted;
    wanted = {8'(crc_value), 4'(overflow_value), 4'(mismatch_value), 16'(latency_value)};
    if (expected !== wanted || lane_status !== wanted) begin
      $display("MISMATCH at cycle %0d: %s", cycle, what);
      $display("  expected  %s", fields(wanted));
      $display("  reference %s", fields(expected));
      $display("  actual    %s", fields(lane_status));
      $fatal(1, "%s: lane_status differs from the contract at cycle %0d", what, cycle);
    end
  endtask

  task automatic expect_latency(int latency_value, string what);
    expect_status(crc_errors, overflows, mismatches, latency_value, what);
  endtask

  function automatic int pick(int first, int second, int third, int fourth, int fifth);
    case ($urandom_range(4))
      0: return first;
      1: return second;
      2: return third;
      3: return fourth;
      default: return fifth;
    endcase
  endfunction

  // Edges from one high edge of an input to its next, geometrically distributed
  function automatic longint gap(int per_million);
    real draw;
    draw = ($urandom_range(999_999) + 1) / 1_000_000.0;
    return 1 + longint'($floor($ln(draw) / $ln(1.0 - per_million / 1_000_000.0)));
  endfunction

  // One input high at random edges of the segment, which starts at the next edge
  task automatic random_pulses(int index, int per_million, longint edges);
    longint position;
    longint next;
    if (per_million == 0) begin
      #(edges * PERIOD);
      return;
    end
    position = 0;
    next = gap(per_million) - 1;
    while (next < edges) begin
      #((next - position) * PERIOD);
      inputs[index] = 1'b1;
      #(PERIOD);
      inputs[index] = 1'b0;
      position = next + 1;
      next += gap(per_million);
    end
    #((edges - position) * PERIOD);
  endtask

  // Rates in parts per million, drawn again for each segment
  task automatic random_segment(longint edges);
    int first_rate;
    inputs = NONE;
    first_rate = pick(150_000, 20_000, 3_000, 800, 300);
    fork
      random_pulses(0, pick(400, 100, 0, 0, 0), edges);
      random_pulses(1, pick(5_000, 1_000, 200, 0, 0), edges);
      random_pulses(2, pick(20_000, 5_000, 1_000, 200, 0), edges);
      random_pulses(3, $urandom_range(10_000, 60_000), edges);
      random_pulses(4, $urandom_range(10_000, 60_000), edges);
      random_pulses(8, $urandom_range(10_000, 60_000), edges);
      random_pulses(5, $urandom_range(10_000, 60_000), edges);
      random_pulses(6, first_rate * pick(1, 2, 2, 4, 4) / 2, edges);
      random_pulses(7, first_rate, edges);
    join
  endtask

  task automatic expect_coverage(string what, longint count, longint minimum);
    if (count < minimum) $fatal(1, "coverage: %s %0d, expected at least %0d", what, count, minimum);
  endtask

  // DIRECTED CASES

  task automatic reset_cases();
    repeat (3) apply(RESET);
    expect_status(0, 0, 0, 0, "after reset");
    repeat (3) apply(EVENTS);
    measure(4);
    expect_status(3, 3, 3, 4, "events and a measurement after reset");
    apply(EVERYTHING);
    expect_status(0, 0, 0, 0, "reset with every input high");
    idle(6);
    apply(FIRST);
    expect_status(0, 0, 0, 0, "marker at a reset edge starts nothing");
  endtask

  task automatic counter_cases();
    repeat (300) apply(CRC_ERROR);
    expect_status(8'hFF, 0, 0, 0, "crc_errors saturated");
    repeat (20) apply(OVERFLOW);
    expect_status(8'hFF, 4'hF, 0, 0, "overflows saturated");
    repeat (20) apply(MISMATCH);
    expect_status(8'hFF, 4'hF, 4'hF, 0, "mismatches saturated");
    repeat (5) apply(EVENTS);
    expect_status(8'hFF, 4'hF, 4'hF, 0, "saturated counters hold");

    // clear and count together
    apply(CLEAR | CRC_ERROR);
    expect_status(1, 0, 0, 0, "clear with a CRC error");
    apply(CLEAR | OVERFLOW | MISMATCH);
    expect_status(0, 1, 1, 0, "clear with an overflow and a mismatch");
    apply(EVENTS);
    expect_status(1, 2, 2, 0, "count after clear");
    apply(CLEAR | EVENTS);
    expect_status(1, 1, 1, 0, "clear with every event");
    apply(CLEAR);
    expect_status(0, 0, 0, 0, "clear alone");

    // each field past its limit
    repeat (14) apply(EVENTS);
    expect_status(14, 14, 14, 0, "fourteen events");
    apply(EVENTS);
    expect_status(15, 15, 15, 0, "fifteen events");
    apply(EVENTS);
    expect_status(16, 15, 15, 0, "sixteen events");
    repeat (238) apply(CRC_ERROR | MISMATCH);
    expect_status(254, 15, 15, 0, "one below the CRC error limit");
    apply(CRC_ERROR);
    expect_status(255, 15, 15, 0, "CRC errors at the limit");
    apply(CRC_ERROR);
    expect_status(255, 15, 15, 0, "CRC errors beyond the limit");
    apply(CLEAR | MISMATCH);
    expect_status(0, 0, 1, 0, "clear with a mismatch");
    apply(CLEAR);

    // several overflows in a cycle
    apply(OVERFLOW_PAIR);
    expect_status(0, 2, 0, 0, "two overflows");
    apply(OVERFLOW_TRIPLE);
    expect_status(0, 5, 0, 0, "three overflows");
    repeat (3) apply(OVERFLOW_TRIPLE);
    expect_status(0, 14, 0, 0, "three overflows three times");
    apply(OVERFLOW_PAIR);
    expect_status(0, 15, 0, 0, "two overflows from 14");
    apply(OVERFLOW_TRIPLE);
    expect_status(0, 15, 0, 0, "three overflows at the limit");
    apply(CLEAR | OVERFLOW_PAIR);
    expect_status(0, 2, 0, 0, "clear with two overflows");
    apply(CLEAR | OVERFLOW_TRIPLE);
    expect_status(0, 3, 0, 0, "clear with three overflows");
    repeat (3) apply(OVERFLOW_TRIPLE);
    apply(OVERFLOW);
    expect_status(0, 13, 0, 0, "thirteen overflows");
    apply(OVERFLOW_PAIR);
    expect_status(0, 15, 0, 0, "two overflows from 13");
    apply(CLEAR | EVENTS);
    repeat (4) apply(OVERFLOW_TRIPLE);
    expect_status(1, 13, 1, 0, "four times three overflows after a clear");
    apply(OVERFLOW_TRIPLE);
    expect_status(1, 15, 1, 0, "three overflows from 13");
    apply(CLEAR);
    repeat (4) apply(OVERFLOW_TRIPLE);
    apply(OVERFLOW_PAIR);
    expect_status(0, 14, 0, 0, "fourteen overflows");
    apply(OVERFLOW_TRIPLE);
    expect_status(0, 15, 0, 0, "three overflows from 14");
    apply(CLEAR);
  endtask

  task automatic latency_cases();
    measure(1);
    expect_latency(1, "first event on the edge after the marker");
    measure(2);
    expect_latency(2, "two edges");
    measure(37);
    expect_latency(37, "37 edges");

    // first event without a measurement
    apply(FIRST);
    expect_latency(37, "first event after completion");
    idle(5);
    apply(FIRST | EVENTS);
    expect_status(1, 1, 1, 37, "stray first event with events");
    apply(CLEAR);

    // marker restarting a measurement
    apply(MARKER);
    idle(9);
    apply(MARKER);
    idle(3);
    apply(FIRST);
    expect_latency(4, "second marker restarts the count");

    // marker and first together
    apply(MARKER);
    idle(5);
    apply(MARKER | FIRST);
    expect_latency(6, "completion and restart at one edge");
    idle(6);
    apply(FIRST);
    expect_latency(7, "measurement from the restarting edge");
    apply(MARKER | FIRST);
    expect_latency(7, "marker and first event without a measurement");
    idle(10);
    apply(FIRST);
    expect_latency(11, "measurement from that marker");

    // clear against completion
    apply(MARKER);
    idle(8);
    apply(CLEAR | FIRST);
    expect_latency(9, "completion wins over clear");
    apply(MARKER);
    idle(4);
    apply(CLEAR);
    expect_latency(0, "clear during a measurement");
    idle(4);
    apply(FIRST);
    expect_latency(10, "clear does not end a measurement");
    apply(CLEAR);
    expect_latency(0, "clear without a measurement");
    apply(CLEAR | FIRST);
    expect_latency(0, "clear with a stray first event");

    // abandon
    measure(20);
    apply(MARKER);
    idle(5);
    apply(ABANDON);
    idle(5);
    apply(FIRST);
    expect_latency(20, "abandon in mid-measurement");
    apply(MARKER | ABANDON);
    idle(3);
    apply(FIRST);
    expect_latency(20, "marker at an abandon edge starts nothing");
    apply(MARKER);
    idle(6);
    apply(ABANDON | FIRST);
    expect_latency(7, "abandon at the completing edge");
    idle(2);
    apply(FIRST);
    expect_latency(7, "nothing in progress after abandon at completion");
    apply(MARKER);
    idle(11);
    apply(ABANDON | FIRST | MARKER);
    expect_latency(12, "abandon, completion and marker at one edge");
    idle(2);
    apply(FIRST);
    expect_latency(12, "no new measurement after that edge");
    apply(MARKER);
    idle(3);
    apply(ABANDON | CLEAR);
    expect_latency(0, "abandon with clear");
    apply(FIRST);
    expect_latency(0, "nothing in progress after abandon with clear");

    // reset
    measure(30);
    apply(MARKER);
    idle(5);
    apply(RESET);
    expect_status(0, 0, 0, 0, "reset in mid-measurement");
    idle(2);
    apply(FIRST);
    expect_latency(0, "nothing in progress after reset");
    measure(3);
    expect_latency(3, "measurement after reset");
    apply(MARKER);
    idle(4);
    apply(RESET | FIRST);
    expect_latency(0, "reset at the completing edge");
    apply(FIRST);
    expect_latency(0, "nothing in progress after reset at completion");
    apply(MARKER | RESET);
    idle(2);
    apply(FIRST);
    expect_latency(0, "marker at a reset edge starts nothing");
  endtask

  task automatic saturation_cases();
    measure(65535);
    expect_latency(16'hFFFF, "saturation at 65535 edges");
    measure(65534);
    expect_latency(16'hFFFE, "one edge below saturation");
    measure(65536);
    expect_latency(16'hFFFF, "65536 edges");
    measure(5);
    measure(65537);
    expect_latency(16'hFFFF, "65537 edges");

    // clear in a long measurement
    apply(MARKER);
    idle(40_000);
    apply(CLEAR);
    expect_latency(0, "clear in a long measurement");
    idle(59_999);
    apply(FIRST);
    expect_latency(16'hFFFF, "100001 edges through a clear");

    // saturated measurements ended otherwise
    apply(MARKER);
    idle(65_600);
    apply(MARKER);
    idle(4);
    apply(FIRST);
    expect_latency(5, "marker restarts a saturated measurement");
    apply(MARKER);
    idle(65_600);
    apply(ABANDON);
    idle(3);
    apply(FIRST);
    expect_latency(5, "abandon of a saturated measurement");
    measure(9);
    expect_latency(9, "measurement after an abandoned saturated one");
    apply(MARKER);
    idle(65_600);
    apply(RESET);
    idle(3);
    apply(FIRST);
    expect_status(0, 0, 0, 0, "reset of a saturated measurement");
    measure(5, EVENTS);
    expect_status(1, 1, 1, 5, "measurement and events after that reset");
  endtask

  // START

  initial begin : start
    int seed;
    int random_state;
    int checked_lengths;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    @(negedge clk);
    #1;

    // DIRECTED CASES
    reset_cases();
    counter_cases();
    latency_cases();
    saturation_cases();
    checked_lengths = distinct_lengths;

    // RANDOM PHASE
    apply(RESET);
    repeat (RANDOM_SEGMENTS) random_segment(SEGMENT_EDGES);

    // COVERAGE
    $display("coverage: %0d lengths (%0d random), %0d completions, %0d long, %0d saturated",
             distinct_lengths, distinct_lengths - checked_lengths, completions, long_completions,
             saturated_completions);
    $display("coverage: completions at %0d clears, %0d markers, %0d abandons; %0d abandoned, %0d ended by reset",
             clear_completions, restart_completions, abandon_completions, abandoned_measurements, reset_measurements);
    $display("coverage: %0d stray first events, %0d %0d %0d events at saturation, %0d clears with events",
             stray_first_events, crc_saturated_events, overflow_saturated_events, mismatch_saturated_events,
             clears_with_events);
    $display("coverage: %0d cycles with two overflows, %0d with three, %0d sums past the limit, %0d clears with two or three",
             overflow_counts[2], overflow_counts[3], overflow_limit_crossings, clears_with_overflow_counts);
    expect_coverage("measurement lengths after the directed cases", distinct_lengths - checked_lengths, 80);
    expect_coverage("measurements of 1001 to 65534 edges", long_completions, 2);
    expect_coverage("completions", completions, 3000);
    expect_coverage("saturated completions", saturated_completions, 4);
    expect_coverage("completions at a clear", clear_completions, 5);
    expect_coverage("completions at a marker", restart_completions, 50);
    expect_coverage("completions at an abandon", abandon_completions, 3);
    expect_coverage("abandoned measurements", abandoned_measurements, 20);
    expect_coverage("measurements ended by reset", reset_measurements, 5);
    expect_coverage("first events without a measurement", stray_first_events, 100);
    expect_coverage("events at a saturated CRC error count", crc_saturated_events, 50);
    expect_coverage("events at a saturated overflow count", overflow_saturated_events, 50);
    expect_coverage("events at a saturated mismatch count", mismatch_saturated_events, 50);
    expect_coverage("clears with an event", clears_with_events, 50);
    expect_coverage("cycles with two overflows", overflow_counts[2], 1000);
    expect_coverage("cycles with three overflows", overflow_counts[3], 100);
    expect_coverage("overflow sums past the limit", overflow_limit_crossings, 20);
    expect_coverage("clears with two or three overflows", clears_with_overflow_counts, 10);

    $display("UNIT PASS d2d_lane_status: %0d edges, %0d measurements of %0d lengths, seed %0d",
             cycle, completions, distinct_lengths, seed);
    $finish;
  end

endmodule
