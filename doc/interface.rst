Mallee-D2DRX interface
======================

Mallee-D2DRX receives eight lanes of a lane-striped die-to-die link, each on its
own recovered clock, and delivers 64-byte lines to a mesh stop on the core
clock. This document gives what is seen at the ports of the block (``d2d_rx``)
and of its hardened lane partition (``d2d_lane``), and the rules that decide it.
It is written to be verified from. Every number here is given once. The
specification (``doc/specification.rst``) gives the floorplan, clocking and the
derivation of sizes and margins.

Top-level ports
---------------

All ports are active high except the resets. ``N`` runs from 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rclkN``
     - in
     - 1
     - own
     - recovered clock of lane N, 1.0 GHz ±300 ppm
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane N reset, asserted asynchronously
   * - ``phyN_valid``
     - in
     - 1
     - ``rclkN``
     - a word is present on ``phyN_word`` in this cycle
   * - ``phyN_word``
     - in
     - 80
     - ``rclkN``
     - PHY word (see `PHY word`_)
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, shared with the mesh stop
   * - ``mesh_valid``
     - out
     - 1
     - ``core_clk``
     - a line is on ``mesh_line``; uses one credit
   * - ``mesh_line``
     - out
     - 576
     - ``core_clk``
     - line (see `Line`_)
   * - ``mesh_credit``
     - in
     - 2
     - ``core_clk``
     - each bit set returns one credit
   * - ``txb_replay``
     - out
     - 1
     - ``core_clk``
     - one-cycle replay request from the tag on ``txb_tag``
   * - ``txb_restart``
     - out
     - 1
     - ``core_clk``
     - with ``txb_replay``: the request is a link restart
   * - ``txb_tag``
     - out
     - 8
     - ``core_clk``
     - expected tag E; every line before E is acknowledged
   * - ``txb_cfg_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle configuration response
   * - ``txb_cfg_addr``
     - out
     - 4
     - ``core_clk``
     - register of the response
   * - ``txb_cfg_data``
     - out
     - 32
     - ``core_clk``
     - data of the response
   * - ``scan_clk``
     - in
     - 1
     - own
     - test clock, 100 MHz, scan shift only
   * - ``test_mode``
     - in
     - 1
     - static
     - every clock is ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan path selected, clock gates open
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs

Scan chains 2N and 2N+1 run through lane N's ``rclk`` and ``core_clk``
registers. Chains 16 to 19 run through the top's own registers. In the RTL the
chain outputs are tied low, and the chains are stitched in the layout.

PHY word
--------

A PHY delivers one 80-bit word in each ``rclkN`` cycle in which ``phyN_valid``
is high.

=========  ==================================================
bits       field
=========  ==================================================
63:0       payload
71:64      metadata byte
73:72      type: 0 DATA, 1 IDLE, 2 SKIP, 3 MARKER
79:74      sequence number
=========  ==================================================

The transmitter sends a MARKER in every 1024th word on every lane, so markers of
one lane are exactly 1024 valid words apart. The other words are DATA, IDLE or
SKIP. A marker's payload holds the lane CRC of the interval that it closes in
bits 15:0 and the lane number in bits 18:16. Its other bits are 0 and are not
checked.

The sequence number advances by one, modulo 64, on each DATA word of a lane and
is the same on the eight words of one line. Type and sequence number are sent in
the clear.

Scrambling
~~~~~~~~~~

Payload and metadata of DATA and IDLE words are scrambled by adding a key
stream. The key stream is the bit sequence k(0), k(1), ... with

- k(i) = bit i of 31'h12345678 for i from 0 to 30
- k(i) = k(i-31) xor k(i-28) for i from 31 on

The w-th DATA or IDLE word after a marker (w from 0) is scrambled with key bits
k(72w) to k(72w+71): word bit i (i from 0 to 71, payload first) is xored with
k(72w+i). The key stream restarts from k(0) after every marker. SKIP and MARKER
words are not scrambled and do not advance the key stream.

Lane CRC
~~~~~~~~

