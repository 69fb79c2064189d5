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

Third build: the top's clock against the block's mean
------------------------------------------------------

The second build left three misses of the design's own: flat hold at
``mesh_credit`` (-4.0 ps at FF), sign-off's shift hold there (-9.7 ps at FF),
and the project's clock check, with mesh stop port registers up to 34.3 ps
before the block's mean arrival at SS. One cause lies under all three. Flat
timing of the extracted second build put the top's registers 10.2 ps before
the block's mean ``core_clk`` arrival at SS and 2.6 ps after it at FF (404.1
against 414.3 ps, 252.5 against 249.9 ps), so the top and the partitions did
not move together from one corner to the other:

- A partition's tree runs through regular-Vt cells, its test clock mux
  (60.2 ps at SS against 24.0 ps at FF) and its clock gates (36.7 against
  16.0 ps), and the block's mean is 1.66 times later at SS than at FF. The
  top's tree is low-Vt buffers and long trunk wires: the five balance
  buffers behind the top's mux took 113.5 ps at SS and 77.6 ps at FF, 1.46
  times.
- The flow aims the top's registers at the partitions' mean on the
  placement estimate, which it met within 0.2 ps, while extraction put the
  top's tree about 10 ps earlier.
- The mesh stop's earliest registers hang on the north-west column tap,
  whose tree the builder made one stage shallower than the others (its
  registers 20 ps before the other taps' at SS). This build does not change
  that.

Each fix was first timed on the second build's extracted netlist, with the
cells swapped or added in the timer and their new nets left without
parasitics (``make check-flat``'s script with the edit read after the
design):

- The balance buffers are regular-Vt (``flow/d2d_rx/balance.tcl``). The same
  five buffers in regular Vt are 1.68 times slower at SS than at FF (+35.4 ps
  at SS and +10.8 ps at FF on the second build), about as the block's mean.
- The flow aims the top's registers 10 ps past the partitions' mean on its
  estimate (``RX_TOP_ESTIMATE_LATE`` in ``flow/d2d_rx/config.mk``).
- The two credit registers take their clock from their column's tap through
  a chain of three regular-Vt buffers of their own (BUFx4f, BUFx2, BUFx2),
  in place of the tree's three stages below the tap
  (``flow/d2d_rx/post_cts.tcl``). Each regular-Vt stage was about 2.0 times
  slower at SS than at FF, where a stage of the low-Vt tree is 1.35 to 1.4
  times. Of the chains timed (one to three BUFx2, two BUFx3, two BUFx4f,
  BUFx4f with one or two BUFx2), this one came nearest the middle of the
  window: 24.4 ps before the top registers' mean at SS and 25.6 ps before it
  at FF on the unannotated nets. The build placed the three buffers along
  the 40 um from the tap's driver to the registers, and its wires put the
  registers 7.9 ps before the top's mean at SS and 15.9 ps before it at FF,
  about where the flow's own estimate had them (7.9 and 17.7 ps).

The development build restarted the top from the second build's placement,
since nothing before the tree had changed; the clean build of 402a20d
(``runs/clean-build.rst``) rebuilt both levels from synthesis and came out
with the same top database byte for byte. The figures below are the clean
build's.

.. list-table:: Second and third build of release 3.0, ps
   :header-rows: 1

   * - figure
     - 4c6b428
     - 402a20d
   * - top's registers against the block's mean, flat, SS and FF
     - -10.2, +2.6
     - +0.2, +1.0
   * - mesh stop port registers against the block's mean, SS
     - -34.3 to +1.0
     - -21.9 to +12.5
   * - mesh stop port registers against the block's mean, FF
     - -13.5 to +11.4
     - -14.9 to +10.7
   * - sign-off port registers against the top's mean (worst)
     - 24.1
     - 22.1
   * - flat, 18 Gb/s, func, SS, setup WNS
     - +4.1 (``mesh_credit[1]``)
     - +24.1 (``mesh_credit[0]``)
   * - flat, func, FF, hold WNS
     - -4.0 (``mesh_credit[1]``)
     - +2.8 (``mesh_credit[1]``)
   * - flat, shift, FF, hold WNS
     - +11.9
     - +9.4
   * - sign-off, ``mesh_credit`` hold, func, SS, TT, FF
     - +28.0, passed, +1.5
     - +12.5, +9.8, +6.1
   * - sign-off, ``mesh_credit`` hold, shift, SS, TT, FF
     - +9.6, -2.8, -9.7
     - -5.5, -3.8, -4.9
   * - sign-off, ``mesh_credit`` setup, func, SS, 18 Gb/s
     - +22.6
     - +29.7
   * - sign-off, top setup WNS, 16 and 18 Gb/s
     - +133.8, +22.6
     - +130.4, +19.2 (``scan_out[10]``)
   * - sign-off, functional hold misses at FF besides the PHY pins
     - none (``scan_in[6]`` +6.4)
     - ``scan_in[6]`` into ``u_lane3``, -2.8
   * - sign-off, PHY pins failing shift hold at FF (worst)
     - 292 (-5.9)
     - 504 (-10.9)
   * - top's repair buffers (behind partition outputs)
     - 1,495 (505)
     - 1,229 (238)
   * - top's placed cells
     - 14,686
     - 14,418

The top's repair buffers behind the partitions' outputs fell from 505 to
238: with its registers late at FF, the second build's top captured the
partitions' outputs late, and its flow repaired their hold. That accounts
for the rise against release 2.0 (162) that the second build left untraced.

The credit registers' functional hold now passes in sign-off and in flat
timing at every corner. In the shift mode, sign-off still misses on their
D pins at every corner. There the budget counts from a reference register
whose clock is derated early against the credit register's late, with no
common-path credit between them, and ``scan_clk`` reaches the top's mux over
the feed from the west edge, so the shared path, and the 5 % spread on it,
is longer than ``core_clk``'s: the shift check reads 18 ps less than the
functional one at SS and 11 ps less at FF. Those D pins capture nothing in
that mode (flat timing shows it from the Liberty's next state and drops
them), but sign-off times them, and this record does not call the miss the
tool's.

The PHY pins' shift hold at FF, the part under the ``tool:`` rows, grew from
292 misses (-5.9 ps) to 504 (-10.9 ps), since the top's registers, whose mean
scan_clk arrival sign-off counts those budgets from, now come earlier at FF
against the partitions' rclk-side registers. ``scan_in[6]``, a partition's
rclk-chain scan input whose functional budget the same helper counts from
the ideal edge, now misses by 2.8 ps at FF in sign-off. Flat timing of both
levels passes both.

What is still open
------------------

Hold at the two ``mesh_credit`` inputs in the shift mode is open after four
attempts: sign-off misses on the credit registers' D pins by 5.5 ps at SS,
3.8 ps at TT and 4.9 ps at FF, at both grades. Functional hold there passes
in sign-off at every corner (+6.1 ps at FF) and in flat timing (+2.8 ps at
FF), with +29.7 ps (sign-off) and +24.1 ps (flat) of setup at SS at 18 Gb/s.
The attempts were the flow's hold repair (RSZ-0064), an ECO of super-low
hold buffers (estimated +13 ps at FF and not carried), the credit registers
on the net above their leaf (second build), and the top's clock against the
block's mean with the credit registers' own chain (third build). To pass,
the registers need a few ps earlier at every corner at once.

A trial build, not carried into the release, hung the chain one trunk stage
higher, on the net that feeds the tap's driver, as four regular-Vt buffers
(BUFx4f, BUFx4f, BUFx2, BUFx2), from the same placement. Sign-off's shift hold
at the credit registers came to -2.1 and -0.1 ps at SS, +1.9 ps at TT and
+2.8 ps at FF, functional hold to +13.7 ps at FF, and flat timing to +11.0 ps
of hold at FF and +18.9 ps of setup at SS at 18 Gb/s, with the registers
12.6 ps before the block's mean at SS and the clock check passing (mesh stop
registers -27.7 to +8.5 ps at SS). So about 3 ps more at SS, inside the
window, would close the shift check at every corner; that needs a build of
its own and a clean build after it, which this release does not have. The
row ``d2d_rx_credit_hold`` in ``signoff/pending`` kept the figures until
release 3.1 closed the miss at its cause, the scan clock's feed from the west
edge (*Release 3.1: shift-mode hold at mesh_credit*).

