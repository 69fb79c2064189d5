// Deskew buffer of a lane with release, alignment and report registers.
module d2d_lane_deskew #(
  parameter int DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        rel_valid,
  input  logic [5:0]  rel_seq,
  input  logic        rel_flush,
  input  logic        rel_align,

  input  logic        write_valid,
  input  logic [78:0] write_data,
  output logic        write_ready,
  output logic        flush,

  input  logic        locked,
  input  logic        overflow_event,

  output logic        lane_up,
  output logic [4:0]  lane_count,
  output logic [5:0]  lane_head_seq,
  output logic        lane_overflow,
  output logic [71:0] lane_word,
  output logic        lane_word_ok,

  output logic        mismatch_event,
  output logic        first_event
);

  localparam logic [4:0] FULL_COUNT = 5'(DEPTH);

  // RELEASE INPUT REGISTERS
  logic       strobe;
  logic       align;
  logic [5:0] expected_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      flush <= 1'b0;
      align <= 1'b0;
    end else begin
      strobe <= rel_valid;
      flush <= rel_flush;
      align <= rel_align;
    end
  end

  always_ff @(posedge clk) begin
    expected_seq <= rel_seq;
  end

  // ENTRIES
  // Head and tail are one-hot, so the head select and the entry enables need no decoders.
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [4:0]       count;
  logic [78:0]      entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [78:0] word;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & tail[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry_word[i] = word;
  end

  // HEAD
  logic [78:0] head_word;
  logic [5:0]  head_seq;
  logic        head_first;
  logic        empty;
  logic        seq_match;
  logic        pop;
  logic [4:0]  discard;
  logic [4:0]  remove;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (entry_word[i] & {79{head[i]}});
    end
  end

  assign head_first = head_word[78];
  assign head_seq = head_word[77:72];
  assign empty = count == 5'd0;
  assign seq_match = head_seq == expected_seq;
  assign pop = strobe & !empty & !flush;
  assign remove = pop ? 5'd1 : discard;
  assign write_ready = count < FULL_COUNT;

  // The head moves by up to DEPTH entries in one cycle, in five steps of a power of two.
  logic [DEPTH-1:0] head_step [6];

  assign head_step[0] = head;

  for (genvar b = 0; b < 5; b++) begin : g_head_step
    localparam int SHIFT = (1 << b) % DEPTH;

    assign head_step[b+1] = remove[b] ? {head_step[b][DEPTH-1-SHIFT:0], head_step[b][DEPTH-1:DEPTH-SHIFT]} : head_step[b];
  end

  // POINTERS
  logic [4:0] count_next;

  assign count_next = count + 5'(write_valid) - remove;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      head <= head_step[5];
      if (write_valid)
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      count <= count_next;
    end
  end

  // ALIGNMENT
  // At rel_align the lane discards every word before the target. The distance from the head to
  // the target and the run of words from the head whose sequence numbers follow on one by one
  // are registered each cycle, less the words removed at the same edge, so the discard starts
  // from registers. A lane discards as many words of that run as lie before the target in one
  // cycle, which keeps up with a word a cycle arriving. A run of one, where a word is missing or
  // extra, discards one word at a time. The head is compared with the target directly, so a
  // head that carries the target is never discarded. A new rel_align replaces the target.
  logic       aligning;
  logic [5:0] align_seq;
  logic [5:0] target_seq;
  logic [5:0] last_seq;
  logic [5:0] distance;
  logic [5:0] distance_now;
  logic [4:0] run_length;
  logic [4:0] run_now;
  logic       in_order;
  logic       at_target;
  logic       before_target;
  logic [4:0] reach;

  assign target_seq = align ? expected_seq : align_seq;
  assign distance_now = target_seq - head_seq;
  assign in_order = (last_seq - head_seq) == 6'(count - 5'd1);
  assign run_now = empty ? 5'd0 : (in_order ? count : 5'd1);
  assign at_target = !empty & (head_seq == target_seq);

  // A head before the target lies at most 43 words before it: the heads lie within 20 words of
  // the latest head at alignment, and the target at most 23 words after it. A head up to 20
  // words after a target therefore never counts as before it.
  assign before_target = (distance != 6'd0) & (distance <= 6'd43);
  assign reach = (distance[5] | (5'(distance) > run_length)) ? run_length : 5'(distance);
  // A lane that was empty a cycle ago has no distance to the target yet, so it waits for its run.
  assign discard = (aligning & (run_length != 5'd0) & before_target & !at_target & !strobe & !flush) ? reach : 5'd0;

  always_ff @(posedge clk) begin
    if (write_valid)
      last_seq <= write_data[77:72];
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      aligning <= 1'b0;
      distance <= '0;
      run_length <= '0;
    end else begin
      aligning <= (align | aligning) & !at_target;
      distance <= distance_now - 6'(remove);
      run_length <= (run_now > remove) ? run_now - remove : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    align_seq <= target_seq;
  end

  // POPPED WORD
  logic word_clk;

  d2d_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    lane_word <= head_word[71:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_word_ok <= 1'b0;
      mismatch_event <= 1'b0;
      first_event <= 1'b0;
    end else begin
      lane_word_ok <= pop & seq_match;
      mismatch_event <= strobe & !(pop & seq_match);
      first_event <= pop & head_first;
    end
  end

  // REPORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_up <= 1'b0;
      lane_count <= '0;
      lane_head_seq <= '0;
      lane_overflow <= 1'b0;
    end else begin
      lane_up <= locked;
      lane_count <= count;
      lane_head_seq <= empty ? 6'd0 : head_seq;
      lane_overflow <= overflow_event;
    end
  end

endmodule
