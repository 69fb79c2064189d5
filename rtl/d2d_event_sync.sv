// Gray-coded event count that carries every event of one clock domain into another.
module d2d_event_sync (
  input  logic       src_clk,
  input  logic       src_rst,
  input  logic       src_event,
  input  logic       dst_clk,
  input  logic       dst_rst,
  output logic [1:0] dst_events  // events that arrived in this cycle
);

  logic [1:0] source_count;  // Gray: 00, 01, 11, 10
  logic [1:0] count_sync;
  logic [1:0] count_binary;
  logic [1:0] count_seen;

  // SOURCE SIDE
  always_ff @(posedge src_clk) begin
    if (src_rst)
      source_count <= '0;
    else if (src_event)
      source_count <= {source_count[0], !source_count[1]};
  end

  // DESTINATION SIDE
  d2d_sync #(
    .WIDTH (2)
  ) u_count_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (source_count),
    .q   (count_sync)
  );

  assign count_binary = {count_sync[1], count_sync[1] ^ count_sync[0]};

  always_ff @(posedge dst_clk) begin
    if (dst_rst)
      count_seen <= '0;
    else
      count_seen <= count_binary;
  end

  assign dst_events = count_binary - count_seen;

endmodule
