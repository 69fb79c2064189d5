module config_lane_status_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 10;
  localparam real LANE_PERIOD = 9.997;
  localparam int LANES = 8;
  localparam int RANDOM_CYCLES = 10_000;
  localparam int REPORTED_MISMATCHES = 10;
  localparam int WATCHDOG_CYCLES = 100_000;

  // PORTS
  logic             core_clk = 1'b0;
  logic             rclk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic [31:0]      line_data = '0;
  logic [3:0]       line_address = '0;
  logic             line_write = 1'b0;
  logic             config_accept = 1'b0;
  logic [LANES-1:0] rel_valid = '0;
  logic [LANES-1:0] stat_clear;
  logic [7:0][31:0] lane_status;
  logic [15:0]      replay_timeout;
  logic             txb_cfg_valid;
  logic [3:0]       txb_cfg_addr;
  logic [31:0]      txb_cfg_data;

  // TOP'S CLOCK AND RESET
  logic clk;
  logic reset_sync;
  logic rst;

  d2d_clock_mux u_core_clk_mux (
    .functional_clk (core_clk),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .clk_out        (clk)
  );

  d2d_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst      (reset_sync)
  );

  always_ff @(posedge clk) begin
    rst <= reset_sync;
  end

  // CONFIGURATION BLOCK
  d2d_config u_config (
    .clk             (clk),
    .rst             (rst),
    .line_data       (line_data),
    .line_address    (line_address),
    .line_write      (line_write),
    .config_accept   (config_accept),
    .accepted_event  (1'b0),
    .dropped_event   (1'b0),
    .duplicate_event (1'b0),
    .replay_event    (1'b0),
    .align_entry     (1'b0),
    .align_failure   (1'b0),
    .expected_tag    (8'd0),
    .pending         (1'b0),
    .restarting      (1'b0),
    .run             (1'b0),
    .lane_up         (8'd0),
    .lane_status     (lane_status),
    .replay_timeout  (replay_timeout),
    .stat_clear      (stat_clear),
    .txb_cfg_valid   (txb_cfg_valid),
    .txb_cfg_addr    (txb_cfg_addr),
    .txb_cfg_data    (txb_cfg_data)
  );

  // LANE PARTITIONS
  // No PHY words arrive, so every strobe finds an empty buffer and counts a sequence mismatch.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_up;
    logic [4:0]  lane_count;
    logic [5:0]  lane_head_seq;
    logic        lane_overflow;
    logic [71:0] lane_word;
    logic        lane_word_ok;
    logic [1:0]  scan_out;

    d2d_lane u_lane (
      .rclk          (rclk),
      .lane_rst_n    (core_rst_n),
      .phy_valid     (1'b0),
      .phy_word      (80'd0),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .lane_id       (3'(lane)),
      .rel_valid     (rel_valid[lane]),
      .rel_seq       (6'd0),
      .rel_flush     (1'b0),
      .rel_align     (1'b0),
      .stat_clear    (stat_clear[lane]),
      .lane_up       (lane_up),
      .lane_count    (lane_count),
      .lane_head_seq (lane_head_seq),
      .lane_overflow (lane_overflow),
      .lane_word     (lane_word),
      .lane_word_ok  (lane_word_ok),
      .lane_status   (lane_status[lane]),
      .scan_clk      (1'b0),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (2'b00),
      .scan_out      (scan_out)
    );
  end

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(LANE_PERIOD / 2.0) rclk = ~rclk;

  initial begin : watchdog
    #(WATCHDOG_CYCLES * PERIOD);
    $fatal(1, "watchdog: no result after %0d cycles", WATCHDOG_CYCLES);
  end

  // REFERENCE
  // Cycle c lies between rising edges c and c + 1. After the interface:
  // - a line presented in cycle c and accepted in cycle c + 1 takes effect in access cycle c + 2
  // - a strobe in cycle c is counted by its lane in cycle c + 2 (release timing)
  // - a write to LANE_STATUSN clears lane N's counters in the cycle after the access, and that cycle's
  //   events count after the clear
  // - a read returns the counters as they stand after its access cycle
  longint cycle = 0;
  bit started = 1'b0;

  logic [31:0]      held_data;
  logic [3:0]       held_address;
  bit               held_write;
  bit               access_next = 1'b0;
  logic [31:0]      access_data;
  logic [3:0]       access_address;
  bit               access_write;
  logic [LANES-1:0] strobes [2];

  int     mismatches [LANES];
  longint clear_cycle [LANES];
  longint last_write [LANES];
  longint last_event [LANES];

  // answers to come as {register, data, access cycle}
  logic [67:0] answers [$];
  int checked = 0;
  int failures = 0;

  // coverage
  int reads_after_write [4];
  int events_in_access_cycle = 0;
  int events_in_clearing_cycle = 0;
  int events_before_access = 0;
  int back_to_back_writes = 0;
  int nonzero_reads = 0;

  always @(posedge clk) begin : reference
    logic [LANES-1:0] counted;
    if (!started) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mismatches[lane] = 0;
        clear_cycle[lane] = -100;
        last_write[lane] = -100;
        last_event[lane] = -100;
      end
      strobes[0] = '0;
      strobes[1] = '0;
    end else begin
      counted = strobes[1];
      strobes[1] = strobes[0];
      strobes[0] = rel_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (clear_cycle[lane] == cycle) begin
          if (counted[lane]) events_in_clearing_cycle++;
          mismatches[lane] = counted[lane];
        end else if (counted[lane] && mismatches[lane] < 15) begin
          mismatches[lane]++;
        end
      end

      if (access_next) begin
        if (access_write) begin
          if (counted[access_address]) events_in_access_cycle++;
          if (last_event[access_address] == cycle - 1) events_before_access++;
          if (last_write[access_address] == cycle - 1) back_to_back_writes++;
          clear_cycle[access_address] = cycle + 1;
          last_write[access_address] = cycle;
          answers.push_back({access_address, access_data, 32'(cycle)});
        end else begin
          if (cycle - last_write[access_address] < 4) reads_after_write[cycle - last_write[access_address]]++;
          if (mismatches[access_address] != 0) nonzero_reads++;
          answers.push_back({access_address, 12'd0, 4'(mismatches[access_address]), 16'd0, 32'(cycle)});
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (counted[lane]) last_event[lane] = cycle;
      end
    end
    access_next = config_accept;
    access_data = held_data;
    access_address = held_address;
    access_write = held_write;
    held_data = line_data;
    held_address = line_address;
    held_write = line_write;
    cycle++;
  end

  always @(negedge clk) begin : compare
    logic [67:0] answer;
    if (started && txb_cfg_valid) begin
      if (answers.size() == 0) $fatal(1, "answer for register %0d with no access", txb_cfg_addr);
      answer = answers.pop_front();
      checked++;
      if (txb_cfg_addr !== answer[67:64] || txb_cfg_data !== answer[63:32]) begin
        failures++;
        if (failures <= REPORTED_MISMATCHES) begin
          $display("MISMATCH: access in cycle %0d to LANE_STATUS%0d answered %h for register %0d, expected %h",
                   answer[31:0], answer[67:64], txb_cfg_data, txb_cfg_addr, answer[63:32]);
        end
      end
    end
  end

  // STIMULUS
  // Inputs change one time unit after the rising edge. A line in one cycle is accepted in the next, so
  // lines can follow back to back.
  bit accept_next = 1'b0;

  task automatic step(bit line, bit write, int lane, logic [LANES-1:0] strobes_now);
    config_accept = accept_next;
    accept_next = line;
    line_write = line & write;
    line_address = 4'(lane);
    line_data = $urandom;
    rel_valid = strobes_now;
    @(posedge clk);
    #1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 1'b0, 0, '0);
  endtask

  // Five mismatches on lane 3, a write to LANE_STATUS3, a read of it read_distance lines later, and one
  // more mismatch counted event_offset cycles from the write's access. A strobe at a line's position is
  // counted in that line's access cycle.
  task automatic clear_case(int read_distance, int event_offset);
    idle(4);
    repeat (5) step(1'b0, 1'b0, 0, 8'h08);
    idle(3);
    for (int position = -3; position <= read_distance + 4; position++) begin
      step(position == 0 || position == read_distance, position == 0, 3,
           (position == event_offset) ? 8'h08 : 8'h00);
    end
    idle(6);
  endtask

  task automatic expect_coverage(string what, int count, int minimum);
    if (count < minimum) $fatal(1, "coverage: %s %0d, expected at least %0d", what, count, minimum);
  endtask

  initial begin : start
    int seed;
    int random_state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    repeat (4) @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    started = 1'b1;

    // DIRECTED CASES
    for (int read_distance = 1; read_distance <= 3; read_distance++) begin
      for (int event_offset = -2; event_offset <= read_distance + 2; event_offset++) begin
        clear_case(read_distance, event_offset);
      end
    end

    // RANDOM PHASE
    // Half the lines go to lanes 3 and 5, so that a read often follows a write of its lane.
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      logic [LANES-1:0] strobes_now;
      for (int lane = 0; lane < LANES; lane++) strobes_now[lane] = $urandom_range(4) == 0;
      step($urandom_range(2) != 0, $urandom_range(2) == 0,
           ($urandom_range(1) != 0) ? 3 + 2 * $urandom_range(1) : $urandom_range(LANES - 1), strobes_now);
    end
    idle(12);

    if (answers.size() != 0) $fatal(1, "%0d accesses were never answered", answers.size());
    $display("coverage: reads 1, 2 and 3 cycles after a write of their lane %0d %0d %0d, %0d reads of a nonzero count",
             reads_after_write[1], reads_after_write[2], reads_after_write[3], nonzero_reads);
    $display("coverage: writes with an event in the cycle before the access %0d, in the access cycle %0d, in the clearing cycle %0d, %0d back-to-back writes",
             events_before_access, events_in_access_cycle, events_in_clearing_cycle, back_to_back_writes);
    if (failures != 0) $fatal(1, "%0d of %0d answers differ from the interface", failures, checked);
    expect_coverage("reads one cycle after a write of their lane", reads_after_write[1], 100);
    expect_coverage("reads two cycles after a write of their lane", reads_after_write[2], 100);
    expect_coverage("reads of a nonzero count", nonzero_reads, 1000);
    expect_coverage("writes with an event in the cycle before the access", events_before_access, 100);
    expect_coverage("writes with an event in the access cycle", events_in_access_cycle, 100);
    expect_coverage("writes with an event in the clearing cycle", events_in_clearing_cycle, 100);
    expect_coverage("back-to-back writes of a lane", back_to_back_writes, 50);
    $display("UNIT PASS d2d_config with d2d_lane: %0d answers, seed %0d", checked, seed);
    $finish;
  end

endmodule
