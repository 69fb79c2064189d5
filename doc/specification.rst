Mallee-D2DRX specification
==========================

Mallee-D2DRX is the receive side of a lane-striped die-to-die bridge in ASAP7.
Eight sub-links of five bumps at 16 Gb/s arrive through their PHYs as 80-bit
words, each on its own recovered clock (``rclk0`` to ``rclk7``, 1.0 GHz
±300 ppm). Eight identical hardened partitions (``d2d_lane``) lock to their
lane's alignment markers, descramble it, check its lane CRC and carry its data
words into the 1.0 GHz core clock. The top (``d2d_rx``) releases the eight words
of one sequence number together as one line of 64 bytes and 64 metadata bits,
checks the line's CRC and tag, keeps good lines in a 64-line buffer of nine
SRAMs and sends them to the mesh stop against credits. A bad or missing line is
dropped, and the expected tag goes to our transmit bridge, which sends again
from it (go-back-N). Configuration lines reach sixteen 32-bit registers.

In normal operation every lane is locked and the release controller is in RUN.
One line is then released, checked, written to the line buffer and sent to the
mesh stop in every core cycle, less the cycles freed by deleted markers and SKIP
words. What is seen at the ports, with the formats and rules that decide it, is
given in the interface (``doc/interface.rst``), and we refer to its sections by
title.

Block diagram
-------------

The figure shows the data flow from south to north. ``S0`` to ``S8`` are the
SRAMs of the line buffer.

::

             mesh_valid, mesh_line[575:0]      mesh_credit[1:0]
                        ^                             |
   +--------------------|-----------------------------v---------+
   |   port registers (edge 7)             credit register, count |
   |                    ^                                         |
   |   line buffer  S0 .. S7 payload, S8 metadata  (edges 5, 6)   |
   |                    ^                                         |
   |   lane slices 0 .. 7:       --->  line check, release        |
   |   lane word, CRC part (edge 3)      controller, protocol ---+---> txb_*
   |        ^                            unit, configuration      |
   |        | lane_word, reports                   | rel_*        |
   |   +---------+ +---------+        +---------+  |              |
   |   | u_lane0 | | u_lane1 |  ...   | u_lane7 | <+              |
   |   +---------+ +---------+        +---------+                 |
   +-------^-----------^------------------^-----------------------+
      phy0_*, rclk0  phy1_*, rclk1   phy7_*, rclk7

Lane partition
--------------

Each partition has an ``rclk`` side in its southern half and a ``core_clk``
side in its northern half.

- PHY input registers at the south edge capture ``phy_valid`` and ``phy_word``.
- A short ``rclk`` pipeline does marker lock, descrambling, the lane CRC and the
  deletion of IDLE, SKIP and MARKER words, as the interface's sections "Lock and
  deletion", "Scrambling" and "Lane CRC" specify.
- A locked lane writes each DATA word into the clock-crossing FIFO as 79 bits:
  72 data bits, the 6-bit sequence number and the flag for the first DATA word
  after a marker.
- The FIFO has 16 entries of clock-gated flops, with 5-bit Gray write and read
  pointers that cross through two-flop synchronizers. These are two of the
  three Gray buses of each partition, with the 2-bit overflow count of
  `Event crossings`_ (16 in the block in release 1.0, 24 from release 1.1 on). The
  write pointer advances
  in the cycle after its entry is written, so the read side never reads an
  entry less than two core edges old.
- The read side moves one word a cycle into the deskew buffer while it has
  room. The deskew buffer holds ``DESKEW_DEPTH`` words of 79 bits in flops, 24
  in this block. The accepted range is 16 to 24, and the value was set at the
  first synthesis to the one that brings the partition nearest 20,000 cells,
  since it moves the size most. Every depth in the range gives far fewer cells
  than planned (see `Sizes`_), so the largest was taken.
- Lane-up crosses to ``core_clk`` through a level synchronizer, the marker
  and lane CRC error events through toggle synchronizers, and FIFO overflows
  as a Gray-coded count (see `Event crossings`_). Both sides of every
  synchronizer and of the FIFO are reset by either domain's reset, so a reset
  of one side leaves no false event on the other.
- The status counters (interface, "Lane status") and the registers of the
  release ports sit on the ``core_clk`` side at the north edge.
- ``stat_clear`` passes through one register at the north edge before it
  fans out to the 32 counter bits. Its port budget leaves 500 ps outside the
  partition, and the rest of the 18 Gb/s grade's 888.8 ps cycle is too short
  for that fan-out. The counters therefore act on the pin at the second core
  edge after it (interface, "Status clear timing").
- The configuration block raises ``stat_clear`` with the access of a write to
  LANE_STATUS rather than one cycle after it. The counters clear at the same
  edge as they did without the register, so the LANE_STATUS timing at the
  top is unchanged.

The diagnostics follow *Jefferson Lab VXS L1 Trigger Protocol*. Our lane CRC
over each marker interval takes the place of its CRC over each SYNC period
(section "Data Integrity Checking – CRC"). The lane CRC error count, lane-up and
the marker-to-data latency correspond to its sections "Aurora lane soft error
counter", "Aurora lane up flags" and "Input Latency Monitor", with the marker in
the place of SYNC.

FIFO depth
~~~~~~~~~~

At one word a cycle, a word stays in the FIFO from its write until the read side
reads it. The write pointer moves one cycle after the write and crosses in up to
one cycle of phase and two synchronizer stages, and the word is then read, so
four or five words are in the FIFO at full rate (the realignment bench shows
both). The write side sees an entry free only once the read pointer has crossed
back the same way, so a write finds the FIFO full a few words before all 16
entries hold words. With its read side stopped, a lane holds the 16 entries and
the 24 of its deskew buffer, 40 words. With the read side moving a word a cycle
behind a full deskew buffer, it holds about 37: in the realignment bench a
28-word stall of one lane in RUN leaves 37 words in the others and is held,
and a 30-word stall overflows them. Sixteen entries are the power of two that
keeps the Gray pointers at 5 bits and leaves room beyond the words in flight.
The clock difference adds less than one word per marker interval (600 ppm of
1024 words is 0.61 words), and the deleted marker takes it out again.

