Mallee-D2DRX design review
==========================

Before design work, the plan went through three independent reviews by reviewers
who had no part in it and saw only the requirements and the plan. One looked for
faults in normal operation, one at limits, errors and mode changes, and one
against the budgets. Each worked concrete cases through the plan and reported
only faults that it could show. A second review of the fixed plan added S1 to
S5, and model checking of the replay rules added P1 and P2. Every fix is in
the specification and the interface. ECO 1 (release 1.1), which carries
overflows across as a Gray count, was reviewed the same way by a reviewer who
had no part in it and saw the requirements, the specification and the change.
Its rows are E1 to E12. The clock and scan changes of release 2.0 (chains
stitched in the tree's order, late leaves for the slice outputs, SRAM clocks
on the trunk's taps, and the trunk placed by query) were reviewed the same way
against the requirements, the specification and the change. Its rows are T1
to T4. The register on ``stat_clear`` for the 18 Gb/s grade was reviewed the
same way in its first version. Its row is G1. The plan for spare cells
(specification, section "Spare cells") and its flow stage and check were
reviewed the same way, by a reviewer who had no part in them and saw the
specification, the scripts and the development databases. Its rows are SC1
to SC10.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - All eight partitions are one layout, so a lane number built into the
       lock logic matches in one partition only. Seven lanes never lock and the
       link stays in ALIGN.
     - high
     - ``lane_id[2:0]`` input on ``d2d_lane``, tied to 0 to 7 per instance at
       the top.
     - bench run ``lock`` (markers with wrong lane numbers keep a lane in
       HUNT), every run (all lanes lock)
   * - R2
     - The line CRC is preset to ones and so is affine. The xor of eight
       linear parts lacks the preset's constant (16'h5819 for 560 bits), so
       every good line fails and is replayed forever. The CRC bytes
       themselves also went into the CRC.
     - high
     - The centre xors the constant into the parts, lanes 6 and 7 leave out
       the CRC bytes, and the interface fixes the bit order.
     - every bench run checks all 576 bits of every line; the bench's CRC is
       checked against vectors from the reference model
   * - R3
     - Lane 0 locks one marker interval before lane 7, and stale words stay in
       lane 0's FIFO after a deskew flush. Lane 7's head s + 1022 reads as
       s - 2 modulo 64, RUN starts, and every line mixes words 1024 apart with
       all sequence flags set.
     - medium
     - ``rel_flush`` is held until every lane is up, and while it is held each
       lane drains its FIFO as well as its deskew buffer.
     - bench run ``lock`` (lanes 2 and 7 lock intervals late in traffic)
   * - R4
     - The credit count started from a configuration register that the same
       core reset clears. A core reset alone also restarted the count while
       the mesh stop still held lines, so the block could overrun it.
     - medium
     - ``core_rst_n`` is shared with the mesh stop, the count starts at 0 and
       the mesh stop returns its initial credits after reset. The credit loop
       and the six-credit minimum are specified.
     - bench runs ``credit`` and ``core_reset``
   * - R5
     - With one SKIP and one marker per interval the rate is 63.875 GB/s, and
       a floor of 63.5 GB/s would pass a bubble every 170 lines. Markers were
       not counted as the clock compensation.
     - low
     - Markers are the clock compensation (977 ppm against 600 ppm) and SKIP
       is optional. The limit is 63.85 GB/s against 63.94 GB/s at equal
       clocks.
     - bench run ``workload``, ``FIGURE throughput_gbytes_per_s`` 63.958
   * - R6
     - A core reset cleared E from 0x9C to 0 while the transmitter went on
       from 0x9C. Every line was dropped and the timer repeated a request for
       tag 0 forever.
     - high
     - A core reset is a link reset. Pending is set at release, and the first
       request raises ``txb_restart``, on which the transmitter restarts at
       tag 0. Lines in the line buffer are lost.
     - bench run ``core_reset``
   * - R7
     - Lane 5's word of line 0x45 is flushed by its lane reset and the other
       words by ALIGN. No line is assembled, nothing counts as a drop, and the
       transmitter waits for 0x45 forever.
     - high
     - Entering ALIGN counts as a drop. A replay from E is requested, with the
       timer behind it.
     - bench run ``lane_reset`` (every lost line replayed), ``messages.m``
   * - R8
     - In the cycle after ``rel_flush`` the reports still show the old heads.
       ALIGN and RUN start on stale counts, pop empty buffers and wrap the
       count, and every sequence error costs two ALIGN rounds.
     - medium
     - After ``rel_flush`` and ``rel_align`` the controller waits out the
       four-cycle loop. A strobe on an empty buffer returns a cleared flag and
       moves nothing.
     - bench run ``corrupt`` (one mismatch and one ALIGN entry for each
       corrupted sequence number)
   * - R9
     - Lane 7 is 40 words late. Its s - 40 reads as s + 24, lanes 0 to 6
       discard 24 words, and every line mixes lines 64 apart with all flags
       set.
     - medium
     - ALIGN takes a head only if every lane's head lies within
       ``DESKEW_DEPTH`` - 4 of it, and otherwise counts an alignment failure
       and flushes again. A write into a full FIFO counts as a deskew
       overflow.
     - bench run ``skew_limit`` (21 words, and 40 words that would alias)
   * - R10
     - Pulse synchronizers were reset on one side only. A reset of one domain
       left the toggle on the other side and gave one false CRC error count or
       marker event.
     - medium
     - Both sides of every synchronizer and of the FIFO are reset by either
       domain's reset.
     - bench runs ``lane_reset`` and ``core_reset`` read LANE_STATUS after
       each reset
   * - R11
     - The accept decision had no budget. Lane 0's CRC part to the centre,
       combine, compare and accept took about 930 ps with derates, and driving
       the nine write enables from it about 1,020 ps.
     - medium
     - The combined check is registered at the centre at edge 4, the accept
       and the SRAM write are at edge 5, the write enable is the registered
       not-full, and the port is reached at edge 7.
     - sign-off setup at SS on the routed top (+21.3 ps), and
       ``make check-release-latency`` (7 cycles from release to port)
   * - R12
     - A drop decided at the centre reached ``txb_replay`` at the east end in
       about 1,040 ps with derates. A configuration write had the same path.
     - medium
     - ``txb_replay`` and ``txb_tag`` are registered again at the east end.
       Configuration requests are captured there on every line and written one
       cycle after the accept.
     - sign-off setup at SS on the routed top, and bench run ``config``
   * - R13
     - Each SRAM's supplies are horizontal M4 stripes under an M1 to M4
       obstruction. An M8 and M9 mesh at a pitch wider than 8.36 um misses
       some SRAMs, and the grid check fails.
     - medium
     - A macro grid of vertical M5 straps over each SRAM, joined to the mesh
       through M6 and M7 and counted in the top's 2% IR share.
     - sign-off grid and IR drop checks pass at the top (VDD 1.46 %, VSS
       1.97 % against its 2 % share)
   * - R14
     - Only the Gray pointers had a crossing bound. FIFO data from the
       ``rclk`` entries to the ``core_clk`` deskew flops was timed between
       999.7 ps and 1000 ps clocks with a 0.3 ps window and failed at every
       bit, and so did the synchronizers' first stages.
     - medium
     - ``set_max_delay 0.8 -ignore_clock_latency`` with ``set_false_path
       -hold`` on the FIFO entries and every synchronizer's first stage too.
       The write pointer advances in the cycle after its entry is written.
     - sign-off's sdc, constrained, exceptions, crossings and slack pass on
       the routed partition, and ``make check-gray`` on its Gray buses
   * - S1
     - After a core reset, old lines still on the link carry tags from before
       the reset and can match the new E, so they would be accepted as new
       ones.
     - high
     - A restart line kind. While restarting, nothing but a good restart line
       with tag E is accepted, and every request raises ``txb_restart``
       (interface, "Restart").
     - bench run ``core_reset`` (old tag-0 lines, a lost restart line, a
       second reset), ``messages.m``
   * - S2
     - A bit flip turns the type of one lane's word of the last line before a
       pause into IDLE or SKIP. That lane deletes the word, the others hold
       theirs, nothing is released or dropped, and the link hangs.
     - high
     - In RUN, a lane holding words while another stays empty for 64 cycles
       sends the link to ALIGN, which requests a replay.
     - bench run ``stall_dup``, reference model test
   * - S3
     - One replay request arrives late, after the replayed lines have been
       accepted. The transmitter goes back again, every resent line with a
       tag below E is dropped and requests another replay, and the link
       settles into a replay loop at half throughput.
     - medium
     - A good line with a tag from E - 128 to E - 1 is a duplicate and is
       discarded without a request.
     - bench run ``stall_dup`` (rate after a late request at least 60 GB/s),
       ``messages.m``
   * - S4
     - The mesh stop returns its initial credits as soon as ``core_rst_n`` is
       released, while the block is still held in reset by its synchronizer.
       The credits are lost and no line is ever sent.
     - high
     - Settled in the interface. The mesh stop returns its first credit no
       earlier than the 16th core edge after the release, and the block takes
       inputs from the sixth.
     - bench run ``credit`` (first credit exactly on the 16th edge)
   * - S5
     - A lane reset also resets the ``core_clk`` side of its lane. Its
       assertion reached synchronous-reset flops asynchronously on the running
       core clock, so some flops could take it a cycle before others and leave
       the FIFO pointers inconsistent.
     - medium
     - Reset synchronizers whose first two stages are cleared asynchronously
       and whose last two are plain flops, so assertion is synchronized too.
     - every bench run checks that core outputs change only on ``core_clk``
       edges, also through resets; sign-off's crossings check passes on the
       routed partition and the routed top

   * - P1
     - Found by model checking the replay rules. Repeated restart requests
       leave two copies of the restart line in flight. After the first is
       accepted, a second core reset lets the old copy end the new restart.
     - high
     - A quiet phase after every core reset drops all lines until the replay
       timer has expired once (interface, "Restart").
     - ``messages.m``, bench run ``core_reset``, reference model test
   * - P2
     - Found by model checking. With the timer running only while a replay is
       pending, losing the last lines of a burst leaves no gap to detect and
       the link waits forever.
     - high
     - The replay timer always runs and restarts at every accept, request and,
       while nothing is pending, duplicate (interface, "Replay").
     - ``messages.m``, reference model test
   * - E1
     - The count synchronizer's first stages matched none of the partition's
       crossing exceptions, so the path from ``source_count`` was timed as an
       ordinary ``rclk`` to ``core_clk`` path 0.3 ps long and failed setup by
       155.7 ps after synthesis. The skew between the two count bits was
       bounded nowhere, and with bit 1 late by 0.8 ns and a 0.1 ns capture
       window a step read as a difference of 3 (8 false overflows in 200,000
       cycles).
     - medium
     - The patched constraints put the count's first stages under the 800 ps
       crossing bound with its hold false path, the count joins the Gray bus
       check with the pointers' 200 ps skew limit, and the crossing list names
       ``u_overflow_sync.source_count``.
     - ``make checks-eco1`` (Gray buses), sign-off crossings and slack of
       ``d2d_lane_eco1``
   * - E2
     - The new module was named in no file list, and the status unit bench
       still connected the removed 1-bit port.
     - medium
     - Every file list of release 1.1 names it, and the status unit bench
       drives 0 to 3 overflows a cycle against a saturating model.
     - ``make eco1-unit-test``, ``d2d_lane_eco1`` design and bench
   * - E3
     - The interface still described the toggle and its lost pairs, and
       called ``lane_overflow`` one pulse per write, while one cycle can now
       stand for two writes (107 of 400,000 burst cycles with the lane
       300 ppm fast).
     - medium
     - The interface says that every overflow is counted and that
       ``lane_overflow`` is high in each cycle that brings one or two.
     - interface, sections "Lane status" and the partition's port table
   * - E4
     - No existing test told the change from release 1.0. Bench run
       ``status`` sets every lane 300 ppm slow, RTL simulation has no capture
       uncertainty, and the status unit bench never presented two overflows
       in one cycle.
     - low
     - A partition testbench of the crossing with the lane clock 300 ppm fast
       and slow and captures taken one edge late at random, a bench run of
       sustained overflows, and status unit cases of 13 + 2, 14 + 2, 15 + 2
       and a clear with 2.
     - ``eco/tests/test_overflow_crossing.py`` (fails on release 1.0),
       bench run ``overflow``, ``make eco1-unit-test``
   * - E5
     - The width derivation took a lane 300 ppm fast, where the clocks'
       limits allow 600 ppm between them, and left out the skew between the
       count bits.
     - low
     - The specification takes 600 ppm and the skew term. Two bits still
       hold.
     - specification, section "Event crossings"
   * - E6
     - The specification named a testbench assertion of the three-cycle
       spacing of marker and lane CRC error events that no testbench had.
     - low
     - The top-level testbench asserts the spacing on every lane in every
       run.
     - every bench run of ``d2d_rx_eco1``
   * - E7
     - Each partition gains one ``rclk`` and three ``core_clk`` registers,
       which the chain lengths of the integration notes do not count.
     - low
     - None in ECO 1, whose new registers stayed out of the chains. Release
       2.0 stitches them in with the rest, apart from the count's
       synchronizer first stages.
     - ``make check-scan``, ``make check-scan-block`` (scan shift through
       every chain), the floorplan check's chain rules
   * - E8
     - Bursts of up to 5,000 overflows at 600 and 300 ppm fast, equal, and
       300 and 600 ppm slow, with capture windows of up to 0.49 ns. Every
       overflow was counted and no difference of 3 occurred. A binary count,
       a toggle and a window beyond the derivation's bound all failed the
       same cases.
     - none
     - The count advances by 0 to 2 between samples, which two bits tell
       apart.
     - ``tests/test_unit_overflow_crossing.py``, bench run ``overflow``
   * - E9
     - Lane and core resets in mid-burst at random phases, 3,000 of each
       with up to 0.5 ns between the reset inputs. No false overflow was
       counted, and a lane reset lost only overflows made after its input
       fell, as release 1.0 did. A destination reset one core edge later than
       the source's does count false overflows.
     - none
     - Both sides take the combined reset through synchronizers of equal
       depth, so the destination clears before the cleared count reaches it.
     - ``make unit-test`` (lane reset cases), bench run ``lane_reset``
   * - E10
     - A flush during a burst. The flush touches neither the crossing nor
       the count, the controller ignores ``lane_overflow`` while it holds the
       flush, and the first overflow of a burst in RUN always raises
       ``lane_overflow``.
     - none
     - None needed.
     - bench run ``overflow``
   * - E11
     - Saturation. From 13, 14 and 15 a difference of 1 to 3 reads 15, and a
       ``stat_clear`` with a difference of 2 reads 2.
     - none
     - The sum is 5 bits wide and a clear keeps the cycle's difference, as
       the interface's collision table asks.
     - ``make unit-test`` (status cases)
   * - E12
     - The Gray sequence, the conversion, reset values and latency. For
       events three or more lane cycles apart the count raised its event at
       the same core edge as release 1.0's toggle in 500,000 core cycles at
       600 ppm fast and slow. Markers and lane CRC errors are at least 1024
       lane cycles apart.
     - none
     - The change keeps the toggle crossing's stages and widens only the
       count.
     - bench run ``status``, equivalence of ``d2d_lane_eco1``
   * - T1
     - The late leaf's buffer and its output net had one name. The layout's
       netlist then declares a wire and a cell alike, which Yosys and
       Icarus refuse, and the SPEF's pins of that net are not found, so
       sign-off's netlist checks stop and its parasitics check fails.
     - high
     - The buffer is ``late_leaf_buffer_N`` and its net ``late_leaf_N``.
     - ``signoff run`` on ``d2d_lane`` (parasitics, equivalence, gate-level
       simulation)
   * - T2
     - The late leaf was sized by its delay at SS, while the hold deficit at
       the slices is at FF. A BUFx4f gives 10 to 13 ps on the early clock
       path at FF, about half the 20 ps deficit, and the later partition
       insertion moves the slices 3 ps later at FF too. A cell that covers
       all of it at FF adds about 40 ps at SS and makes these registers the
       partition's latest, against the 100 ps skew over both levels.
     - medium
     - None in release 2.0: the leaf covers what the skew allows, and the
       top's hold repair takes the rest. Delay on the data side ahead of the
       output buffers, which have 283 ps of setup to spare, is the next step.
     - hold buffers of the slice class (``scripts/repair_buffers.tcl``),
       ``make check-clocks-flat``, ``make check-flat``
   * - T3
     - The walk gives a leaf's own registers before the leaves below it, and
       a leaf hung on a leaf is always later. The chain then enters the late
       leaves from an earlier clock: ``tail[12]`` to ``lane_head_seq[0]``
       meets a clock 13.9 ps later at FF and takes a hold buffer. Of 367
       hops between leaves in the partition, 148 go to a later clock.
     - low
     - A cell's own registers now follow its subtrees. On the release
       build's partition the stitch counts 42 hops into a later clock, by at
       most 23.8 ps, where the review counted 148.
     - shift hold at FF in sign-off, the scan class of
       ``scripts/repair_buffers.tcl``
   * - T4
     - The SRAM's clock buffer hung three levels above the nearest leaf,
       which is the trunk's tap only where the leaf is three levels deep.
       Two taps also carry leaves two levels deep, within 15 and 17 um of
       SRAMs 0 and 7. Had one of them been nearest, the SRAM would have hung
       on the trunk above two taps, a stage earlier and with its buffer's
       load on the trunk.
     - low
     - The buffer climbs from the leaf to a net of the trunk's taps and
       stops the flow otherwise.
     - the clock tree stage's log, sign-off ``slack`` at the SRAM pins
   * - G1
     - The first version registered the clear inside the status unit, while
       the configuration block still raised ``stat_clear`` in the cycle after
       the access. The counters then cleared one cycle later than the
       interface states. A lane has counted six sequence mismatches, and a
       write to its LANE_STATUS register is followed on the next line by a
       read. The read answers 32'h00060000 where the interface asks for 0,
       and an event in the cycle after the write's access is cleared instead
       of counted. The top's testbench passed, since it reads a lane's
       counters only well after a clear. The status unit's own testbench
       failed.
     - medium
     - The register sits at the partition's edge in front of the unchanged
       status unit, and the configuration block raises ``stat_clear`` with
       the access, from the accept and the captured request. The counters
       clear at the same edge as before the register (interface, section
       "Status clear timing").
     - ``make unit-test`` (LANE_STATUS accesses through the configuration
       block into eight partitions, and the status unit's cases). With the
       configuration block's earlier timing, 872 of 6,726 answers differ.
   * - SC1
     - The first plan timed one added gate at the reach, on the flow's wire
       estimate. A new enable on an existing register takes an inverter and
       an AOI22, and a counter bit with enable and synchronous clear takes
       three levels, since the spare flop has neither reset nor Q. In release
       3.1 the partition's registers fed from ``rel_*`` (``u_deskew.flush``,
       ``align``, ``expected_seq``) have 66.2 to 69.4 ps of setup slack at
       18 Gb/s and SS, and the top's ``u_release.rel_seq`` 65.6 ps, a few ps
       above the one-gate cost.
     - high
     - The cost is measured for one and for three levels, and the record
       names the registers whose slack is below each, for which a change
       needs a spare flop as a pipeline stage or new base layers.
     - ``scripts/spare_reach_cost.tcl``, ``runs/spares.rst``
   * - SC2
     - A group holds one flop a clock and one XOR, XNOR and AOI22, so a change
       of two state bits on one clock needs a second group, which the reach
       does not bound. ECO 1 (four registers, 59 gates) would have taken six
       of a partition's 18 groups, some 21 to 38 um away.
     - medium
     - The plan states what one group serves and that larger changes draw on
       further groups. The check reports the worst distance to the second
       and third nearest groups. The groups keep one flop a clock, to stay
       near 2 % of the area.
     - ``make check-spares`` report
   * - SC3
     - Spares are known by their name prefix alone. An ECO that renamed a used
       spare flop to the register's RTL name would take it out of the
       exclusions, and the scan check would then fail on a register not
       swapped to a scan flop.
     - medium
     - A used spare keeps its instance name (specification). Sign-off's
       equivalence matches renamed registers.
     - the next release's ECO, ``make checks``
   * - SC4
     - The plan did not say what an ECO must do first. The database refuses
       to connect or disconnect a pin of a ``dont_touch`` cell or net, and the
       top's ECO stage swaps flavours and sizes of drivers, which changes base
       layers and stops on a ``dont_touch`` spare.
     - medium
     - The specification gives the order (clear the marks on the used spare
       and its tie net, edit, mark the rest again) and leaves the sizing stage
       out of a metal-only change.
     - ``tests/cases/checks/spare_used.tcl`` clears the marks before its edit
   * - SC5
     - ``DFFHQNx1`` has no scan input, so a register built from a spare can
       never join a chain, and its input cone cannot be observed in test.
     - medium
     - None in this release. Scan flops as spares with SE tied low contradict
       the shift mode's rule that sets SE at 1 on every scan flop (flat
       timing and the shift constraints). Listed as a weakness.
     - ``runs/spares.rst``
   * - SC6
     - The figures of the first plan had no record. The measuring script was
       outside the project, and the top's figure came from a build with an
       earlier version of the stage (23 groups on 12 by 4 windows).
     - medium
     - The script is ``scripts/spare_reach_cost.tcl``, and the figures are
       measured again on the release's flow.
     - ``runs/spares.rst``
   * - SC7
     - The tree builder clusters sinks by place, so spare flops share leaves
       of their own: in the development partition two BUFx24 leaves each
       drove seven spare flops. The reviewer's estimate was about 53 uW a
       partition with the flops, about 0.38 mW for eight, which the plan did
       not count.
     - low
     - None in this release. The cost is measured and given apart from the
       block's power.
     - ``runs/spares.rst``, sign-off ``power``
   * - SC8
     - The stage checked only a group's lower row against the macros'
       keep-outs. In a development top the upper row of one group landed
       inside SRAM 8's keep-out, and only legalization moved it out.
     - low
     - A run is taken only where the row above is free over the group's
       width as well.
     - ``make check-spares`` (keep-outs)
   * - SC9
     - The check fails once a spare is used, so an ECO release cannot pass
       it as written.
     - low
     - None in this release, which uses no spare. The ECO release lists its
       used spares for the check.
     - ``make check-spares-bad``
   * - SC10
     - Several sentences were wrong or unclear: LVT is not the flavour of most
       logic, the chains' order changes with every tree, the top's spare flops
       end on the trunk's column taps, no delay was given for an inverter pair
       on a hold path, and a constant 1 takes an inverter.
     - low
     - The sentences are corrected.
     - specification, section "Spare cells"

The reviews also worked through the release loop, the D - 4 skew budget,
back-to-back accepts, the ordering of SRAM reads and writes, the 320, 520 and
550 ps port budgets and the clock insertion estimates, and found that they
hold.
