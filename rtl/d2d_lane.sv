// Lane partition that carries one recovered-clock lane into the core clock.
module d2d_lane #(
  parameter int DESKEW_DEPTH = d2d_pkg::DESKEW_DEPTH
) (
  input  logic        rclk,
  input  logic        lane_rst_n,
  input  logic        phy_valid,
  input  logic [79:0] phy_word,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  lane_id,

  input  logic        rel_valid,
  input  logic [5:0]  rel_seq,
  input  logic        rel_flush,
  input  logic        rel_align,
  input  logic        stat_clear,

  output logic        lane_up,
  output logic [4:0]  lane_count,
  output logic [5:0]  lane_head_seq,
  output logic        lane_overflow,
  output logic [71:0] lane_word,
  output logic        lane_word_ok,
  output logic [31:0] lane_status,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in the layout, so the RTL reads no scan input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // CLOCKS
  logic rclk_root;
  logic core_clk_root;

  d2d_clock_mux u_rclk_mux (
    .functional_clk (rclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (rclk_root)
  );

  d2d_clock_mux u_core_clk_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk_root)
  );

  // RESETS
  logic either_rst_n;
  logic rx_reset_sync;
  logic write_reset_sync;
  logic status_reset_sync;
  logic read_reset_sync;
  logic rx_reset;
  logic write_reset;
  logic status_reset;
  logic read_reset;

  assign either_rst_n = lane_rst_n & core_rst_n;

  d2d_reset_sync u_rx_reset_sync (
    .clk      (rclk_root),
    .rst_n_in (lane_rst_n),
    .rst      (rx_reset_sync)
  );

  d2d_reset_sync u_write_reset_sync (
    .clk      (rclk_root),
    .rst_n_in (either_rst_n),
    .rst      (write_reset_sync)
  );

  d2d_reset_sync u_status_reset_sync (
    .clk      (core_clk_root),
    .rst_n_in (core_rst_n),
    .rst      (status_reset_sync)
  );

  d2d_reset_sync u_read_reset_sync (
    .clk      (core_clk_root),
    .rst_n_in (either_rst_n),
    .rst      (read_reset_sync)
  );

  // Each reset is registered once more to give its fanout a full cycle. The lane then takes
  // inputs from the sixth edge after a reset input rises, as the top does.
  always_ff @(posedge rclk_root) begin
    rx_reset <= rx_reset_sync;
    write_reset <= write_reset_sync;
  end

  always_ff @(posedge core_clk_root) begin
    status_reset <= status_reset_sync;
    read_reset <= read_reset_sync;
  end

  // RECEIVE PIPELINE
  logic        locked;
  logic        rx_valid;
  logic [78:0] rx_data;
  logic        rx_marker;
  logic        rx_crc_error;

  d2d_lane_rx u_rx (
    .clk          (rclk_root),
    .rst          (rx_reset),
    .lane_id      (lane_id),
    .phy_valid    (phy_valid),
    .phy_word     (phy_word),
    .locked       (locked),
    .write_valid  (rx_valid),
    .write_data   (rx_data),
    .marker_event (rx_marker),
    .crc_error    (rx_crc_error)
  );

  // CLOCK CROSSING
  logic        overflow;
  logic        fifo_valid;
  logic [78:0] fifo_data;
  logic        deskew_ready;
  logic        flush;

  d2d_lane_fifo u_fifo (
    .test_enable (scan_en),
    .write_clk   (rclk_root),
    .write_rst   (write_reset),
    .write_valid (rx_valid),
    .write_data  (rx_data),
    .overflow    (overflow),
    .read_clk    (core_clk_root),
    .read_rst    (read_reset),
    .read_ready  (deskew_ready),
    .read_flush  (flush),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  logic locked_sync;
  logic [1:0] overflow_events;
  logic overflow_event;
  logic marker_event;
  logic crc_error_event;

  d2d_sync #(
    .WIDTH (1)
  ) u_locked_sync (
    .clk (core_clk_root),
    .rst (read_reset),
    .d   (locked),
    .q   (locked_sync)
  );

  // An overflow can come on every lane cycle, which a toggle cannot carry, so overflows are counted across.
  d2d_event_sync u_overflow_sync (
    .src_clk    (rclk_root),
    .src_rst    (write_reset),
    .src_event  (overflow),
    .dst_clk    (core_clk_root),
    .dst_rst    (read_reset),
    .dst_events (overflow_events)
  );

  assign overflow_event = |overflow_events;

  d2d_pulse_sync u_marker_sync (
    .src_clk   (rclk_root),
    .src_rst   (write_reset),
    .src_pulse (rx_marker),
    .dst_clk   (core_clk_root),
    .dst_rst   (read_reset),
    .dst_pulse (marker_event)
  );

  d2d_pulse_sync u_crc_error_sync (
    .src_clk   (rclk_root),
    .src_rst   (write_reset),
    .src_pulse (rx_crc_error),
    .dst_clk   (core_clk_root),
    .dst_rst   (read_reset),
    .dst_pulse (crc_error_event)
  );

  // DESKEW AND RELEASE
  logic mismatch_event;
  logic first_event;

  d2d_lane_deskew #(
    .DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk            (core_clk_root),
    .rst            (read_reset),
    .test_enable    (scan_en),
    .rel_valid      (rel_valid),
    .rel_seq        (rel_seq),
    .rel_flush      (rel_flush),
    .rel_align      (rel_align),
    .write_valid    (fifo_valid),
    .write_data     (fifo_data),
    .write_ready    (deskew_ready),
    .flush          (flush),
    .locked         (locked_sync),
    .overflow_event (overflow_event),
    .lane_up        (lane_up),
    .lane_count     (lane_count),
    .lane_head_seq  (lane_head_seq),
    .lane_overflow  (lane_overflow),
    .lane_word      (lane_word),
    .lane_word_ok   (lane_word_ok),
    .mismatch_event (mismatch_event),
    .first_event    (first_event)
  );

  // STATUS CLEAR
  // The clear is registered at the partition's edge before it fans out to every counter, because its
  // budget from the top leaves too little of the 18 Gb/s cycle for that fan-out. The top raises it one
  // cycle earlier to keep the counters' timing at the configuration interface.
  logic clear_request;

  always_ff @(posedge core_clk_root) begin
    if (status_reset)
      clear_request <= 1'b0;
    else
      clear_request <= stat_clear;
  end

  // STATUS
  d2d_lane_status u_status (
    .clk             (core_clk_root),
    .rst             (status_reset),
    .abandon         (read_reset | flush),
    .stat_clear      (clear_request),
    .crc_error_event (crc_error_event),
    .overflow_events (overflow_events),
    .mismatch_event  (mismatch_event),
    .marker_event    (marker_event),
    .first_event     (first_event),
    .lane_status     (lane_status)
  );

  // SCAN
  assign scan_out = '0;

endmodule