Event crossings
~~~~~~~~~~~~~~~

A toggle synchronizer inverts a flop on each ``rclk`` event, and the
``core_clk`` side compares the last two of its three stages. It loses a pair of
events when the toggle changes twice between two samples, so its source must
hold each value for more than two core cycles. The marker and lane CRC error
events therefore need at least three ``rclk`` cycles between them (2.998 ns
with a lane 600 ppm faster than the core). A marker comes once a marker interval and a lane CRC error only with
a marker, so both are a marker interval apart. The testbench asserts the
three-cycle spacing of the marker words at every lane's PHY inputs in every run,
which bounds both events, since the pipeline delays each by a fixed number of
cycles.

An overflow can come on every ``rclk`` cycle while a lane runs ahead in RUN,
until the release controller's flush reaches it, so overflows cross as a count.
The ``rclk`` side keeps a 2-bit Gray count of overflows, which crosses through
two-flop synchronizers like the FIFO pointers. The ``core_clk`` side converts
the synchronized count to binary and subtracts the count of the previous
cycle. The status counter adds the difference and saturates, and the deskew
buffer raises ``lane_overflow`` in every cycle with a difference.

The width follows from the worst rate, a lane 600 ppm faster than the core
(both clocks at their ±300 ppm limits), whose ``rclk`` cycle is then 0.9994 ns
of core time. Take the sampled count S at two core edges t and t + 1.0 ns, with
a capture window of w on either side of each edge and a skew of at most s
between the two bits' paths. Each increment changes one bit of a Gray count,
and while s + 2w stays under one ``rclk`` cycle, no two changes fall into one
window. A bit that changes inside the window can be taken one edge late, so S
is either the count before the window or the count after it. S therefore
advances by at most the ``rclk`` edges in an interval of 1.0 ns + s + 2w, which
holds at most two edges for s + 2w under 0.9988 ns. S advances by at most 2 in a
core cycle and never goes back. A count modulo 4 tells differences of 0 to 3
apart, so two bits carry the worst case with one count in hand. One bit is the
toggle, which reads a difference of 2 as none. The crossing's 800 ps bound and
the Gray bus check's skew limit of 200 ps (``make check-gray``) keep s well
inside that, with w a few picoseconds.

Release and alignment
---------------------

The release controller sits in the top at the centre of the partition row.
Each partition reports ``lane_up``, its deskew occupancy ``lane_count`` and its
head sequence number ``lane_head_seq`` from registers at its north edge. In RUN
the controller releases a line in every cycle in which each lane's count
exceeds the strobes still in flight, and it decides in one cycle. ``rel_valid``
and ``rel_seq`` are registered at the controller and again at each partition's
input. Each partition pops its head and returns it as ``lane_word`` with
``lane_word_ok``. The rules of RUN and ALIGN are in the interface's section
"Deskew and release", and its section "Release timing" gives the cycles.

The loop from a lane's report through the controller's decision and the
strobe to the pop is four cycles. Take a lagging lane whose words arrive S
cycles after those of the leading lane. When the lagging lane's word of a line
enters its deskew buffer, the leading lane holds S + 1 words, its own word of
that line and the S that followed. The strobe that the new word allows pops
the leading lane's head four edges later, and three more words arrive before
it, so the leading lane needs S + 4 entries. A deskew buffer of depth D
therefore absorbs a skew of D - 4 words in RUN, which is 20 words at D = 24 and
12 to 20 words over the accepted range. RUN releases a line a cycle while each lane receives at most a word a
cycle, so a lane keeps the words that it holds at the first pop after an
alignment until a gap in the traffic.

An alignment must therefore leave no lane holding more than D words at its
first pop. Three things add to what a lane holds then.

- Words before the latest head. A lane whose PHY held words during a stall can
  deliver words older than another lane's first word. While lanes fill, the
  controller sends each new latest first head with ``rel_align``, four edges
  after the report that shows it, and the lanes discard the older words at
  once. Each cycle a lane registers how many words to discard next: those of
  the run from its head whose sequence numbers follow on one by one that lie
  before the target, less the words removed at the same edge. A lane therefore
  discards a whole run in one cycle and keeps up with a word a cycle arriving. Where a word is
  missing or extra the run is one word, and the lane discards one word every
  other cycle while the break lies in its buffer.
- The head decision. It needs the last lane's first word, and the counts that
  it reads show the lanes at most 14 cycles before the first pop, when every
  lane holds T by then: the lane's report, the controller's sample, its
  end-of-words, held-word and maximum stages, the decision, the partition's
  input register, the lane's register of the words to discard, the discard,
  the report, the registered compare of each head with T, the release
  decision, the strobe and the pop. Where every head already carries T, the
  partition's input register, the lane's register of the words to discard,
  the discard and its report drop out, and the pop comes ten cycles after the
  counts. A lane that holds a words from the latest first head H then holds
  a + 14 at the first pop. The target is therefore T = H + max(0, a - (D - 14))
  for the fullest lane, which holds at most D words at the first pop, and the lines
  from H to T - 1 are discarded. The end of a lane's words, its head plus its
  count, does not move when it discards, so a counts the words from H whatever
  the lane has discarded. A lane with a full deskew buffer may hold up to 16
  more words in its FIFO, which its count does not show, and is taken to hold
  them all.
- The arrival of T. Where the last lane receives T later, the first pop
  follows six cycles after it, two more than in RUN, because a lane discards
  an arriving word two edges after it arrives and the compare with T is
  registered. The leading lane then holds S + 6 words. A break in the
  numbering of the words before T can add one.

