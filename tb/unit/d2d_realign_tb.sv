// Realignment in traffic: the block receives the PHY words that tests/cases/realign_words.py
// writes, while a lane's transmitter is blocked, a lane or the core is reset, or a word is
// corrupted. From the link's first RUN on, no deskew overflow may occur, the link must enter ALIGN
// and fail alignments exactly as often as the case expects, and it must end in RUN with lines
// flowing. The bench also
// counts, for each line released in RUN whose last word was sampled in RUN, the core edges from
// the lane clock edge that samples that word at the PHY inputs to the edge that registers its
// release decision.
module d2d_realign_tb;
  timeunit 1ps;
  timeprecision 10fs;

  localparam int LANES = 8;
  localparam int RESET_CYCLES = 8;
  localparam int INITIAL_CREDITS = 16;
  localparam int CREDIT_DELAY = 6;
  localparam int MAX_ROWS = 40000;
  localparam int FLOW_WINDOW = 1000;

  // CLOCKS
  // Every lane clock and the core clock are 1.0 GHz, moved by the ppm given.
  int      lane_ppm = 300;
  int      core_ppm = -300;
  realtime lane_half;
  realtime core_half;

  logic             core_clk = 1'b0;
  logic             scan_clk = 1'b0;
  logic [LANES-1:0] rclk = '0;

  initial begin
    void'($value$plusargs("lane_ppm=%d", lane_ppm));
    void'($value$plusargs("core_ppm=%d", core_ppm));
    lane_half = 500.0 / (1.0 + lane_ppm * 1.0e-6);
    core_half = 500.0 / (1.0 + core_ppm * 1.0e-6);
    forever #(core_half) core_clk = !core_clk;
  end

  always #5000 scan_clk = !scan_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(1.0);
      #(53 * lane);
      forever #(lane_half) rclk[lane] = !rclk[lane];
    end
  end

  // DEVICE
  logic                   core_rst_n = 1'b0;
  logic [LANES-1:0]       lane_rst_n = '0;
  logic [LANES-1:0]       phy_valid = '0;
  logic [LANES-1:0][79:0] phy_word = '0;
  logic [1:0]             mesh_credit = '0;
  logic                   mesh_valid;
  logic [575:0]           mesh_line;
  logic                   txb_replay;
  logic                   txb_restart;
  logic [7:0]             txb_tag;
  logic                   txb_cfg_valid;
  logic [3:0]             txb_cfg_addr;
  logic [31:0]            txb_cfg_data;
  logic [19:0]            scan_out;

  d2d_rx dut (
    .rclk0 (rclk[0]), .lane0_rst_n (lane_rst_n[0]), .phy0_valid (phy_valid[0]), .phy0_word (phy_word[0]),
    .rclk1 (rclk[1]), .lane1_rst_n (lane_rst_n[1]), .phy1_valid (phy_valid[1]), .phy1_word (phy_word[1]),
    .rclk2 (rclk[2]), .lane2_rst_n (lane_rst_n[2]), .phy2_valid (phy_valid[2]), .phy2_word (phy_word[2]),
    .rclk3 (rclk[3]), .lane3_rst_n (lane_rst_n[3]), .phy3_valid (phy_valid[3]), .phy3_word (phy_word[3]),
    .rclk4 (rclk[4]), .lane4_rst_n (lane_rst_n[4]), .phy4_valid (phy_valid[4]), .phy4_word (phy_word[4]),
    .rclk5 (rclk[5]), .lane5_rst_n (lane_rst_n[5]), .phy5_valid (phy_valid[5]), .phy5_word (phy_word[5]),
    .rclk6 (rclk[6]), .lane6_rst_n (lane_rst_n[6]), .phy6_valid (phy_valid[6]), .phy6_word (phy_word[6]),
    .rclk7 (rclk[7]), .lane7_rst_n (lane_rst_n[7]), .phy7_valid (phy_valid[7]), .phy7_word (phy_word[7]),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // PHY WORDS
  // Each lane takes the next row of the file at its own clock, from the release of the resets on.
  localparam int FIELD = 100;

  logic [LANES*FIELD-1:0] rows [MAX_ROWS];
  int                     row_count;
  logic                   delivering = 1'b0;
  int                     delivered [LANES];

  // Per line: the lanes whose words have been sampled, the core edge count when the last was,
  // and whether the link was in RUN then.
  logic [LANES-1:0] line_lanes [MAX_ROWS];
  longint           line_sampled [MAX_ROWS];
  logic             line_in_run [MAX_ROWS];
  longint           cycle = 0;
  int               newest_complete = -1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_phy
    int driven_line;

    initial begin
      delivered[lane] = 0;
      driven_line = -1;
    end

    always @(posedge rclk[lane]) begin
      // The word driven in the previous cycle is sampled at this edge.
      if (driven_line >= 0 && phy_valid[lane] === 1'b1) begin
        line_lanes[driven_line][lane] = 1'b1;
        line_sampled[driven_line] = cycle;
        line_in_run[driven_line] = dut.u_release.run === 1'b1;
        if (line_lanes[driven_line] === '1 && driven_line > newest_complete)
          newest_complete = driven_line;
      end
      #100;
      driven_line = -1;
      if (delivering && delivered[lane] < row_count) begin
        phy_valid[lane] = rows[delivered[lane]][FIELD*lane + 80];
        phy_word[lane] = rows[delivered[lane]][FIELD*lane +: 80];
        if (rows[delivered[lane]][FIELD*lane + 84 +: 16] != 16'hFFFF)
          driven_line = rows[delivered[lane]][FIELD*lane + 84 +: 16];
        delivered[lane] = delivered[lane] + 1;
      end else begin
        phy_valid[lane] = 1'b0;
        phy_word[lane] = '0;
      end
    end
  end

  // MESH STOP
  int                      granted = 0;
  logic [CREDIT_DELAY-1:0] returning = '0;

  always @(posedge core_clk) begin
    #100;
    returning = {returning[CREDIT_DELAY-2:0], mesh_valid === 1'b1};
    mesh_credit = '0;
    if (core_rst_n && granted < INITIAL_CREDITS) begin
      mesh_credit = 2'b11;
      granted = granted + 2;
    end else if (returning[CREDIT_DELAY-1]) begin
      mesh_credit = 2'b01;
    end
  end

  // OBSERVATION
  // The release controller's ALIGN entries and the lanes' overflow reports are counted from the
  // link's first RUN on, and each lane's deskew occupancy is followed there too.
  logic [LANES-1:0][4:0] deskew_count;

  assign deskew_count[0] = dut.u_lane0.u_deskew.count;
  assign deskew_count[1] = dut.u_lane1.u_deskew.count;
  assign deskew_count[2] = dut.u_lane2.u_deskew.count;
  assign deskew_count[3] = dut.u_lane3.u_deskew.count;
  assign deskew_count[4] = dut.u_lane4.u_deskew.count;
  assign deskew_count[5] = dut.u_lane5.u_deskew.count;
  assign deskew_count[6] = dut.u_lane6.u_deskew.count;
  assign deskew_count[7] = dut.u_lane7.u_deskew.count;

  // Words written into the FIFO and not yet read, sampled across the crossing.
  logic [LANES-1:0][4:0] fifo_count;

  assign fifo_count[0] = dut.u_lane0.u_fifo.write_address - dut.u_lane0.u_fifo.read_address;
  assign fifo_count[1] = dut.u_lane1.u_fifo.write_address - dut.u_lane1.u_fifo.read_address;
  assign fifo_count[2] = dut.u_lane2.u_fifo.write_address - dut.u_lane2.u_fifo.read_address;
  assign fifo_count[3] = dut.u_lane3.u_fifo.write_address - dut.u_lane3.u_fifo.read_address;
  assign fifo_count[4] = dut.u_lane4.u_fifo.write_address - dut.u_lane4.u_fifo.read_address;
  assign fifo_count[5] = dut.u_lane5.u_fifo.write_address - dut.u_lane5.u_fifo.read_address;
  assign fifo_count[6] = dut.u_lane6.u_fifo.write_address - dut.u_lane6.u_fifo.read_address;
  assign fifo_count[7] = dut.u_lane7.u_fifo.write_address - dut.u_lane7.u_fifo.read_address;

  logic   seen_run = 1'b0;
  int     latency_least = 1000;
  int     latency_most = 0;
  int     latency_lines = 0;
  int     released_line;
  int     align_entries = 0;
  int     align_failures = 0;
  int     overflow_cycles = 0;
  int     first_releases = 0;      // releases decided in ALIGN_CHECK
  int     heads_off_target = 0;
  int     most_held = 0;
  int     most_held_lane = 0;
  longint most_held_cycle = 0;
  int     entry_held = 0;
  int     entry_held_lane = 0;
  longint last_entry_cycle = 0;
  longint last_run_cycle = 0;
  int     releases_after_entry = 0;

  longint trace_from = 0;
  longint trace_to = 0;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $write("%0d state %0d seq %2d |", cycle, dut.u_release.state, dut.u_release.next_seq);
      for (int lane = 0; lane < LANES; lane++)
        $write(" %2d+%2d@%2d", deskew_count[lane], fifo_count[lane], dut.u_release.lane_head_seq[lane]);
      $write("\n");
    end
    if (core_rst_n && dut.u_release.run === 1'b1)
      seen_run = 1'b1;

    // The head check decides from the compare of the cycle before, so every lane's head must
    // still carry the target when the first line goes.
    if (core_rst_n && dut.u_release.release_line === 1'b1 && dut.u_release.state == 2'd2) begin
      first_releases = first_releases + 1;
      for (int lane = 0; lane < LANES; lane++)
        if (dut.u_release.lane_head_seq[lane] !== dut.u_release.next_seq || dut.u_release.lane_count[lane] == 5'd0) begin
          heads_off_target = heads_off_target + 1;
          $display("HEAD OFF TARGET at core cycle %0d: lane %0d head %0d, target %0d", cycle, lane,
                   dut.u_release.lane_head_seq[lane], dut.u_release.next_seq);
        end
    end

    if (core_rst_n && seen_run) begin
      if (dut.u_release.align_entry === 1'b1) begin
        align_entries = align_entries + 1;
        last_entry_cycle = cycle;
        releases_after_entry = 0;
        if (align_entries > 1)
          $display("  most words held in a lane after ALIGN entry %0d: %0d (lane %0d)", align_entries - 1, entry_held, entry_held_lane);
        entry_held = 0;
        $display("ALIGN entry %0d at core cycle %0d", align_entries, cycle);
      end
      if (dut.u_release.align_failure === 1'b1) begin
        align_failures = align_failures + 1;
        $display("alignment failure %0d at core cycle %0d", align_failures, cycle);
      end
      if (dut.u_release.lane_overflow !== '0) begin
        overflow_cycles = overflow_cycles + 1;
        $display("OVERFLOW reported at core cycle %0d, lanes %b", cycle, dut.u_release.lane_overflow);
      end
      if (dut.u_release.run === 1'b1 && last_run_cycle < last_entry_cycle)
        last_run_cycle = cycle;
      if (dut.u_release.rel_valid === 1'b1)
        releases_after_entry = releases_after_entry + 1;
      // The decision registered at this edge releases the newest line with its sequence number
      // whose words have all been sampled, since a lane holds far fewer than 64 words.
      if (dut.u_release.release_line === 1'b1 && newest_complete >= 0) begin
        released_line = newest_complete - ((newest_complete - int'(dut.u_release.next_seq)) % 64 + 64) % 64;
        if (released_line >= 0 && line_lanes[released_line] === '1 && line_in_run[released_line]
            && dut.u_release.state == 2'd3) begin
          latency_lines = latency_lines + 1;
          if (cycle - line_sampled[released_line] < latency_least) latency_least = cycle - line_sampled[released_line];
          if (cycle - line_sampled[released_line] > latency_most) latency_most = cycle - line_sampled[released_line];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (deskew_count[lane] + fifo_count[lane] > most_held) begin
          most_held = deskew_count[lane] + fifo_count[lane];
          most_held_lane = lane;
          most_held_cycle = cycle;
        end
        if (deskew_count[lane] + fifo_count[lane] > entry_held) begin
          entry_held = deskew_count[lane] + fifo_count[lane];
          entry_held_lane = lane;
        end
      end
    end
  end

  // SEQUENCE
  string  words_file;
  int     expected_entries = 0;
  int     expected_failures = 0;
  longint core_reset_at = 0;
  longint lane_reset_at = 0;
  int     reset_lane = 0;

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("words=%s", words_file)) $fatal(1, "REALIGN ERROR: no +words=FILE given");
    if (!$value$plusargs("rows=%d", row_count)) $fatal(1, "REALIGN ERROR: no +rows=N given");
    if (row_count > MAX_ROWS) $fatal(1, "REALIGN ERROR: %0d rows, at most %0d", row_count, MAX_ROWS);
    void'($value$plusargs("aligns=%d", expected_entries));
    void'($value$plusargs("failures=%d", expected_failures));
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("lane_reset_at=%d", lane_reset_at));
    void'($value$plusargs("reset_lane=%d", reset_lane));
    for (int row = 0; row < row_count; row++) begin
      rows[row] = 'x;
      line_lanes[row] = '0;
      line_in_run[row] = 1'b0;
    end
    $readmemh(words_file, rows, 0, row_count - 1);
    for (int row = 0; row < row_count; row++) begin
      if ((^rows[row]) === 1'bx) $fatal(1, "REALIGN ERROR: %s has no full row %0d", words_file, row);
    end

    wait_core(RESET_CYCLES);
    #230;
    lane_rst_n = '1;
    #1100;
    core_rst_n = 1'b1;
    delivering = 1'b1;

    fork
      if (core_reset_at > 0) begin
        wait (cycle == core_reset_at);
        #300;
        core_rst_n = 1'b0;
        $display("core reset at core cycle %0d", cycle);
        wait_core(RESET_CYCLES);
        #300;
        core_rst_n = 1'b1;
      end
      if (lane_reset_at > 0) begin
        wait (cycle == lane_reset_at);
        #300;
        lane_rst_n[reset_lane] = 1'b0;
        $display("lane %0d reset at core cycle %0d", reset_lane, cycle);
        wait_core(RESET_CYCLES);
        #300;
        lane_rst_n[reset_lane] = 1'b1;
      end
    join_none

    wait (delivered[0] >= row_count && delivered[LANES-1] >= row_count);
    wait_core(50);

    if (align_entries > 0)
      $display("  most words held in a lane after ALIGN entry %0d: %0d (lane %0d)", align_entries, entry_held, entry_held_lane);
    $display("words held in a lane's deskew buffer and FIFO at most %0d (lane %0d, core cycle %0d)", most_held, most_held_lane, most_held_cycle);
    $display("ALIGN entries %0d (expected %0d), alignment failures %0d (expected %0d), overflow reports %0d",
             align_entries, expected_entries, align_failures, expected_failures, overflow_cycles);
    $display("last ALIGN entry at cycle %0d, RUN again at %0d", last_entry_cycle, last_run_cycle);
    $display("lines released since the last ALIGN entry: %0d", releases_after_entry);
    $display("PHY sampling of a line's last word to its release decision: %0d to %0d core edges over %0d lines",
             latency_least, latency_most, latency_lines);
    $display("first releases after an alignment %0d, lane heads off the target at them %0d", first_releases, heads_off_target);
    if (!seen_run) $fatal(1, "REALIGN FAIL: the link never reached RUN");
    if (first_releases == 0) $fatal(1, "REALIGN FAIL: no release decided in the head check");
    if (heads_off_target != 0) $fatal(1, "REALIGN FAIL: %0d lane heads off the target at a first release", heads_off_target);
    if (overflow_cycles != 0) $fatal(1, "REALIGN FAIL: %0d cycles with a deskew overflow report", overflow_cycles);
    if (align_failures != expected_failures)
      $fatal(1, "REALIGN FAIL: %0d alignment failures after the first RUN, expected %0d", align_failures, expected_failures);
    if (align_entries != expected_entries)
      $fatal(1, "REALIGN FAIL: %0d ALIGN entries after the first RUN, expected %0d", align_entries, expected_entries);
    if (dut.u_release.run !== 1'b1) $fatal(1, "REALIGN FAIL: the link did not end in RUN");
    if (releases_after_entry < FLOW_WINDOW)
      $fatal(1, "REALIGN FAIL: only %0d lines released after the last ALIGN entry", releases_after_entry);
    $display("UNIT PASS d2d_realign");
    $finish;
  end

endmodule
