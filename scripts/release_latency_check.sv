// Core cycles from each line's release decision to its appearance on the mesh stop port.
module release_latency_check #(
  parameter int LIMIT = 10,
  parameter int SENT_LINES = 2600
);
  timeunit 1ps;
  timeprecision 10fs;

  localparam int SEQUENCES = 64;

  // SENT LINES
  // Each DATA line as the transmitter sent it, led by the sequence number that its words carried.
  logic [583:0] sent [SENT_LINES];
  int           sent_count = 0;
  string        lines_file;

  initial begin
    if (!$value$plusargs("lines=%s", lines_file))
      $fatal(1, "RELEASE LATENCY ERROR: no +lines=FILE given");
    for (int index = 0; index < SENT_LINES; index++)
      sent[index] = 'x;
    $readmemh(lines_file, sent);
    while (sent_count < SENT_LINES && (^sent[sent_count]) !== 1'bx)
      sent_count = sent_count + 1;
    if (sent_count == 0)
      $fatal(1, "RELEASE LATENCY ERROR: %s holds no line", lines_file);
  end

  // RELEASES AND DELIVERIES
  // Both registers are read at the same core edge, so the difference counts the edges from the
  // release decision's register to the mesh port's. A sequence number recurs 64 releases later at
  // the earliest, so the last release of a line's number is the one that released it.
  int cycle = 0;
  int released_at [SEQUENCES];
  int deliveries = 0;
  int measured = 0;
  int failures = 0;
  int shortest = 0;
  int longest = 0;

  initial begin
    for (int slot = 0; slot < SEQUENCES; slot++)
      released_at[slot] = -1;
  end

  task automatic measure(input logic [575:0] line);
    int         hits;
    logic [5:0] line_sequence;
    int         latency;

    hits = 0;
    line_sequence = '0;
    for (int index = 0; index < sent_count; index++) begin
      if (sent[index][575:0] === line) begin
        hits = hits + 1;
        line_sequence = sent[index][581:576];
      end
    end

    if (hits != 1) begin
      failures = failures + 1;
      $display("RELEASE LATENCY ERROR at core edge %0d: the line on mesh_line matches %0d sent lines", cycle, hits);
    end else if (released_at[line_sequence] < 0) begin
      failures = failures + 1;
      $display("RELEASE LATENCY ERROR at core edge %0d: sequence %0d was never released", cycle, line_sequence);
    end else begin
      latency = cycle - released_at[line_sequence];
      if (measured == 0 || latency < shortest)
        shortest = latency;
      if (measured == 0 || latency > longest)
        longest = latency;
      measured = measured + 1;
      if (latency > LIMIT) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("RELEASE LATENCY ERROR at core edge %0d: sequence %0d took %0d cycles", cycle, line_sequence, latency);
      end
    end
  endtask

  always @(posedge four_state_tb.core_clk) begin
    cycle = cycle + 1;
    if (four_state_tb.dut.u_release.rel_valid === 1'b1)
      released_at[four_state_tb.dut.u_release.rel_seq] = cycle;
    if (four_state_tb.mesh_valid === 1'b1) begin
      deliveries = deliveries + 1;
      measure(four_state_tb.mesh_line);
    end
  end

  // VERDICT
  final begin
    $display("Release to mesh port: %0d of %0d lines measured, %0d to %0d core cycles, limit %0d",
             measured, deliveries, shortest, longest, LIMIT);
    if (deliveries == 0 || measured != deliveries || failures != 0)
      $display("RELEASE LATENCY FAIL");
    else
      $display("RELEASE LATENCY PASS");
  end

endmodule