Within the 20-word range a lane holds at most S + 3 = 23 words from H when the
counts are taken (S + 2, and one for a fraction of a word of skew and the clock
difference), so T lies at most 13 words after H. Every lane then holds at most
S + 6 = 26 words besides those in flight at the first pop, and at most
23 + 9 = 32 before the discard to T, inside the 37 of `FIFO depth`_; the
realignment bench shows 31 with the words in flight after a core reset with a
20-word skew. Where the deskew buffer filled before the discard, the FIFO keeps
the rest of those words in RUN, since it passes one word a cycle to the deskew
buffer while one arrives, until a gap in the traffic. A lane
discards from a head that lies up to 43 words before its target. The heads lie
within 20 words of H, so T may lie up to 23 words after H, and a head up to 20
words after a target never reads as before it. The realignment bench
(``tb/unit/d2d_realign_tb.sv``) realigns after a stall with older words, a core
reset, a lane reset and a cleared flag, at a gap and in continuous traffic,
with the lanes 300 ppm fast and the core 300 ppm slow and the reverse, and no
lane holds more than 33 words in its deskew buffer and FIFO together.

ALIGN compares first heads modulo 64 within a window of 32, and it accepts a
head only if every lane's first head lies within D - 4 of it. A lane whose head
lies after the target has lost the target's word, and the head check fails at
the next decision, since at full rate the other lanes' FIFOs would fill before its 64 cycles
ran out. Skew beyond 20 words
fails the alignment, with the alignment failures counting. Skew would alias
only at 64 - 20 = 44 words, and a lane holds at most 40 words (16 in the FIFO
and 24 in the deskew buffer), so a write into a full FIFO returns the link to
ALIGN before that.

While ``rel_flush`` is held, every lane empties its deskew buffer and reads and
discards every FIFO word, so no word from before the flush is released after
it. *Jefferson Lab VXS L1 Trigger Protocol*, section "Streaming Behavior", asks
the same of buffers at SYNC. Entering ALIGN counts as a drop for the replay
protocol, because the words in the deskew buffers are lost. In RUN, a lane that
holds words while another has stayed empty for 64 cycles also sends the link to
ALIGN. Without this rule a type bit flipped on one lane's word of the last line
before a pause would leave that line unreleased and unreplayed.

Top line path
-------------

Edge 0 registers the release decision. An accepted line is on the mesh stop
port from edge 7 when a credit is available, inside the ceiling of 10 cycles,
which leaves three cycles for repeater stages if long wires need them. There is
no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - registered
     - place
   * - 0
     - release decision
     - centre
   * - 1
     - strobe at each partition's input
     - partitions
   * - 2
     - popped lane word and its sequence flag
     - partition north edge
   * - 3
     - lane word and its 16-bit part of the line CRC
     - lane slice above each partition
   * - 4
     - combined line CRC check, sequence flags and tag, while the lane slices
       hold the line
     - centre, lane slices
   * - 5
     - SRAM write, and the accept or drop, which updates E, the write pointer
       and the count
     - SRAM row, centre
   * - 6
     - SRAM read, issued when a line and a credit are available
     - SRAM row
   * - 7
     - port registers from the read data
     - north edge

The SRAM write at edge 5 goes to the slot at the write pointer, enabled by the
registered not-full. The accept decision only moves the write pointer and the
count, so a dropped line leaves its data in a free slot and the next line
overwrites it. The accept needs only the registered check results, E and the
count, so it is a short path at the centre.

The line CRC is affine. A CRC preset to ones equals the linear CRC of the same
bits, without the preset, xored with a constant, the CRC of 560 zero bits given
in the interface's section "Line". Each lane slice therefore computes the linear
part of its own bits (lanes 6 and 7 leave out the CRC bytes), and the centre
xors the eight parts and the constant. No 560-input XOR tree spans the row.

Throughput
~~~~~~~~~~

A line carries 64 bytes, so one line per cycle at 1.0 GHz is 64 GB/s. Each lane
deletes its marker, one word in 1024, which leaves 64 x 1023/1024 = 63.94 GB/s
at equal clocks and 63.92 GB/s with the lanes 300 ppm slow. The markers are also
the clock compensation. With two clocks of ±300 ppm, a lane can run 600 ppm
faster than the core, and the deleted markers take out 977 ppm, so the FIFO
gains less than one word in an interval and the next marker takes it back. SKIP
words are optional and are deleted as well. The workload run must measure at
least 63.85 GB/s, which is 0.07 GB/s below the slowest case and allows about one
lost cycle in 900 beyond the markers.

Credits
~~~~~~~

A credit spent by the read issued at edge 6 leaves with the line at edge 7. The
mesh stop registers the line at edge 8 and returns the credit from a register
when the line leaves its input register, at edge 9 at the earliest. We register
the credit at the north centre at edge 10 and add it to the count at edge 11,
and the read at edge 12 can spend it again. The loop from the port register to
the count is five cycles, and a credit is away for six reads, so one line per
cycle needs at least six credits. The count starts at 0 after a core reset and
holds up to 64 credits (7 bits), the most that the mesh stop may grant.

Replay
------

The protocol unit at the centre keeps the expected tag E, the replay-pending
and restarting flags and the replay timer. At edge 5 it decides from the
registered check results as the interface's section "Line acceptance" orders,
sends requests as its section "Replay" says and restarts the link after a core
reset as its section "Restart" says. ``txb_replay`` and ``txb_tag`` come from
registers of the protocol unit and are registered again at the east end, because
the row is too long to reach the east edge in the cycle of the decision.

A configuration line is accepted like any other line and goes to the
configuration block instead of the line buffer. The block captures the request
from lane 0's payload at the east end on every line, and the accept enables the
access one cycle later. Answers leave on ``txb_cfg_*``.

The transmitter keeps at most 128 lines unacknowledged, and lines arrive in the
order in which they were sent. A line with tag t is sent only within 128 of the
oldest unacknowledged line, and that line is never later than E, so t is at most
E + 127. The lines accepted before t arrives were all sent before t, when the
transmitter's window held t, so none of them lies more than 127 beyond t, and t
is at least E - 128. Every tag that can arrive therefore lies in one window of
256 around E, which an 8-bit tag covers without aliasing. The lower half,
from E - 128 to E - 1, holds the duplicates that a late replay request brings
back, and they are discarded without a new request. A tag above E shows a gap,
and the line is dropped.

