// Configuration registers and event counters at the east end.
module d2d_config (
  input  logic             clk,
  input  logic             rst,

  input  logic [31:0]      line_data,
  input  logic [3:0]       line_address,
  input  logic             line_write,
  input  logic             config_accept,

  input  logic             accepted_event,
  input  logic             dropped_event,
  input  logic             duplicate_event,
  input  logic             replay_event,
  input  logic             align_entry,
  input  logic             align_failure,

  input  logic [7:0]       expected_tag,
  input  logic             pending,
  input  logic             restarting,
  input  logic             run,
  input  logic [7:0]       lane_up,
  input  logic [7:0][31:0] lane_status,

  output logic [15:0]      replay_timeout,
  output logic [7:0]       stat_clear,

  output logic             txb_cfg_valid,
  output logic [3:0]       txb_cfg_addr,
  output logic [31:0]      txb_cfg_data
);

  localparam logic [3:0] ADDRESS_REPLAY_TIMEOUT = 4'd8;
  localparam logic [3:0] ADDRESS_LINK_STATUS = 4'd9;
  localparam logic [3:0] ADDRESS_ACCEPTED = 4'd10;
  localparam logic [3:0] ADDRESS_DROPPED = 4'd11;
  localparam logic [3:0] ADDRESS_REPLAYS = 4'd12;
  localparam logic [3:0] ADDRESS_ALIGNS = 4'd13;
  localparam logic [3:0] ADDRESS_DUPLICATES = 4'd14;
  localparam logic [3:0] ADDRESS_SCRATCH = 4'd15;

  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd512;

  // REQUEST CAPTURE
  // Lane 0's payload is captured from every line. The access waits for the accept, which
  // arrives here one cycle after the decision together with the events that the counters take.
  logic [31:0] captured_data;
  logic [3:0]  captured_address;
  logic        captured_write;
  logic [31:0] request_data;
  logic [3:0]  request_address;
  logic        request_write;
  logic        access;

  always_ff @(posedge clk) begin
    captured_data <= line_data;
    captured_address <= line_address;
    captured_write <= line_write;
    request_data <= captured_data;
    request_address <= captured_address;
    request_write <= captured_write;
  end

  always_ff @(posedge clk) begin
    if (rst)
      access <= 1'b0;
    else
      access <= config_accept;
  end

  // WRITE STROBES
  logic write_access;
  logic write_replay_timeout;
  logic write_accepted;
  logic write_dropped;
  logic write_replays;
  logic write_aligns;
  logic write_duplicates;
  logic write_scratch;

  assign write_access = access & request_write;
  assign write_replay_timeout = write_access & (request_address == ADDRESS_REPLAY_TIMEOUT);
  assign write_accepted = write_access & (request_address == ADDRESS_ACCEPTED);
  assign write_dropped = write_access & (request_address == ADDRESS_DROPPED);
  assign write_replays = write_access & (request_address == ADDRESS_REPLAYS);
  assign write_aligns = write_access & (request_address == ADDRESS_ALIGNS);
  assign write_duplicates = write_access & (request_address == ADDRESS_DUPLICATES);
  assign write_scratch = write_access & (request_address == ADDRESS_SCRATCH);

  // LINK STATUS
  logic [7:0] link_tag;
  logic       link_pending;
  logic       link_restarting;
  logic       link_run;
  logic [7:0] link_lane_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_tag <= '0;
      link_pending <= 1'b0;
      link_restarting <= 1'b0;
      link_run <= 1'b0;
      link_lane_up <= '0;
    end else begin
      link_tag <= expected_tag;
      link_pending <= pending;
      link_restarting <= restarting;
      link_run <= run;
      link_lane_up <= lane_up;
    end
  end

  // REGISTERS
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (rst)
      replay_timeout <= REPLAY_TIMEOUT_RESET;
    else if (write_replay_timeout)
      replay_timeout <= request_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      scratch <= '0;
    else if (write_scratch)
      scratch <= request_data;
  end

  // COUNTERS
  // A write in the cycle of an event stores the written value plus the event.
  logic [31:0] accepted;
  logic [31:0] dropped;
  logic [31:0] replays;
  logic [31:0] duplicates;
  logic [15:0] align_entries;
  logic [15:0] align_failures;
  logic [31:0] accepted_base;
  logic [31:0] dropped_base;
  logic [31:0] replays_base;
  logic [31:0] duplicates_base;
  logic [15:0] align_entries_base;
  logic [15:0] align_failures_base;

  assign accepted_base = write_accepted ? request_data : accepted;
  assign dropped_base = write_dropped ? request_data : dropped;
  assign replays_base = write_replays ? request_data : replays;
  assign duplicates_base = write_duplicates ? request_data : duplicates;
  assign align_entries_base = write_aligns ? request_data[15:0] : align_entries;
  assign align_failures_base = write_aligns ? request_data[31:16] : align_failures;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
      dropped <= '0;
      replays <= '0;
      duplicates <= '0;
    end else begin
      accepted <= accepted_base + 32'(accepted_event);
      dropped <= dropped_base + 32'(dropped_event);
      replays <= replays_base + 32'(replay_event);
      duplicates <= duplicates_base + 32'(duplicate_event);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      align_entries <= '0;
    else if (align_entries_base == 16'hFFFF)
      align_entries <= align_entries_base;
    else
      align_entries <= align_entries_base + 16'(align_entry);
  end

  always_ff @(posedge clk) begin
    if (rst)
      align_failures <= '0;
    else if (align_failures_base == 16'hFFFF)
      align_failures <= align_failures_base;
    else
      align_failures <= align_failures_base + 16'(align_failure);
  end

  // LANE STATUS CLEAR
  // Each partition registers its clear once more before its counters, so the clear is raised with the
  // access rather than after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_clear <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        stat_clear[lane] <= config_accept & captured_write & (captured_address == 4'(lane));
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      ADDRESS_LINK_STATUS:    read_value = {8'd0, link_lane_up, 5'd0, link_run, link_restarting, link_pending, link_tag};
      ADDRESS_ACCEPTED:       read_value = accepted;
      ADDRESS_DROPPED:        read_value = dropped;
      ADDRESS_REPLAYS:        read_value = replays;
      ADDRESS_ALIGNS:         read_value = {align_failures, align_entries};
      ADDRESS_DUPLICATES:     read_value = duplicates;
      ADDRESS_SCRATCH:        read_value = scratch;
      default:                read_value = '0;
    endcase
  end

  // RESPONSES
  // A lane clears its counters two edges after stat_clear, one edge after the access. LANE_STATUS
  // is therefore sampled one cycle after the access, so a read right after a clearing write sees the
  // clear. Every response takes the same two stages to stay in order.
  logic        response_valid;
  logic [3:0]  response_address;
  logic [31:0] response_data;
  logic        response_lane;

  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= access;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_address <= '0;
      response_data <= '0;
      response_lane <= 1'b0;
    end else if (access) begin
      response_address <= request_address;
      response_data <= request_write ? request_data : read_value;
      response_lane <= !request_write & !request_address[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      txb_cfg_valid <= 1'b0;
    else
      txb_cfg_valid <= response_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txb_cfg_addr <= '0;
      txb_cfg_data <= '0;
    end else if (response_valid) begin
      txb_cfg_addr <= response_address;
      txb_cfg_data <= response_lane ? lane_status[response_address[2:0]] : response_data;
    end
  end

endmodule
