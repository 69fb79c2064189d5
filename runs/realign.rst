Release 5.0: deskew realignment
===============================

Up to release 4.0 a realignment could leave the leading lane holding more
words than its deskew buffer and FIFO take at full rate, with the skew within
20 words. In ALIGN the controller waited for the last lane's first word, read
the heads through two register stages, sent the latest head H, let each lane
discard its older words one a cycle, waited out the loop again, checked every
head at H and only then released the first line. The leading lane held the
skew plus that latency, 12 cycles with nothing to discard and 24 with twelve
older words on one lane, and RUN releases one word a cycle, so the backlog
stayed for the rest of the burst.

Release 5.0 changes the alignment in the lane's deskew buffer and in the
release controller (specification, section "Release and alignment";
interface, section "Deskew and release"):

- While lanes fill after the flush, the controller keeps each lane's first
  head and sends every new latest first head with ``rel_align`` at once, so a
  lane drops older words before the last lane has arrived.
- A lane discards in one cycle as many words before its target as follow on
  one by one from its head. That number is registered each cycle, less the
  words removed at the same edge.
- The target is H, or later by the words that the fullest lane would hold
  beyond its deskew buffer at the first pop, which comes at most 13 cycles
  after the counts that the decision reads. A full deskew buffer is counted
  with the 16 words its FIFO may hold.
- The first line goes once every lane reports a word with head T. A lane whose
  head lies after T fails the head check at once.

The layout is a new run of both levels from synthesis. No metal change or ECO
patch was made for it, so none is kept.

Outline
-------

The first run of the repaired RTL (9a7a27c) synthesized the partition at
1,721.8 um2, 46.7 um2 above release 4.0's 1,675.1 um2. The outline follows
the synthesized area at 58 % starting utilization, and it grew from
42.66 x 85.32 um to 43.2 x 86.4 um, 3,732.5 um2. Sign-off's ``goals`` item
failed it against the 3,700 um2 goal, and the run was stopped there. Most of
the growth was the five-step rotation of the one-hot head. Commit 0cd0a17
keeps the head's position as an index and decodes the one-hot select into the
same register, makes the tail an index decoded at the entries' clock gates,
and registers the words to discard next in place of the distance and the run.

::

    release 4.0   Chip area for module '\d2d_lane': 1675.110780
    9a7a27c       Chip area for module '\d2d_lane': 1721.766780
                  Outline 43.200 x 86.400 um, cell area 2003.7 um2 with scan flops, starting utilization 57.96 %
    0cd0a17       Chip area for module '\d2d_lane': 1692.956700
                  Outline 42.930 x 85.860 um, cell area 1973.5 um2 with scan flops, starting utilization 57.83 %

The outline is 3,686.0 um2, one five-site step wider than release 4.0's. The
partitions' pitch and the top's outline follow it by the specification's
rules.

Top timing
----------

The run of 0cd0a17 built the partition, which passed sign-off at both grades,
but the top's repair after global route left three setup misses in the
release controller:

::

    final |  0 |  91 |  16 |  0 |  18 |  +0.0% |  -40.941 |  -443.4 |  -89.6 |  3 | u_release.most_held\[1\]$_DFF_P_/D

The loop that takes the most words that a lane holds had synthesized as a
chain of eight compares and multiplexers. Commit bb98453 takes the greatest in
a tree of three compares. The partition's database is unchanged by it, and
the top was built again from synthesis. Its repair after global route then
left +11.7 ps at ``u_release.rel_seq[4]``, but sign-off at 18 Gb/s, with
extracted parasitics, finds that path short:

::

    fail setup/func/SS: -0.019318 ns (at least 0), u_lane7/lane_head_seq[2] to u_release.rel_seq[4]$_SDFF_PP0_/D; 6 of 6813 endpoints miss, by 0.05257 ns in all

The path runs from a partition's report register across the row to the
centre, through the compare of each head with ``next_seq`` and the AND of the
eight lanes in ``release_line``, into the release registers. At 16 Gb/s it
has +91.9 ps. It stays open in release 5.0. Registering the compare costs one
cycle at each alignment's first release and one word held, and needs another
top run.

Release 5.1
-----------

