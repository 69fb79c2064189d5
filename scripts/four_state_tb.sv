module four_state_tb #(
  parameter int TRAFFIC_WORDS = 2600,
  parameter int INITIAL_CREDITS = 16
);
  timeunit 1ps;
  timeprecision 10fs;

  localparam int LANES = 8;
  localparam int IDLE_CYCLES = 100;
  localparam int RANDOM_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int RESET_CYCLES = 8;
  localparam int FIRST_VALID_EDGE = 6;
  localparam int FIRST_CREDIT_EDGE = 16;
  localparam int CREDIT_DELAY = 6;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  // Even lanes run 300 ppm fast and odd lanes 300 ppm slow against the core clock.
  logic             core_clk = 1'b0;
  logic             scan_clk = 1'b0;
  logic [LANES-1:0] rclk = '0;

  always #500 core_clk = !core_clk;
  always #5000 scan_clk = !scan_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    localparam realtime HALF_PERIOD = (lane % 2) ? 500.15 : 499.85;

    initial begin
      #(37 * lane);
      forever begin
        #(HALF_PERIOD) rclk[lane] = !rclk[lane];
      end
    end
  end

  // DEVICE
  logic                core_rst_n = 1'b0;
  logic [LANES-1:0]    lane_rst_n = '0;
  logic [LANES-1:0]    phy_valid = '0;
  logic [LANES-1:0][79:0] phy_word = '0;
  logic [1:0]          mesh_credit = '0;
  logic                mesh_valid;
  logic [575:0]        mesh_line;
  logic                txb_replay;
  logic                txb_restart;
  logic [7:0]          txb_tag;
  logic                txb_cfg_valid;
  logic [3:0]          txb_cfg_addr;
  logic [31:0]         txb_cfg_data;
  logic [19:0]         scan_out;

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
  typedef enum logic [1:0] {IDLE_INPUTS, RANDOM_WORDS, MODEL_WORDS} phase_t;

  phase_t              phase = IDLE_INPUTS;
  logic [LANES*80-1:0] traffic [TRAFFIC_WORDS];
  int                  sent [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_phy
    initial sent[lane] = 0;

    always @(posedge rclk[lane]) begin
      #100;
      case (phase)
        IDLE_INPUTS: begin
          phy_valid[lane] = 1'b0;
          phy_word[lane] = '0;
        end
        RANDOM_WORDS: begin
          phy_valid[lane] = ($urandom % 4) != 0;
          phy_word[lane] = {$urandom, $urandom, $urandom};
        end
        default: begin
          phy_valid[lane] = sent[lane] < TRAFFIC_WORDS;
          phy_word[lane] = phy_valid[lane] ? traffic[sent[lane]][80*lane +: 80] : '0;
          sent[lane] = sent[lane] + 1;
        end
      endcase
    end
  end

  // MESH STOP
  // The mesh stop grants its credits from the 16th edge after the release and returns one for each line.
  int                      core_edges = 0;
  int                      granted = 0;
  logic [CREDIT_DELAY-1:0] returning = '0;
  logic                    released = 1'b0;

  always @(posedge core_clk) begin
    if (released)
      core_edges <= core_edges + 1;
  end

  always @(posedge core_clk) begin
    #100;
    returning = {returning[CREDIT_DELAY-2:0], mesh_valid === 1'b1};
    mesh_credit = '0;
    if (core_edges >= FIRST_CREDIT_EDGE && granted < INITIAL_CREDITS) begin
      mesh_credit = 2'b11;
      granted = granted + 2;
    end else if (returning[CREDIT_DELAY-1]) begin
      mesh_credit = 2'b01;
    end
  end

  // CONTROL OUTPUTS
  int checked = 0;
  int unknown_cycles = 0;
  int lines = 0;
  int replays = 0;
  int restarts = 0;
  int answers = 0;

  function automatic string control_text();
    return $sformatf("mesh_valid=%b txb_replay=%b txb_restart=%b txb_tag=%b txb_cfg_valid=%b txb_cfg_addr=%b scan_out=%b",
                     mesh_valid, txb_replay, txb_restart, txb_tag, txb_cfg_valid, txb_cfg_addr, scan_out);
  endfunction

  always @(negedge core_clk) begin
    if (core_edges >= FIRST_VALID_EDGE) begin
      checked = checked + 1;
      if ((^{mesh_valid, txb_replay, txb_restart, txb_tag, txb_cfg_valid, txb_cfg_addr, scan_out}) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= REPORT_LIMIT)
          $display("UNKNOWN at core edge %0d after release (%0.1f ns): %s", core_edges, $realtime / 1000.0, control_text());
      end
      lines = lines + (mesh_valid === 1'b1);
      replays = replays + (txb_replay === 1'b1);
      restarts = restarts + (txb_replay === 1'b1 && txb_restart === 1'b1);
      answers = answers + (txb_cfg_valid === 1'b1);
    end
  end

  // SEQUENCE
  string traffic_file;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("traffic=%s", traffic_file))
      $fatal(1, "FOUR-STATE ERROR: no +traffic=FILE given");
    for (int word = 0; word < TRAFFIC_WORDS; word++)
      traffic[word] = 'x;
    $readmemh(traffic_file, traffic);
    for (int word = 0; word < TRAFFIC_WORDS; word++) begin
      if ((^traffic[word]) === 1'bx)
        $fatal(1, "FOUR-STATE ERROR: %s has no full word %0d", traffic_file, word);
    end

    // Resets
    // Both resets are held for eight core cycles, then released off the clock edges, lanes on either side of the core.
    wait_core(RESET_CYCLES);
    #230;
    lane_rst_n[3:0] = '1;
    #1100;
    core_rst_n = 1'b1;
    released = 1'b1;
    #1700;
    lane_rst_n[7:4] = '1;

    wait_core(IDLE_CYCLES);
    phase = RANDOM_WORDS;
    wait_core(RANDOM_CYCLES);
    phase = MODEL_WORDS;
    wait_core(TRAFFIC_WORDS + TAIL_CYCLES);

    $display("Checked %0d core cycles from edge %0d after the core reset's release", checked, FIRST_VALID_EDGE);
    $display("Seen: %0d lines on mesh_valid, %0d replay requests (%0d restarts), %0d configuration answers",
             lines, replays, restarts, answers);
    if (checked == 0 || unknown_cycles != 0) begin
      $display("FOUR-STATE FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