The replay rules and the accept pipeline are model-checked before the protocol
unit's RTL is written (see `Verification`_).

Memories
--------

The line buffer is nine ``fakeregfile_64x64`` two-port macros of 64 words of 64
bits. SRAM k holds lane k's payload and SRAM 8 the 64 metadata bits of the line.
The nine macros share one write address, one read address and their enables.
Write and read pointers are 6 bits and the count is 7 bits. A read and a write
never meet on one slot, because a read needs a line and a write needs room.
Every bit of the write mask is set. The contents are not reset, and a core reset
empties the buffer by clearing the pointers and the count.

Each macro is 8.36 x 28 um with all signal pins on one long edge and its
supplies as horizontal M4 stripes under an M1 to M4 obstruction. The read data
pins are at one end of that edge. The kit gives a typical Liberty view only, so
its read time of 218 ps is taken with a 10% derate, and figures that rest on it
are estimates. ``d2d_sram_64x64`` wraps each macro (instances ``u_sram0`` to
``u_sram8``). Simulation uses our own model of the macro with the LEF's pins,
because the kit's model has other ports. The wrapper clocks both of the macro's
ports with ``core_clk``, so the write and the read take their inputs at its
rising edge, and read data is valid after the edge that takes an enabled read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - clock
     - source
     - sinks
   * - ``rclkN``
     - PHY N, south edge under partition N
     - partition N's PHY input registers, ``rclk`` pipeline and FIFO write
       side with its entries
   * - ``core_clk``
     - chiplet, north edge at the centre
     - the top, the SRAMs, and each partition's FIFO read side, deskew buffer,
       status and release registers
   * - ``scan_clk``
     - test pin, north edge at the centre, beside ``core_clk``
     - every flop in test mode, through the test clock muxes

Both resets are asserted asynchronously and are taken into each clock domain by
``d2d_reset_sync``. Its first two stages are cleared asynchronously and its last
two are plain flops, so the logic sees assertion as well as release on its own
clock edges. All other logic uses synchronous reset, because no ASAP7 scan flop
has an asynchronous one. A partition has two reset synchronizers on each of its
clocks. One takes the reset of that side alone (the lane reset on ``rclk``, the
core reset on ``core_clk``), and the other takes either reset and clears the
FIFO, the deskew buffer and the synchronizers. The top has one for
``core_rst_n``.

- After a reset input is released, the first stage takes the release at the
  first or, if it goes metastable, the second clock edge. The fourth stage
  follows three edges later, so the logic acts on its inputs from the fifth or
  sixth edge, and inputs are taken from the sixth.
- An asserted reset reaches the fourth stage at the second clock edge and the
  logic at the third. A reset must therefore stay asserted for three edges of
  each clock that it resets, and the interface asks for four to leave one edge
  of margin. If it is released while one of them is stopped,
  the logic on that clock runs two edges on its old state when the clock
  starts, before the reset reaches it.
- A lane reset resets lane N's ``rclk`` logic, including the FIFO's write
  side, and the ``core_clk`` sides of its FIFO, deskew buffer and
  synchronizers. Its status counters are kept.
- A core reset resets all ``core_clk`` logic and the ``rclk`` sides of every
  FIFO and synchronizer. Lock and the rest of the ``rclk`` logic are kept.

The effects at the ports are in the interface's section "Resets". No port takes
a transfer while the logic behind it is in reset. PHY words are ignored during
a lane reset, and credits during a core reset. The mesh stop shares
``core_rst_n`` and returns its first credit no earlier than the 16th core edge
after the release, which leaves ten edges over our sixth for the two resets to
be released at different edges.

Floorplan
---------

Sizes
~~~~~

The requirements estimated 20,000 cells for each partition, 15,000 for the
top's own logic and about 175,000 placed cells for the block. The RTL at
``DESKEW_DEPTH`` 24 is far smaller, and the planned size is corrected to the
measured counts below. No logic was added or removed for size.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 26 18

   * - level
     - requirements' estimate
     - synthesized
     - placed
     - ceiling in the limits
   * - ``d2d_lane``
     - 20,000 cells
     - 8,602 cells
     - 10,304 cells
     - 40,000 cells
   * - ``d2d_rx`` own logic
     - 15,000 cells
     - 11,476 cells
     - 16,509 cells, routed
     - 30,000 cells
   * - block
     - 175,000 placed cells and nine SRAMs
     -
     - 98,941 cells, the eight partitions and the top, and nine SRAMs
     -

The synthesized counts are those of sign-off's ``size`` check. The placed
counts come from ``make check-floorplan-metrics`` on both levels' final layouts
as built by the flow of commit 3dad784. The top's placed count includes its
clock tree and timing repair buffers, so it changes whenever the top's clock
distribution is built again: the previous clock tree left 20,537.

The estimate took about 3,400 flops for a partition and about 16,600 further
cells of small gates and buffers. The flops came out near the estimate. At
depth 24 a partition has 3,856 flops, 8 of them in reset synchronizers, and 41
clock gates, and the FIFO and deskew entries hold 40 x 79 = 3,160 of the flop
bits. The rest of the RTL (the descrambler, the lane CRC, the pointers, the
synchronizers and the counters) needs about 4,700 cells, not 16,600. The
buffers are built of flops, each entry behind one clock gate, so a stored bit
costs one flop and needs no write multiplexer. The FIFO's read select and the
deskew buffer's head are one-hot, and the FIFO's write address and the deskew
buffer's tail are decoded at their entries' clock gate enables. Scan adds no cells either, because the flops are swapped in place
for scan flops after placement. The top's own logic also synthesizes below its
estimate. Its placed count lies above it because placement and routing add
timing repair buffers (3,366 of 16,509), most of them hold buffers between the
partitions' output registers and the lane slices, on the scan inputs and on the
SRAM inputs.