Commit c36cd68 registers the compare in ALIGN_CHECK. At each edge of the head
check the controller registers, for every lane, whether it holds words with
head T and whether its head lies 1 to 20 words after T, and the next decision
reads those registers. A lane that shows T keeps it until the first line goes,
since it pops nothing before then and discards only words before T, so the
release still finds every head at T. The realignment bench now checks that at
each first release (26 in its cases). The first pop comes at most 14 cycles
after the counts that the head decision reads, so the target's loop count
went from 13 to 14 and the target is H + max(0, a - 10).

Only the top changed. Release 5.1 is an incremental build from release 5.0's
build: the partition's flow inputs are unchanged, its database and views are
release 5.0's, and the top ran again from synthesis. The compare left the
18 Gb/s path from the partitions' reports to the release registers:

::

    release 5.0   fail setup/func/SS: -0.019318 ns, u_lane7/lane_head_seq[2] to u_release.rel_seq[4]$_SDFF_PP0_/D
    release 5.1   worst setup/func/SS: +0.0220 ns, u_lane7 to u_release.next_seq[0]$_SDFF_PP0_ (18 Gb/s)
                  worst setup/func/SS: +0.1332 ns, the same path (16 Gb/s)

The remaining path is RUN's own decision, from each lane's count through the
compare with the strobes in flight into ``next_seq``, which release 4.0 had
too. The flow's repair after global route left +3.7 ps at 18 Gb/s, and its
timing of the routed top on extracted parasitics, ahead of the ECO stage, read
+33.9 ps.

Realignment bench
-----------------

``tb/unit/d2d_realign_tb.sv`` runs the whole block on PHY words from
``tests/cases/realign_words.py``, one transmitter for each lane, and
``tests/test_unit_realign.py`` runs it in ``make unit-test``. "Held" is the
most words that any lane holds in its deskew buffer and FIFO together from the
link's first RUN on, with the words in flight across the crossing (about five
at full rate), "edges" the core edges from the PHY sampling of a line's last
word to its release decision in RUN, and the counts are ALIGN entries,
alignment failures and cycles with an overflow report. The lanes run 300 ppm
fast and the core 300 ppm slow unless the case turns them round. Release
4.0's RTL (e08dbfe), release 5.0's (0cd0a17) and release 5.1's (c36cd68), with
the registered head compare of `Release 5.1`_, ran the same words. The RTL
of 9a7a27c, before the partition's area was taken back (see `Outline`_), gave
the same figures in every case.