The lane CRC is CRC-16-CCITT (x^16 + x^12 + x^5 + 1), not reflected and with no
final xor, as in *Jefferson Lab VXS L1 Trigger Protocol*, section "Data
Integrity Checking – CRC". It is preset to 16'hFFFF after each marker and runs
over all 80 bits of every DATA and IDLE word of the interval as received,
scrambled, bit 79 first. SKIP words are left out.

Line
----

A line is 576 bits: eight 64-bit payload words and eight metadata bytes. Lane k
carries payload word k and metadata byte k. On ``mesh_line``, payload word k is
at bits 64k+63:64k and metadata byte k at bits 512+8k+7:512+8k.

=============  ===========================================================
metadata byte  meaning
=============  ===========================================================
0              tag, 8 bits
1              kind: 8'h01 configuration, 8'h02 restart, any other value
               mesh data
2 to 5         passed to the mesh stop unread
6              line CRC bits 15:8
7              line CRC bits 7:0
=============  ===========================================================

The line CRC is CRC-16-CCITT, preset to 16'hFFFF, not reflected and with no
final xor, over 560 bits in this order, each field most significant bit first:
lane 0's metadata byte and then its payload word, the same for lanes 1 to 5,
then the payload words of lanes 6 and 7. The CRC bytes are left out. The CRC of
560 zero bits from the preset is 16'h5819.

A configuration line carries its request in lane 0's payload: bits 31:0 data,
bits 35:32 register address and bit 63 set for a write. Bits 62:36 are ignored. A restart line has tag
8'h00, and its payload is not read.

Lane partition
--------------

Lock and deletion
~~~~~~~~~~~~~~~~~

A lane counts its valid words. It starts in HUNT after reset and takes a MARKER
whose lane number equals ``lane_id`` as a candidate. A second such marker
exactly 1024 words after the candidate locks the lane. Any other candidate
restarts the count.

When locked, the lane expects a marker in every 1024th word. The word in that
slot is always deleted and restarts the key stream and the lane CRC, whatever
it holds. It is a good marker if its type is MARKER and its lane number equals
``lane_id``, and a bad marker otherwise. Four bad markers in a row return the
lane to HUNT. At every good marker, and at the marker that completes lock, the
CRC carried in the marker is compared with the CRC computed over the interval,
and a difference counts as a lane CRC error. MARKER words outside the slot are
deleted and otherwise ignored.

A locked lane writes each DATA word to its clock-crossing FIFO, with its
sequence number and a flag for the first DATA word after a marker. IDLE and SKIP
words are deleted. A lane in HUNT writes nothing. A write into a full FIFO is
lost and counts as a deskew overflow. The FIFO has 16 entries.

Deskew and release
~~~~~~~~~~~~~~~~~~

The FIFO's read side moves one word a cycle into the deskew buffer while it has
room. The buffer holds ``DESKEW_DEPTH`` words, 24 in this block. Its head is
the oldest word.

The release controller in the top releases a line by a strobe to all eight
lanes. Each lane pops its head and returns it with a flag that says whether its
sequence number equals the expected one (``rel_seq``). A strobe that finds the
buffer empty returns a cleared flag and moves nothing.

The controller has two states.

RUN
  A line is released in a cycle when every lane's reported occupancy exceeds
  the number of strobes still in flight, so no lane underflows. ``rel_seq``
  advances by one with each strobe.

ALIGN
  Entered after reset, when any lane goes down, when any lane reports a deskew
  overflow, when any released word has a cleared flag, and when some lane has
  held words while another stayed empty for 64 cycles in a row in RUN. Entering
  ALIGN counts as a drop for the replay protocol (see `Replay`_).

