// Saturating status counters of a lane on the core clock.
module d2d_lane_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        abandon,
  input  logic        stat_clear,
  input  logic        crc_error_event,
  input  logic [1:0]  overflow_events,
  input  logic        mismatch_event,
  input  logic        marker_event,
  input  logic        first_event,
  output logic [31:0] lane_status
);

  logic [7:0]  crc_errors;
  logic [3:0]  overflows;
  logic [3:0]  mismatches;
  logic [15:0] latency;

  // EVENT COUNTERS
  // A clear in the cycle of an event clears first and then counts the event.
  always_ff @(posedge clk) begin
    if (rst)
      crc_errors <= '0;
    else if (stat_clear)
      crc_errors <= {7'd0, crc_error_event};
    else if (crc_error_event & (crc_errors != 8'hFF))
      crc_errors <= crc_errors + 8'd1;
  end

  // Up to two overflows can arrive in one cycle, so they are added and the sum saturates.
  logic [4:0] overflow_sum;

  assign overflow_sum = {1'b0, overflows} + {3'd0, overflow_events};

  always_ff @(posedge clk) begin
    if (rst)
      overflows <= '0;
    else if (stat_clear)
      overflows <= {2'd0, overflow_events};
    else if (overflow_sum[4])
      overflows <= 4'hF;
    else
      overflows <= overflow_sum[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      mismatches <= '0;
    else if (stat_clear)
      mismatches <= {3'd0, mismatch_event};
    else if (mismatch_event & (mismatches != 4'hF))
      mismatches <= mismatches + 4'd1;
  end

  // MARKER TO DATA LATENCY
  // The timer counts in two bytes, so its carry chain stays short.
  logic       timing;
  logic [7:0] timer_low;
  logic [7:0] timer_high;
  logic       timer_full;

  assign timer_full = {timer_high, timer_low} == 16'hFFFF;

  // A lane reset or a flush drops the word that would end the measurement, so it is abandoned.
  always_ff @(posedge clk) begin
    if (rst | abandon)
      timing <= 1'b0;
    else
      timing <= marker_event | (timing & !first_event);
  end

  always_ff @(posedge clk) begin
    if (marker_event) begin
      timer_low <= 8'd1;
      timer_high <= 8'd0;
    end else if (timing & !timer_full) begin
      timer_low <= timer_low + 8'd1;
      if (timer_low == 8'hFF)
        timer_high <= timer_high + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      latency <= '0;
    else if (timing & first_event)
      latency <= {timer_high, timer_low};
    else if (stat_clear)
      latency <= '0;
  end

  assign lane_status = {crc_errors, overflows, mismatches, latency};

endmodule
