module d2d_sram_64x64_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 1000;
  localparam int QUARTER = PERIOD / 4;
  localparam int WORDS = 64;
  localparam int RANDOM_EDGES = 20_000;
  localparam int WATCHDOG_EDGES = 100_000;

  // PORTS
  logic clk;
  logic write_enable;
  logic [5:0] write_address;
  logic [63:0] write_data;
  logic read_enable;
  logic [5:0] read_address;
  wire [63:0] read_data;

  d2d_sram_64x64 dut (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin : watchdog
    #(longint'(WATCHDOG_EDGES) * PERIOD);
    $fatal(1, "watchdog: no result after %0d edges", WATCHDOG_EDGES);
  end

  // REFERENCE

  logic [63:0] memory [WORDS];
  bit known [WORDS];
  longint edges = 0;
  longint checks = 0;

  // last enabled read
  bit reading = 0;
  longint read_edge = 0;
  logic [5:0] read_slot;
  logic [63:0] expected;

  // previous edge
  bit wrote = 0;
  logic [5:0] written_slot;
  bit offered = 0;
  logic [5:0] offered_slot;
  bit read_before = 0;

  // coverage of the contract's cases
  int writes [WORDS];
  int reads [WORDS];
  int back_to_back_writes = 0;
  int back_to_back_reads = 0;
  int reads_after_write = 0;
  int reads_after_disabled_write = 0;
  int reads_beside_write = 0;
  int idle_edges = 0;

  task automatic check_read(string when);
    if (read_data !== expected) begin
      $display("MISMATCH at edge %0d, %s: read of slot %0d", read_edge, when, read_slot);
      $display("  expected %h", expected);
      $display("  actual   %h", read_data);
      $fatal(1, "read_data differs from the reference memory at edge %0d", read_edge);
    end
    checks++;
  endtask

  // Random values on every input, enables included, so that a port sampling outside the window goes wrong
  task automatic scramble();
    write_enable = 1'($urandom);
    write_address = 6'($urandom);
    write_data = {$urandom, $urandom};
    read_enable = 1'($urandom);
    read_address = 6'($urandom);
  endtask

  // STIMULUS

  // Starts a quarter period before a rising edge and ends a quarter period before the next one.
  task automatic step(bit write, logic [5:0] write_slot, logic [63:0] data, bit read, logic [5:0] slot);
    int junk_time;
    if (write && read && write_slot == slot) $fatal(1, "stimulus reads slot %0d at the edge that writes it", slot);
    if (read && !known[slot]) $fatal(1, "stimulus reads slot %0d before it is written", slot);

    // held read data just before the window
    if (reading) check_read("before the next edge");

    // window opens
    write_enable = write;
    write_address = write_slot;
    write_data = data;
    read_enable = read;
    read_address = slot;
    edges++;

    // coverage
    if (write) writes[write_slot]++;
    if (read) reads[slot]++;
    if (write && wrote) back_to_back_writes++;
    if (read && read_before) back_to_back_reads++;
    if (read && wrote && slot == written_slot) reads_after_write++;
    if (read && offered && slot == offered_slot) reads_after_disabled_write++;
    if (read && write) reads_beside_write++;
    if (!read && !write) idle_edges++;

    // reference
    if (read) begin
      expected = memory[slot];
      read_slot = slot;
      read_edge = edges;
    end
    if (write) begin
      memory[write_slot] = data;
      known[write_slot] = 1'b1;
    end
    reading = read;
    read_before = read;
    wrote = write;
    written_slot = write_slot;
    offered = !write;
    offered_slot = write_slot;

    // rising edge
    #(QUARTER);

    // Check read data as the window closes, so that a macro whose clock or output lags the edge still passes.
    #(QUARTER);
    if (read) check_read("after the edge");

    // window closes
    scramble();
    junk_time = $urandom_range(1, PERIOD / 2 - 1);
    #(junk_time);
    scramble();
    #(PERIOD / 2 - junk_time);
  endtask

  task automatic random_step();
    bit write;
    bit read;
    logic [5:0] write_slot;
    logic [5:0] slot;
    int choice;
    write = $urandom_range(99) < 60;
    read = $urandom_range(99) < 60;
    choice = $urandom_range(99);
    if (wrote && choice < 30) slot = written_slot;
    else if (offered && choice < 30) slot = offered_slot;
    else slot = 6'($urandom);
    write_slot = 6'($urandom);
    while (write && read && write_slot == slot) write_slot = 6'($urandom);
    step(write, write_slot, {$urandom, $urandom}, read, slot);
  endtask

  task automatic expect_coverage(string what, longint count, longint minimum);
    if (count < minimum) $fatal(1, "coverage: %s %0d, expected at least %0d", what, count, minimum);
  endtask

  // START

  initial begin : start
    int seed;
    int random_state;
    int fewest_writes;
    int fewest_reads;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    void'($urandom(random_state));
    scramble();
    #(PERIOD / 2 - QUARTER);

    // FILL
    // Each slot is read at the edge after its write, and the contents start unknown, so nothing else is read yet.
    for (int slot = 0; slot < WORDS; slot++)
      step(1'b1, 6'(slot), {$urandom, $urandom}, slot > 0, 6'(slot - 1));

    // RANDOM PHASE
    repeat (RANDOM_EDGES) random_step();
    if (reading) check_read("before the next edge");

    // COVERAGE
    fewest_writes = writes[0];
    fewest_reads = reads[0];
    for (int slot = 1; slot < WORDS; slot++) begin
      if (writes[slot] < fewest_writes) fewest_writes = writes[slot];
      if (reads[slot] < fewest_reads) fewest_reads = reads[slot];
    end
    $display("coverage: fewest writes of a slot %0d, fewest reads of a slot %0d", fewest_writes, fewest_reads);
    $display("coverage: %0d back-to-back writes, %0d back-to-back reads, %0d idle edges",
             back_to_back_writes, back_to_back_reads, idle_edges);
    $display("coverage: %0d reads after a write of the slot, %0d after a disabled write of it, %0d beside a write",
             reads_after_write, reads_after_disabled_write, reads_beside_write);
    expect_coverage("writes of the least written slot", fewest_writes, 100);
    expect_coverage("reads of the least read slot", fewest_reads, 100);
    expect_coverage("back-to-back writes", back_to_back_writes, 5000);
    expect_coverage("back-to-back reads", back_to_back_reads, 5000);
    expect_coverage("idle edges", idle_edges, 1000);
    expect_coverage("reads at the edge after a write of the slot", reads_after_write, 1000);
    expect_coverage("reads at the edge after a disabled write of the slot", reads_after_disabled_write, 500);
    expect_coverage("reads and writes at one edge", reads_beside_write, 4000);

    $display("UNIT PASS d2d_sram_64x64: %0d edges, %0d read checks, seed %0d", edges, checks, seed);
    $finish;
  end

endmodule
