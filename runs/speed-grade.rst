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

What is still open
------------------

Hold at the two ``mesh_credit`` inputs misses at both grades, since hold
does not depend on the period. Sign-off reads -25.3 ps in the shift mode and
-15.1 ps in the functional mode at FF, with +52.1 ps of setup at SS at
18 Gb/s. The path from the pin to ``u_mesh_port.credit_return`` holds one
hold buffer, the port buffer and the AND that drops credits in reset:

::

    0.0    0.0   clock scan_clk (rise edge)
  297.9  297.9   clock network delay (propagated)
    0.5  298.4 v mesh_credit[0] (in)
   11.9  310.3 v hold3857/Y (BUFx2_ASAP7_75t_R)
    9.6  319.9 v input617/Y (BUFx2_ASAP7_75t_L)
   15.1  335.0 v _12823_/Y (AND2x2_ASAP7_75t_R)
  351.8  351.8   clock network delay (propagated)
    4.5  364.3   library hold time
         -28.7   slack (VIOLATED)

The budget counts from the mean ``scan_clk`` arrival, 323.8 ps at FF, but
sign-off derates the reference pin like a clock path, so the launch comes at
297.9 ps while the register's late arrival is 351.8 ps. At SS the functional
setup path sees the same effect the other way. The regular hold buffer
costs 29.9 ps at SS for 11.9 ps at FF, so the 28.7 ps missing at FF would
cost about 70 ps of the 52 ps of setup. Two attempts did not close it:

- The flow's hold repair after the tree stopped short of its 15 ps margin
  (RSZ-0064) with one buffer on each input, which gives the figures above.
- An ECO on the routed top (``ECO_WINDOW_PORTS`` on both inputs, 40 ps more
  at SS allowed) swapped that buffer to the super-low flavour and added two
  super-low buffers. Its estimate raised the early arrival by only 13 ps at
  FF for 24 to 30 ps at SS, which leaves about -12 ps, so it was neither
  routed nor carried.

Not yet tried: clocking the two credit registers earlier inside their 30 ps
window, with super-low hold buffers. The cell delays put that near 0 ps of
hold and setup at once, with no margin for routing. The row
``d2d_rx_credit_hold`` in ``signoff/pending`` keeps the figures.

Flat timing of both levels at 18 Gb/s adds one more miss. Setup in the
functional mode at SS is -16.1 ps from ``u_release.rel_valid`` to
``u_lane0/u_deskew.strobe`` and -8.3 ps to partition 1's, while sign-off of
the top through the partitions' views reads +30.1 ps on that class (+63.3 ps
by ``make rx-path-classes`` at the partition's pin). The path carries 178 ps
of wire from a BUFx3 at the centre into partition 0's pin, and then five hold
buffers inside the partition ahead of its input register, which the
partition's own repair placed against its release budget:

::

   81.8  861.8 v place3419/Y (BUFx3_ASAP7_75t_L)
  178.1 1039.9 v u_lane0/hold2016/Y (BUFx2_ASAP7_75t_R)
   32.9 1072.8 v u_lane0/hold1657/Y (BUFx2_ASAP7_75t_R)
  ...
   29.7 1211.1 v u_lane0/hold1659/Y (BUFx2_ASAP7_75t_R)
        -16.1   slack (VIOLATED)

We have not traced the 46 ps between the views and flat timing, and no fix
was tried in this release. A repeater stage on the strobe's west branch is
the first candidate. The row ``d2d_rx_flat_release_setup`` keeps the
figures. At 16 Gb/s the path has +95.1 ps.

Release 3.0 against release 2.0
-------------------------------

Release 2.0 is the clean build of dcafa7e at 16 Gb/s. Release 3.0 is the
build of f74759e, with both grades signed off on one layout. Slack is in ps,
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
     - +141.3, +563.9
     - +30.1, +474.9
   * - top hold at ``mesh_credit`` (functional, shift)
     - passed
     - -15.1, -25.3
     - -15.1, -25.3
   * - top hold at the PHY pins under the ``tool:`` rows
     - -103.2 (SS), -12.2 (shift)
     - -98.0 (SS), -8.1 (shift)
     - -98.0 (SS), -8.1 (shift)
   * - flat timing, setup; hold (functional, shift)
     - +28.1; +9.4, +9.4
     - +95.1; -21.3 at ``mesh_credit``, +11.9
     - -16.1 at the strobe to partition 0; -21.3, +11.9
   * - ``core_clk`` insertion and skew over both levels, SS and FF
     - 397.3 to 477.3, 80.0; 244.8 to 284.9, 40.1
     - 402.2 to 481.6, 79.3; 244.0 to 295.7, 51.7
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
     - 9,853 and 14,514
     - the same
   * - repair buffers, partition (scan class)
     - 887 (62)
     - 871 (58)
     - the same
   * - repair buffers, top (scan, behind partition outputs, SRAM)
     - 1,049 (81, 162, 113)
     - 1,337 (63, 437, 99)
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
     - 4.862, 4.611, 3.460
     - 5.470, 5.187, 3.891
   * - block power (mW)
     - 140.56
     - 140.44
     - 152.63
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
18 Gb/s. The block's power at 1.0 GHz is 0.12 mW below release 2.0's, inside
the 143.37 mW allowed. The top's repair buffers rose by 288, most of them
on the slice registers' inputs behind the partitions' outputs (437 against
162). We have not traced that rise to its cause.
Not done: Vt recovery of leakage, and the credit registers' clock.