The mesh stop port registers' window (``d2d_rx_port_register_window`` in
the second build) is closed: ``make check-clocks-flat`` passes at both
corners.

Release 3.0 against release 2.0
-------------------------------

Release 2.0 is the clean build of dcafa7e at 16 Gb/s. Release 3.0 is the
clean build of 402a20d, with both grades signed off on one layout. Slack is in ps,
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
     - +130.4, +542.5
     - +19.2, +453.5
   * - top hold at ``mesh_credit`` (functional, shift)
     - passed
     - +6.1, -4.9 (-5.5 at SS)
     - +6.1, -4.9 (-5.5 at SS)
   * - top hold under the ``tool:`` rows (PHY pins; ``scan_in[6]``)
     - -103.2 (SS), -12.2 (shift)
     - -98.0 (SS), -10.9 (shift); -2.8
     - -98.0 (SS), -10.9 (shift); -2.8
   * - flat timing, setup; hold (functional, shift)
     - +28.1; +9.4, +9.4
     - +135.3; +2.8 at ``mesh_credit``, +9.4
     - +24.1 at ``mesh_credit``; +2.8, +9.4
   * - ``core_clk`` insertion and skew over both levels, SS and FF
     - 397.3 to 477.3, 80.0; 244.8 to 284.9, 40.1
     - 401.5 to 481.2, 79.7; 243.9 to 294.7, 50.8
     - as at 16 Gb/s
   * - port registers against the block's mean, SS and FF
     - within 30
     - -21.9 to +12.5; -14.9 to +10.7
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
     - 9,853 and 14,418
     - the same
   * - repair buffers, partition (scan class)
     - 887 (62)
     - 871 (58)
     - the same
   * - repair buffers, top (scan, behind partition outputs, SRAM)
     - 1,049 (81, 162, 113)
     - 1,229 (64, 238, 101), and 121 into partition inputs
     - the same
   * - SLVT share, partition, top, block
     - 9.9, 6.0, 9.3 %
     - 9.7, 5.7, 9.1 %
     - the same
   * - partition power: clock, registers, logic, total (mW)
     - 1.587, 2.367, 1.295, 5.249
     - 1.573, 2.368, 1.281, 5.222
     - 1.770, 2.663, 1.439, 5.872
   * - top's own power: clock, registers, logic (mW)
     - 4.868, 4.602, 3.375
     - 4.909, 4.609, 3.414
     - 5.522, 5.185, 3.840
   * - block power (mW)
     - 140.56
     - 140.44
     - 157.83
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
block's power at 1.0 GHz is 0.12 mW under release 2.0's, inside the
143.37 mW allowed. The top's repair buffers rose by 180 against release
2.0: 121 of them on the nets into the partitions' inputs for their slew
limit, and 76 more behind the partitions' outputs. Not done: Vt recovery of leakage.