In ALIGN the controller holds ``rel_flush`` for at least 24 cycles and until
every lane is up. While it is
held, each lane empties its deskew buffer and reads and discards every FIFO
word. The controller then keeps each lane's first head, the sequence number of
the first word that the lane holds after the flush, and compares heads modulo 64
within a window of 32. While lanes fill, it sends the latest first head so far
with ``rel_align``, and each lane at once discards the words before it. Once
every lane has a first head, the controller takes the latest, H. While the
first heads have no latest, as when two lie exactly 32 apart, it sends nothing.
If every
lane's first head lies within ``DESKEW_DEPTH`` - 4 = 20 of H, it sends the
target T with ``rel_align``, and each lane discards words until its head
carries T. T is H, or later by as many words as the fullest lane would
otherwise hold beyond its deskew buffer when line T is released, at most 23
(see the specification, section "Release and alignment"). Otherwise it counts an
alignment failure and flushes again. The controller releases line T once every
lane reports a word with head T, and RUN starts with that release. A lane that
reports a head 1 to 20 words after T has lost word T, and the controller then
counts an alignment failure and flushes again a cycle later. If no release comes
within 64 cycles, it does the same. Words before T are discarded like those of
the flush, and the replay that the entry into ALIGN requested, or after a core
reset the restart, brings their lines again.

A lane-to-lane skew of up to 20 words is absorbed: no lane loses a word at an
alignment or in RUN. The skew is counted in DATA words, so markers and IDLE
words that fall inside it shorten the skew that the heads show. It is the most
DATA words by which one lane's PHY inputs lead another's at any time. Heads that
lie more than 20 words apart at alignment, or exactly 32 apart, fail the
alignment, which counts and starts over. Each lane's words reach the core clock
at the phase of their own crossing, so the heads show the skew within one word.
A skew of 19 words or less always aligns. A skew of more than 19 and up to 20
words can show heads 21 apart, and the alignment then fails and starts over
until a marker, SKIP or IDLE word inside the skew, or the phases, bring the
heads within 20; the realignment bench shows three such failures in a row after
a core reset with a skew of exactly 20 words. A gap in the traffic can bring the
heads of a larger skew within 20 of each other, and the lines are then still
aligned correctly. Beyond 20 words, though, a lane can overflow already at an
alignment made at a gap: no word leaves the leading lanes until the last lane's
first word has arrived and the head decision, the discard to the target and
the first pop have followed, and the words that they take beyond the deskew
buffer meanwhile stay in the FIFO while the traffic runs at full rate. The lane
then counts a deskew overflow, and the link flushes and aligns again; while the
traffic runs at full rate, that alignment can overflow as well. In RUN a
one-lane stall that outgrows the other lanes' deskew buffers and FIFOs, 40
words of which about five are in flight across the crossing at full rate,
loses a word to a full FIFO in the same way. With the lanes 300 ppm fast and
the core 300 ppm slow, a one-lane stall of 30 words in RUN overflows the other
lanes (``make unit-test``, the realignment bench).

In RUN a line is accepted 13 to 22 core cycles after the lane clock edge that
samples its last word at the PHY inputs: 8 to 17 cycles to the release
decision and five more to the accept (specification, section "Top line path").
The crossing spreads the first part over 8 to 10 cycles: one cycle comes from
the phase of the lane clock against the core clock, and one more where the
lanes run faster than the core, since a word sampled within about 2 ps after a
core edge (with the clocks 600 ppm apart) then crosses at a lane edge that has moved ahead of the core edge
that followed its sampling. The rest comes from the
words that the last lane to receive a line still holds after an alignment, up
to seven in the realignment bench's cases, which drain at the gaps that markers,
SKIP and IDLE words leave. These figures are measured in the realignment
bench, at both clock directions, are not a proven bound, and apply to both
speed grades, which differ only in period.

Lane status
~~~~~~~~~~~

Each lane keeps four saturating counters on its ``core_clk`` side. They are
read as ``LANE_STATUS`` registers.

======  ==========================================================
bits    counter
======  ==========================================================
31:24   lane CRC errors
23:20   deskew overflows (writes into a full FIFO)
19:16   sequence mismatches (strobes that returned a cleared flag)
15:0    marker-to-data latency
======  ==========================================================

