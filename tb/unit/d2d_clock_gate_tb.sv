module d2d_clock_gate_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 1000;
  localparam int HALF = PERIOD / 2;
  localparam int MARGIN = 50;   // no input change this close to a clock edge
  localparam int SAMPLES = 6;   // output checks in each half period
  localparam int CYCLES = 8000;
  localparam int WATCHDOG_CYCLES = 50_000;

  // PORTS
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire gated_clk;

  d2d_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // CLOCK AND REFERENCE
  // The clock process takes the reference latch from the inputs just before each rising edge and
  // notes the edge time before the clock moves, so the output checks never race it.
  logic held = 1'b0;            // reference latch while clk is high
  logic [1:0] held_inputs = '0; // {enable, test_enable} at the rising edge
  longint cycle = 0;
  longint edge_time = 0;

  initial begin : clock
    forever begin
      #(HALF);
      held_inputs = {enable, test_enable};
      held = enable | test_enable;
      edge_time = $time;
      cycle++;
      clk = 1'b1;
      #(HALF);
      edge_time = $time;
      clk = 1'b0;
    end
  end

  initial begin : watchdog
    #(longint'(WATCHDOG_CYCLES) * PERIOD);
    $fatal(1, "watchdog: no result after %0d cycles", WATCHDOG_CYCLES);
  end

  // coverage of the contract's cases
  int passed [4];
  int blocked [4];
  int changes_low [4][4];
  int changes_high [4][4];
  int pulses_kept = 0;      // pulses whose inputs fell while clk was high
  int blocks_kept = 0;      // blocked pulses whose inputs rose while clk was high
  int gated_rises = 0;
  longint checks = 0;

  function automatic string combination(logic [1:0] inputs);
    return $sformatf("enable %b test_enable %b", inputs[1], inputs[0]);
  endfunction

  task automatic report(string what);
    $display("MISMATCH at %0d ps, cycle %0d: %s", $time, cycle, what);
    $display("  clk %b, latched %s, now %s", clk, combination(held_inputs), combination({enable, test_enable}));
    $display("  expected gated_clk %b, actual %b", clk & held, gated_clk);
    $fatal(1, "gated_clk differs from the reference at %0d ps", $time);
  endtask

  // CHECKS

  // Samples right after each edge, right before the next and evenly in between
  initial begin : sampler
    int offset;
    int next;
    forever begin
      offset = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        next = (i == SAMPLES - 1) ? HALF - 1 : 1 + i * (HALF / (SAMPLES - 1));
        #(next - offset);
        offset = next;
        if (gated_clk !== (clk & held)) report("sampled output");
        checks++;
      end

      // pulse count at the end of each high phase
      if (clk === 1'b1) begin
        if (gated_clk === 1'b1) passed[held_inputs]++;
        else blocked[held_inputs]++;
        if (held && !(enable || test_enable)) pulses_kept++;
        if (!held && (enable || test_enable)) blocks_kept++;
      end
      #(HALF - offset);
    end
  end

  // Any output change away from a clock edge, or to the wrong value, is a glitch.
  always @(gated_clk) begin : glitch
    if ($time != edge_time) report("output changed between clock edges");
    if (gated_clk !== (clk & held)) report("output changed to the wrong value");
    if (gated_clk === 1'b1) gated_rises++;
  end

  // STIMULUS

  task automatic change();
    logic [1:0] previous;
    logic [1:0] inputs;
    previous = {enable, test_enable};
    inputs = 2'($urandom);
    if (inputs != previous && clk) changes_high[previous][inputs]++;
    if (inputs != previous && !clk) changes_low[previous][inputs]++;
    {enable, test_enable} = inputs;
  endtask

  // Up to two changes at random times, each at least MARGIN from either edge
  task automatic half_period();
    int count;
    int first;
    int second;
    int swap;
    count = $urandom_range(2);
    first = $urandom_range(MARGIN, HALF - MARGIN);
    second = $urandom_range(MARGIN, HALF - MARGIN);
    if (second < first) begin
      swap = first;
      first = second;
      second = swap;
    end
    if (count == 0) begin
      #(HALF);
    end else if (count == 1) begin
      #(first);
      change();
      #(HALF - first);
    end else begin
      #(first);
      change();
      #(second - first);
      change();
      #(HALF - second);
    end
  endtask

  task automatic expect_coverage(string what, longint count, longint minimum);
    if (count < minimum) $fatal(1, "coverage: %s %0d, expected at least %0d", what, count, minimum);
  endtask

  // START

  initial begin : start
    int seed;
    int random_state;
    int fewest_low;
    int fewest_high;
    int total_passed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    void'($urandom(random_state));

    // RANDOM PHASE
    repeat (2 * CYCLES) half_period();

    // The last falling edge is at this time step, so every pulse has been counted.
    #1;
    total_passed = passed[0] + passed[1] + passed[2] + passed[3];
    if (gated_rises != total_passed) begin
      $display("MISMATCH: %0d rising edges of gated_clk against %0d passed pulses", gated_rises, total_passed);
      $fatal(1, "gated_clk edge count differs from the pulse count");
    end

    // COVERAGE
    fewest_low = changes_low[0][1];
    fewest_high = changes_high[0][1];
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++)
        if (from != to) begin
          if (changes_low[from][to] < fewest_low) fewest_low = changes_low[from][to];
          if (changes_high[from][to] < fewest_high) fewest_high = changes_high[from][to];
        end
    for (int inputs = 0; inputs < 4; inputs++)
      $display("coverage: %s: %0d pulses passed, %0d blocked", combination(2'(inputs)), passed[inputs], blocked[inputs]);
    $display("coverage: fewest input changes of one kind %0d while clk is low, %0d while high", fewest_low, fewest_high);
    $display("coverage: %0d pulses kept while inputs fell, %0d blocked while inputs rose, %0d output checks",
             pulses_kept, blocks_kept, checks);
    expect_coverage("blocked pulses with enable 0 test_enable 0", blocked[0], 1000);
    expect_coverage("passed pulses with enable 0 test_enable 1", passed[1], 1000);
    expect_coverage("passed pulses with enable 1 test_enable 0", passed[2], 1000);
    expect_coverage("passed pulses with enable 1 test_enable 1", passed[3], 1000);
    expect_coverage("input changes of the rarest kind while clk is low", fewest_low, 200);
    expect_coverage("input changes of the rarest kind while clk is high", fewest_high, 200);
    expect_coverage("pulses kept while inputs fell", pulses_kept, 200);
    expect_coverage("blocked pulses kept while inputs rose", blocks_kept, 200);

    $display("UNIT PASS d2d_clock_gate: %0d cycles, %0d output checks, %0d passed pulses, seed %0d",
             cycle, checks, total_passed, seed);
    $finish;
  end

endmodule
