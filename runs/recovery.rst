Release 2.0: recovery of area and power
=======================================

Release 1.2 carried ECO 1 on release 1.0's layout, so the next full build of
both levels could take back what that layout had left behind: scan chains
stitched by location before the clock tree existed, a thousand hold buffers
between the partitions' outputs and the lane slices, and more on the SRAMs'
write data. Release 2.0 is that build, from synthesis of the RTL with ECO 1
folded in, on release 1.0's outlines and pin orders. This record gives the
tables of release 1.2 that the work started from, each change with its cause
and gain, and the before-and-after figures. Unless a line names another run,
release 2.0's figures come from the clean ``make signoff`` of the release
commit (``clean-build.rst``) and its ``signoff run`` on both levels.

Release 1.2 before any change
-----------------------------

Power is sign-off's figure at TT with the activity of the workload run. The
top's macro group holds the eight partitions (each at its own sign-off
figure) and the nine SRAMs, which sign-off takes at the kit view's power plus
the specification's 4 mW each.

.. list-table:: Power of release 1.2 by group, mW
   :header-rows: 1

   * - group
     - partition, each
     - top's own logic
     - block
   * - clock network
     - 1.574
     - 4.908
     - 17.50
   * - registers
     - 2.367
     - 4.539
     - 23.48
   * - combinational logic
     - 1.326
     - 4.122
     - 14.73
   * - SRAMs (view 49.73, and 9 x 4 mW)
     -
     - 85.73
     - 85.73
   * - total
     - 5.267
     - 13.57 and the macros
     - 141.43

