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
  logic [4:0]       head_index;
  logic [4:0]       tail_index;
  logic [4:0]       count;
  logic [78:0]      entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [78:0] word;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (tail_index == 5'(i))),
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

  // POINTERS
  // The head moves by up to DEPTH entries in one cycle. Its position is kept as an index as well,
  // and the one-hot select is decoded from the next index.
  logic [5:0] head_sum;
  logic [4:0] head_index_next;
  logic [4:0] count_next;

  assign head_sum = 6'(head_index) + 6'(remove);
  assign head_index_next = (head_sum >= 6'(DEPTH)) ? 5'(head_sum - 6'(DEPTH)) : 5'(head_sum);
  assign count_next = count + 5'(write_valid) - remove;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head <= DEPTH'(1);
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        head[i] <= head_index_next == 5'(i);
      head_index <= head_index_next;
      if (write_valid)
        tail_index <= (tail_index == 5'(DEPTH - 1)) ? 5'd0 : tail_index + 5'd1;
      count <= count_next;
    end
  end

  // ALIGNMENT
  // At rel_align the lane discards every word before the target. Each cycle the lane registers
  // how many words to discard next: those of the run from the head whose sequence numbers follow
  // on one by one that lie before the target, less the words removed at the same edge. The
  // discard therefore starts from a register, and a lane discards a whole run in one cycle, which
  // keeps up with a word a cycle arriving. Where a word is missing or extra the run is one word,
  // and the lane discards one word every other cycle. The head is compared with the target
  // directly, so a head that carries the target is never discarded. A new rel_align replaces the
  // target.
  logic       aligning;
  logic [5:0] align_seq;
  logic [5:0] target_seq;
  logic [5:0] last_seq;
  logic [5:0] distance_now;
  logic [5:0] distance_next;
  logic [4:0] run_now;
  logic [4:0] run_next;
  logic       in_order;
  logic       at_target;
  logic [4:0] reach;

  assign target_seq = align ? expected_seq : align_seq;
  // An empty lane has no distance to its target yet.
  assign distance_now = empty ? 6'd0 : target_seq - head_seq;
  assign in_order = (last_seq - head_seq) == 6'(count - 5'd1);
  assign run_now = empty ? 5'd0 : (in_order ? count : 5'd1);
  assign at_target = !empty & (head_seq == target_seq);

  assign distance_next = distance_now - 6'(remove);
  assign run_next = (run_now > remove) ? run_now - remove : 5'd0;
  assign discard = (aligning & !at_target & !strobe & !flush) ? reach : 5'd0;

  always_ff @(posedge clk) begin
    if (write_valid)
      last_seq <= write_data[77:72];
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      aligning <= 1'b0;
      reach <= '0;
    end else begin
      aligning <= (align | aligning) & !at_target;

      // A head before the target lies at most 43 words before it: the heads lie within 20 words
      // of the latest head at alignment, and the target at most 23 words after it, so a head up
      // to 20 words after a target never counts as before it.
      if ((distance_next == 6'd0) | (distance_next > 6'd43))
        reach <= '0;
      else if ((distance_next[5]) | (5'(distance_next) > run_next))
        reach <= run_next;
      else
        reach <= 5'(distance_next);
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