.. list-table::
   :header-rows: 1
   :widths: 24 6 17 17 17 19

   * - case
     - lead
     - release 4.0 (held, edges, counts)
     - release 5.0 (held, edges, counts)
     - release 5.1 (held, edges, counts)
     - what it does
   * - ``stall``
     - 18
     - 40, 9-17, 1/0/3, fails
     - 31, 9-11, 1/0/0
     - 31, 9-11, 1/0/0
     - lane 4 blocked 250 word times with 12 older words, lane 0 17 behind
   * - ``stall_core_fast``
     - 18
     - 40, 9-17, 1/0/3, fails
     - 31, 9-11, 1/0/0
     - 31, 9-11, 1/0/0
     - the same, core 300 ppm fast
   * - ``stall_lead_20``
     - 20
     - 37, 9-37, 1/0/0
     - 31, 9-16, 1/0/0
     - 31, 9-17, 1/0/0
     - lane 4 blocked with 20 older words
   * - ``core_reset_skew_20``
     - 20
     - 36, 9-16, 0/0/0
     - 30, 9-10, 0/0/0
     - 31, 9-11, 0/0/0
     - core reset in traffic, lane 0 20 behind
   * - ``flag_skew_20_gap``
     - 20
     - 35, 9-16, 1/0/0
     - 29, 9-10, 1/0/0
     - 29, 9-10, 1/0/0
     - corrupted sequence number, alignment at a gap
   * - ``flag_mixed_skew_core_fast``
     - 20
     - 36, 9-16, 1/0/0
     - 30, 9-10, 1/0/0
     - 31, 9-11, 1/0/0
     - skews 0, 10 and 20 across the lanes
   * - ``lane_reset_skew_20``
     - 20
     - 35, 9-17, 1/0/0
     - 33, 9-10, 1/0/0
     - 33, 9-10, 1/0/0
     - lane 3 reset and locked again
   * - ``no_skew``
     - 0
     - 16, 9-17, 0/0/0
     - 14, 9-15, 0/0/0
     - 15, 9-16, 0/0/0
     - no disturbance
   * - ``flag_during_alignment``
     - 0
     - 40, 9-26, 0/0/9, fails
     - 16, 9-15, 0/1/0
     - 17, 9-16, 0/1/0
     - a word corrupted during the alignment after a core reset
   * - ``two_flags_skew_20``
     - 20
     - 40, 9-16, 1/0/9, fails
     - 32, 9-10, 1/1/0
     - 33, 9-11, 1/1/0
     - two corrupted words, the second during the alignment
   * - ``exact_skew_20_phase``
     - 20
     - 35, 9-16, 0/2/0, fails on the count
     - 30, 9-10, 0/3/0
     - 31, 9-11, 0/3/0
     - a skew of exactly 20 whose heads show 21 apart
   * - ``stepped_skew_flag_core_fast``
     - 7
     - 22, 9-17, 1/0/0
     - 16, 9-11, 1/0/0
     - 17, 9-12, 1/0/0
     - skews 0 to 7
   * - ``gap_restart_skew_28``
     - 28
     - 40, none, 27/0/186, fails
     - 37, 9-10, 0/0/0
     - 37, 9-11, 0/0/0
     - beyond the range: core reset at a gap, equal clocks; overflows at the
       gap before the first RUN, where the bench counts none
   * - ``stall_28_in_run``
     - 28
     - 37, 9-17, 0/0/0
     - 37, 9-15, 0/0/0
     - 37, 9-16, 0/0/0
     - beyond the range: lane 0 blocked 28 word times in RUN
   * - ``stall_30_in_run``
     - 30
     - 39, 9-17, 1/65/2
     - 39, 9-15, 1/59/2
     - 39, 9-16, 1/59/2
     - beyond the range: overflows, as the test expects

Release 4.0 fails the stall cases and both corrupted-word cases on overflows.
Its ``exact_skew_20_phase`` fails only on the expected count of alignment
failures, which are release 5.0's. With a skew of exactly 20 words both
releases can show the heads 21 apart and fail alignments until a marker, SKIP
or IDLE word falls inside the skew, a limit of the head check that the
interface states. The bench's expected counts were taken from release 5.0's
runs. The test ``test_bench_fails_without_early_discards`` runs the stall case
on release 5.0 without the early ``rel_align`` and sees it fail on an overflow.

Over the twelve cases within the range, the release decision comes 9 to 17
edges after the PHY sampling of a line's last word in release 5.1 (9 to 16 in
release 5.0), five more to the accept (interface, "Deskew and release"), and
``test_release_latency_range`` holds these cases to that range. The
registered compare adds a word to what a lane holds after an alignment in
seven of the twelve cases, and 33 words stays the most within the range.

Two figures corrected after release 5.1
---------------------------------------

Two figures of the interface's section "Deskew and release" were not true of
release 5.1's RTL. The interface now states what is; the RTL, the benches and
the layout are unchanged. The runs below used the committed word generator at
4,600 rows unless a row count is given, with Icarus Verilog, outside ``make
unit-test``. The committed realignment bench counts deskew overflows from the
link's first RUN on. Where a row says "copy", the run used a copy of the bench,
not committed, that also prints every core cycle after the core reset at which
a lane reports an overflow to the release controller, with the controller's
state.

A skew beyond 20 words aligned at a traffic gap. The interface said that a
28-word skew aligned at a gap is held in RUN. At a gap no word leaves the
leading lanes until the last lane's first word has arrived and the head
decision, the discard to the target and the first pop have followed, and the
words that they take beyond the deskew buffer stay in their FIFOs while the
burst runs at full rate. In ``gap_restart_skew_28`` the 28-word skew fails
every alignment in continuous traffic before the core reset, so the link has
not been in RUN. After the reset, the alignment at the gap overflows lanes 5
to 7 in the head check at core cycle 3058, and the realignment in traffic
that follows is held, because the flush does not lower a FIFO that receives a
word a cycle and the heads then lie within 20. The committed bench counts no
overflow before the first RUN, so the case passes without showing the
overflow.

