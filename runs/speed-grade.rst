Release 3.0: the 18 Gb/s speed grade
====================================

The 18 Gb/s grade runs the PHY 12.5 % faster, so ``core_clk`` becomes
888.8 ps and each ``rclk`` 888.5 ps, while the port budgets, uncertainty,
derates and clock targets keep their picoseconds. Release 3.0 is one layout
that signs off at both grades. The flow now closes at 18 Gb/s
(``constraints/speed_18g.sdc`` ahead of each level's flow constraints), and
sign-off reads each mode's constraints after the speed file of its grade.
This record gives the trial that found the classes of paths that fail at the
new period, the fixes with their causes, and the figures of release 3.0
against release 2.0 at both grades.

Trial at placement and after the tree
-------------------------------------

We synthesized and placed both levels at 1.125 GHz from release 2.0's
commit, with scan flops, clock gates, OCV and uncertainty in, and ran them on
through the clock tree stage, where the flow repairs setup and hold against
the port budgets. The top used release 2.0's routed partition views. Each
class's worst functional setup slack at SS comes from
``make lane-path-classes`` and ``make rx-path-classes``
(``scripts/path_classes.tcl``). A path goes to the first class whose
endpoint or startpoint it matches. The 1.0 GHz columns are release 2.0's own
databases from its clean build, timed with its 16 Gb/s constraints.

.. list-table:: Partition, worst setup slack at SS by class, ps
   :header-rows: 1

   * - class
     - placed, 1.0 GHz
     - placed, 1.125 GHz
     - tree, 1.0 GHz
     - tree, 1.125 GHz
     - routed, 1.0 GHz
   * - scan ports
     -
     -
     - +195.9
     - +91.0
     - +199.0
   * - ``stat_clear``
     - +222.8
     - +111.2
     - +51.6
     - +3.3
     - +33.2
   * - release inputs (``rel_*``)
     - +389.9
     - +278.8
     - +165.1
     - +53.9
     - +152.7
   * - status counters
     - +596.0
     - +400.1
     - +573.6
     - +402.1
     - +573.5
   * - lane CRC
     - +555.5
     - +439.0
     - +537.4
     - +404.7
     - +536.2
   * - descrambler
     - +484.0
     - +407.2
     - +460.0
     - +380.6
     - +435.9
   * - alignment (marker lock)
     - +181.1
     - +181.3
     - +185.7
     - +185.1
     - +207.6
   * - FIFO
     - +487.2
     - +378.3
     - +353.2
     - +216.6
     - +373.2
   * - deskew
     - +395.3
     - +313.5
     - +316.9
     - +198.5
     - +333.9
   * - report outputs (``lane_*``)
     - +327.9
     - +211.4
     - +286.2
     - +176.1
     - +300.5
   * - synchronizers
     - +408.6
     - +402.0
     - +413.1
     - +405.7
     - +427.8

.. list-table:: Top, worst setup slack at SS by class, ps
   :header-rows: 1

   * - class
     - placed, 1.0 GHz
     - placed, 1.125 GHz
     - tree, 1.0 GHz
     - tree, 1.125 GHz
     - routed, 1.0 GHz
   * - scan ports
     - +312.1
     - +210.0
     - +47.0
     - +5.1
     - +92.2
   * - mesh stop outputs
     - +172.0
     - +62.3
     - +54.2
     - +12.3
     - +158.0
   * - mesh stop inputs (``mesh_credit``)
     - +233.2
     - +121.6
     - +16.7
     - +26.9
     - +38.4
   * - transmit bridge outputs
     - +209.8
     - +92.9
     - +202.6
     - +80.3
     - +205.3
   * - SRAM write
     - +408.5
     - +381.6
     - +286.9
     - +265.5
     - +303.1
   * - SRAM read address
     - +465.0
     - +342.8
     - +369.8
     - +252.8
     - +370.4
   * - SRAM read data to the port registers
     - +698.5
     - +587.2
     - +725.8
     - +619.1
     - +732.9
   * - release decision
     - +222.1
     - +167.3
     - +178.2
     - +116.3
     - +140.5
   * - partition reports
     - +316.1
     - +186.3
     - +257.0
     - +127.8
     - +203.5
   * - line CRC
     - +359.8
     - +241.2
     - +309.5
     - +215.4
     - +277.6
   * - protocol
     - +349.2
     - +241.3
     - +292.0
     - +187.5
     - +304.2
   * - configuration counters
     - +224.6
     - +137.6
     - +180.0
     - +101.6
     - +164.0

Every class meets 1.125 GHz at placement, where no hold buffer exists yet.
The classes that fall after the tree all start at an input port: the port
budgets count from the mean clock arrival, which the sign-off helper derates
like a clock path, so at SS the launch is taken late and the capturing
register early, and at FF the other way round. Hold repair at FF then puts
three to six buffers on each such input, and each costs about 30 ps at SS
for 11 to 13 ps at FF.

- ``stat_clear`` fanned out from the pin to the 32 status counter bits.
  Three hold buffers sat in front of the fan-out, so the clear's setup path
  carried them to every counter: +3.3 ps after the tree at 1.125 GHz, and
  release 2.0's own path lost 18 ps more between the tree and routing.
- ``mesh_credit`` into its register carried five hold buffers in release
  2.0, and at 1.125 GHz hold repair stopped short of its margin there
  (RSZ-0064), since setup had no room for more.

Fixes
-----

We tried the flow's settings first. A setup margin of 25 ps in the tree
stage's repair kept the partition's setup, but then hold repair stopped
short of its margin (RSZ-0064) and left -8.8 ps of hold at the status
counters. Neither margin fixes a path that needs both a cycle's worth of
setup and hold buffers on one shared net, so the clear got a register of its
own at the partition's edge (review row G1):

- The partition registers ``stat_clear`` once next to the pin, and that
  register drives the counters. The hold buffers now sit on one short path
  into one flop, and the fan-out has a cycle of its own.
- The configuration block raises ``stat_clear`` in the access cycle, one
  cycle earlier than before, so the counters clear at the same edge and the
  interface's LANE_STATUS timing is unchanged. The first version had left
  the configuration block as it was and broke that timing. The unit bench of
  LANE_STATUS accesses through eight partitions found it (872 of 6,726
  answers differ).

On a development build of the partition with this register the clear's
class went from +3.3 ps after the tree to +93.7 ps after the tree and
+80.0 ps routed. In release 3.0 it reads +68.1 ps routed, and the
partition's worst class is the release inputs at +66.1 ps.

The top needed no change of RTL. On the development build its classes at
1.125 GHz, routed, were all positive (release decision +18.8 ps, scan ports
+33.7 ps, mesh stop outputs +37.8 ps, ``mesh_credit`` +45.2 ps), and routing
gave the top back 20 to 100 ps against the tree stage's estimate, as in
release 2.0. Its ECO stage then found ``rel_align``, the release
controller's net to all eight partitions, at 330 ps of slew against 320 ps,
and sized its driver from INVx4 to INVx11. The whole top was then routed
again, 11 minutes an iteration, and stayed at 49 M1 and M2 spacing
violations until it stopped on a pin without access point (DRT-1231) far
from the change:

::

    [INFO DRT-0199]   Number of violations = 49.
    [ERROR DRT-1231] Pin u_mesh_port.mesh_line\[226\]$_DFF_P_/D does not have access point

The super-low flavour of the same inverter left 103 % of the limit. The
top's flow now repairs slew with 30 % to spare instead of 20 %, so that the
routed net stays inside its limit, and the ECO stage tries a faster flavour
of the same size before sizing up, since that keeps the wires. On the
release top the ECO stage found nothing to repair.

Second build: the views' input slew and the credit registers
------------------------------------------------------------

The first build of release 3.0 (build inputs of f74759e) left two misses of
the design's own, and the release was built again from 4c6b428 with one fix
for each.

**Flat setup on the release strobe.** Flat timing at 18 Gb/s read -16.1 ps
from ``u_release.rel_valid`` into ``u_lane0/u_deskew.strobe``, and sign-off
through the partitions' views read +63.3 ps at ``u_lane0/rel_valid``. The
view's check at that pin is a scalar:

::

    timing_type : setup_rising;
    fall_constraint(scalar) { values("-4.11772"); }

``write_timing_model`` takes each check at a sharp edge on the input, since
the views are written without a driving cell. The top delivered the strobe
with 297 ps of slew (the ASAP7 limit is 320 ps), and the partition's first
hold buffer then took 82.6 ps instead of about 30 ps. The same reading at
the top's routed database gave 102 partition input pins above 100 ps, among
them every ``rel_*`` pin of all eight partitions (254 to 368 ps), ``scan_en``,
``test_mode``, ``core_rst_n`` and ``stat_clear``. The views now carry a
``max_transition`` of 100 ps on every data input
(``flow/scripts/write_views.tcl``), so the top's repair buffers those nets
near the pins and sign-off checks the limit at the top. The partition's
layout is unchanged.

**Hold at ``mesh_credit``.** The credit path holds one hold buffer, the port
buffer and the AND that drops credits in reset, and every one of those cells
is about 2.2 times slower at SS than at FF. A leaf clock buffer is 27.5 ps at
FF (late) and 33.0 ps at SS (early). After the SRAMs are hung on the tree,
both credit registers are taken off their leaf onto the net that feeds it
(``flow/d2d_rx/post_cts.tcl``), so they are clocked one leaf stage ahead of
the mean and inside the port registers' 30 ps window.

.. list-table:: First and second build of release 3.0, ps
   :header-rows: 1

   * - figure
     - f74759e
     - 4c6b428
   * - flat, 18 Gb/s, func, SS, setup WNS
     - -16.1 (``rel_valid`` to ``u_lane0``)
     - +4.1 (``mesh_credit[1]``)
   * - flat, func, FF, hold WNS
     - -21.3
     - -4.0
   * - sign-off, ``mesh_credit`` hold, func, FF
     - -15.1
     - +1.5
   * - sign-off, ``mesh_credit`` hold, shift, FF
     - -25.3
     - -9.7
   * - sign-off, ``mesh_credit`` setup, func, SS, 18 Gb/s
     - +52.1
     - +22.6
   * - sign-off, top setup WNS, 18 Gb/s
     - +30.1
     - +22.6
   * - sign-off, ``scan_in[8]`` hold, func, FF
     - -13.0
     - +10.0
   * - sign-off, PHY pins failing shift hold at FF (worst)
     - 455 (-8.1)
     - 292 (-5.9)
   * - top's placed cells
     - 14,514
     - 14,686

The top's ECO stage found nothing to repair on the second build, and its
placement and routing took about 30 minutes on an idle machine.

What is still open
------------------

Hold at the two ``mesh_credit`` inputs is open after three attempts. Sign-off
now meets functional hold at every corner, and misses shift hold by 9.7 ps at
FF and 2.8 ps at TT, on the D pin of registers that take ``scan_in`` in that
mode. Flat timing of both levels, which counts the budget from the mean
arrival over both levels' registers, reads -4.0 ps of functional hold at FF
and +4.1 ps of setup at SS at 18 Gb/s on the same path:

::

    0.7  229.2 ^ u_lane7/u_deskew.g_entry[4].word[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0  229.2 v input external delay
   11.9  241.6 v hold4120/Y (BUFx2_ASAP7_75t_R)
    9.5  251.1 v input618/Y (BUFx2_ASAP7_75t_L)
   14.1  265.2 v _15917_/Y (AND2x2_ASAP7_75t_R)
    7.9  255.1 ^ u_mesh_port.credit_return[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    6.8  269.9   library hold time
         -4.0   slack (VIOLATED)

Between the two checks the path has no window left, so a hold buffer would
cost more setup at SS than the hold it adds at FF. The budget counts from
the mean clock arrival, which is derated like a clock path, so the launch
comes 26 ps (flat) to 32 ps (sign-off) early at FF against the register. The attempts were the
flow's hold repair (RSZ-0064), an ECO of super-low hold buffers (estimated
+13 ps at FF and not carried) and the credit registers' earlier clock above.
Not tried: wire delay, which is the same at both corners, by placing the
credit registers away from their pins. The row ``d2d_rx_credit_hold`` in
``signoff/pending`` keeps the figures.

The second build also opened a clock item. ``make check-clocks-flat`` finds
``u_mesh_port.mesh_line[48]`` 34.3 ps before the block's mean ``core_clk``
arrival of 414.3 ps at SS, over the 30 ps window, where the first build had
the mesh stop registers from -27.0 to +5.0 ps. The clock tree builder hung
it on a leaf of 7 registers (7.2 fF) under the root buffer of the
north-west subtree, lighter than the leaves beside it, after the buffers for
the slew limit changed the top's placement. Sign-off's clocks check, which
counts the top's own registers only, passes with 24.1 ps. No fix was tried
in this release (``d2d_rx_port_register_window``).

Release 3.0 against release 2.0
-------------------------------

Release 2.0 is the clean build of dcafa7e at 16 Gb/s. Release 3.0 is the
build of 4c6b428, with both grades signed off on one layout. Slack is in ps,
setup at SS and hold at FF unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 16 Gb/s
     - release 3.0, 16 Gb/s
     - release 3.0, 18 Gb/s
   * - partition setup (functional, shift)
     - +33.4 (functional)
     - +174.1, +174.1
     - +66.0, +174.1
   * - partition hold (functional, shift)
     - +9.4, +9.4
     - +11.9, +11.9
     - +11.9, +11.9
   * - top setup (functional, shift)
     - +42.1 (functional)
     - +133.8, +542.2
     - +22.6, +453.2
   * - top hold at ``mesh_credit`` (functional, shift)
     - passed
     - +1.5, -9.7
     - +1.5, -9.7
   * - top hold at the PHY pins under the ``tool:`` rows
     - -103.2 (SS), -12.2 (shift)
     - -98.0 (SS), -5.9 (shift)
     - -98.0 (SS), -5.9 (shift)
   * - flat timing, setup; hold (functional, shift)
     - +28.1; +9.4, +9.4
     - +115.3; -4.0 at ``mesh_credit``, +11.9
     - +4.1 at ``mesh_credit``; -4.0, +11.9
   * - ``core_clk`` insertion and skew over both levels, SS and FF
     - 397.3 to 477.3, 80.0; 244.8 to 284.9, 40.1
     - 405.6 to 484.5, 78.9; 246.8 to 297.8, 51.0
     - as at 16 Gb/s
   * - ``rclk`` insertion and skew, SS
     - 260.7 to 281.6, 20.9
     - 258.0 to 277.6, 19.7
     - as at 16 Gb/s
   * - Gray buses, worst skew and delay
     - 41.8, 178.2 (limit 800)
     - 59.7, 221.5 (limit 800)
     - the same (limit 711)
   * - placed cells, partition and top
     - 9,877 and 14,187
     - 9,853 and 14,686
     - the same
   * - repair buffers, partition (scan class)
     - 887 (62)
     - 871 (58)
     - the same
   * - repair buffers, top (scan, behind partition outputs, SRAM)
     - 1,049 (81, 162, 113)
     - 1,495 (70, 505, 101), and 122 into partition inputs
     - the same
   * - SLVT share, partition, top, block
     - 9.9, 6.0, 9.3 %
     - 9.7, 5.6, 9.0 %
     - the same
   * - partition power: clock, registers, logic, total (mW)
     - 1.587, 2.367, 1.295, 5.249
     - 1.573, 2.368, 1.281, 5.222
     - 1.770, 2.663, 1.439, 5.872
   * - top's own power: clock, registers, logic (mW)
     - 4.868, 4.602, 3.375
     - 4.922, 4.610, 3.521
     - 5.537, 5.186, 3.960
   * - block power (mW)
     - 140.56
     - 140.56
     - 157.97
   * - IR drop, partition and top
     - 0.475 %, 1.61 %
     - 0.353 %, 1.45 %
     - 0.397 %, 1.63 %
   * - die area, partition and top (um2)
     - 3,639.75 and 49,565.5
     - the same
     - the same

Power is sign-off's figure at TT with the workload's activity, at each
grade's clock, with each SRAM taken at 4 mW at 16 Gb/s and 4.5 mW at
18 Gb/s and each partition at its own run's figure at the same grade. The
block's power at 1.0 GHz is release 2.0's, inside the 143.37 mW allowed. The
top's repair buffers rose by 446, most of them on the slice registers' inputs
behind the partitions' outputs (505 against 162) and 122 on the nets into the
partitions' inputs for their slew limit. We have not traced the first rise
to its cause. Not done: Vt recovery of leakage.
