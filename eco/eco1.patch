diff -ruN a/constraints/d2d_lane.flow.sdc b/constraints/d2d_lane.flow.sdc
--- a/constraints/d2d_lane.flow.sdc
+++ b/constraints/d2d_lane.flow.sdc
@@ -1,5 +1,5 @@
 # FUNCTIONAL CONSTRAINTS
-source constraints/d2d_lane.func.sdc
+source [file join [file dirname [info script]] d2d_lane.func.sdc]
 
 # SHIFT PATHS
 # The flow times both modes in one session, so the test inputs are left free and shift paths get hold repair.
diff -ruN a/constraints/d2d_lane.func.sdc b/constraints/d2d_lane.func.sdc
--- a/constraints/d2d_lane.func.sdc
+++ b/constraints/d2d_lane.func.sdc
@@ -85,10 +85,12 @@
 set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
 set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync
 
-# Lock state and the toggles of the event synchronizers enter their first stages from the lane clock.
+# Lock state, the toggles of the event synchronizers and the Gray overflow count enter their first
+# stages from the lane clock.
 set event_sync [concat \
   [first_stage_inputs core_clk {u_locked_sync.first_stage*/D}] \
-  [first_stage_inputs core_clk {u_*_sync.u_toggle_sync.first_stage*/D}]]
+  [first_stage_inputs core_clk {u_*_sync.u_toggle_sync.first_stage*/D}] \
+  [first_stage_inputs core_clk {u_overflow_sync.u_count_sync.first_stage*/D}]]
 set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk] -to $event_sync
 set_false_path -hold -from [get_clocks rclk] -to $event_sync
 
diff -ruN a/rtl/d2d_event_sync.sv b/rtl/d2d_event_sync.sv
--- a/rtl/d2d_event_sync.sv
+++ b/rtl/d2d_event_sync.sv
@@ -0,0 +1,45 @@
+// Gray-coded event count that carries every event of one clock domain into another.
+module d2d_event_sync (
+  input  logic       src_clk,
+  input  logic       src_rst,
+  input  logic       src_event,
+  input  logic       dst_clk,
+  input  logic       dst_rst,
+  output logic [1:0] dst_events  // events that arrived in this cycle
+);
+
+  logic [1:0] source_count;  // Gray: 00, 01, 11, 10
+  logic [1:0] count_sync;
+  logic [1:0] count_binary;
+  logic [1:0] count_seen;
+
+  // SOURCE SIDE
+  always_ff @(posedge src_clk) begin
+    if (src_rst)
+      source_count <= '0;
+    else if (src_event)
+      source_count <= {source_count[0], !source_count[1]};
+  end
+
+  // DESTINATION SIDE
+  d2d_sync #(
+    .WIDTH (2)
+  ) u_count_sync (
+    .clk (dst_clk),
+    .rst (dst_rst),
+    .d   (source_count),
+    .q   (count_sync)
+  );
+
+  assign count_binary = {count_sync[1], count_sync[1] ^ count_sync[0]};
+
+  always_ff @(posedge dst_clk) begin
+    if (dst_rst)
+      count_seen <= '0;
+    else
+      count_seen <= count_binary;
+  end
+
+  assign dst_events = count_binary - count_seen;
+
+endmodule
diff -ruN a/rtl/d2d_lane.sv b/rtl/d2d_lane.sv
--- a/rtl/d2d_lane.sv
+++ b/rtl/d2d_lane.sv
@@ -145,6 +145,7 @@
   );
 
   logic locked_sync;
+  logic [1:0] overflow_events;
   logic overflow_event;
   logic marker_event;
   logic crc_error_event;
@@ -158,15 +159,18 @@
     .q   (locked_sync)
   );
 