.. list-table::
   :header-rows: 1

   * - generator, all at equal clocks (``+lane_ppm=0 +core_ppm=0``)
     - core reset
     - result
   * - ``--delays S,0,0,0,0,0,0,0 --gaps 2700:300``, S of 20 and 22
     - 2710, 2744, 2779, 2813, 2847, 2881, 2916 and 2950
     - copy: no overflow in 16 runs
   * - the same, S of 23, 24, 25 and 28
     - the same
     - copy: the alignment at the gap overflows lanes 5 to 7 at core cycle
       3058 in every run; the committed bench passes them
   * - ``--delays 0,0,0,28,0,0,0,0 --gaps 2700:259``, and the same with lane 0
       behind; the burst runs 96 words at full rate before a SKIP word
     - 2730
     - copy: the alignment at the gap overflows lanes 5 to 7 at core cycle
       3016. Committed bench: the realignments in traffic overflow again in
       RUN at 3075, 3134, 3192, 3250 and 3308, RUN from 3358, and it fails
   * - ``--delays 0,0,0,23,0,0,0,0 --gaps 2700:259``
     - 2730
     - copy: overflow at 3016; the committed bench passes, at most 34 words
       held after the realignment

The copy also ran the twelve cases within the range and the three beyond it
with their own arguments. The twelve report no overflow at any time, before
the first RUN included; ``gap_restart_skew_28`` reports the overflow at 3058
and ``stall_30_in_run`` its overflow in RUN. The interface therefore no longer
gives a gap figure: beyond 20 words a lane can overflow already at an
alignment made at a gap, and the link then flushes and aligns again, and at
full rate that alignment can overflow as well.

The least latency in RUN. The interface gave 9 to 17 cycles from the PHY
sampling of a line's last word to the release decision. With the lanes faster
than the core, a word sampled within about 2 ps after a core edge crosses at a
lane edge that has moved ahead of the core edge that followed its sampling,
and takes a cycle less. The twelve cases measure 9 to 17; longer runs of the
bench show 8 with the lanes 300 ppm fast and the core 300 ppm slow, and not
the other way round:

.. list-table::
   :header-rows: 1

   * - run, 40,000 rows, ``+aligns=0``
     - lines
     - core edges to the release decision
   * - no skew
     - 37,221
     - 8 to 16
   * - ``--delays 20,0,0,0,0,0,0,0``
     - 37,207
     - 8 to 10
   * - ``--delays 0,10,20,0,10,20,0,10``
     - 37,207
     - 8 to 10
   * - no skew, the core 300 ppm fast and the lanes 300 ppm slow
     - 37,221
     - 9 to 16

A copy of the bench that also prints the time from the core edge before each
line's sampling edge found the four lines of the no-skew run that took 8
sampled 0.0 to 1.8 ps after a core edge. The interface now gives 8 to 17
cycles to the release decision and 13 to 22 to the accept, and states that
they are measured, not proven.

Review
------

An independent review of the RTL and the documents, with its own probe runs,
found four faults and three inexact statements. All are answered in 9a7a27c
and ba5f811:

- A lane still empty when a ``rel_align`` arrived took its distance from an
  entry never written, which made its head and count unknown in a four-state
  RTL run until the next flush. The discard now waits for a run.
- First heads exactly 32 apart have no latest, and the controller sent 0 as an
  early target. It now sends nothing then.
- A lane that had lost word T kept the head check waiting while the other
  lanes' FIFOs overflowed at full rate, before the 64-cycle limit. A head 1 to
  20 words after T now fails the check at once (``flag_during_alignment``,
  ``two_flags_skew_20``).
- The documents claimed the full 20 words in every phase. The heads show the
  skew within one word, which the interface now says
  (``exact_skew_20_phase``). This limit was release 4.0's too.
- The documents' cycle count from the counts to the first pop was stated as a
  least where it is a most, the words held before the discard to T left out
  the FIFO, and the discard across a break in the numbering is one word every
  other cycle.

The reviewer's probes within the range (two stalls, stalls on other lanes,
lead 20 with delays, stalls without the wait for the blocked lane, stalls
during an alignment, flips near a gap, 20-word restarts at a gap in both clock
directions) passed with no overflow, 35 words held at most.