.. list-table:: Repair buffers of release 1.2 by what they feed (``scripts/repair_buffers.tcl``)
   :header-rows: 1

   * - class
     - partition
     - top
   * - scan shift path (a scan flop's SI)
     - 573
     - 601
   * - register D
     - 557
     - 1,136 (1,066 behind a partition output)
   * - SRAM input
     - 0
     - 447
   * - partition input
     - 0
     - 41
   * - other logic
     - 186
     - 735
   * - output port
     - 0
     - 108
   * - mixed
     - 2
     - 298
   * - total
     - 1,318
     - 3,366

In the partition, 462 of the register class sit between the PHY inputs and
their input registers, which the PHY budget's 400 ps input delay and zero
minimum delay ask for, and all 542 scan paths with buffers join flops on two
leaves of the tree. In the top, 556 of the 601 scan buffers do.

The fold
--------

ECO 1's patch is applied to the RTL, testbench, unit tests and constraints,
and its crossing testbench is the unit test
``tests/test_unit_overflow_crossing.py``. That test fails on release 1.0's RTL
(11 overflows lost with the lane clock 300 ppm fast) and passes on the folded
RTL. The locked testbench passes at both levels with its twelve runs and the
overflow run (63.958 GB/s). The partition's synthesis has 8,579 cells, as
ECO 1's patched synthesis had.

Chains in the order of the tree
-------------------------------

The chains were stitched after global placement, one clock gate's registers at
a time in a serpentine of columns. The tree builder then spread each gate's
registers over leaves of its own choosing, so that nearly every hop joined two
leaves. Both levels now stitch in the post-tree hook, ahead of hold repair
(``flow/scripts/post_cts.tcl``, ``scan_stitch.tcl``). Each register's clock
driver is found by query, the tree is walked from its root, and each cell's
subtrees are taken from the latest mean leaf arrival to the earliest, so that
a hop between leaves mostly goes to an earlier clock. A leaf's registers
follow their nearest neighbours. The chain counts, ports and balanced lengths
stay as they were, and ECO 1's registers join the chains, apart from the
count's synchronizer first stages.

- On the partition of the development build, hold repair at the tree stage
  inserted 595 buffers against 976 in release 1.0, and the scan class fell
  from 573 to 85. Ordering by arrival rather than by x halved the hops that
  meet a clock more than 5 ps later (29 to 13 on ``core_clk``, 14 to 6 on
  ``rclk``), and the scan class fell to 77.
- On the top of the development build, the scan class fell from 601 to 118 by
  the tree order alone, and to 116 with the other changes.

That left the top's scan class at 116 against fewer than 100, and three more
steps followed.

- Review row T3: a tree cell that drives registers as well as further tree
  cells gave its own registers first, although everything below it is clocked
  later. Its registers now follow its subtrees. The stitch reports the hops
  that go to a later leaf: on the partition 42 (25 on ``core_clk``, 17 on
  ``rclk``), on the top 16. The scan class at the top's tree stage stayed at
  88 (89 before), so these hops were not what cost the buffers.
- Leaves taken by falling arrival within any subtree of 40 um or less, so that
  no hop inside it meets a later clock. On the partition's tree stage the
  scan class rose from 73 to 208. Consecutive leaves then rarely share a
  parent, and the 5 % OCV on their longer unshared clock paths costs more than
  the arrival order gains. This order was dropped.
- The 62 hops with a repair buffer at the top's tree stage were read against
  the tree: 57 join two leaves with one parent, 4 part higher and 1 stays on
  one leaf. The buffered hops between sibling leaves were 0.5 to 7.1 um long
  (mean 2.4 um), the 133 unbuffered ones 10.8 um on average, and the arrival
  difference of both kinds lies within a few picoseconds. A short hop into
  another leaf has only the QN pin's own wire, while the OCV of both leaf
  branches stands against it, and it falls a few picoseconds under the flow's
  15 ps hold margin. The other 26 buffers of the class sit behind the top's
  four scan inputs, whose flow budget is 80 ps earlier (``constraints/d2d_rx.flow.sdc``).
  Each leaf is now entered at the register nearest to the last one that is at
  least 8 um away (``SCAN_LEAF_HOP``). At the top's tree stage the buffered
  hops fell from 62 to 11 and the scan class from 88 to 36, with every other
  class unchanged.

The partition's own shift hold at FF was +9.6 ps on the candidate, from
``scan_in[0]`` to the first register of the ``rclk`` chain, against the +10 ps
kept for what flat timing loses. The routed partition read about 4 ps less
there than the flow's estimate, so the partition's flow now repairs its scan
inputs against a budget 10 ps earlier than the shift constraints
(``constraints/d2d_lane.flow.sdc``). A development partition with that change
and T3 gave +13.5 ps in both modes at FF in sign-off's timing.

Late leaves for the slice outputs
---------------------------------

The 1,066 buffers behind the partitions' outputs were read at FF on release
1.2's routed top. The capture clock at the slices reaches them 49.4 ps after
the launch clock reaches the partitions' output registers: 37.3 ps of it is 5 %
OCV on the two levels' clock paths, which share only the trunk's root buffer,
8.8 ps is the output registers' early leaf in the partition, and 3.4 ps is the
balance made at SS only. With 8 ps uncertainty, the 15 ps margin and the
library's hold, the data path had to cover 74.2 ps and had 57.8 ps, while the
same paths have 620 ps of setup at SS. Clocking the slices earlier only moves
the buffers to the slices' next registers and the SRAM inputs.

In each partition the 79 registers that drive ``lane_word``, ``lane_word_ok``
and ``lane_head_seq`` now hang one buffer below their leaf
(``flow/d2d_lane/post_cts.tcl``). A BUFx2 gave 32 ps at SS by the tree stage's
estimate but 39 to 45 ps routed, which made these registers the partition's
latest by 30 ps and would have pushed the skew over both levels past 100 ps.
Release 2.0 uses a BUFx4f, 23 ps by the estimate. The review found that this
covers only 10 to 13 ps of the deficit at FF (row T2 of the design review),
and the top's hold repair takes the rest.

SRAM clocks on the taps
-----------------------

The SRAMs' clock buffers hung two levels above the nearest register leaf. At
FF the slices' held words launch at 226.4 ps and the SRAMs capture at 243.0 ps
against a 50 ps hold check, which took about 900 buffers on the write data in
the SRAM, logic and mixed classes. Each SRAM's buffer now hangs on the trunk's
tap above that leaf (found by climbing the tree), 16 to 18 ps earlier at FF.
Setup into the SRAMs keeps 305 ps or more at SS, and the read data's hold to
the port registers 115 ps or more.

The trunk by query
------------------

``flow/d2d_rx/clock_trunk.tcl`` held its lines as fixed coordinates. Its lines
are now rows found between the partitions' edges, the SRAMs' halos, the slice
band and the core edge, and its roots and the test clock mux stand at the
port and the die's centre. On release 1.0's placed top the script placed the
same trunk, connection for connection, with its lines snapped to rows and the
scan clock's root 0.9 um east, and the flat clock reports after the tree stage
came out line for line the same.

``make rx-trial-tall`` runs the top on a die 15 rows taller (384.372 x
133.002 um) through the tree stage and reports its clocks flat, with the
routed partition and the top's placement estimate (``make rx-trial-clocks``).
The same report on the release outline's tree stage gives the figures to
compare with. On the taller outline the taps moved from 108.0 to 109.89 um,
the top's tree from 124.74 to 128.79 um and the roots with it, while the
partitions' line stayed on the row. Both runs are of the release commit, the
trial from the clean build's synthesized top and partition.

.. list-table::
   :header-rows: 1

   * - outline, corner
     - ``core_clk`` insertion
     - skew
     - mesh stop registers against the mean
     - transmit bridge registers
     - ``rclk`` insertion, skew
   * - release outline, SS
     - 515.2 ps
     - 78.3 ps
     - -9.1 to +18.1 ps
     - -0.4 to +14.5 ps
     - 282.9, 20.9 ps
   * - release outline, FF
     - 336.9 ps
     - 55.0 ps
     - -0.8 to +21.9 ps
     - +5.5 to +20.2 ps
     - 157.6, 14.0 ps
   * - 15 rows taller, SS
     - 517.0 ps
     - 78.3 ps
     - -28.6 to +23.3 ps
     - +5.2 to +22.2 ps
     - 282.9, 20.9 ps
   * - 15 rows taller, FF
     - 335.5 ps
     - 51.8 ps
     - -10.4 to +27.1 ps
     - +9.6 to +27.4 ps
     - 157.6, 14.0 ps

Every clock target holds on both outlines. The mesh stop's earliest register
on the taller die comes within 1.4 ps of the 30 ps limit at SS (9.1 ps on the
release outline), so a taller outline would need its port registers checked
again once routed. The trial's die (51,122 um2) is over the top's
outline goal, which binds the release only. These figures come after the tree
on estimated wires. The routed release top's insertion is lower (477.3 ps at
SS, ``make check-clocks-flat``) and its skew about the same (80.0 ps).