The latency is the number of core cycles from the marker event, as seen on the
``core_clk`` side, to the release by a strobe of the first DATA word after that
marker. It saturates at 16'hFFFF, and the field holds the last completed
measurement. A lane reset or a flush abandons a measurement in progress.
Every overflow is counted, also when overflows come on consecutive lane
cycles and two of them reach ``core_clk`` in one cycle. In release 1.0 the
overflows crossed through a toggle synchronizer, and two on consecutive lane
cycles could count as none. These follow *Jefferson Lab VXS L1 Trigger Protocol*, sections
"Aurora lane soft error counter" and "Input Latency Monitor".

Line acceptance
---------------

Each released line is checked. Its line CRC must match, every lane's flag must
be set, and its tag must be E. The protocol unit then decides, in this order:

#. While restarting (after a core reset), a good restart line with tag E is
   accepted once the quiet phase of `Restart`_ has ended. Every other line is
   dropped without a new request.
#. A line with a good CRC, all flags set and tag E is accepted if it is a
   configuration or restart line, or a mesh data line with room in the line
   buffer. E then advances by one, modulo 256, and the replay-pending flag
   clears.
#. A line with a good CRC, all flags set and a tag from E - 128 to E - 1,
   modulo 256, is a duplicate. It is discarded without a request and without
   changing the pending flag.
#. Every other line is dropped.

An accepted mesh data line is written to the line buffer, which holds 64
lines, and later sent on
``mesh_line`` with all 576 bits as received. Configuration and restart lines do
not enter the line buffer. Lines reach the mesh stop in tag order, once each.

Replay
------

A drop, and the entry into ALIGN, request a replay if no replay is pending: the
block pulses ``txb_replay`` for one cycle and sets the pending flag.
``txb_tag`` always shows E, during the pulse too, and ``txb_replay``,
``txb_restart`` and ``txb_tag`` leave from one register stage, so the tag shown
with a pulse is the E that the request is for. While pending, further drops
send no request. An entry into ALIGN is decided after every line released before it,
so a line still in flight cannot clear the pending flag that the entry sets,
and an entry in the cycle in which a line is accepted takes effect after the
accept, so its request carries the new E.

A replay timer restarts at every accepted line, at every request and, while no
replay is pending, at every duplicate, since duplicates show that a replay is
still arriving. When it
reaches ``REPLAY_TIMEOUT`` it sends a request for E and sets the pending flag,
whether or not a replay was pending. A lost request, a corrupted replayed line
or a lost last line of a burst therefore cannot hold up the link. An idle link
sends one request every ``REPLAY_TIMEOUT`` cycles, which the transmitter
answers with nothing.

The transmitter answers a request by sending again from tag E (go-back-N). It
keeps at most 128 lines unacknowledged, and takes a ``txb_tag`` outside its
window of unacknowledged lines as no acknowledgement. It compares a requested
tag with every line that it has sent, not with the position from which it is
sending again, because a second request can arrive during a replay.

Restart
~~~~~~~

A core reset empties the line buffer and sets E to 0 with the pending and
restarting flags set. The first request is registered on ``txb_replay`` at
edge 7 after ``core_rst_n`` rises, with edges counted as in `Resets`_, and every
request while restarting raises ``txb_restart`` with ``txb_replay``. The transmitter answers
a restart request by sending a restart line with tag 0, followed by new lines
from tag 1. A restart request that arrives while its restart line is still
unacknowledged makes it send again from that restart line, and it discards
nothing. Accepting the restart line ends restarting.

Until the replay timer has expired once after the reset, every line is dropped
without a request, restart lines included. A line decided at the edge of that
expiry is dropped too. A restart line still in flight from
before the reset therefore cannot end the new restart, and old data lines that
arrive before the restart line can never be taken for new ones. The expiry
sends the second restart request. The round trip from a request to the first
line that it causes must be shorter than the reset value of ``REPLAY_TIMEOUT``,
512 cycles. Because the mesh stop shares ``core_rst_n``, lines that it received
before a core reset may reach it again after the reset.

Credits and the mesh stop port
------------------------------

The block sends a line only when it holds a credit, and each ``mesh_valid``
uses one. Each set bit of ``mesh_credit`` returns one credit, so up to two
return in a cycle. The count starts at 0 after a core reset and holds up to 64
credits, which is the most that the mesh stop may grant. The mesh stop must
grant at least six credits for one line a cycle, because the credit loop takes
at least five cycles. With fewer, the block sends at most that many lines in
every six cycles. It returns its initial credits after ``core_rst_n`` is
released, no earlier than the 16th ``core_clk`` rising edge after the release
(see `Resets`_).