The outline was first planned from the estimate, with about 3,400 flops in a
partition, of which the FIFO and deskew entries take 36 x 79 = 2,844. As
SDFHx1 scan flops they take 0.36 um² each, and the other 16,600 cells were
taken as small gates and buffers near 0.087 um². This averages 0.134 um² a
cell, or about 2,680 um² of cells. At 58% starting utilization the
outline needs 4,620 um², and twice as tall as wide it is 48.1 x 96.1 um. We use
about 48 x 96 um, which is 356 rows of 0.27 um.

A channel between partitions carries no signal, because the partitions have
pins only on their north and south edges. It holds a keep-out of 1.08 um on
each side and, between them, the pair of M5 straps that feeds the strip under
the row. We make it 4.2 um, well inside the 12 um allowed, to keep the row
short. The partitions sit on a pitch of 48 + 4.2 um rounded up to a multiple of
0.432 um, the least common multiple of the site and the M5 track, which is
52.272 um. The row is then 7 x 52.272 + 48 = 414 um wide, and the centre lies
about 207 um from the far end of either outer partition. The budgets below take
230 um, which leaves some margin.

The band above the row is set by the SRAMs standing on end. It holds an SRAM of
28 um with its keep-outs of 1.08 um, a band of 5.4 um for the lane slices' rows
and a band of 3.24 um for the port registers under the north edge, 38.9 um in
all. The top's own cells, about 2,000 um² at the partition's average, would fill
a band of only about 18 um across the row at 45% utilization together with the
SRAMs, so the cell area does not set the height. The die is then about
416 x 139 um, with the 2.16 um strip along the south edge (eight rows) and a
core margin of 1.08 um. The floorplan computes the outline from the synthesized
areas by these rules.

Placement
~~~~~~~~~

The figure is not to scale.

::

   west                                                               east
   +--------------------------------------------------------------------+ 139
   |  port registers         port registers      port registers         |
   |  payload 0 .. 3         metadata, valid,    payload 4 .. 7         |
   |                         credits                                    |
   |                                                                    |
   |  S0 slice 0 ..          S8, release         .. slice 7 S7          |
   |  S3 slice 3             controller,         slice 4 S4     config  |
   |                         protocol unit                              |
   +-------+----+-------+------+-------+----+-------+------+-------+----+  99
   |lane 0 | ch |lane 1 |  ..  |lane 3 | ch |lane 4 |  ..  |lane 7 |    |
   |       | ch |       |      |       | ch |       |      |       |    |
   +-------+----+-------+------+-------+----+-------+------+-------+----+   3
   |  PHY and clock buffers of each partition                           |
   +--------------------------------------------------------------------+   0

- A strip of 2.16 um along the south edge holds the top's buffers for the PHY
  and clock pins of each partition.
- Each partition, from south to north, holds the PHY input registers, the
  ``rclk`` pipeline, the FIFO write side, the synchronizers, the FIFO read
  side, the deskew buffer and the north-edge output registers.
- Above each partition sits its lane slice of the top with its SRAM beside it.
  Each SRAM stands on end at the outer side of its column, with its pin edge
  toward the centre, where its lane slice and the line check are, and its read
  data pins at the north end next to the port registers.
- SRAM 8, the release controller and the protocol unit sit at the centre. The
  configuration block is at the east end next to the ``txb_*`` pins.
- The port registers run along the north edge, with lane k's payload above
  partition k and the metadata, ``mesh_valid`` and credits at the centre.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - level
     - edge
     - pins
   * - ``d2d_rx``
     - south
     - ``phyN_valid``, ``phyN_word[79:0]``, ``rclkN`` and ``laneN_rst_n``
       under partition N, 83 a lane
   * - ``d2d_rx``
     - north
     - ``mesh_line[575:0]``, lane k's payload above partition k, and at the
       centre the metadata, ``mesh_valid``, ``mesh_credit[1:0]``,
       ``core_clk`` and ``core_rst_n``, 581 in all
   * - ``d2d_rx``
     - east
     - ``txb_replay``, ``txb_restart``, ``txb_tag[7:0]``, ``txb_cfg_*``, 47
       in all
   * - ``d2d_rx``
     - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
   * - ``d2d_lane``
     - south
     - ``rclk``, ``lane_rst_n``, ``phy_valid``, ``phy_word[79:0]``
   * - ``d2d_lane``
     - north
     - ``core_clk``, ``core_rst_n``, ``lane_id``, ``rel_*``, ``stat_clear``,
       the reports, ``lane_word``, ``lane_word_ok``, ``lane_status`` and the
       test pins, 140 in all

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M5, and their power pins are on M5. The top
routes signals on M1 to M7 and builds its grid on M8 and M9, reaching the
partitions' M5 pins through M6 and M7. An M8 and M9 mesh does not reach the
SRAMs' M4 stripes, so each SRAM gets a macro grid of vertical M5 straps over it,
joined to the mesh through M6 and M7.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 22 20

   * - clock
     - period in SDC
     - mode
     - insertion
     - skew
   * - ``rclkN``
     - 999.7 ps (1.0 GHz + 300 ppm)
     - functional
     - at most 350 ps from the top port
     - 80 ps in its partition
   * - ``core_clk``
     - 1000 ps
     - functional
     - at most 595 ps
     - 100 ps across both levels
   * - ``scan_clk``
     - 10 ns
     - scan shift
     - none specified
     - none specified

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Setup and hold
are met at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well. The
``core_clk`` targets span both levels. Sign-off counts only the top's own
registers, and our own script measures the insertion and skew across both
levels.

A partition's own ``core_clk`` tree is nearly all cell delay (about 262 ps
from its pin to the mean register at SS, 147 ps at FF). The top's clock
distribution is built to the same kind, so that the two levels track from SS to
FF:

- ``core_clk`` and ``scan_clk`` enter side by side at the centre of the north
  edge, and each has a root buffer there, so that the shift mode's clock path
  to the test clock mux is as short as the functional one's. Each root feeds
  the top's test clock mux and a four-level H-tree of BUFx16f buffers along
  the band above the row, whose last level drives the eight
  partition pins of that clock. The H-tree's wires are equal on every branch.