-  d2d_pulse_sync u_overflow_sync (
-    .src_clk   (rclk_root),
-    .src_rst   (write_reset),
-    .src_pulse (overflow),
-    .dst_clk   (core_clk_root),
-    .dst_rst   (read_reset),
-    .dst_pulse (overflow_event)
+  // An overflow can come on every lane cycle, which a toggle cannot carry, so overflows are counted across.
+  d2d_event_sync u_overflow_sync (
+    .src_clk    (rclk_root),
+    .src_rst    (write_reset),
+    .src_event  (overflow),
+    .dst_clk    (core_clk_root),
+    .dst_rst    (read_reset),
+    .dst_events (overflow_events)
   );
 
+  assign overflow_event = |overflow_events;
+
   d2d_pulse_sync u_marker_sync (
     .src_clk   (rclk_root),
     .src_rst   (write_reset),
@@ -222,7 +226,7 @@
     .abandon         (read_reset | flush),
     .stat_clear      (stat_clear),
     .crc_error_event (crc_error_event),
-    .overflow_event  (overflow_event),
+    .overflow_events (overflow_events),
     .mismatch_event  (mismatch_event),
     .marker_event    (marker_event),
     .first_event     (first_event),
diff -ruN a/rtl/d2d_lane_status.sv b/rtl/d2d_lane_status.sv
--- a/rtl/d2d_lane_status.sv
+++ b/rtl/d2d_lane_status.sv
@@ -5,7 +5,7 @@
   input  logic        abandon,
   input  logic        stat_clear,
   input  logic        crc_error_event,
-  input  logic        overflow_event,
+  input  logic [1:0]  overflow_events,
   input  logic        mismatch_event,
   input  logic        marker_event,
   input  logic        first_event,
@@ -28,13 +28,20 @@
       crc_errors <= crc_errors + 8'd1;
   end
 
+  // Up to two overflows can arrive in one cycle, so they are added and the sum saturates.
+  logic [4:0] overflow_sum;
+
+  assign overflow_sum = {1'b0, overflows} + {3'd0, overflow_events};
+
   always_ff @(posedge clk) begin
     if (rst)
       overflows <= '0;
     else if (stat_clear)
-      overflows <= {3'd0, overflow_event};
-    else if (overflow_event & (overflows != 4'hF))
-      overflows <= overflows + 4'd1;
+      overflows <= {2'd0, overflow_events};
+    else if (overflow_sum[4])
+      overflows <= 4'hF;
+    else
+      overflows <= overflow_sum[3:0];
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/tb/d2d_rx_tb.sv b/tb/d2d_rx_tb.sv
--- a/tb/d2d_rx_tb.sv
+++ b/tb/d2d_rx_tb.sv
@@ -190,10 +190,12 @@
   logic [LANES-1:0] line_masks [$];    // lanes that carry the first sending of each next new line
   int line_pace = 0;                   // lane clock periods from one line to the next, 0 for back to back
   realtime last_push_time = 0.0;
+  realtime line_hold_until = 0.0;      // pushes wait until then
 
   lane_queue_t lane_queue [LANES];
   delay_queue_t delay_line [LANES];
   int marker_countdown [LANES] = '{default: 0};
+  longint lane_edges [LANES] = '{default: 0};  // rising edges so far
   int key_index [LANES] = '{default: 0};
   logic [15:0] tx_crc [LANES] = '{default: 0};
   logic [5:0] last_seq [LANES] = '{default: 0};
@@ -548,6 +550,7 @@
     int deepest;
     tx_line_t line;
     if (!tx_started) return;
+    if ($realtime < line_hold_until) return;
     if (line_pace > 0 && $realtime - last_push_time < (line_pace - 0.5) * core_period) return;
     deepest = 0;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -874,6 +877,7 @@
   function automatic void lane_step(int lane);
     phy_out_t generated;
     phy_out_t out;
+    lane_edges[lane]++;
 
     // word sampled by the design at this edge
     if (lane_rst_n[lane]) begin
@@ -933,6 +937,49 @@
   end
 
   // ==========================================================================
+  // PHY MONITORS
+  // ==========================================================================
+
+  // The marker and lane CRC error events cross through toggles, which need three lane
+  // cycles between events (specification, "Event crossings"). A lane checks its CRC only
+  // at a marker, so the spacing of the marker words bounds both events.
+  localparam int MARKER_GAP_MIN = 3;
+
+  // latest DATA run of each lane
+  longint data_run_first [LANES] = '{default: -1};
+  int data_run_words [LANES] = '{default: 0};
+
+  for (genvar k = 0; k < LANES; k++) begin : phy_monitor
+    longint edges = 0;
+    longint last_marker = -1;
+    int edges_after_release = 0;
+    bit data_before = 1'b0;
+
+    // words the design samples
+    always @(posedge rclk[k]) begin
+      edges_after_release = lane_rst_n[k] ? edges_after_release + 1 : 0;
+      if (edges_after_release >= 6 && phy_valid[k] && phy_word[k][73:72] == TYPE_MARKER) begin
+        if (last_marker >= 0 && edges - last_marker < MARKER_GAP_MIN) begin
+          fail($sformatf("lane %0d marker words %0d rclk cycles apart, the event crossings need %0d", k,
+                         edges - last_marker, MARKER_GAP_MIN));
+        end
+        last_marker = edges;
+      end
+      if (edges_after_release >= 6 && phy_valid[k] && phy_word[k][73:72] == TYPE_DATA) begin
+        if (!data_before) begin
+          data_run_first[k] = edges;
+          data_run_words[k] = 0;
+        end
+        data_run_words[k]++;
+        data_before = 1'b1;
+      end else begin
+        data_before = 1'b0;
+      end
+      edges++;
+    end
+  end
+
+  // ==========================================================================
   // CORE SIDE: ACCEPTANCE, MESH STOP, REPLAY AND CONFIGURATION
   // ==========================================================================
 
@@ -2611,6 +2658,160 @@
   endtask
 
   // ==========================================================================
+  // OVERFLOW AT A DOUBLE EDGE
+  // ==========================================================================
+
+  // A lane that takes words while the others stay empty releases no line, so it holds
+  // DESKEW_DEPTH words in its deskew buffer and FIFO_ENTRIES in its FIFO, and each word
+  // after them on the next lane cycle is a write into a full FIFO. The flush that the
+  // first of these writes starts frees an entry after nine of them at the earliest, so
+  // all eight of a burst count. The overflow reaches the release controller about 40
+  // cycles after the lane first reports a word, inside the 64 cycles in which a lane may
+  // hold words while another stays empty.
+  localparam int BURST_OVERFLOWS = 8;
+  localparam int BURST_FILL = DESKEW_DEPTH + FIFO_ENTRIES;
+  localparam int BURST_WORDS = BURST_FILL + BURST_OVERFLOWS;
+  localparam int BURST_LEAD = 120;  // cycles for the line before it
+
+  // A word driven at a lane edge changes the overflow crossing's source five edges later
+  // (input register, two pipeline stages, FIFO write, overflow flag). The bench sees the
+  // replay request ten core edges after the first one that takes that change (second
+  // synchronizer stage, lane report, release decision, four stages of the ALIGN entry,
+  // protocol unit, east end, sample).
+  localparam int CROSSING_EDGES = 5;
+  localparam int REQUEST_EDGES = 10;
+
+  // first word to fourth overflow
+  localparam int DOUBLE_OFFSET = BURST_FILL + CROSSING_EDGES + BURST_OVERFLOWS / 2 - 1;
+
+  int double_bursts = 0;
+
+  // rising edge in ps
+  function automatic longint edge_ps(real phase, real period, longint index);
+    return longint'((phase + real'(index) * period) * 1000.0);
+  endfunction
+
+  function automatic longint lane_edge_ps(int lane, longint index);
+    return edge_ps(lane_phase[lane], lane_period[lane], index);
+  endfunction
+
+  // core edge that takes a change
+  function automatic longint core_edge_after(longint time_ps);
+    longint index;
+    index = longint'($floor((real'(time_ps) / 1000.0 - core_phase) / core_period));
+    if (index < 0) index = 0;
+    while (edge_ps(core_phase, core_period, index) <= time_ps) index++;
+    while (index > 0 && edge_ps(core_phase, core_period, index - 1) > time_ps) index--;
+    return index;
+  endfunction
+
+  // Lane edge that drives the first word of a burst. On a fast lane the fourth and fifth
+  // overflows change the crossing's source at two lane edges that one core edge takes.
+  // No marker may come among the words of a burst.
+  function automatic longint burst_start(int lane, longint earliest);
+    longint start;
+    longint pair;
+    longint marker;
+    start = earliest;
+    forever begin
+      if (lane_period[lane] < core_period) begin
+        pair = start + DOUBLE_OFFSET;
+        while (core_edge_after(lane_edge_ps(lane, pair)) != core_edge_after(lane_edge_ps(lane, pair + 1))) pair++;
+        start = pair - DOUBLE_OFFSET;
+      end
+      marker = lane_edges[lane] + marker_countdown[lane] + lane_skew[lane];
+      while (marker < start) marker += MARKER_SPACING;
+      if (marker >= start + BURST_WORDS) return start;
+      start = marker + 1;
+    end
+  endfunction
+
+  // The idle link's replay timer runs out every REPLAY_TIMEOUT cycles, and a request that
+  // reaches the transmitter while a line is unacknowledged sends that line again. A burst
+  // follows an accept, so the timer cannot run out before its overflow.
+  function automatic bit timer_clear(int cycles);
+    longint restart;
+    restart = (last_accept_cycle > last_pulse_cycle) ? last_accept_cycle : last_pulse_cycle;
+    return cycle > last_pulse_cycle + tx_latency + 2 && cycle + cycles < restart + longint'(timeout_value);
+  endfunction
+
+  task automatic timed_overflow(int lane);
+    logic [31:0] values [LANES];
+    longint start;
+    realtime start_time;
+    longint flip_ps;
+    longint early;
+    longint late;
+    longint queued;
+    longint pulses_before;
+    int id;
+    wait_idle(60, 20000, "before an overflow burst");
+    start = burst_start(lane, lane_edges[lane] + 2 * BURST_LEAD);
+    start_time = lane_edge_ps(lane, start) / 1000.0;
+    if (lane_period[lane] < core_period) double_bursts++;
+
+    // line before the burst
+    while ($realtime < start_time - BURST_LEAD * core_period || !timer_clear(40)) @(posedge core_clk);
+    id = line_count + new_lines.size();
+    send_data(1);
+    while (!accepted_cycle.exists(id) && !failed) begin
+      @(posedge core_clk);
+      if ($realtime > start_time - 10 * core_period) begin
+        fail($sformatf("lane %0d: the line before the burst was not accepted in time", lane));
+        return;
+      end
+    end
+
+    // burst on the lane
+    line_hold_until = lane_edge_ps(lane, start - lane_skew[lane]) / 1000.0 - lane_period[lane] / 4.0;
+    pulses_before = pulses_total;
+    queued = cycle;
+    repeat (BURST_WORDS) line_masks.push_back(LANES'(1) << lane);
+    predict_valid = 1'b0;
+    last_lane_event_cycle = cycle;
+    send_data(BURST_WORDS);
+
+    // A change at the instant of a core edge is taken by the next one. The model places an
+    // edge within a picosecond of its generator, so a change that close may be taken by either.
+    flip_ps = lane_edge_ps(lane, start + BURST_FILL + CROSSING_EDGES);
+    early = core_edge_after(flip_ps - 1) + 1 + REQUEST_EDGES;
+    late = core_edge_after(flip_ps + 1) + 1 + REQUEST_EDGES;
+
+    // replay request and sampled words
+    while (pulses_total == pulses_before && cycle < late + 100 && !failed) @(posedge core_clk);
+    if (pulses_total == pulses_before || last_pulse_cycle < early || last_pulse_cycle > late) begin
+      fail($sformatf("lane %0d: replay request of the overflow in cycle %0d, the clock model gives %0d to %0d", lane,
+                     (pulses_total == pulses_before) ? -1 : last_pulse_cycle, early, late));
+      return;
+    end
+    if (data_run_first[lane] != start + 1 || data_run_words[lane] != BURST_WORDS) begin
+      fail($sformatf("lane %0d: burst of %0d words sampled from lane edge %0d, planned %0d from %0d", lane,
+                     data_run_words[lane], data_run_first[lane], BURST_WORDS, start + 1));
+      return;
+    end
+    overflow_model[lane].add_event(queued, cycle + 10, BURST_OVERFLOWS, BURST_OVERFLOWS);
+    entries_model.add_event(queued, cycle + 10, 1, 1);
+    wait_idle(60, 20000, "overflow burst");
+
+    // counts checked by the models
+    read_status(values);
+    clear_status();
+  endtask
+
+  // one burst on each lane
+  task automatic run_overflow();
+    logic [31:0] value;
+    bring_up(1'b1);
+    access(1'b1, REG_REPLAY_TIMEOUT, 32'd300, value);
+    sync_counters();
+    for (int lane = 0; lane < LANES && !failed; lane++) timed_overflow(lane);
+    $display("overflows: %0d bursts of %0d, %0d of them across a double edge of the lane clock", LANES,
+             BURST_OVERFLOWS, double_bursts);
+    read_all_status();
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // START
   // ==========================================================================
 
@@ -2764,6 +2965,11 @@
         credit_capacity = 64;
         watchdog_cycles = 30000;
       end
+      "overflow": begin
+        lanes_apart();
+        credit_capacity = 64;
+        watchdog_cycles = 40000;
+      end
       "stall_dup": begin
         lanes_apart();
         for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = $urandom_range(10);
@@ -2793,6 +2999,7 @@
       "stall_dup": run_stall_dup();
       "status": run_status();
       "align": run_align();
+      "overflow": run_overflow();
       default: ;
     endcase
   end
diff -ruN a/tb/unit/d2d_lane_status_tb.sv b/tb/unit/d2d_lane_status_tb.sv
--- a/tb/unit/d2d_lane_status_tb.sv
+++ b/tb/unit/d2d_lane_status_tb.sv
@@ -9,18 +9,21 @@
   localparam int LENGTH_RANGE = 1 << 17;
 
   // STIMULUS CODES
-  typedef logic [7:0] stimulus_t;
-  localparam stimulus_t NONE = 8'h00;
-  localparam stimulus_t RESET = 8'h01;
-  localparam stimulus_t ABANDON = 8'h02;
-  localparam stimulus_t CLEAR = 8'h04;
-  localparam stimulus_t CRC_ERROR = 8'h08;
-  localparam stimulus_t OVERFLOW = 8'h10;
-  localparam stimulus_t MISMATCH = 8'h20;
-  localparam stimulus_t MARKER = 8'h40;
-  localparam stimulus_t FIRST = 8'h80;
+  // The overflow count of a cycle is {OVERFLOW_PAIR, OVERFLOW}, so both together are three overflows.
+  typedef logic [8:0] stimulus_t;
+  localparam stimulus_t NONE = 9'h000;
+  localparam stimulus_t RESET = 9'h001;
+  localparam stimulus_t ABANDON = 9'h002;
+  localparam stimulus_t CLEAR = 9'h004;
+  localparam stimulus_t CRC_ERROR = 9'h008;
+  localparam stimulus_t OVERFLOW = 9'h010;
+  localparam stimulus_t MISMATCH = 9'h020;
+  localparam stimulus_t MARKER = 9'h040;
+  localparam stimulus_t FIRST = 9'h080;
+  localparam stimulus_t OVERFLOW_PAIR = 9'h100;
+  localparam stimulus_t OVERFLOW_TRIPLE = OVERFLOW | OVERFLOW_PAIR;
   localparam stimulus_t EVENTS = CRC_ERROR | OVERFLOW | MISMATCH;
-  localparam stimulus_t EVERYTHING = 8'hFF;
+  localparam stimulus_t EVERYTHING = 9'h1FF;
 
   // PORTS
   logic clk;
@@ -29,7 +32,7 @@
   wire abandon = inputs[1];
   wire stat_clear = inputs[2];
   wire crc_error_event = inputs[3];
-  wire overflow_event = inputs[4];
+  wire [1:0] overflow_events = {inputs[8], inputs[4]};
   wire mismatch_event = inputs[5];
   wire marker_event = inputs[6];
   wire first_event = inputs[7];
@@ -41,7 +44,7 @@
     .abandon         (abandon),
     .stat_clear      (stat_clear),
     .crc_error_event (crc_error_event),
-    .overflow_event  (overflow_event),
+    .overflow_events (overflow_events),
     .mismatch_event  (mismatch_event),
     .marker_event    (marker_event),
     .first_event     (first_event),
@@ -85,6 +88,9 @@
   int stray_first_events = 0;
   int crc_saturated_events = 0;
   int overflow_saturated_events = 0;
+  int overflow_counts [4];
+  int overflow_limit_crossings = 0;
+  int clears_with_overflow_counts = 0;
   int mismatch_saturated_events = 0;
   int clears_with_events = 0;
 
@@ -109,16 +115,24 @@
       expected = '0;
     end else if (inputs !== NONE) begin
       // event counters
+      overflow_counts[overflow_events]++;
       if (stat_clear) begin
-        if (crc_error_event || overflow_event || mismatch_event) clears_with_events++;
+        if (crc_error_event || overflow_events != 0 || mismatch_event) clears_with_events++;
+        if (overflow_events > 1) clears_with_overflow_counts++;
         crc_errors = {7'd0, crc_error_event};
-        overflows = {3'd0, overflow_event};
+        overflows = 4'(overflow_events);
         mismatches = {3'd0, mismatch_event};
       end else begin
         if (crc_error_event && crc_errors == 8'hFF) crc_saturated_events++;
         else if (crc_error_event) crc_errors++;
-        if (overflow_event && overflows == 4'hF) overflow_saturated_events++;
-        else if (overflow_event) overflows++;
+        if (overflow_events != 0 && overflows == 4'hF) begin
+          overflow_saturated_events++;
+        end else if (overflows + overflow_events > 15) begin
+          overflow_limit_crossings++;
+          overflows = 4'hF;
+        end else begin
+          overflows += overflow_events;
+        end
         if (mismatch_event && mismatches == 4'hF) mismatch_saturated_events++;
         else if (mismatch_event) mismatches++;
       end
@@ -252,6 +266,7 @@
       random_pulses(2, pick(20_000, 5_000, 1_000, 200, 0), edges);
       random_pulses(3, $urandom_range(10_000, 60_000), edges);
       random_pulses(4, $urandom_range(10_000, 60_000), edges);
+      random_pulses(8, $urandom_range(10_000, 60_000), edges);
       random_pulses(5, $urandom_range(10_000, 60_000), edges);
       random_pulses(6, first_rate * pick(1, 2, 2, 4, 4) / 2, edges);
       random_pulses(7, first_rate, edges);
@@ -315,6 +330,39 @@
     apply(CLEAR | MISMATCH);
     expect_status(0, 0, 1, 0, "clear with a mismatch");
     apply(CLEAR);
+
+    // several overflows in a cycle
+    apply(OVERFLOW_PAIR);
+    expect_status(0, 2, 0, 0, "two overflows");
+    apply(OVERFLOW_TRIPLE);
+    expect_status(0, 5, 0, 0, "three overflows");
+    repeat (3) apply(OVERFLOW_TRIPLE);
+    expect_status(0, 14, 0, 0, "three overflows three times");
+    apply(OVERFLOW_PAIR);
+    expect_status(0, 15, 0, 0, "two overflows from 14");
+    apply(OVERFLOW_TRIPLE);
+    expect_status(0, 15, 0, 0, "three overflows at the limit");
+    apply(CLEAR | OVERFLOW_PAIR);
+    expect_status(0, 2, 0, 0, "clear with two overflows");
+    apply(CLEAR | OVERFLOW_TRIPLE);
+    expect_status(0, 3, 0, 0, "clear with three overflows");
+    repeat (3) apply(OVERFLOW_TRIPLE);
+    apply(OVERFLOW);
+    expect_status(0, 13, 0, 0, "thirteen overflows");
+    apply(OVERFLOW_PAIR);
+    expect_status(0, 15, 0, 0, "two overflows from 13");
+    apply(CLEAR | EVENTS);
+    repeat (4) apply(OVERFLOW_TRIPLE);
+    expect_status(1, 13, 1, 0, "four times three overflows after a clear");
+    apply(OVERFLOW_TRIPLE);
+    expect_status(1, 15, 1, 0, "three overflows from 13");
+    apply(CLEAR);
+    repeat (4) apply(OVERFLOW_TRIPLE);
+    apply(OVERFLOW_PAIR);
+    expect_status(0, 14, 0, 0, "fourteen overflows");
+    apply(OVERFLOW_TRIPLE);
+    expect_status(0, 15, 0, 0, "three overflows from 14");
+    apply(CLEAR);
   endtask
 
   task automatic latency_cases();
@@ -505,6 +553,8 @@
     $display("coverage: %0d stray first events, %0d %0d %0d events at saturation, %0d clears with events",
              stray_first_events, crc_saturated_events, overflow_saturated_events, mismatch_saturated_events,
              clears_with_events);
+    $display("coverage: %0d cycles with two overflows, %0d with three, %0d sums past the limit, %0d clears with two or three",
+             overflow_counts[2], overflow_counts[3], overflow_limit_crossings, clears_with_overflow_counts);
     expect_coverage("measurement lengths after the directed cases", distinct_lengths - checked_lengths, 80);
     expect_coverage("measurements of 1001 to 65534 edges", long_completions, 2);
     expect_coverage("completions", completions, 3000);
@@ -519,6 +569,10 @@
     expect_coverage("events at a saturated overflow count", overflow_saturated_events, 50);
     expect_coverage("events at a saturated mismatch count", mismatch_saturated_events, 50);
     expect_coverage("clears with an event", clears_with_events, 50);
+    expect_coverage("cycles with two overflows", overflow_counts[2], 1000);
+    expect_coverage("cycles with three overflows", overflow_counts[3], 100);
+    expect_coverage("overflow sums past the limit", overflow_limit_crossings, 20);
+    expect_coverage("clears with two or three overflows", clears_with_overflow_counts, 10);
 
     $display("UNIT PASS d2d_lane_status: %0d edges, %0d measurements of %0d lengths, seed %0d",
              cycle, completions, distinct_lengths, seed);
diff -ruN a/tests/test_unit_lane_reset.py b/tests/test_unit_lane_reset.py
--- a/tests/test_unit_lane_reset.py
+++ b/tests/test_unit_lane_reset.py
@@ -10,6 +10,7 @@
     RTL / "d2d_clock_mux.sv",
     RTL / "d2d_sync.sv",
     RTL / "d2d_pulse_sync.sv",
+    RTL / "d2d_event_sync.sv",
     RTL / "d2d_reset_sync.sv",
     RTL / "d2d_lane_rx.sv",
     RTL / "d2d_lane_fifo.sv",
diff -ruN a/tests/test_unit_status.py b/tests/test_unit_status.py
--- a/tests/test_unit_status.py
+++ b/tests/test_unit_status.py
@@ -21,6 +21,14 @@
         "assign timer_full = {timer_high, timer_low} == 16'hFFFF;",
         "assign timer_full = {timer_high, timer_low | 8'h20} == 16'hFFFF;",
     ),
+    "overflow_limit_of_one_event": (
+        "    else if (overflow_sum[4])",
+        "    else if (overflows == 4'hF)",
+    ),
+    "overflow_clear_keeps_one_event": (
+        "      overflows <= {2'd0, overflow_events};",
+        "      overflows <= {3'd0, |overflow_events};",
+    ),
 }
 
 