There is no backpressure. A released line that is accepted reaches
``mesh_line`` seven cycles after its release decision when credits are
available.

Configuration registers
-----------------------

Sixteen 32-bit registers are reached by configuration lines.

=======  ===============  ======  =========================================
address  name             access  contents
=======  ===============  ======  =========================================
0 to 7   LANE_STATUS0..7  RC      lane N status (see `Lane status`_); a
                                  write clears lane N's counters
8        REPLAY_TIMEOUT   RW      bits 15:0, cycles; reset value 512;
                                  0 acts as 1
9        LINK_STATUS      RO      bits 7:0 E, bit 8 pending, bit 9
                                  restarting, bit 10 RUN, bits 23:16
                                  lane up for lanes 7 to 0
10       ACCEPTED         RW      accepted lines of any kind
11       DROPPED          RW      dropped lines, duplicates left out
12       REPLAYS          RW      replay requests, repeats included
13       ALIGNS           RW      bits 15:0 entries into ALIGN from RUN, bits 31:16
                                  alignment failures, each saturating
14       DUPLICATES       RW      discarded duplicate lines
15       SCRATCH          RW      no function
=======  ===============  ======  =========================================

Unused bits read 0. The 32-bit counters wrap. A register's reset value is 0
unless given. An RC register is cleared by a write, whatever its data, and a
read leaves it as it is.

An access takes effect in the cycle after its line is accepted. A read returns
the register's value in that cycle, so a read of ACCEPTED counts the
configuration line that carries it. Two registers are sampled at other times.
LINK_STATUS shows the state of the cycle before the access, which already
includes the accept of the line that carries it, so its E is the tag after
that line. LANE_STATUSN is sampled in the cycle after the access and includes
the events that lane N counted in the access cycle. No configuration line is
accepted while restarting, so a read always returns 0 in bit 9 of
LINK_STATUS, like the unused bits 15:11. A write to a read-only register is ignored. Every access is
answered once, in order, by a one-cycle pulse on ``txb_cfg_valid`` with the
register's address and, for a read, its value or, for a write, the request's
32 data bits. The answer comes within 8 cycles of the accept.

Resets
------

Both resets are asserted asynchronously. Each is taken into every clock domain
that it resets through a synchronizer whose first two stages are cleared
asynchronously and whose last two are plain registers, so the logic sees
assertion and release on its own clock edges. Inputs are taken from the sixth
rising edge of the clock after the reset input is released, and outputs are
valid from then. A reset must be held for at least four rising edges of every
clock that it resets.

Lane reset (``laneN_rst_n``)
  Resets lane N's ``rclkN`` logic, so the lane returns to HUNT, and flushes its
  FIFO and deskew buffer. Lane N goes down, the link enters ALIGN and a replay
  from E is requested. Lane N's status counters, E, the line buffer and the
  configuration registers are kept. PHY words during the reset are ignored.

Core reset (``core_rst_n``)
  Resets all ``core_clk`` logic and both sides of every FIFO and of every
  synchronizer between the clocks. Lock and the
  lanes' ``rclk`` logic other than the FIFOs are kept. E, the line buffer, the
  credits, the counters and the configuration registers return to their reset
  values, and the restart of `Restart`_ follows. Credits during the reset are
  ignored. It is a link reset.

Partition reports during a reset
  Take edge 1 to be the first rising edge of ``core_clk`` after a reset input
  falls or rises. At every edge from edge 5 after either reset falls to edge 5
  after it rises, the partition registers reports of a lane that is down and
  empty: ``lane_up``, ``lane_count``, ``lane_head_seq``, ``lane_overflow`` and
  ``lane_word_ok`` are 0. At the same edges ``lane_status`` is 0 during a core
  reset and holds its value during a lane reset, unless ``stat_clear`` clears
  it. ``lane_word`` is undefined. After a core reset alone a locked lane
  reports ``lane_up`` again without a new marker, because lock is kept. The
  partition takes ``stat_clear`` from edge 6 after ``core_rst_n`` rises, and
  a clear taken at edge 6 acts at edge 7 (see `Status clear timing`_).