- Behind the mux, a chain of buffers and the same H-tree along the band under
  the port registers lead to eight taps, one above each partition column.
  Every register of the top hangs on the tap of its column, and the tree
  builder grows only the leaf trees below the taps. A tap with few registers
  gets one level fewer from the builder, so a buffer in front of its tree
  brings it to the other taps' depth.
- The chain behind the mux brings the top registers' mean arrival to the
  partition registers' mean (pin arrival plus the partition's own mean). It
  delays ``scan_clk`` alike, so the shift mode keeps the alignment. Its
  buffers are regular-Vt, like the partitions' clock gates and test clock
  mux, so that the two levels slow down alike from FF to SS: with low-Vt
  buffers the top's registers met the block's mean at SS and came 13 ps
  later than it at FF.
- The trunk's nets route at double width and spacing. The SRAMs' clock pins
  hang on the register tree at the taps, two stages above its leaves, because
  their inputs need 50 ps of hold.
- The two ``mesh_credit`` registers take their clock from the tap of their
  column through a chain of three regular-Vt buffers of their own, in place
  of the three stages of the tree below the tap. Their input's budget allows
  0 ps of hold from the block's mean arrival, so they are clocked ahead of
  the mean at FF (19 ps in release 3.1), and the chain, about 1.9 times as
  slow at SS as at FF, keeps them near it at SS (13 ps ahead) for the input's
  setup and the port registers' 30 ps window. A hold buffer would cost 2.2 ps
  at SS for each ps it gains at FF, and moving up a stage of the low-Vt tree
  costs about 1.4 ps at SS for each ps it gains at FF.
- The trunk's lines are rows found from the floorplan: the partitions' trees
  in the band between the row and the SRAMs' south halos (``scan_clk`` a few
  rows above ``core_clk``), the taps halfway up the region above the row, and
  the top's tree between the SRAMs' north halos and the north edge. Another
  outline moves them with it.
- In each partition, the registers that drive ``lane_word``, ``lane_word_ok``
  and ``lane_head_seq`` hang on leaves one buffer later than the others
  (about 30 ps at SS). The lane slices capture these ports on the top's
  tree, which shares only the trunk's root with the partition's, so OCV on
  both paths would otherwise call for a thousand hold buffers in the top.

The mesh stop's and transmit bridge's budgets count from the block's mean
``core_clk`` arrival, so the registers at those ports must be clocked within
30 ps of it at SS and at FF, which our clock report checks.

Crossings
~~~~~~~~~

Every path between asynchronous clocks gets ``set_max_delay 0.8
-ignore_clock_latency`` and ``set_false_path -hold``. The reset inputs are
asynchronous and get the same kind of bound, no longer than 800 ps, into the
cleared stages of their reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - endpoint
   * - Gray write pointer, ``rclk`` to ``core_clk``
     - first synchronizer stage
   * - Gray read pointer, ``core_clk`` to ``rclk``
     - first synchronizer stage
   * - FIFO entries to the ``core_clk`` side
     - deskew buffer
   * - lane CRC result, lane-up and marker event
     - first stage of their synchronizers
   * - ``core_rst_n``, ``lane_rst_n``
     - cleared stages of the reset synchronizers

Between a 999.7 ps and a 1000 ps clock, the timer would check each path against
the closest edges of the two clocks, a window of 0.3 ps, and fail every bit. The
phase between the clocks is arbitrary, so clock latency only moves a phase that
can be anything, and the bound counts the data path alone. Hold between the
clocks has no meaning either. A capture one edge early is what a synchronizer
already allows, and buffers added for hold would eat into the bound and widen
the skew between the Gray bits.

The bound is 800 ps, less than one ``rclk`` period. A FIFO entry is written one
``rclk`` cycle before the pointer that exposes it. Its data therefore settles at
the read side about 120 ps (200 ps less 80 ps of launch skew) before the pointer
can reach its first synchronizer stage, and two core edges before the read side
acts on the pointer. A Gray pointer changes one bit at a time, at most once in
999.7 ps, and successive changes are on different bits. Its bit-to-bit skew is
held to 200 ps, which with 80 ps of launch skew and 100 ps of capture skew is
380 ps. Successive changes therefore reach the synchronizer at least 620 ps
apart, a first stage never sees two bits moving at once, and it captures only
values that the pointer really held. Our own report from the routed partition
measures the skew and delay of every Gray bus.

Timing budgets
--------------

All budgets are at SS, 0.63 V and 100 C with 5% OCV. Of a 1000 ps cycle, 30 ps
of setup uncertainty and the derate on the rest leave about 920 ps for a path
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - path
     - budget
     - derivation and placement
   * - PHY input to input register
     - about 550 ps
     - 999.7 - 400 - 30 = 570 ps before derate and setup time. The input
       registers sit at the south edge next to the pins.
   * - port register to mesh stop output
     - about 320 ps
     - 1000 - 650 - 30 = 320 ps. The port registers sit at the north edge and
       drive the pins through one buffer.
   * - ``mesh_credit`` input to credit register
     - about 320 ps
     - The same sum. The credit register sits at the north centre.
   * - east-end register to ``txb_*`` output
     - about 520 ps
     - 1000 - 450 - 30 = 520 ps from registers at the east end.
   * - release strobe and reports
     - one cycle each way
     - At most 230 um at an estimated 0.7 ps/um for a repeated wire is
       160 ps.
   * - ``stat_clear`` to the status counters
     - one cycle to the pin, one inside
     - A register of the configuration block drives the pin within the
       port's 500 ps, and the partition's register next to the pin gives the
       fan-out to the 32 counter bits a cycle of its own.
   * - CRC parts to the combined check
     - about 650 ps of 920
     - The parts travel up to 230 um (160 ps) and are xored, compared and
       registered at the centre at edge 4, leaving about 270 ps.
   * - SRAM write enable
     - one cycle
     - The registered not-full drives the nine write enables. The accept stays
       at the centre.
   * - decisions to the east end
     - one cycle
     - Through a register at the centre, about 210 um to the east-end
       registers.
   * - configuration request to the east end
     - one cycle
     - From lane 0's slice at the west end, about 410 um (290 ps), captured at
       the east end one cycle after the slices hold the line.
   * - SRAM read to port register
     - about 270 ps
     - 218 ps plus the 10% derate is 240 ps, and the data travels less than
       40 um, about 30 ps.

