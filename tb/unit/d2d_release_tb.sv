// Unit bench of the release controller d2d_release. The bench drives the eight lanes' reports
// directly and checks every output at every clock edge against a reference built from the rules
// of the interface, sections "Deskew and release", "Deskew and lane status" and "Release timing",
// and of the specification, sections "Release and alignment" and "FIFO depth".
//
// Edges are numbered from the start of the simulation. The bench registers the lane reports at a
// rising edge, as a partition does, and in[e] names the reports registered at edge e. The decision
// that the controller registers at edge e reads the reports in[e - 1] (interface, "Release
// timing"), and out[e] names the outputs registered at edge e.
//
// Reference rules, by the edge of the decision:
// - Flush: rel_flush is high from the entry edge e0 (the last reset edge, a failure, or the exit
//   from RUN) through e0 + 23, 24 cycles, and until a decision reads every lane up. It must then
//   fall within FLUSH_SLACK edges.
// - First heads: a lane's first head is the head that it reports with its first nonzero count
//   after rel_flush falls. Heads are compared modulo 64: h_i is at or after h_j when
//   (h_i - h_j) mod 64 is below 32.
// - Partial targets: each new latest first head is sent with a one-cycle rel_align, rel_seq equal
//   to it, four edges after the report that shows it (specification, "Release and alignment").
//   While the first heads have no latest, as when two lie exactly 32 apart, nothing is sent
//   (interface, "Deskew and release").
// - Head decision: once every lane has a first head (report edge r), H is the latest. If every
//   first head lies within 20 of H, rel_align sends T = H + min(23, max(0, a - 10)), where a is the
//   most that a lane holds from H: (head + count - H) mod 64, 0 for an empty lane or a negative
//   difference (bit 5 set), plus 16 for a lane whose count is 24. Otherwise align_failure pulses and
//   the flush starts again. The counts reach the decision through the report, the sample, the
//   end-of-words, held-word and maximum stages, so the decision comes at r + 5 at the earliest;
//   the bench holds every report steady from r until the decision and requires it by r + 8.
// - Head compare: every edge whose decision is made in the check registers, per lane, at T (a
//   count above 0 and head T) and past T (a count above 0 and a head 1 to 20 after T) from
//   in[e - 1]. Every other edge, the target's rel_align edge a among them, and every reset edge
//   clear both. The decision at edge e therefore reads the compare of in[e - 2] from a + 2 on, and
//   none at a + 1.
// - Target check, with the target's rel_align at edge a: when in[e - 1] shows a lane down or an
//   overflow, the flush starts again at e without align_failure. Otherwise the decision releases
//   line T (rel_valid, rel_seq = T) when the compare has every lane at T and in[e - 1] shows every
//   count above the strobes in flight, and RUN starts with it. Otherwise, when the compare has a
//   lane past T, that lane has lost word T, and align_failure pulses at e and the flush starts
//   again. With no release at edges a + 1 to a + 64, align_failure pulses at a + 64 and the flush
//   starts again.
// - RUN: the decision at edge e releases a line when every count in in[e - 1] exceeds the strobes
//   of the decisions at e - 1, e - 2 and e - 3, and rel_seq advances by one with each release. It
//   leaves RUN with align_entry and rel_flush when in[e - 1] shows a lane down or an overflow, when
//   the line released at e - 4 returned a cleared flag (word_ok, registered with line_valid at
//   e - 1), or at the 64th decision in a row in RUN that finds some lane empty while another holds
//   words.
// - line_valid follows rel_valid by three edges, at the lane slice stage of the line (specification,
//   "Top line path"), and align_drop follows align_entry by the same three edges, so an entry
//   reaches the protocol unit after every line released before it.
//
// The lanes behave as partitions do: they show words after a flush no earlier than two edges after
// rel_flush falls, a lane that holds words at the head decision has its head from 20 before H to
// H, a lane keeps head T once it shows it in the check, and in RUN a lane pops its head in the
// report three edges after a release decision. One exception is deliberate: a lane that shows T at
// the head decision may show a head before T in the first reports of the check, so that a release
// read from the compare alone is seen. The directed cases run first, then RANDOM_CASES random cases
// drawn from +seed (1 by default).
module d2d_release_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int PERIOD = 10;
  localparam int DEPTH = 24;                 // DESKEW_DEPTH
  localparam int FLUSH_CYCLES = 24;
  localparam int FLUSH_SLACK = 2;
  localparam int SKEW_LIMIT = DEPTH - 4;     // 20
  localparam int HELD_LIMIT = DEPTH - 14;    // 10
  localparam int FIFO_WORDS = 16;
  localparam int OFFSET_LIMIT = 23;
  localparam int PARTIAL_DELAY = 4;
  localparam int DECISION_FIRST = 5;
  localparam int DECISION_LAST = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int STALL_CYCLES = 64;
  localparam int LINE_DELAY = 3;
  localparam int HIST = 256;
  localparam int NEVER = 1000;
  localparam int RANDOM_CASES = 80;
  localparam int WATCHDOG_EDGES = 400_000;

  // PORTS
  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic [7:0]      lane_up = '0;
  logic [7:0][4:0] lane_count = '0;
  logic [7:0][5:0] lane_head_seq = '0;
  logic [7:0]      lane_overflow = '0;
  logic [7:0]      word_ok = '0;
  logic            rel_valid;
  logic [5:0]      rel_seq;
  logic            rel_flush;
  logic            rel_align;
  logic            line_valid;
  logic            align_drop;
  logic            run;
  logic            align_entry;
  logic            align_failure;

  d2d_release dut (
    .clk           (clk),
    .rst           (rst),
    .lane_up       (lane_up),
    .lane_count    (lane_count),
    .lane_head_seq (lane_head_seq),
    .lane_overflow (lane_overflow),
    .word_ok       (word_ok),
    .rel_valid     (rel_valid),
    .rel_seq       (rel_seq),
    .rel_flush     (rel_flush),
    .rel_align     (rel_align),
    .line_valid    (line_valid),
    .align_drop    (align_drop),
    .run           (run),
    .align_entry   (align_entry),
    .align_failure (align_failure)
  );

  // CLOCK AND WATCHDOG
  always #(PERIOD / 2) clk = !clk;

  initial begin : watchdog
    #(WATCHDOG_EDGES * PERIOD);
    $fatal(1, "watchdog: no result after %0d edges", WATCHDOG_EDGES);
  end

  // RANDOM NUMBERS (xorshift32, seeded by +seed)
  logic [31:0] random_state = 32'h2545F491;

  function automatic int rnd(input int n);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (n <= 1) ? 0 : int'(random_state[30:0] % n);
  endfunction

  // HISTORY
  // Indexed by edge modulo HIST.
  logic            h_rst [HIST];
  logic [7:0]      h_up [HIST];
  logic [7:0][4:0] h_cnt [HIST];
  logic [7:0][5:0] h_head [HIST];
  logic [7:0]      h_ovf [HIST];
  logic [7:0]      h_wok [HIST];
  logic            o_valid [HIST];
  logic            o_flush [HIST];
  logic            x_rel [HIST];      // release decided by the reference
  logic            x_entry [HIST];    // ALIGN entry decided by the reference

  initial
    for (int i = 0; i < HIST; i++) begin
      x_rel[i] = 0;
      x_entry[i] = 0;
      o_valid[i] = 0;
      o_flush[i] = 0;
    end

  function automatic int at(input int e);
    return ((e % HIST) + HIST) % HIST;
  endfunction

  // HEAD RULES
  // {found, value}: the latest of the marked heads, compared modulo 64 within a window of 32.
  function automatic logic [6:0] latest_of(input logic [7:0] valid, input logic [7:0][5:0] head);
    logic [6:0] result;
    logic       ok;
    logic [5:0] difference;
    result = '0;
    for (int i = 0; i < LANES; i++) begin
      ok = valid[i];
      for (int j = 0; j < LANES; j++) begin
        difference = head[i] - head[j];
        if (valid[j] && difference[5]) ok = 1'b0;
      end
      if (ok) result = {1'b1, head[i]};
    end
    return result;
  endfunction

  // The largest distance by which a marked head lies before the head H.
  function automatic int spread_of(input logic [7:0] valid, input logic [7:0][5:0] head, input logic [5:0] latest);
    logic [5:0] difference;
    int         spread;
    spread = 0;
    for (int j = 0; j < LANES; j++) begin
      difference = latest - head[j];
      if (valid[j] && int'(difference) > spread) spread = int'(difference);
    end
    return spread;
  endfunction

  // Words that a lane holds from H at the head decision. The variants other than RULE_DOCUMENT
  // are plausible misreadings, used only to count the cases that tell them apart.
  localparam int RULE_DOCUMENT = 0;
  localparam int RULE_EMPTY_AS_DIFFERENCE = 1;
  localparam int RULE_NO_FIFO = 2;
  localparam int RULE_NEGATIVE_AS_POSITIVE = 3;

  function automatic int held_words(input logic [5:0] latest, input logic [4:0] count, input logic [5:0] head,
                                    input int rule);
    logic [5:0] after_head;
    int         held;
    after_head = head + 6'(count) - latest;
    if (count == 5'd0 && rule != RULE_EMPTY_AS_DIFFERENCE) held = 0;
    else if (after_head[5] && rule != RULE_NEGATIVE_AS_POSITIVE) held = 0;
    else held = int'(after_head);
    if (count == 5'(DEPTH) && rule != RULE_NO_FIFO) held += FIFO_WORDS;
    return held;
  endfunction

  function automatic int most_held(input logic [5:0] latest, input logic [7:0][4:0] count,
                                   input logic [7:0][5:0] head, input int rule);
    int most;
    int held;
    most = 0;
    for (int k = 0; k < LANES; k++) begin
      held = held_words(latest, count[k], head[k], rule);
      if (held > most) most = held;
    end
    return most;
  endfunction

  function automatic int offset_of(input int most, input bit clamp);
    int offset;
    offset = (most > HELD_LIMIT) ? most - HELD_LIMIT : 0;
    if (clamp && offset > OFFSET_LIMIT) offset = OFFSET_LIMIT;
    return offset;
  endfunction

  // COVERAGE
  int cov_flushes;
  int cov_flush_waits;
  int cov_fills;
  int cov_partials;
  int cov_fills_eight_partials;
  int cov_fills_one_partial;
  int cov_fills_many_edges;
  int cov_fills_shared_edge;
  int cov_targets;
  int cov_a_zero;
  int cov_offset_mid;
  int cov_offset_limit_exact;
  int cov_offset_clamped;
  int cov_empty_decides;
  int cov_empty_high_h;
  int cov_fifo_decides;
  int cov_negative_decides;
  int cov_wrapped_heads;
  int cov_wrapped_targets;
  int cov_window_20;
  int cov_window_21;
  int cov_window_failures;
  int cov_window_32;
  int cov_timeouts;
  int cov_late_timeouts;
  int cov_past_target;
  int cov_past_held;
  int cov_far_before_target;
  int cov_empty_at_target;
  int cov_last_chance;
  int cov_heads_ignored;
  int cov_check_held;
  int cov_check_first_held;
  int cov_compare_releases;
  int cov_check_down;
  int cov_check_overflow;
  int cov_check_restart_at_target;
  int cov_releases;
  int cov_in_flight_blocks;
  int cov_in_flight_three;
  int cov_leave_down;
  int cov_leave_overflow;
  int cov_leave_flag;
  int cov_leave_stall;
  int cov_stall_63;
  int cov_flag_noise;
  int cov_resets;
  int checks;

  // REFERENCE
  typedef enum int { M_IDLE, M_FLUSH, M_FILL, M_CHECK, M_RUN } ref_state_t;

  ref_state_t      m_state = M_IDLE;
  int              now = -1;
  int              m_e0;
  int              m_extra;
  int              m_fd;
  int              m_r;
  logic [7:0]      m_fh_valid;
  logic [7:0][5:0] m_fh;
  int              m_fill_edges;
  int              m_fill_partials;
  bit              m_shared_edge;
  bit              m_partial_sent;
  logic [5:0]      m_partial;
  logic            l_found [HIST];
  logic [5:0]      l_value [HIST];
  bit              m_ok;
  logic [5:0]      m_H;
  logic [5:0]      m_T;
  int              m_spread;
  int              m_a;
  int              m_align_edge;
  bit              m_at_target = 0;   // compare registered at the last edge
  bit              m_past_target = 0;
  logic [5:0]      m_next;
  int              m_stall;
  int              m_stall_longest;
  bit              m_down_seen;

  initial
    for (int i = 0; i < HIST; i++) l_found[i] = 0;

  ref_state_t      m_state_before;    // reference state before the edge being checked

  // Expected outputs of one edge
  logic       x_valid, x_flush, x_align, x_run, x_entry_now, x_fail;
  logic [5:0] x_seq;
  string      x_seq_reason;

  // Each lane's report as count@head, lane 0 first
  function automatic string reports_of(input int e);
    string text;
    text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, $sformatf(" %0d@%0d", h_cnt[at(e)][k], h_head[at(e)][k])};
    return text;
  endfunction

  task automatic mismatch(input string what);
    $display("MISMATCH at edge %0d (reference state %s before the edge): %s", now, m_state_before.name(), what);
    $display("  out: rel_valid %b rel_seq %0d rel_flush %b rel_align %b line_valid %b align_drop %b run %b align_entry %b align_failure %b",
             rel_valid, rel_seq, rel_flush, rel_align, line_valid, align_drop, run, align_entry, align_failure);
    for (int d = 5; d >= 0; d--)
      $display("  in[%0d]: up %b overflow %b word_ok %b count@head%s", now - d, h_up[at(now - d)],
               h_ovf[at(now - d)], h_wok[at(now - d)], reports_of(now - d));
    $fatal(1, "MISMATCH at edge %0d: %s", now, what);
  endtask

  task automatic compare(input string name, input logic got, input logic want);
    checks++;
    if (got !== want) mismatch($sformatf("%s is %b, expected %b", name, got, want));
  endtask

  function automatic int in_flight(input int e);
    return int'(x_rel[at(e - 1)]) + int'(x_rel[at(e - 2)]) + int'(x_rel[at(e - 3)]);
  endfunction

  task automatic enter_flush(input int e);
    m_state = M_FLUSH;
    m_e0 = e;
    m_extra = 0;
    m_stall = 0;
    m_down_seen = 0;
    x_flush = 1'b1;
    cov_flushes++;
  endtask

  task automatic start_fill(input int e);
    m_state = M_FILL;
    m_fd = e;
    m_r = -1;
    m_fh_valid = '0;
    m_partial_sent = 0;
    m_fill_edges = 0;
    m_fill_partials = 0;
    m_shared_edge = 0;
    if (m_down_seen) cov_flush_waits++;
  endtask

  // The head decision, from the first heads and the reports of edge r.
  task automatic decide_heads(input int r);
    logic [6:0]      latest;
    logic [7:0][4:0] count;
    logic [7:0][5:0] head;
    int              offset;
    int              other;
    bit              wrapped;
    count = h_cnt[at(r)];
    head = h_head[at(r)];
    latest = latest_of(m_fh_valid, m_fh);
    m_H = latest[5:0];
    m_spread = latest[6] ? spread_of(m_fh_valid, m_fh, m_H) : 64;
    m_ok = latest[6] && m_spread <= SKEW_LIMIT;
    if (!latest[6]) begin
      wrapped = 0;
      for (int i = 0; i < LANES; i++)
        for (int j = 0; j < LANES; j++)
          if (6'(m_fh[i] - m_fh[j]) == 6'd32) wrapped = 1;
      if (wrapped) cov_window_32++;
    end
    if (!m_ok) begin
      if (latest[6] && m_spread == SKEW_LIMIT + 1) cov_window_21++;
      cov_window_failures++;
      return;
    end
    if (m_spread == SKEW_LIMIT) cov_window_20++;
    wrapped = 0;
    for (int k = 0; k < LANES; k++)
      if (m_fh[k] > m_H) wrapped = 1;
    if (wrapped) cov_wrapped_heads++;
    m_a = most_held(m_H, count, head, RULE_DOCUMENT);
    offset = offset_of(m_a, 1);
    m_T = m_H + 6'(offset);
    if (m_T < m_H) cov_wrapped_targets++;
    cov_targets++;
    if (m_a == 0) cov_a_zero++;
    if (m_a >= HELD_LIMIT + 1 && m_a <= HELD_LIMIT + OFFSET_LIMIT) cov_offset_mid++;
    if (m_a == HELD_LIMIT + OFFSET_LIMIT) cov_offset_limit_exact++;
    if (m_a > HELD_LIMIT + OFFSET_LIMIT) cov_offset_clamped++;
    other = offset_of(most_held(m_H, count, head, RULE_EMPTY_AS_DIFFERENCE), 1);
    if (other != offset) begin
      cov_empty_decides++;
      if (m_H >= 33 && m_H <= 52) cov_empty_high_h++;
    end
    if (offset_of(most_held(m_H, count, head, RULE_NO_FIFO), 1) != offset) cov_fifo_decides++;
    if (offset_of(most_held(m_H, count, head, RULE_NEGATIVE_AS_POSITIVE), 1) != offset) cov_negative_decides++;
  endtask

  task automatic check_edge(input int e);
    int         previous;
    logic [6:0] latest;
    logic [7:0] filled;
    bit         all_up;
    bit         overflow;
    bit         ready;
    bit         at_target;
    bit         past_target;
    bit         compare_at;
    bit         compare_past;
    logic [5:0] beyond;
    bit         flag_error;
    bit         stalled;
    int         flight;
    int         j;

    previous = at(e - 1);
    m_state_before = m_state;
    x_valid = 0;
    x_flush = 0;
    x_align = 0;
    x_run = 0;
    x_entry_now = 0;
    x_fail = 0;
    x_seq = 'x;
    all_up = h_up[previous] == 8'hFF;
    overflow = h_ovf[previous] != 8'h00;

    // Head compare
    // The decision reads the compare registered at the last edge; this edge registers in[e - 1]
    // only when its decision is made in the check.
    at_target = 1;
    past_target = 0;
    for (int k = 0; k < LANES; k++) begin
      beyond = h_head[previous][k] - m_T;
      if (h_cnt[previous][k] == 5'd0 || beyond != 6'd0) at_target = 0;
      if (h_cnt[previous][k] != 5'd0 && beyond != 6'd0 && beyond <= 6'(SKEW_LIMIT)) past_target = 1;
      if (m_state == M_CHECK && h_cnt[previous][k] != 5'd0 && beyond > 6'(SKEW_LIMIT) &&
          beyond <= 6'(SKEW_LIMIT + 23))
        cov_far_before_target++;
      if (m_state == M_CHECK && h_cnt[previous][k] == 5'd0 && beyond == 6'd0) cov_empty_at_target++;
    end
    compare_at = m_at_target;
    compare_past = m_past_target;
    m_at_target = !h_rst[previous] && m_state == M_CHECK && at_target;
    m_past_target = !h_rst[previous] && m_state == M_CHECK && past_target;

    if (h_rst[previous]) begin
      // Reset edge
      if (m_state != M_IDLE && m_state != M_FLUSH) cov_resets++;
      enter_flush(e);
      cov_flushes--;
      // A reset clears the strobes and entries on their way to line_valid and align_drop.
      for (int d = 1; d <= LINE_DELAY; d++) begin
        x_rel[at(e - d)] = 0;
        x_entry[at(e - d)] = 0;
      end
    end else begin
      case (m_state)
        M_IDLE: begin
          x_rel[at(e)] = 0;
          x_entry[at(e)] = 0;
          return;
        end

        M_FLUSH: begin
          if (e - 1 >= m_e0 + FLUSH_CYCLES - 1 && !all_up) m_down_seen = 1;
          if (e < m_e0 + FLUSH_CYCLES || !all_up) begin
            x_flush = 1;
            m_extra = 0;
          end else if (rel_flush === 1'b1) begin
            m_extra++;
            if (m_extra > FLUSH_SLACK)
              mismatch($sformatf("rel_flush still high %0d edges after 24 cycles of flush with every lane up", m_extra));
            x_flush = 1;
          end else begin
            start_fill(e);
          end
        end

        M_FILL: begin
          if (m_r >= 0 && (h_cnt[at(e)] != h_cnt[at(m_r)] || h_head[at(e)] != h_head[at(m_r)]))
            $fatal(1, "bench: reports changed before the head decision");
          if (m_r < 0 || e <= m_r + PARTIAL_DELAY) begin
            j = e - PARTIAL_DELAY;
            if (j >= m_fd && l_found[at(j)] && (!m_partial_sent || l_value[at(j)] != m_partial)) begin
              x_align = 1;
              x_seq = l_value[at(j)];
              x_seq_reason = "the latest first head";
              m_partial_sent = 1;
              m_partial = l_value[at(j)];
              m_fill_partials++;
              cov_partials++;
            end
          end else begin
            if (e >= m_r + DECISION_FIRST && (rel_align === 1'b1 || align_failure === 1'b1)) begin
              if (m_fill_partials == LANES) cov_fills_eight_partials++;
              if (m_fill_partials == 1) cov_fills_one_partial++;
              if (m_ok) begin
                x_align = 1;
                x_seq = m_T;
                x_seq_reason = $sformatf("the target T = H + min(23, max(0, a - 10)) with H %0d, a %0d", m_H, m_a);
                m_state = M_CHECK;
                m_align_edge = e;
              end else begin
                x_fail = 1;
                enter_flush(e);
              end
            end else if (e >= m_r + DECISION_LAST) begin
              if (m_ok)
                mismatch($sformatf("no head decision by edge %0d, %0d edges after every lane had a first head (expected rel_align with T %0d)",
                                   e, DECISION_LAST, m_T));
              else
                mismatch($sformatf("no head decision by edge %0d, %0d edges after every lane had a first head (expected align_failure)",
                                   e, DECISION_LAST));
            end
          end
        end

        M_CHECK: begin
          ready = 1;
          flight = in_flight(e);
          for (int k = 0; k < LANES; k++)
            if (int'(h_cnt[previous][k]) <= flight) ready = 0;

          if (all_up && !overflow && ready && !compare_at) cov_heads_ignored++;
          if (all_up && !overflow && ready && at_target && !compare_at) begin
            cov_check_held++;
            if (e == m_align_edge + 1) cov_check_first_held++;
          end
          if (past_target && !compare_past) cov_past_held++;

          if (!all_up || overflow) begin
            if (!all_up) cov_check_down++;
            else cov_check_overflow++;
            if (ready && compare_at) cov_check_restart_at_target++;
            enter_flush(e);
          end else if (ready && compare_at) begin
            x_valid = 1;
            x_seq = m_T;
            x_seq_reason = "the target";
            x_run = 1;
            m_state = M_RUN;
            m_next = m_T + 6'd1;
            m_stall = 0;
            m_stall_longest = 0;
            cov_releases++;
            if (!at_target) cov_compare_releases++;
            if (e == m_align_edge + CHECK_CYCLES) cov_last_chance++;
          end else if (compare_past || e == m_align_edge + CHECK_CYCLES) begin
            x_fail = 1;
            if (compare_past) cov_past_target++;
            else cov_timeouts++;
            if (!compare_past && ready && at_target) cov_late_timeouts++;
            enter_flush(e);
          end
        end

        M_RUN: begin
          flight = in_flight(e);
          filled = '0;
          ready = 1;
          for (int k = 0; k < LANES; k++) begin
            filled[k] = h_cnt[previous][k] != 5'd0;
            if (int'(h_cnt[previous][k]) <= flight) ready = 0;
          end
          flag_error = x_rel[at(e - LINE_DELAY - 1)] && h_wok[previous] != 8'hFF;
          if (!x_rel[at(e - LINE_DELAY - 1)] && h_wok[previous] != 8'hFF) cov_flag_noise++;
          stalled = (filled != 8'h00) && (filled != 8'hFF);
          m_stall = stalled ? m_stall + 1 : 0;
          if (!all_up || overflow || flag_error || m_stall >= STALL_CYCLES) begin
            if (!all_up) cov_leave_down++;
            else if (overflow) cov_leave_overflow++;
            else if (flag_error) cov_leave_flag++;
            else cov_leave_stall++;
            x_entry_now = 1;
            enter_flush(e);
          end else begin
            x_run = 1;
            if (m_stall > m_stall_longest) m_stall_longest = m_stall;
            if (!stalled && m_stall_longest == STALL_CYCLES - 1) begin
              cov_stall_63++;
              m_stall_longest = 0;
            end
            for (int k = 0; k < LANES; k++)
              if (flight > 0 && int'(h_cnt[previous][k]) == flight) cov_in_flight_blocks++;
            if (ready) begin
              x_valid = 1;
              x_seq = m_next;
              x_seq_reason = "one more than the last release";
              m_next = m_next + 6'd1;
              cov_releases++;
              if (flight == 3) cov_in_flight_three++;
            end
          end
        end
      endcase
    end

    x_rel[at(e)] = x_valid;
    x_entry[at(e)] = x_entry_now;

    compare("rel_valid", rel_valid, x_valid);
    compare("rel_align", rel_align, x_align);
    compare("rel_flush", rel_flush, x_flush);
    compare("align_failure", align_failure, x_fail);
    compare("align_entry", align_entry, x_entry_now);
    compare("run", run, x_run);
    compare("line_valid", line_valid, x_rel[at(e - LINE_DELAY)]);
    compare("align_drop", align_drop, x_entry[at(e - LINE_DELAY)]);
    if (x_valid || x_align) begin
      checks++;
      if (rel_seq !== x_seq) mismatch($sformatf("rel_seq is %0d, expected %0d, %s", rel_seq, x_seq, x_seq_reason));
    end

    // First heads reported at this edge, for the partial targets four edges on
    if (m_state == M_FILL && m_r < 0) begin
      logic [7:0] new_heads;
      new_heads = '0;
      for (int k = 0; k < LANES; k++)
        if (!m_fh_valid[k] && h_cnt[at(e)][k] != 5'd0) begin
          new_heads[k] = 1;
          m_fh_valid[k] = 1;
          m_fh[k] = h_head[at(e)][k];
        end
      if (new_heads != 8'h00) begin
        m_fill_edges++;
        if ($countones(new_heads) > 1) m_shared_edge = 1;
      end
      latest = latest_of(m_fh_valid, m_fh);
      l_found[at(e)] = latest[6];
      l_value[at(e)] = latest[5:0];
      if (m_fh_valid == 8'hFF) begin
        m_r = e;
        cov_fills++;
        if (m_fill_edges >= 4) cov_fills_many_edges++;
        if (m_shared_edge) cov_fills_shared_edge++;
        decide_heads(e);
      end
    end else begin
      l_found[at(e)] = 0;
    end
  endtask

  always @(negedge clk) begin : monitor
    int e;
    now++;
    e = now;
    h_rst[at(e)] = rst;
    h_up[at(e)] = lane_up;
    h_cnt[at(e)] = lane_count;
    h_head[at(e)] = lane_head_seq;
    h_ovf[at(e)] = lane_overflow;
    h_wok[at(e)] = word_ok;
    o_valid[at(e)] = rel_valid;
    o_flush[at(e)] = rel_flush;
    if (m_state == M_IDLE && !(e > 0 && h_rst[at(e - 1)] === 1'b1)) begin
      x_rel[at(e)] = 0;
      x_entry[at(e)] = 0;
    end else begin
      check_edge(e);
    end
  end

  // LANE MODEL
  // Values that the next edge registers on the lane report ports.
  logic            d_rst = 1'b1;
  logic [7:0]      d_up = '0;
  logic [7:0][4:0] d_cnt = '0;
  logic [7:0][5:0] d_head = '0;
  logic [7:0]      d_ovf = '0;
  logic [7:0]      d_wok = '0;
  int              down_left [LANES];

  task automatic tick;
    @(posedge clk);
    rst <= d_rst;
    lane_up <= d_up;
    lane_count <= d_cnt;
    lane_head_seq <= d_head;
    lane_overflow <= d_ovf;
    word_ok <= d_wok;
    @(negedge clk);
    #1;
  endtask

  // Lane-up, overflow and flag defaults of the next edge. Flags of edges without a line are noise,
  // which the controller must ignore.
  task automatic prepare_edge;
    for (int k = 0; k < LANES; k++) begin
      if (down_left[k] > 0) down_left[k]--;
      d_up[k] = down_left[k] == 0;
    end
    d_ovf = '0;
    d_wok = ~8'(rnd(4) == 0 ? (1 << rnd(LANES)) : 0);
  endtask

  // CASE PARAMETERS
  localparam int RUN_REAL = 0;      // words arrive at per-lane rates and strobes pop them
  localparam int RUN_RANDOM = 1;    // counts drawn at random each edge
  localparam int LEAVE_DOWN = 0;
  localparam int LEAVE_OVERFLOW = 1;
  localparam int LEAVE_FLAG = 2;
  localparam int LEAVE_STALL = 3;
  localparam int LEAVE_STALL_63 = 4; // a 63-edge stall that RUN survives, then a 64-edge one
  localparam int LEAVE_RESET = 5;
  localparam int LEAVE_NONE = -1;

  string      c_name;
  int         c_fill [LANES];
  logic [5:0] c_first [LANES];
  logic [4:0] c_first_count [LANES];
  bit         c_evolve;
  logic [4:0] c_count [LANES];
  logic [5:0] c_head [LANES];
  int         c_arrive [LANES];
  int         c_before;          // 0 empty before the target, 1 words just before it, 2 either,
                                 // 3 words from 1 to 43 before it
  int         c_past_lane;       // a lane that lost word T and shows words after it, or -1
  logic [4:0] c_target_count [LANES];
  int         c_run_edges;
  int         c_run_mode;
  int         c_rate [LANES];
  int         c_leave;
  int         c_leave_lane;
  int         c_down_edges;
  int         c_check_leave;     // LEAVE_DOWN or LEAVE_OVERFLOW in the check, or LEAVE_NONE
  int         c_check_edge;      // edges after the target's rel_align
  int         c_check_lane;
  int         cases;

  // Defaults: every first head is H, all lanes fill together, and every lane holds 4 words from H
  // at the decision.
  // Lane 0 fills two edges after the others with its first head 2 before H, so it is the last
  // lane, and at the decision the others show the values that the case gives them.
  task automatic lane_0_last(input logic [5:0] latest);
    c_fill[0] = 2;
    c_first[0] = latest - 6'd2;
  endtask

  task automatic base_case(input string name, input logic [5:0] latest);
    c_name = name;
    c_evolve = 0;
    c_before = 1;
    c_past_lane = -1;
    c_run_edges = 40;
    c_run_mode = RUN_REAL;
    c_leave = LEAVE_OVERFLOW;
    c_leave_lane = 0;
    c_down_edges = 0;
    c_check_leave = LEAVE_NONE;
    c_check_edge = 1;
    c_check_lane = 0;
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = 0;
      c_first[k] = latest;
      c_first_count[k] = 5'd4;
      c_count[k] = 5'd4;
      c_head[k] = latest;
      c_arrive[k] = 3 + k;
      c_target_count[k] = 5'd3;
      c_rate[k] = 90;
    end
  endtask

  // A lane's reports at the decision, given as its count and the end of its words from H. A lane
  // that holds words has discarded up to H at most, so its head lies from 20 before H to H.
  task automatic decision(input int k, input logic [5:0] latest, input int count, input int end_from_latest);
    c_count[k] = 5'(count);
    c_head[k] = (count == 0) ? 6'd0 : latest + 6'(end_from_latest) - 6'(count);
    if (count != 0 && (end_from_latest > count || end_from_latest < count - SKEW_LIMIT))
      $fatal(1, "bench: case %s puts lane %0d's head outside the 20 words before H", c_name, k);
  endtask

  // Flush: the lanes show their last reports until the flush reaches them and are then empty.
  task automatic flush_phase;
    int guard;
    guard = 0;
    while (m_state == M_FLUSH || m_state == M_IDLE) begin
      prepare_edge();
      if (o_flush[at(now - 1)] === 1'b1 || m_state == M_IDLE) begin
        d_cnt = '0;
        d_head = '0;
      end
      tick();
      if (++guard > 2000) $fatal(1, "bench: the flush did not end in case %s", c_name);
    end
  endtask

  // Fill: lane k reports its first head c_fill[k] edges after the earliest edge that can show a
  // word after the flush (two edges after rel_flush falls: the partition's input register and its
  // report). From the last first head on, every lane shows its decision values.
  task automatic fill_phase;
    int              fill_edge [LANES];
    int              last;
    int              next;
    int              guard;
    logic [7:0]      filled;
    logic [7:0][5:0] first;
    logic [6:0]      latest;
    if (m_state != M_FILL) return;
    filled = '0;
    for (int k = 0; k < LANES; k++) first[k] = c_first[k];
    last = 0;
    for (int k = 0; k < LANES; k++) begin
      fill_edge[k] = m_fd + 2 + c_fill[k];
      if (fill_edge[k] > last) last = fill_edge[k];
    end
    for (int k = 0; k < LANES; k++)
      if (fill_edge[k] == last) begin
        c_count[k] = c_first_count[k];
        c_head[k] = c_first[k];
      end
    guard = 0;
    while (m_state == M_FILL) begin
      next = now + 1;
      prepare_edge();
      for (int k = 0; k < LANES; k++) begin
        if (next >= last) begin
          d_cnt[k] = c_count[k];
          d_head[k] = c_head[k];
        end else if (next < fill_edge[k]) begin
          d_cnt[k] = '0;
          d_head[k] = '0;
        end else if (next == fill_edge[k]) begin
          d_cnt[k] = c_first_count[k];
          d_head[k] = c_first[k];
        end else if (c_evolve && rnd(3) == 0) begin
          latest = latest_of(filled, first);
          d_cnt[k] = 5'(rnd(13));
          d_head[k] = (d_cnt[k] == 0) ? 6'd0 : c_first[k] + 6'(rnd(int'(6'(latest[5:0] - c_first[k])) + 1));
        end
        if (next == fill_edge[k]) filled[k] = 1'b1;
      end
      tick();
      if (++guard > 200) $fatal(1, "bench: the fill did not end in case %s", c_name);
    end
  endtask

  // Target check: lane k shows head T from c_arrive[k] edges after the target's rel_align, and a
  // lane may go down or overflow at c_check_edge.
  task automatic check_phase;
    int         next;
    int         guard;
    logic [5:0] target;
    if (m_state != M_CHECK) return;
    target = m_T;
    guard = 0;
    while (m_state == M_CHECK) begin
      next = now + 1;
      prepare_edge();
      for (int k = 0; k < LANES; k++) begin
        if (k == c_past_lane && next >= m_align_edge + c_arrive[k]) begin
          d_cnt[k] = c_target_count[k];
          d_head[k] = target + 6'(SKEW_LIMIT - (next - m_align_edge - c_arrive[k]) % SKEW_LIMIT);
        end else if (next == m_align_edge + c_arrive[k]) begin
          d_cnt[k] = c_target_count[k];
          d_head[k] = target;
        end else if (next > m_align_edge + c_arrive[k]) begin
          if (rnd(4) == 0 && d_cnt[k] < 5'(DEPTH)) d_cnt[k] = d_cnt[k] + 5'd1;
        end else if (c_before == 1 || (c_before == 2 && rnd(2) == 0)) begin
          d_cnt[k] = 5'(1 + rnd(10));
          d_head[k] = target - 6'(1 + rnd(3));
        end else if (c_before == 3) begin
          d_cnt[k] = 5'(1 + rnd(DEPTH));
          d_head[k] = target - 6'(1 + rnd(43));
        end else begin
          d_cnt[k] = '0;
          d_head[k] = '0;
        end
      end
      if (next == m_align_edge + c_check_edge) begin
        if (c_check_leave == LEAVE_DOWN) begin
          down_left[c_check_lane] = 1 + c_down_edges;
          d_up[c_check_lane] = 1'b0;
        end
        if (c_check_leave == LEAVE_OVERFLOW) d_ovf[c_check_lane] = 1'b1;
      end
      tick();
      if (++guard > 200) $fatal(1, "bench: the target check did not end in case %s", c_name);
    end
  endtask

  // RUN: lanes pop their head three edges after each release decision (interface, "Release
  // timing"), the flag of the popped word is registered with it and reaches the controller with
  // line_valid, and one cause ends RUN after c_run_edges edges.
  task automatic run_phase;
    int         next;
    int         start;
    int         guard;
    bit         injected;
    bit         flag_pending;
    bit         paused [LANES];
    int         forced;
    int         count;
    logic [5:0] lane_seq [LANES];
    logic       pop;
    int         forced_edge;
    int         forced_stall;
    if (m_state != M_RUN) return;
    start = now;
    injected = 0;
    flag_pending = 0;
    forced = 0;
    forced_edge = 0;
    forced_stall = 0;
    for (int k = 0; k < LANES; k++) begin
      paused[k] = 0;
      lane_seq[k] = m_T;
    end
    guard = 0;
    while (m_state == M_RUN) begin
      next = now + 1;
      prepare_edge();
      pop = o_valid[at(next - LINE_DELAY)];
      for (int k = 0; k < LANES; k++) begin
        if (c_run_mode == RUN_REAL) begin
          count = int'(d_cnt[k]);
          if (!paused[k] && count < DEPTH && rnd(100) < c_rate[k]) count++;
          if (pop) begin
            d_wok[k] = count > 0;
            if (count > 0) begin
              count--;
              lane_seq[k] = lane_seq[k] + 6'd1;
            end
          end
          d_cnt[k] = 5'(count);
          d_head[k] = (count == 0) ? 6'd0 : lane_seq[k];
        end else begin
          count = rnd(10);
          d_cnt[k] = 5'((count == 0) ? 0 : (count < 8) ? 1 + rnd(4) : rnd(DEPTH + 1));
          d_head[k] = (d_cnt[k] == 0) ? 6'd0 : 6'(rnd(64));
        end
        if (paused[k] && c_run_mode == RUN_RANDOM) begin
          d_cnt[k] = '0;
          d_head[k] = '0;
        end
        if (pop && c_run_mode == RUN_RANDOM) d_wok[k] = 1'b1;
      end
      // Forced counts: two edges with every lane holding words, forced_stall edges with one lane
      // empty, and four edges with every lane holding words again
      if (forced > 0) begin
        bit empty;
        empty = forced_edge >= 2 && forced_edge < 2 + forced_stall;
        for (int k = 0; k < LANES; k++) begin
          d_cnt[k] = (empty && k == c_leave_lane) ? 5'd0 : 5'd3;
          d_head[k] = (empty && k == c_leave_lane) ? 6'd0 : lane_seq[k];
        end
        if (pop) d_wok = 8'hFF;
        forced_edge++;
        forced--;
      end
      if (!injected && next >= start + c_run_edges) begin
        injected = 1;
        case (c_leave)
          LEAVE_DOWN: down_left[c_leave_lane] = 1 + c_down_edges;
          LEAVE_OVERFLOW: d_ovf[c_leave_lane] = 1'b1;
          LEAVE_FLAG: flag_pending = 1;
          LEAVE_STALL: paused[c_leave_lane] = 1;
          LEAVE_STALL_63: begin
            forced_stall = STALL_CYCLES - 1;
            forced = forced_stall + 6;
          end
          LEAVE_RESET: begin
            d_rst = 1'b1;
            for (int k = 0; k < LANES; k++) down_left[k] = 1 + c_down_edges + k;
          end
        endcase
        for (int k = 0; k < LANES; k++) d_up[k] = down_left[k] == 0;
      end
      if (c_leave == LEAVE_STALL_63 && injected && forced == 0 && forced_stall == STALL_CYCLES - 1) begin
        forced_stall = STALL_CYCLES + 6;
        forced_edge = 0;
        forced = forced_stall + 6;
      end
      if (flag_pending && pop) begin
        d_wok[c_leave_lane] = 1'b0;
        flag_pending = 0;
      end
      tick();
      if (c_leave == LEAVE_RESET && injected && d_rst) begin
        repeat (3) begin
          prepare_edge();
          tick();
        end
        d_rst = 1'b0;
        d_cnt = '0;
        d_head = '0;
      end
      if (++guard > c_run_edges + 600) $fatal(1, "bench: RUN did not end in case %s", c_name);
    end
  endtask

  task automatic run_case;
    cases++;
    flush_phase();
    fill_phase();
    check_phase();
    run_phase();
  endtask

  // DIRECTED CASES

  task automatic directed_cases;
    // Lanes come up one by one long after the reset, so the flush waits for the last. a = 0: the
    // lanes hold nothing beyond H, and T = H.
    for (int k = 0; k < LANES; k++) down_left[k] = 30 + 6 * k;
    base_case("a zero", 6'd10);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = k;
      c_first[k] = 6'd10 - 6'(k % 3);
      c_first_count[k] = 5'd2;
      decision(k, 6'd10, (k % 2) ? 0 : 3, -(k % 4));
    end
    c_fill[7] = 9;
    c_first[7] = 6'd6;
    c_first_count[7] = 5'd4;
    c_leave = LEAVE_DOWN;
    c_leave_lane = 3;
    c_down_edges = 40;
    run_case();

    // Lanes fill one by one, each with a later head than the last: eight partial targets. A lane
    // holds 20 words from H, so T = H + 10.
    base_case("ascending fill, offset 10", 6'd20);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = 6 * k;
      c_first[k] = 6'd6 + 6'(2 * k);
      c_first_count[k] = 5'd3;
      decision(k, 6'd20, 4, 2);
    end
    decision(3, 6'd20, 22, 20);
    decision(5, 6'd20, 14, 12);
    c_leave = LEAVE_FLAG;
    c_leave_lane = 6;
    c_run_edges = 60;
    run_case();

    // The same heads filled in the reverse order: one partial target. A full deskew buffer holds
    // 17 words from H plus 16 in the FIFO, a = 33 and T = H + 23 without the limit.
    base_case("descending fill, a 33", 6'd40);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = 3 * (LANES - 1 - k);
      c_first[k] = 6'd26 + 6'(2 * k);
      c_first_count[k] = 5'd2;
      decision(k, 6'd40, 2, 0);
    end
    decision(2, 6'd40, DEPTH, 17);
    c_leave = LEAVE_STALL;
    c_leave_lane = 4;
    run_case();

    // The limit: a full deskew buffer from H gives a = 40, T = H + 23, and the target wraps past 63.
    base_case("offset limit, target wraps", 6'd50);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = (k * 5) % 8;
      c_first[k] = 6'd50 - 6'(k);
      decision(k, 6'd50, 3, 1);
    end
    c_first[3] = 6'd50;
    c_fill[3] = 0;
    decision(1, 6'd50, DEPTH, DEPTH);
    c_leave = LEAVE_STALL_63;
    c_leave_lane = 2;
    run_case();

    // A full deskew buffer 18 words from H: a = 34, the first value that the limit clamps.
    base_case("offset limit at a 34", 6'd12);
    for (int k = 0; k < LANES; k++) decision(k, 6'd12, 1, 1);
    c_fill[0] = 4;
    decision(1, 6'd12, DEPTH, 18);
    c_run_mode = RUN_RANDOM;
    c_leave = LEAVE_OVERFLOW;
    c_leave_lane = 7;
    run_case();

    // Empty lanes at the decision report head 0 while H lies between 33 and 52: each counts
    // nothing, and T = H + max(0, a - 10) from the other lanes.
    for (int h = 33; h <= 52; h += 19) begin
      base_case("empty lane at the decision", 6'(h));
      for (int k = 0; k < LANES; k++) begin
        c_fill[k] = 2 * k;
        c_first[k] = 6'(h) - 6'(k % 5);
        decision(k, 6'(h), 5, 3);
      end
      c_first[5] = 6'(h);
      decision(2, 6'(h), 0, 0);
      decision(4, 6'(h), 0, 0);
      c_leave = LEAVE_DOWN;
      c_leave_lane = 1;
      c_down_edges = 3;
      run_case();
    end
    base_case("empty lane at the decision, H 40", 6'd40);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = 7 - k;
      c_first[k] = 6'd40 - 6'(k);
      decision(k, 6'd40, 16, 14);
    end
    decision(6, 6'd40, 0, 0);
    run_case();

    // Negative differences: lanes whose words end 15 and 1 before H count nothing, and a full
    // deskew buffer from 20 before H counts 4 + 16 words, so a = 20 and T = H + 10.
    base_case("negative differences", 6'd30);
    for (int k = 0; k < LANES; k++) decision(k, 6'd30, 2, 1);
    decision(4, 6'd30, 5, -15);
    decision(2, 6'd30, 3, -1);
    decision(5, 6'd30, DEPTH, 4);
    c_fill[6] = 3;
    c_leave = LEAVE_FLAG;
    c_leave_lane = 0;
    run_case();

    // Heads that wrap modulo 64: first heads 60 to 3, H = 3, and words that end past 63.
    base_case("wrapped heads", 6'd3);
    for (int k = 0; k < LANES; k++) begin
      c_first[k] = 6'd60 + 6'(k);
      c_fill[k] = 2 * (LANES - 1 - k);
      decision(k, 6'd3, 4, 0);
    end
    decision(1, 6'd3, 20, 15);
    run_case();

    // Window: first heads 20 apart align, 21 apart fail, also across 0.
    base_case("window 20", 6'd8);
    c_first[2] = 6'd52;
    c_fill[2] = 2;
    run_case();
    base_case("window 21", 6'd5);
    c_first[6] = 6'd48;
    c_fill[0] = 3;
    run_case();
    base_case("window 21 with the earliest lane first", 6'd40);
    c_first[0] = 6'd19;
    for (int k = 1; k < LANES; k++) c_fill[k] = 2 + k;
    run_case();

    // The check: a lane never shows T, and the check fails 64 cycles after the target. T = H, and
    // the lane's head at the decision lies before it.
    base_case("check timeout", 6'd17);
    lane_0_last(6'd17);
    decision(5, 6'd17, 4, 2);
    c_arrive[5] = NEVER;
    run_case();
    // The last lane shows T in the last report that the compare registers for the check, and the
    // release comes at the 64th edge.
    base_case("release at the last check edge", 6'd17);
    lane_0_last(6'd17);
    decision(2, 6'd17, 4, 2);
    c_arrive[2] = CHECK_CYCLES - 2;
    c_leave = LEAVE_OVERFLOW;
    c_leave_lane = 2;
    run_case();
    // One report later: the 64th edge sees every lane at T in its reports but not yet in the
    // compare, and the check times out.
    base_case("target one report too late", 6'd17);
    lane_0_last(6'd17);
    decision(6, 6'd17, 4, 2);
    c_arrive[6] = CHECK_CYCLES - 1;
    run_case();
    // A lane that has lost word T shows a head 20 after it from the fourth edge after the target,
    // and the check fails once the compare registers it, a cycle later.
    base_case("lane past the target", 6'd25);
    lane_0_last(6'd25);
    for (int k = 0; k < LANES; k++) decision(k, 6'd25, 4, 2);
    c_past_lane = 4;
    c_arrive[4] = 4;
    run_case();
    // Lanes hold words from 1 to 43 before T, which never read as after it.
    base_case("words far before the target", 6'd44);
    lane_0_last(6'd44);
    for (int k = 0; k < LANES; k++) begin
      c_arrive[k] = 20 + 2 * k;
      decision(k, 6'd44, 4, 2);
    end
    c_before = 3;
    run_case();
    // Every lane holds words before T for a while, so every count is above 0 well before the heads
    // reach T.
    base_case("words before the target", 6'd61);
    lane_0_last(6'd61);
    for (int k = 0; k < LANES; k++) begin
      c_arrive[k] = 12 + k;
      decision(k, 6'd61, 4, 2);
    end
    c_before = 1;
    c_leave = LEAVE_DOWN;
    c_leave_lane = 7;
    c_down_edges = 50;
    run_case();

    // Every lane shows T = H at the head decision and heads before T in the next report. The
    // first check edge must not release on the decision's reports, and the second releases from
    // the compare alone.
    base_case("every lane at T at the decision", 6'd45);
    run_case();

    // Lanes report head 0 while empty and T = 0, so the empty lanes' heads equal T. The compare
    // takes only lanes that hold words, and the release waits for the last lane's words to reach
    // the compare.
    base_case("empty lanes reporting head T", 6'd0);
    lane_0_last(6'd0);
    c_before = 0;
    run_case();

    // A lane overflows in the report that the release would read, after the compare has every
    // lane at T, and a lane goes down early in the check. Both restart the flush without a
    // failure.
    base_case("overflow on the release edge", 6'd33);
    lane_0_last(6'd33);
    c_check_leave = LEAVE_OVERFLOW;
    c_check_edge = c_arrive[LANES - 1] + 1;
    c_check_lane = 5;
    run_case();
    base_case("lane down in the check", 6'd20);
    lane_0_last(6'd20);
    c_check_leave = LEAVE_DOWN;
    c_check_edge = 1;
    c_check_lane = 3;
    c_down_edges = 30;
    run_case();

    // First heads exactly 32 apart have no latest: no partial target is sent for the last lane,
    // and the alignment fails.
    base_case("window 32", 6'd10);
    c_first[7] = 6'd42;
    c_fill[7] = 6;
    run_case();

    // Fill orders: consecutive edges ascending, interleaved, in pairs on one edge, and wrapped.
    base_case("consecutive ascending fill", 6'd35);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = k;
      c_first[k] = 6'd21 + 6'(2 * k);
    end
    run_case();
    base_case("interleaved fill", 6'd9);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = (k % 2) ? 2 * (LANES - k) : 2 * k + 1;
      c_first[k] = 6'd9 - 6'(3 * ((k * 3) % 7));
    end
    c_evolve = 1;
    run_case();
    base_case("pairs on one edge", 6'd0);
    for (int k = 0; k < LANES; k++) begin
      c_fill[k] = 5 * (k / 2);
      c_first[k] = 6'd50 + 6'(2 * k);
    end
    c_first[7] = 6'd0;
    c_leave = LEAVE_RESET;
    c_down_edges = 10;
    run_case();
  endtask


  // RANDOM CASES
  task automatic random_case;
    logic [5:0] latest;
    int         spread;
    int         lead;
    int         trail;
    int         order;
    int         spacing;
    int         kind;
    int         rank;
    int         back;
    int         count;
    base_case("random", 6'(rnd(64)));
    latest = c_first[0];
    spread = (rnd(5) == 0) ? SKEW_LIMIT + 1 + rnd(11) : rnd(SKEW_LIMIT + 1);
    lead = rnd(LANES);
    trail = (lead + 1 + rnd(LANES - 1)) % LANES;
    for (int k = 0; k < LANES; k++)
      c_first[k] = (k == lead) ? latest : (k == trail) ? latest - 6'(spread) : latest - 6'(rnd(spread + 1));
    order = rnd(4);
    spacing = rnd(6);
    for (int k = 0; k < LANES; k++) begin
      rank = int'(6'(c_first[k] - (latest - 6'(spread))));
      case (order)
        0: c_fill[k] = rnd(11);
        1: c_fill[k] = 0;
        2: c_fill[k] = rank * spacing / 4;
        default: c_fill[k] = (spread - rank) * spacing / 4;
      endcase
      c_first_count[k] = 5'(1 + rnd(DEPTH));
      kind = rnd(10);
      back = int'(6'(latest - c_first[k]));
      back = rnd(((back > SKEW_LIMIT) ? SKEW_LIMIT : back) + 1);
      count = (kind < 2) ? 0 : (kind == 2) ? DEPTH : 1 + rnd(DEPTH - 1);
      decision(k, latest, count, count - back);
      c_arrive[k] = 2 + rnd(20);
      c_target_count[k] = 5'(1 + rnd(DEPTH));
      c_rate[k] = 50 + rnd(51);
    end
    c_evolve = rnd(2);
    c_before = rnd(4);
    if (rnd(15) == 0) c_past_lane = rnd(LANES);
    if (rnd(20) == 0) c_arrive[rnd(LANES)] = NEVER;
    else if (rnd(20) == 0) c_arrive[rnd(LANES)] = CHECK_CYCLES - 1 - rnd(2);
    c_run_edges = 20 + rnd(200);
    c_run_mode = (rnd(3) == 0) ? RUN_RANDOM : RUN_REAL;
    c_leave = rnd(12);
    c_leave = (c_leave < 3) ? LEAVE_DOWN : (c_leave < 6) ? LEAVE_OVERFLOW : (c_leave < 9) ? LEAVE_FLAG :
              (c_leave < 11) ? LEAVE_STALL : LEAVE_RESET;
    c_leave_lane = rnd(LANES);
    c_down_edges = rnd(41);
    if (rnd(12) == 0) begin
      c_check_leave = rnd(2) ? LEAVE_DOWN : LEAVE_OVERFLOW;
      c_check_edge = 1 + rnd(24);
      c_check_lane = rnd(LANES);
    end
    run_case();
  endtask

  task automatic expect_coverage(input string what, input int count, input int minimum);
    $display("coverage: %s %0d", what, count);
    if (count < minimum) $fatal(1, "coverage: %s %0d, expected at least %0d", what, count, minimum);
  endtask

  // START
  initial begin : start
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545F491 ^ 32'(seed);
    if (random_state == 0) random_state = 32'h1;
    void'(rnd(2));
    for (int k = 0; k < LANES; k++) down_left[k] = 0;

    // Reset for four edges, with every lane down
    d_rst = 1'b1;
    repeat (4) tick();
    d_rst = 1'b0;

    directed_cases();
    repeat (RANDOM_CASES) random_case();
    // End in a flush that lane 0 holds down, so the last case's exit is checked too
    down_left[0] = 1 + 2 * FLUSH_CYCLES;
    repeat (FLUSH_CYCLES + 8) begin
      prepare_edge();
      d_cnt = '0;
      d_head = '0;
      tick();
    end

    expect_coverage("flushes", cov_flushes, 60);
    expect_coverage("flushes held until every lane was up", cov_flush_waits, 3);
    expect_coverage("fills", cov_fills, 60);
    expect_coverage("partial targets", cov_partials, 150);
    expect_coverage("fills with eight partial targets", cov_fills_eight_partials, 2);
    expect_coverage("fills with one partial target", cov_fills_one_partial, 10);
    expect_coverage("fills over four edges or more", cov_fills_many_edges, 20);
    expect_coverage("fills with lanes sharing an edge", cov_fills_shared_edge, 20);
    expect_coverage("targets", cov_targets, 50);
    expect_coverage("targets with a = 0", cov_a_zero, 1);
    expect_coverage("targets with a from 11 to 33", cov_offset_mid, 10);
    expect_coverage("targets with a = 33", cov_offset_limit_exact, 1);
    expect_coverage("targets clamped at 23", cov_offset_clamped, 3);
    expect_coverage("targets set by an empty lane counting 0", cov_empty_decides, 3);
    expect_coverage("of them with H from 33 to 52", cov_empty_high_h, 2);
    expect_coverage("targets set by the 16 FIFO words", cov_fifo_decides, 3);
    expect_coverage("targets set by a negative difference counting 0", cov_negative_decides, 3);
    expect_coverage("decisions with first heads across 0", cov_wrapped_heads, 3);
    expect_coverage("targets past 63", cov_wrapped_targets, 3);
    expect_coverage("alignments with a spread of 20", cov_window_20, 1);
    expect_coverage("window failures at a spread of 21", cov_window_21, 2);
    expect_coverage("window failures", cov_window_failures, 5);
    expect_coverage("check timeouts", cov_timeouts, 1);
    expect_coverage("timeouts with every lane at T in the last report", cov_late_timeouts, 1);
    expect_coverage("releases at the last check edge", cov_last_chance, 1);
    expect_coverage("check failures on a head past the target", cov_past_target, 1);
    expect_coverage("check edges with a head past T not yet in the compare", cov_past_held, 1);
    expect_coverage("compared heads 21 to 43 before the target", cov_far_before_target, 20);
    expect_coverage("compared empty lanes with head T", cov_empty_at_target, 4);
    expect_coverage("check edges with every count above 0 and the compare short of T", cov_heads_ignored, 20);
    expect_coverage("check edges with every lane at T in the reports but not in the compare", cov_check_held, 20);
    expect_coverage("of them the first check edge", cov_check_first_held, 2);
    expect_coverage("releases from the compare with a report no longer at T", cov_compare_releases, 2);
    expect_coverage("check restarts on a lane down", cov_check_down, 1);
    expect_coverage("check restarts on an overflow", cov_check_overflow, 1);
    expect_coverage("check restarts with the compare at T", cov_check_restart_at_target, 1);
    expect_coverage("releases", cov_releases, 2000);
    expect_coverage("lane counts equal to the strobes in flight", cov_in_flight_blocks, 200);
    expect_coverage("releases with three strobes in flight", cov_in_flight_three, 200);
    expect_coverage("RUN exits on a lane down", cov_leave_down, 3);
    expect_coverage("RUN exits on an overflow", cov_leave_overflow, 3);
    expect_coverage("RUN exits on a cleared flag", cov_leave_flag, 3);
    expect_coverage("RUN exits on an empty lane for 64 cycles", cov_leave_stall, 2);
    expect_coverage("stalls of 63 cycles held in RUN", cov_stall_63, 1);
    expect_coverage("cleared flags without a line in RUN", cov_flag_noise, 100);
    expect_coverage("resets out of an alignment or RUN", cov_resets, 1);
    expect_coverage("decisions with first heads 32 apart", cov_window_32, 1);

    $display("UNIT PASS d2d_release: %0d cases, %0d edges, %0d checks, seed %0d", cases, now, checks, seed);
    $finish;
  end

endmodule