Collisions
----------

Where two events meet on one register, slot, counter or port, the outcome is
the one in these tables. Edges are counted as in `Resets`_, and an access is
the cycle in which it takes effect.

Configuration accesses
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two accesses in one cycle
     - cannot occur, because at most one line is accepted in a cycle
   * - write and then read of one register by consecutive lines
     - The read returns the written value. A counter adds the events that it
       counted from the cycle of the write on, so a read of ACCEPTED counts
       its own line. A read of LANE_STATUSN shows the clear.
   * - read and then write of one register by consecutive lines
     - The read returns the value before the write, and the answers leave in
       the same order.
   * - write to a counter in a cycle in which it counts an event
     - The counter takes the written value plus the event. A half of ALIGNS
       written as 16'hFFFF stays there, since it saturates.
   * - read of a counter in a cycle in which it counts an event
     - the value before the event, except for LANE_STATUSN (see above)
   * - write to LANE_STATUSN
     - Lane N's four counters clear in the cycle after the access. Events
       that lane N counts in that cycle are counted after the clear, and a
       latency measurement that completes in it is kept.
   * - write to REPLAY_TIMEOUT while the replay timer runs
     - The timer is not restarted. From the second cycle after the access it
       is compared with the new value, so a timer already at or beyond that
       value expires then and sends one request.

Transmit bridge and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration answer and replay request in one cycle
     - Both leave in that cycle. ``txb_cfg_*`` and ``txb_replay``,
       ``txb_restart`` and ``txb_tag`` come from separate registers, and
       neither delays the other.
   * - replay timer reaching ``REPLAY_TIMEOUT`` in the cycle of an accept
     - The accept restarts the timer, and no request is sent.
   * - timer reaching ``REPLAY_TIMEOUT`` in the cycle of a duplicate
     - With no replay pending, the duplicate restarts the timer and no
       request is sent. With a replay pending, the request is sent.
   * - timer reaching ``REPLAY_TIMEOUT`` in the cycle of a drop or of an
       entry into ALIGN
     - one request, and the timer restarts

Line buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - line buffer write and read in one cycle
     - Both proceed on different slots, because a read needs a line and a
       write needs room. A stored line and a read in one cycle leave the count
       unchanged.
   * - one credit counted in the cycle in which a line is sent
     - the count is unchanged
   * - two credits counted in the cycle in which a line is sent
     - the count rises by one
   * - credits that would take the count above 64
     - They are discarded, with or without a send, and the count stays at 64.
       The mesh stop never grants more than 64, so this does not arise in
       operation.

Deskew and lane status
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - event in the cycle in which ``stat_clear`` is high
     - The event is counted and then cleared in the next cycle with the
       rest. A latency measurement that completes in that cycle is cleared
       too.
   * - event in the cycle after ``stat_clear``
     - The counters clear and then count the event. A latency measurement
       that completes in that cycle is kept, and one in progress goes on.
   * - ``stat_clear`` in two consecutive cycles
     - The counters clear in each of the two cycles that follow, and only
       the events of the second of them remain.
   * - marker event in the cycle in which the first DATA word after the
       previous marker is released
     - The measurement completes and a new one starts.
   * - ``rel_valid`` with ``rel_flush``
     - Nothing is popped, ``lane_word_ok`` is 0 and a sequence mismatch
       counts. The release controller never sends both.
   * - ``rel_valid`` while aligning after ``rel_align``
     - The strobe pops the head, and discarding waits for a cycle without a
       strobe. The release controller sends no strobe while aligning.
   * - ``rel_align`` while aligning
     - The new target replaces the old one. The release controller sends
       each target at or after the one before.
   * - FIFO word moved into the deskew buffer in the cycle of a pop
     - Both happen, and the occupancy is unchanged.