The port budgets count from the mean clock arrival at the port registers, so the
clock insertion is not charged against them.

Power and test
--------------

Static IR drop of 3% per rail is shared out as 1% in the partition and 2% in
the top, because the partition's drop adds to the drop of the top's grid that
feeds it. Each SRAM is taken at 4 mW, 36 mW for the nine, all drawn through the
top's macro grids. The top is fed from bumps on M9, given to sign-off as power
sources: a square array at a 40 um pitch with 16 um pads, VDD and VSS
alternating like a chessboard, with as many columns and rows as fit with every
pad inside the die (10 by 3 on the top's outline). The package's bump map must
give the block at least these supply bumps. SLVT cells are at most 35% of the cells of each level.

Scan chains are per clock domain, 20 in all.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - chain
     - registers
   * - 2N
     - lane N's ``rclk`` registers, at least the 1,264 bits of the FIFO
       entries
   * - 2N + 1
     - lane N's ``core_clk`` registers, at least the 1,580 bits of the deskew
       buffer
   * - 16 to 19
     - the top's own registers

``test_mode`` switches every clock to ``scan_clk`` through a test clock mux
(``d2d_clock_mux``), one on each clock of each partition and one on
``core_clk`` in the top. ``scan_en`` selects the scan path, and every clock gate
takes it on its test enable. A clock gate (``d2d_clock_gate``, the kit's
``ICGx1_ASAP7_75t_R``) latches the OR of its enable and test enable while the
clock is low. Its output follows the clock while that latch is set and is low
otherwise. Flops are swapped to ``SDFH*`` scan flops by an odb
script. Chains do not cross clock domains and do not end on a synchronizer's
first stage. The cleared stages of the reset synchronizers stay out of the
chains, because ASAP7 has no scan flop with an asynchronous clear. The RTL ties
``scan_out`` low, and the chains are stitched in the layout after the clock
tree is built, in the order of its leaves. The tree is walked from its root,
each branch's subtrees from the latest mean clock arrival to the earliest, and
a tree cell that drives registers as well as further tree cells gives its own
registers after its subtrees, since they are clocked earlier. A shift hop then
joins registers of one leaf or goes to a leaf that shares a parent with the
last one. A hop between two leaves has the 5 % OCV of both leaf branches
against it, so a hop of a few microns needs a hold buffer. Each leaf is
therefore entered at its register nearest to the last one that is at least
8 um away, and its registers then follow their nearest neighbours. Hold
repair follows the stitch.

Spare cells
-----------

Both levels carry groups of spare gates and flops, so that a later change to
the logic can be made in metal alone, on the base layers of the released
layout. Spares are the one class of cells that serves no function until an ECO
connects them. Until then their inputs are tied, their outputs are open and
their flops hold a constant.

A spare group holds the cells that a change to this design's next-state logic
most often needs. Every cell is of the LVT flavour, the flavour of the
design's flops and of its faster logic.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - cell
     - count
     - use
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - an added term or qualifier of an enable, and with the inverters any
       two-level function
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - the same in the other polarity, and a clear or hold condition
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - a polarity fix, the complement of a new enable, or a constant 1 (the
       kit's tie-high cell is not in the group)
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - a repeater for a new connection of up to about 30 um, or a second
       load on a busy net
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - a counter bit, a CRC or scrambler tap, a Gray code bit, a compare
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - a two-way select, the form in which synthesis builds most next-state
       multiplexers of the FIFO, deskew and line paths
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - an added state bit. The partition's group has one on ``rclk`` and one
       on ``core_clk``, the top's group two on ``core_clk``.
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the group

A group takes 1.82 um² in 14 cells. The groups stand on a regular grid over
the area that the level's registers span after global placement, one group in
each window of the grid.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 24 22

   * - level
     - grid pitch
     - groups
     - cells
     - share of standard-cell area
     - share of cells
   * - ``d2d_lane``
     - 14 um
     - 18 (3 x 6)
     - 252
     - 32.8 of 2,173 um², 1.5 %
     - 252 of 9,853, 2.6 %
   * - ``d2d_rx``
     - 32 x 20 um
     - 22 (11 x 2)
     - 308
     - 40.1 of 2,166 um², 1.9 %
     - 308 of 14,352, 2.1 %

The shares are taken against the standard cells of release 3.1's routed
levels, taps and fill left out. The block holds 8 x 252 + 308 = 2,324 spares.
The top's registers lie only in the bands above the partitions, so its groups
form two rows of eleven there, between and beside the SRAM columns. A group
is built in two rows at the row run nearest its window's centre whose row
above is free over the same width, outside every macro's keep-out. The 4.2 um
channels between the partitions hold rows shorter than a group, so no group
stands there.

The reach is the largest distance, Manhattan from cell centre to the group's
centre, from any register of the level to its nearest group. It is 20 um in
the partition and 30 um in the top. A group serves a change of one state bit
on each clock of the level, with up to eleven gates of next-state logic. A
larger change draws on further groups, whose distances ``make check-spares``
reports with the reach.

A changed register finds a group within the reach, and its new logic adds its
gate levels and at most twice the reach of wire to the path into it. We
measured that cost with ``scripts/spare_reach_cost.tcl``, which puts a group's
spare ``XOR2x1`` (its second input tied low, so a buffer) into the D input of
a register one reach away, alone or followed by the group's two inverters. It
times the slow corner after the clock tree with the flow's wire estimate and
the 18 Gb/s constraints. The figures and the registers with too little slack
for them are in ``runs/spares.rst``. A change on a path with too little slack
needs a spare flop as a new pipeline stage, or new base layers.

An ECO that uses a spare keeps the spare's instance name. It first clears
``dont_touch`` on the spare and on its group's tie net, since the database
refuses to connect or disconnect a pin of a cell or net so marked, and marks
the unused rest again after the edit. A metal-only change runs no sizing or
flavour swap on the spares, so the top's ECO stage for slew
(``flow/d2d_rx/eco.tcl``) is not run on it.

Spare gates and tie cells are marked ``dont_touch``, and so is each group's
tie net, so that repair and resizing leave them alone. Their supplies are
connected before the mark, since ``global_connect`` skips a ``dont_touch``
cell. The flops are not marked, since a ``dont_touch`` flop stops the clock
tree builder. Their clock pins join the ungated clock net of their domain
(``rclk_root`` or ``core_clk_root`` in the partition, the test clock mux's
output in the top, which the trunk then hands to the column taps) before the
tree is built. Each flop then sits on a balanced leaf of its domain's tree
like any register, and its data input is tied low. The tree builder clusters
sinks by place, and in the partition 14 of the 36 spare flops, which stand
apart from the ungated registers, share two leaves of their own. Their clock
power and the spares'
leakage are given apart from the block's in ``runs/spares.rst``.

The flops stay out of the scan chains, as the synchronizer stages do, so the
chains keep their lengths. A register that an ECO builds from a spare flop is
not scanned, which loses its own stuck-at faults and makes its input cone
unobservable in test. Scan flops as spares, with SE and SI tied low, would
allow a chain to take them in metal, but the shift mode's rules set SE at 1 on
every scan flop, which a tied SE contradicts.

Verification
------------

- This specification and the interface come first, and a Python reference model
  (``model/d2d_model.py``) implements the interface's formats and rules. It
  writes the test vectors in ``tests/cases/`` and gives the expected lines and
  requests.
- Two Murphi models (``model/murphi/``) are checked before the protocol unit's
  RTL is written, at the smallest size at which requests collide. The first
  holds the transmitter, a lossy line channel, the receiver and a lossy request
  channel, and a message that a state does not expect is an error. The second
  holds the accept pipeline cycle by cycle with E, the write pointer, the
  buffer count and the credit count, with only the stalls and bypasses stated
  here. Both check that every line is delivered once, in tag order, and that
  the link never deadlocks. ``make model`` runs them outside CI with rumur.
  Each counterexample becomes a testbench case.
- The self-checking testbench (``tb/d2d_rx_tb.sv``) is written from this
  specification by an engineer other than the RTL's author. It has at most
  twelve runs of under 40 s together. They cover the sustained workload, skew
  across the deskew range, lanes ±300 ppm apart, line and lane corruption with
  replay, each reset alone in mid-traffic with an access in the first cycle
  after it, lock loss, a full line buffer, credit starvation and configuration
  accesses. The workload run prints ``FIGURE throughput_gbytes_per_s`` and
  gives the activity for power. The partition is tested where it stands, by the
  top's testbench. ECO 1 (release 1.1 on) adds a thirteenth run of the same testbench
  (``+test=overflow``), sustained overflows on lanes 300 ppm fast and slow,
  which sign-off runs as a bench of its own beside the twelve. Every run
  asserts the three-cycle spacing of each lane's markers at the PHY inputs.
- Sign-off runs the testbench on the RTL and the netlists, with mutants from the
  first landing whose testbench passes and coverage from RTL freeze on.
- Unit testbenches (``tb/unit/`` and ``tests/cases/``) run under Icarus in CI
  and cover what the top's runs cannot reach. Each must fail on the mutants
  that the top's runs leave alive in its unit.

  * The lane status counters run every counter and the latency timer into
    saturation (65,535 cycles, far beyond the testbench's runs) against their
    own reference.
  * LANE_STATUS accesses pass from the configuration block through eight
    lane partitions, with lines back to back, and every answer is checked
    against the interface's timing of a write's clear and a read's sample.
    The top's runs read the counters only well after a clear. The bench fails
    with the clear raised after the access or with the partition's register
    left out.
  * The SRAM wrapper is driven with inputs that are valid only in a short
    window around the rising edge, so that a port sampling at any other time
    fails.
  * The clock gate is checked against its latch for every combination of its
    enable and test enable.
  * The partition is reset by each reset alone and by both in mid-traffic, and
    its reports during each reset are checked against the interface's rule.
  * The release controller is driven with the lanes' reports alone and each
    output is checked at every edge against the rules of alignment and RUN, in
    directed and random cases: early targets as lanes fill in any order, the
    target's offset up to its limit of 23, an empty lane at the decision, the
    window, the registered compare of each head with the target, a head past
    the target and the 64-cycle limit. It fails seven mutants of the target
    and check logic that the top's runs leave alive or do not reach.
  * The realignment bench drives the whole block from per-lane transmitters
    (``tests/cases/realign_words.py``) that hold lanes within a lead of each
    other, block one lane's transmitter, delay each lane's words and corrupt a
    sequence number. In twelve cases within the 20-word range no lane loses a
    word from the link's first RUN on, the link enters ALIGN and fails
    alignments exactly as often as the case expects and ends in RUN. It also counts the cycles from the PHY
    sampling of each line's last word to its release decision, which the
    interface's figures take. At each release decided in the head check it
    checks that every lane's head carries the target. Three cases lie beyond
    the range: a 28-word skew after a core reset at a gap, whose alignment at
    the gap overflows the leading lanes before the link's first RUN, where the
    bench counts no overflow, and whose realignment in traffic is held; a
    28-word stall of one lane in RUN, which is held; and a 30-word stall, which
    overflows the other lanes. The stall case fails on the
    release controller without the early discards, and on one whose compare
    passes every lane that holds words, which ``make unit-test`` checks.

- Our own scripts add a scan shift simulation through every chain, a four-state
  Icarus run in which no control output is unknown after reset, the cycles from
  each release decision to the line's arrival at the mesh stop port, flat timing
  across both levels, the Gray bus report, and the utilization, channel widths,
  SLVT share and clock insertion and skew that sign-off does not measure.