What failed on the way
----------------------

- With both trunks' partition lines on one row, global routing of a
  development top overflowed one gcell at (121.4, 91.2) um, where both trees'
  double-spaced wires and partition 2's slice inputs meet
  (``GRT-0116``). The scan clock's tree now runs on a row five rows higher,
  and the next run routed with no overflow.
- The late leaf's buffer and its net had one name, and sign-off's netlist
  checks stopped on it (review row T1). The buffer is now
  ``late_leaf_buffer_N``.
- That top then routed without violations, but sign-off's deck found 8
  ``M6.W.3`` markers: double-width jogs of the trunk across M6, an even
  multiple of the width. The trunk's M6 width is now three times the
  minimum.

Results of release 2.0
----------------------

Release 2.0 is the clean ``make signoff`` of commit dcafa7e
(``clean-build.rst``). ``signoff run`` gives ``SIGNOFF PASS d2d_lane`` and, for
the top, fails on ``record`` alone (release 1.2's recorded cell area) with the
PHY hold ``tool:`` rows open. After ``--record`` of both levels, ``--release``
gives the outcomes in ``clean-build.rst``. The candidate column is the earlier
build of the partition from commit a89cf19 and the top from 75c7384 and
38dd980, whose partition and top the clean build of commit 389bcc4 reproduced
(``SIGNOFF PASS d2d_lane`` against the candidate's record, and the top's
figures to the last digit shown).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0 candidate
     - release 2.0
   * - partition placed cells
     - 10,358
     - 9,890
     - 9,877
   * - top placed cells
     - 16,509
     - 14,481
     - 14,187
   * - partition repair buffers (scan class)
     - 1,318 (573)
     - 899 (76)
     - 887 (62)
   * - top repair buffers (scan, behind partition outputs, SRAM)
     - 3,366 (601, 1,066, 447)
     - 1,340 (116, 411, 107)
     - 1,049 (81, 162, 113)
   * - partition power: clock, registers, logic, total (mW)
     - 1.574, 2.367, 1.326, 5.267
     - 1.588, 2.366, 1.297, 5.251
     - 1.587, 2.367, 1.295, 5.249
   * - top's own power: clock, registers, logic (mW)
     - 4.908, 4.539, 4.122
     - 4.869, 4.591, 3.495
     - 4.868, 4.602, 3.375
   * - block power (mW)
     - 141.43
     - 140.69
     - 140.56
   * - partition setup at SS; hold at FF (functional, shift)
     - +38.4 ps; +8.5 ps
     - +37.7 ps; +13.4 and +9.6 ps
     - +33.4 ps; +9.4 and +9.4 ps
   * - top setup at SS; PHY hold under the tool rows
     - +38.5 ps; -107.2 ps (SS), -15.9 ps (FF, shift)
     - +21.1 ps; -102.5 ps (SS), -13.3 ps (FF, shift)
     - +42.1 ps; -103.2 ps (SS), -12.2 ps (FF, shift)
   * - flat timing: setup at SS; hold at FF (functional, shift)
     - +21.8 ps; +8.4 and +8.4 ps
     - passed
     - +28.1 ps; +9.4 and +9.4 ps
   * - ``core_clk`` skew over both levels at SS and FF
     - 77.1 and 44.7 ps
     - within limits
     - 80.0 and 40.1 ps (latest arrival 477.3 ps at SS)
   * - IR drop, partition and top
     - 0.354 %, 1.46 %
     - 0.476 %, 1.57 %
     - 0.475 %, 1.61 %

Both cell counts and the block's power are below release 1.2's: 481 fewer
placed cells in each partition, 2,322 fewer in the top, and 0.87 mW less for
the block. Most of the saving is the top's combinational logic (0.75 mW), whose
repair buffers fell from 3,366 to 1,049. The top's scan class is 81, under the
100 aimed for, so its pending row is gone. The partition's own hold at FF is
+9.4 ps in both modes, at one scan hop whose leaf is 43 ps later than the
launching one, against the +10 ps kept for flat timing. A flow hold margin of
16 ps gave +14.0 ps functional and +10.6 ps shift on a development partition,
with 818 hold buffers at the tree stage against 572 and 5.274 mW against
5.249 mW, above release 1.2's partition. That costs a quarter of the hold
buffer recovery for one endpoint, so release 2.0 does not carry it, and the
item stays in ``signoff/pending`` (``d2d_lane_hold_alone``). Not done: the Vt
recovery of leakage, and a partition ECO stage for that endpoint.