Transfers during a reset
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - lane reset while lines are released
     - Strobes that reach lane N while its ``core_clk`` side is in reset pop
       nothing and return a cleared flag without counting a mismatch. Those
       lines are dropped, the link enters ALIGN and a replay from E is
       requested. Words that left the partition before are checked as usual.
   * - core reset during a configuration access, a request or a send
     - Pulses registered up to edge 4 after ``core_rst_n`` falls can still
       leave. From edge 5 no output pulses until the block leaves reset. An
       access whose answer has not left by then is never answered, and a
       write that the reset overtakes has no lasting effect, since every
       register returns to its reset value.
   * - both resets at once, or one asserted while the other is held
     - The effects of each apply. Lane N returns to HUNT, the ``core_clk``
       logic is reset and the restart follows. The order of the releases is
       free. The link restarts once ``core_rst_n`` is released and aligns
       once every lane is up.

Lane partition ports
--------------------

The partition ``d2d_lane`` is hardened once and placed eight times. Its
release ports are registered inside it at both ends.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rclk``, ``lane_rst_n``
     - in
     - 1
     - own, async
     - lane clock and reset
   * - ``phy_valid``, ``phy_word``
     - in
     - 1, 80
     - ``rclk``
     - PHY word
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - own, async
     - core clock and reset
   * - ``lane_id``
     - in
     - 3
     - static
     - lane number, tied at the top
   * - ``rel_valid``
     - in
     - 1
     - ``core_clk``
     - strobe: pop the head
   * - ``rel_seq``
     - in
     - 6
     - ``core_clk``
     - expected sequence number, also the target of ``rel_align``
   * - ``rel_flush``
     - in
     - 1
     - ``core_clk``
     - empty the deskew buffer and drain the FIFO
   * - ``rel_align``
     - in
     - 1
     - ``core_clk``
     - discard words until the head carries ``rel_seq``
   * - ``stat_clear``
     - in
     - 1
     - ``core_clk``
     - clear the status counters in the next cycle
   * - ``lane_up``
     - out
     - 1
     - ``core_clk``
     - lane locked
   * - ``lane_count``
     - out
     - 5
     - ``core_clk``
     - deskew occupancy
   * - ``lane_head_seq``
     - out
     - 6
     - ``core_clk``
     - head sequence number; 0 when empty
   * - ``lane_overflow``
     - out
     - 1
     - ``core_clk``
     - high in each cycle that brings one or two writes into a full FIFO
   * - ``lane_word``
     - out
     - 72
     - ``core_clk``
     - popped word: metadata in bits 71:64, payload in 63:0
   * - ``lane_word_ok``
     - out
     - 1
     - ``core_clk``
     - popped word's sequence number equalled ``rel_seq``
   * - ``lane_status``
     - out
     - 32
     - ``core_clk``
     - status counters
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - ``scan_clk``
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - ``scan_clk``
     - chain 0 ``rclk`` registers, chain 1 ``core_clk`` registers

Release timing
~~~~~~~~~~~~~~

Take the controller's decision to be registered at edge 0. The partition
registers ``rel_*`` at edge 1, pops its head and registers ``lane_word`` and
``lane_word_ok`` at edge 2, and its reports at edge 3 show the pop. The
controller's decision at edge 4 is the first to see it, so three strobes can be
in flight. ``lane_word`` is undefined in a cycle after a strobe-free edge 1.

Status clear timing
~~~~~~~~~~~~~~~~~~~

The partition registers ``stat_clear`` once at its edge before it reaches the
counters. Take ``stat_clear`` to be high in cycle C, so that the partition
registers it at the edge that ends C. The counters then clear in cycle C + 1:

- The edge that ends C + 1 loads each event counter with the events of
  C + 1 alone.
- The same edge sets the latency field to 0, unless a measurement completes
  in C + 1, which is then kept. A measurement in progress goes on.
- Events of cycle C are counted at its end and cleared with the rest.

The top raises ``stat_clear`` of lane N in the access cycle of a write to
LANE_STATUSN. The counters therefore clear in the cycle after the access, as
`Configuration accesses`_ states.
