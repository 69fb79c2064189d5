// Release controller of the lane row.
module d2d_release #(
  parameter int DESKEW_DEPTH = d2d_pkg::DESKEW_DEPTH
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [7:0]      lane_up,
  input  logic [7:0][4:0] lane_count,
  input  logic [7:0][5:0] lane_head_seq,
  input  logic [7:0]      lane_overflow,
  input  logic [7:0]      word_ok,

  output logic            rel_valid,
  output logic [5:0]      rel_seq,
  output logic            rel_flush,
  output logic            rel_align,

  output logic            line_valid,
  output logic            align_drop,
  output logic            run,
  output logic            align_entry,
  output logic            align_failure
);

  localparam logic [5:0] SKEW_LIMIT = 6'(DESKEW_DEPTH - 4);
  localparam logic [5:0] FLUSH_LAST = 6'd23;
  localparam logic [5:0] CHECK_LAST = 6'd63;

  // ALIGNMENT TARGET
  // The counts that the target is computed from show the lanes 14 cycles before the first pop of
  // the target line at the earliest, and each lane takes up to a word a cycle in that time. The
  // target is moved past the latest head by the words that a lane would then hold beyond
  // DESKEW_DEPTH, so no lane holds more than its deskew buffer at that pop. A full deskew buffer
  // may have up to 16 words more in the FIFO, and its lane is taken to have them all. The lanes
  // discard words that lie up to 43 before a target, so the target lies at most 43 - 20 = 23
  // words after the latest head.
  localparam int         TARGET_LOOP = 14;
  localparam logic [5:0] HELD_LIMIT = 6'(DESKEW_DEPTH - TARGET_LOOP);
  localparam logic [5:0] FIFO_WORDS = 6'd16;
  localparam logic [5:0] OFFSET_LIMIT = 6'd23;

  typedef enum logic [1:0] {
    ALIGN_FLUSH,
    ALIGN_HEAD,
    ALIGN_CHECK,
    RELEASE_RUN
  } state_t;

  state_t     state;
  logic [5:0] align_count;
  logic [5:0] stall_count;
  logic [5:0] next_seq;

  // STROBES IN FLIGHT
  // A lane's report shows a strobe three decisions after it is registered, so every lane must
  // report more words than the strobes of the last three decisions. The ALIGN entry follows
  // the same stages to reach the protocol unit after the lines released before it.
  logic       strobe_edge1;
  logic       strobe_edge2;
  logic       drop_edge1;
  logic       drop_edge2;
  logic [1:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_edge1 <= 1'b0;
      strobe_edge2 <= 1'b0;
      line_valid <= 1'b0;
      drop_edge1 <= 1'b0;
      drop_edge2 <= 1'b0;
      align_drop <= 1'b0;
    end else begin
      strobe_edge1 <= rel_valid;
      strobe_edge2 <= strobe_edge1;
      line_valid <= strobe_edge2;
      drop_edge1 <= align_entry;
      drop_edge2 <= drop_edge1;
      align_drop <= drop_edge2;
    end
  end

  assign in_flight = 2'(rel_valid) + 2'(strobe_edge1) + 2'(strobe_edge2);

  // LANE REPORTS
  logic [7:0] filled;
  logic [7:0] ready;
  logic [7:0] at_target;
  logic [7:0] past_target;
  logic       all_up;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      filled[k] = lane_count[k] != 5'd0;
      ready[k] = lane_count[k] > 5'(in_flight);
    end
  end

  // TARGET CHECK
  // The heads are compared with the target one cycle before the decision that reads them, and
  // only in ALIGN_CHECK, where next_seq holds the target. A lane that shows a word at the target
  // keeps it there: it strobes nothing before the first line and discards only words before the
  // target, so the registered compare still holds at the decision. A lane whose head lies up to
  // 20 words after the target has lost the target's word and can never carry it.
  for (genvar k = 0; k < 8; k++) begin : g_target
    logic [5:0] beyond;

    assign beyond = lane_head_seq[k] - next_seq;

    always_ff @(posedge clk) begin
      if (rst | (state != ALIGN_CHECK)) begin
        at_target[k] <= 1'b0;
        past_target[k] <= 1'b0;
      end else begin
        at_target[k] <= filled[k] & (beyond == 6'd0);
        past_target[k] <= filled[k] & (beyond != 6'd0) & (beyond <= SKEW_LIMIT);
      end
    end
  end

  assign all_up = &lane_up;

  // RELEASE DECISION
  // In RUN a line is released when every lane holds more words than the strobes in flight. The
  // first line after an alignment is released once every lane's head carries the target.
  logic stall_seen;
  logic flag_error;
  logic leave_run;
  logic release_line;

  assign stall_seen = (|filled) & !(&filled);
  assign flag_error = line_valid & !(&word_ok);
  assign leave_run = !all_up | (|lane_overflow) | flag_error | (stall_seen & (stall_count == 6'd63));
  assign release_line = (((state == RELEASE_RUN) & !leave_run) |
                         ((state == ALIGN_CHECK) & all_up & !(|lane_overflow) & (&at_target))) & (&ready);

  // HEAD SAMPLES
  logic [7:0][5:0] head_sample;
  logic [7:0][4:0] count_sample;

  always_ff @(posedge clk) begin
    head_sample <= lane_head_seq;
    count_sample <= lane_count;
  end

  // FIRST HEADS
  // Each lane's first head after the flush is kept, since a lane may discard words before the
  // latest head while the others fill. The alignment compares the first heads.
  logic [7:0]      first_valid;
  logic [7:0][5:0] first_head;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst | (state == ALIGN_FLUSH)) begin
        first_valid[k] <= 1'b0;
      end else if (!first_valid[k] & (count_sample[k] != 5'd0)) begin
        first_valid[k] <= 1'b1;
        first_head[k] <= head_sample[k];
      end
    end
  end

  // LATEST HEAD
  // Heads are compared modulo 64 within a window of 32. Each pair is subtracted once and
  // the reverse relations are read from the same difference. A lane without a first head
  // neither is latest nor holds another back.
  logic [7:0] at_or_after [8];
  logic [7:0] within_limit [8];
  logic [7:0] latest;
  logic [7:0] usable;
  logic [5:0] latest_head;

  for (genvar i = 0; i < 8; i++) begin : g_head
    assign at_or_after[i][i] = 1'b1;
    assign within_limit[i][i] = 1'b1;

    for (genvar j = i + 1; j < 8; j++) begin : g_pair
      logic [5:0] difference;

      assign difference = first_head[i] - first_head[j];
      assign at_or_after[i][j] = !first_valid[j] | !difference[5];
      assign at_or_after[j][i] = !first_valid[i] | (difference == 6'd0) | (difference[5] & (difference[4:0] != 5'd0));
      assign within_limit[i][j] = difference <= SKEW_LIMIT;
      assign within_limit[j][i] = (difference == 6'd0) | (difference >= 6'(64 - SKEW_LIMIT));
    end
  end

  // Every head that is latest has the same value, so the selection needs no priority.
  always_comb begin
    latest_head = '0;
    for (int i = 0; i < 8; i++) begin
      latest[i] = first_valid[i] & (&at_or_after[i]);
      usable[i] = latest[i] & (&within_limit[i]);
      latest_head = latest_head | ({6{latest[i]}} & first_head[i]);
    end
  end

  logic            head_any;
  logic            head_valid;
  logic            head_usable;
  logic [5:0]      head_value;
  logic [7:0][5:0] end_seq;
  logic [7:0]      end_known;
  logic [7:0]      deskew_full;

  always_ff @(posedge clk) begin
    head_any <= |latest;
    head_valid <= &first_valid;
    head_usable <= |usable;
    head_value <= latest_head;
    for (int k = 0; k < 8; k++) begin
      end_seq[k] <= head_sample[k] + 6'(count_sample[k]);
      end_known[k] <= count_sample[k] != 5'd0;
      deskew_full[k] <= count_sample[k] == 5'(DESKEW_DEPTH);
    end
  end

  // WORDS HELD FROM THE LATEST HEAD
  // The end of a lane's words does not move when it discards, so it counts the words from the
  // latest head whatever the lane has discarded. A lane behind the latest head gives a negative
  // difference, which counts as none, as does an empty lane.
  logic [7:0][5:0] held_next;
  logic [7:0][5:0] held_words;
  logic            held_valid;
  logic            held_usable;
  logic [5:0]      held_head;

  for (genvar k = 0; k < 8; k++) begin : g_held
    logic [5:0] after_head;

    assign after_head = end_seq[k] - head_value;
    assign held_next[k] = ((after_head[5] | !end_known[k]) ? 6'd0 : after_head) + (deskew_full[k] ? FIFO_WORDS : 6'd0);
  end

  always_ff @(posedge clk) begin
    held_valid <= head_valid;
    held_usable <= head_usable;
    held_head <= head_value;
    held_words <= held_next;
  end

  // The greatest of the eight is taken in a tree of three compares.
  logic [3:0][5:0] pair_most;
  logic [1:0][5:0] quad_most;
  logic [5:0]      most;
  logic [5:0]      most_held;
  logic            most_valid;
  logic            most_usable;
  logic [5:0]      most_head;

  for (genvar k = 0; k < 4; k++) begin : g_pair_most
    assign pair_most[k] = (held_words[2*k] > held_words[2*k+1]) ? held_words[2*k] : held_words[2*k+1];
  end

  for (genvar k = 0; k < 2; k++) begin : g_quad_most
    assign quad_most[k] = (pair_most[2*k] > pair_most[2*k+1]) ? pair_most[2*k] : pair_most[2*k+1];
  end

  assign most = (quad_most[0] > quad_most[1]) ? quad_most[0] : quad_most[1];

  always_ff @(posedge clk) begin
    most_held <= most;
    most_valid <= held_valid;
    most_usable <= held_usable;
    most_head <= held_head;
  end

  logic [5:0] target_offset;
  logic [5:0] align_target;

  assign target_offset = (most_held <= HELD_LIMIT) ? 6'd0 :
                         ((most_held - HELD_LIMIT > OFFSET_LIMIT) ? OFFSET_LIMIT : most_held - HELD_LIMIT);
  assign align_target = most_head + target_offset;

  // STATE
  // The flush lasts 24 cycles at least and the head check 64 cycles at most, both counted
  // by align_count. A lane that goes down or overflows during alignment starts it again, and a
  // lane whose head lies up to 20 words after the target fails the head check a cycle later.
  // While lanes fill, each new latest first head is sent with rel_align, so lanes discard
  // the words before it at once. Once every lane has a first head, the head check sends the
  // target.
  logic       partial_sent;
  logic [5:0] partial_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ALIGN_FLUSH;
      rel_valid <= 1'b0;
      rel_seq <= '0;
      rel_flush <= 1'b1;
      rel_align <= 1'b0;
      next_seq <= '0;
      align_count <= '0;
      stall_count <= '0;
      align_entry <= 1'b0;
      align_failure <= 1'b0;
      partial_sent <= 1'b0;
      partial_head <= '0;
    end else begin
      rel_valid <= release_line;
      rel_align <= 1'b0;
      align_entry <= 1'b0;
      align_failure <= 1'b0;

      if (release_line) begin
        rel_seq <= next_seq;
        next_seq <= next_seq + 6'd1;
      end

      case (state)
        RELEASE_RUN: begin
          if (stall_seen)
            stall_count <= stall_count + 6'd1;
          else
            stall_count <= '0;

          if (leave_run) begin
            state <= ALIGN_FLUSH;
            rel_flush <= 1'b1;
            align_count <= '0;
            align_entry <= 1'b1;
          end
        end

        ALIGN_FLUSH: begin
          partial_sent <= 1'b0;
          if (align_count != FLUSH_LAST)
            align_count <= align_count + 6'd1;

          if (all_up & (align_count == FLUSH_LAST)) begin
            state <= ALIGN_HEAD;
            rel_flush <= 1'b0;
          end else begin
            rel_flush <= 1'b1;
          end
        end

        ALIGN_HEAD: begin
          if (!all_up | (|lane_overflow)) begin
            state <= ALIGN_FLUSH;
            rel_flush <= 1'b1;
            align_count <= '0;
          end else if (most_valid) begin
            if (most_usable) begin
              state <= ALIGN_CHECK;
              rel_align <= 1'b1;
              rel_seq <= align_target;
              next_seq <= align_target;
              align_count <= '0;
            end else begin
              state <= ALIGN_FLUSH;
              rel_flush <= 1'b1;
              align_count <= '0;
              align_failure <= 1'b1;
            end
          end else if (head_any & (!partial_sent | (head_value != partial_head))) begin
            rel_align <= 1'b1;
            rel_seq <= head_value;
            partial_sent <= 1'b1;
            partial_head <= head_value;
          end
        end

        ALIGN_CHECK: begin
          align_count <= align_count + 6'd1;

          if (!all_up | (|lane_overflow)) begin
            state <= ALIGN_FLUSH;
            rel_flush <= 1'b1;
            align_count <= '0;
          end else if (release_line) begin
            state <= RELEASE_RUN;
            stall_count <= '0;
          end else if ((align_count == CHECK_LAST) | (|past_target)) begin
            state <= ALIGN_FLUSH;
            rel_flush <= 1'b1;
            align_count <= '0;
            align_failure <= 1'b1;
          end
        end
      endcase
    end
  end

  assign run = state == RELEASE_RUN;

endmodule
