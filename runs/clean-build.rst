Clean rebuild and sign-off
==========================

Release 5.1
-----------

Release 5.1 is the build of commit c36cd68. Among the flows' inputs it
changes only ``rtl/d2d_release.sv`` from release 5.0's build. It was first
built incrementally on release 5.0's build, and then again from an empty
``build/`` (`Clean build of release 5.1`_), which gave the same layout,
verdicts and figures. The top's power
sources (``signoff/d2d_rx.power.toml``) and the pin tables committed after
that build are sign-off and document inputs. Release 5.1 was built
incrementally from release 5.0's build (``runs/realign.rst``). Release 5.0's ``build/`` was
copied into a fresh clone of c36cd68, whose files were dated before it but for
``rtl/d2d_release.sv``, so that the flows' own dependencies and the content
stamps redid only what that file feeds. The partition's flow inputs did not
change, so its database is release 5.0's byte for byte (sha256
b1d84ad8...). Its GDS was merged again, since the partition's stamp covers
every RTL file, and its views were written again from it. The top ran from
synthesis at the pinned thread count.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition GDS merged again and views, unchanged database
     - 01:03
   * - ``signoff run --record`` of the partition at both grades
     - 01:31 and 01:36
   * - top, synthesis to GDS (detailed route 50 minutes)
     - 02:34
   * - top's ECO stage (nothing to repair) and GDS
     - 02:40
   * - top views, standalone SDC, pin order check (passes) and manifest
     - 02:48
   * - ``signoff run --record`` of the top at both grades, FAIL on the
       shift-mode PHY hold, which its ``slack`` item reported within 4
       minutes
     - 03:22 and 03:23
   * - ``tool:`` rows for that hold committed (8b615a6) while those runs went on
     - 03:02
   * - ``signoff run --record`` of the top again at both grades, from
       8b615a6, OPEN
     - 03:58
   * - ``signoff run --release`` of all four configurations
     - 04:10 to 04:43
   * - ``make -k checks``
     - 04:50
   * - ``make -k checks-bad``
     - 05:10

Sign-off of the partition gave ``SIGNOFF PASS d2d_lane`` and ``SIGNOFF PASS
d2d_lane_18g``, with release 5.0's figures but for the bench's cycle count
(23,447 for 23,446) and power (5.3425 and 6.0072 mW for 5.3416 and 6.0065). The
partition's bench runs inside the whole block's RTL, so it follows the
release controller's change. The top's first ``signoff run
--record`` failed ``slack`` on hold in the shift mode at four PHY pins of
lane 6 (-1.7 ps at FF), counted from a top register on ``scan_clk``, besides
the functional PHY hold rows. That budget comes from the same helper as the
functional one, so it got a ``tool:`` row, and the second run gave
``SIGNOFF OPEN d2d_rx`` and ``SIGNOFF OPEN d2d_rx_18g``, open on ``slack``
alone, with setup +133.2 and +22.0 ps. ``signoff run --release`` of all four
configurations, each into its own folder, gave ``SIGNOFF PASS d2d_lane`` and
``SIGNOFF PASS d2d_lane_18g``, and ``SIGNOFF FAIL d2d_rx`` and ``SIGNOFF FAIL
d2d_rx_18g`` on ``slack`` alone, since a release run lets no item stay open.

``make -k checks`` ran in the same clone from 03:26 to 04:50, beside the
second sign-off runs and the release runs, and every check passed: the
four-state run, the release latency, scan shift through the partition's
chains and all 20 of the block, the Gray buses of both grades at SS and FF
(worst skew 49.5 ps, delay 194.0 ps, the partition's unchanged figures), the
clocks of the partition and of both levels flat, the floorplan metrics, flat
timing of both levels in both modes at SS and FF at both grades, and the spare
cells (worst reach 14.8 and 28.5 um). Flat timing's worst setup is +121.2 ps
at 16 Gb/s and +10.0 ps at 18 Gb/s, both at ``u_mesh_port.credit_return[1]``,
where release 5.0 missed by 22.6 ps at the release controller at 18 Gb/s. The
top's new tree leaves the mesh stop port registers -24.5 to +4.5 ps from the
block's mean ``core_clk`` arrival at SS and -28.7 to +4.2 ps at FF (limit
30 ps), against -12.6 to +13.4 and -19.1 to +9.5 ps in release 5.0.
Lines from ``make -k checks`` and from the top's ``ir`` item at 16 and
18 Gb/s:

::

    Release to mesh port: 1175 of 1175 lines measured, 7 to 7 core cycles, limit 10
    grade  corner bus                 skew ps     limit ps     delay ps       limit ps
    16g    SS     write_pointer          49.5          200        194.0      under 800
    Clock arrivals at SS with 5 % OCV, the whole block, flat, the same at both speed grades
    core_clk       20154        421.9        482.0     418.9      60.1            595       100
    rclk0           1715        255.0        289.4     252.0      34.4            350        80
    core_clk      9 SRAM clock pins from 373.2 to 381.2 ps, not counted
    core_clk   registers of the top         2738, from 421.9 to 455.5 ps, mean 408.0 ps
    core_clk   registers of the partitions 17416, from 435.4 to 482.0 ps, mean 420.6 ps
    Port registers against the block's mean core_clk arrival of 418.9 ps (limit 30 ps):
      mesh stop         579 registers, from -24.5 to +4.5 ps
      transmit bridge    47 registers, from -16.4 to +2.5 ps
    Clock arrivals at FF with 5 % OCV, the whole block, flat, the same at both speed grades
    core_clk       20154        238.7        293.9     252.0      55.2            595       100
    rclk0           1715        143.3        158.1     139.9      14.8            350        80
    core_clk      9 SRAM clock pins from 220.6 to 225.4 ps, not counted
    core_clk   registers of the top         2738, from 238.7 to 275.7 ps, mean 244.2 ps
    core_clk   registers of the partitions 17416, from 258.2 to 293.9 ps, mean 253.3 ps
    Port registers against the block's mean core_clk arrival of 252.0 ps (limit 30 ps):
      mesh stop         579 registers, from -28.7 to +4.2 ps
      transmit bridge    47 registers, from -12.8 to +4.4 ps
    level           cells       SLVT     SLVT %  utilization %   unplaced
    d2d_lane        10483        793        7.6           66.2          0
    d2d_rx          15878        943        5.9           70.3          0
    block           99742       7287        7.3
    u_lane0 to u_lane1            4.590       12.0
    grade  mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
    16g    func   SS            121.2          0.0         24.3          0.0
    16g    func   FF            201.1          0.0         11.5          0.0
    16g    shift  SS            294.2          0.0         29.3          0.0
    16g    shift  FF            517.7          0.0         11.5          0.0
    18g    func   SS             10.0          0.0         24.3          0.0
    18g    func   FF             89.9          0.0         11.5          0.0
    18g    shift  SS            205.2          0.0         29.3          0.0
    18g    shift  FF            428.7          0.0         11.5          0.0
    Reach: 3856 registers, worst 14.8 um (u_fifo.g_entry\[8\].word\[61\]$_DFF_P_ to spare_g05), 0 beyond 20 um
    Reach: 2694 registers, worst 28.5 um (u_mesh_port.mesh_valid$_SDFF_PP0_ to spare_g16), 0 beyond 30 um
    drop/VDD  1.4619 % (at most 2), 10.2 mV at u_line_buffer.u_sram7.u_macro (376.348, 109.704)
    drop/VDD  1.6423 % (at most 2), 11.5 mV at u_line_buffer.u_sram7.u_macro (376.348, 109.704)

``make -k checks-bad`` then ran in the same clone from 04:50 to 05:10, and
every one of its 16 bad inputs failed as expected. In the same clone, moved
to 1d9e3f0, ``make handoff`` rebuilt nothing and wrote the manifest of 35
files. CI in a fresh clone of ca5416b with an empty home passed in 19
minutes, from 05:01 to 05:21.


Clean build of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``make signoff`` ran in a fresh clone of 8e6f85e with an empty ``build/``,
at the pinned thread counts, from 06:24 to 10:07 on 2026-12-26 (3 hours 43
minutes) and exited 0. Between c36cd68 and 8e6f85e only documents, run
records, benches, tests and ``signoff/pending`` changed, so the flows' inputs
are release 5.1's.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS, and its views
     - 06:53
   * - top, synthesis to detailed route
     - 08:05
   * - top's ECO stage (nothing to repair) and GDS
     - 08:14
   * - top views, standalone SDC, pin order check (passes) and manifest
     - 08:21
   * - ``signoff run`` of the partition at both grades
     - 08:42
   * - ``signoff run`` of the top at both grades
     - 09:16
   * - ``make checks``
     - 10:07

The partition's database is the incremental build's byte for byte (sha256
b1d84ad8...), and so release 5.0's. The top's databases through the clock
tree are byte for byte the incremental build's, and its final report's 39
metrics are equal. KLayout's layout compare finds the same geometry in both
levels' GDS. Of the 36 hand-off files, 31 are byte for byte the same; the
two SPEF files differ only in their date line, the two GDS files only in
their dates, and the manifest in the commit that it names.

``make signoff`` gave ``SIGNOFF PASS d2d_lane`` and ``SIGNOFF PASS
d2d_lane_18g`` and ``SIGNOFF OPEN d2d_rx`` and ``SIGNOFF OPEN d2d_rx_18g``,
open on ``slack`` alone at the same four ``tool:`` rows, with the figures of
``runs/signoff.csv`` (top setup +133.2 and +22.0 ps, 142.22 and 159.83 mW,
IR drop 1.46 and 1.64 %; partition setup +104.4 and +43.4 ps, 5.342 and
6.007 mW). ``make checks`` passed every check, and its 74 lines of figures
and verdicts are the same as those of the incremental build's ``make -k
checks``. ``make -k checks-bad`` and ``signoff run
--release`` were not run on the clean build. CI in a fresh clone of 24b57f7
with an empty home passed in 18 minutes, from 10:19 to 10:37.

Release 5.0
-----------

Release 5.0 is the build of commit bb98453. A ``make signoff`` ran in a fresh
clone with an empty ``build/``, at the pinned thread counts. It started from
9a7a27c at 18:53 and from 0cd0a17 at 20:27, and each of those runs was stopped
when it failed (``runs/realign.rst``): 9a7a27c's partition outline failed the
3,700 um2 goal, and 0cd0a17's top missed setup at the release controller after
global route. The clone then moved to bb98453, which changes only
``rtl/d2d_release.sv`` in the top, and ``make handoff`` went on from the
partition's database of 0cd0a17. Local CI passed on 0cd0a17 in 27 minutes,
beside the build.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS (0cd0a17)
     - 21:04
   * - ``signoff run --record`` of the partition at both grades
     - 21:17 and 21:30
   * - partition GDS merged again and views (bb98453), unchanged database
     - 21:31
   * - ``signoff run`` of the partition at both grades on that GDS
     - 21:57
   * - top, synthesis to GDS (bb98453)
     - 22:52
   * - top's ECO stage (nothing to repair) and GDS
     - 22:56
   * - ``signoff run --record`` of the top at both grades
     - 23:39
   * - top views and standalone SDC; pin order check failed (every pin
       moved with the wider partition), ``make pin-order`` committed as
       33164df, ``make handoff`` again
     - 23:14

The partition's database of bb98453 is 0cd0a17's byte for byte (sha256
b1d84ad8...). Its GDS was merged again when the clone moved, since the
partition's stamp covers every RTL file, and differs only in the merge's
header. Sign-off of the partition on that GDS gave ``SIGNOFF PASS d2d_lane``
and ``SIGNOFF PASS d2d_lane_18g``, with every figure within the records that
the ``--record`` runs had written.

The top's ``signoff run --record`` gave ``SIGNOFF OPEN d2d_rx``, open on the
PHY pins' functional hold alone, and ``SIGNOFF FAIL d2d_rx_18g``, failed on
``slack``: the same hold rows and a setup miss of 19.3 ps at the release
controller (``runs/realign.rst``). Both runs used the power sources of
release 4.0's outline, 0.27 um further south on the same M9 straps, because
``make rx-power-sources`` was run for the new outline and committed (f9c77df)
while they ran. ``make checks`` ran in the same clone from 23:14 to 00:09. The
four-state run, the release latency, scan shift through the partition's
chains and all 20 of the block, the Gray buses of both grades at SS and FF,
the clocks of the partition and of both levels flat (mesh stop port registers
-12.6 to +13.4 ps and -19.1 to +9.5 ps from the block's mean), the floorplan
metrics and flat timing of every 16 Gb/s run passed. Flat timing at 18 Gb/s
failed in its first run, the functional mode at SS, with -22.6 ps at
``u_release.rel_seq[4]`` (TNS -88.8 ps), the miss that sign-off reports, and
``make checks`` stopped there, so the other three 18 Gb/s flat runs were not
reached. ``make check-spares`` then ran on its own and passed (worst reach 14.8
and 28.1 um). ``make -k checks-bad`` and ``signoff run --release`` were not
run on release 5.0. CI in a fresh clone of 1c2056c with an empty home passed
in 24 minutes, from 00:10 to 00:34.

Release 4.0
-----------

Release 4.0 is the build of commit 6ca73d0. A clean ``make signoff`` ran in a
fresh clone of 6ca73d0 with an empty ``build/`` from 02:30, at the pinned
thread counts, beside a development build of the same flow and its checks.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS, with the spare stage
     - 02:47
   * - partition views
     - 02:48
   * - top, synthesis to GDS, with the spare stage
     - 03:34
   * - top's ECO stage (nothing to repair) and GDS
     - 03:36
   * - top views, standalone SDC of both grades with checks, pin order
       check, manifest of 35 files
     - 03:40
   * - ``signoff run`` of the partition at both grades
     - 03:52
   * - ``signoff run`` of the top at both grades
     - 04:11
   * - ``make checks``
     - 05:01

Both levels' databases, netlists and the partition's views came out byte for
byte those of the development build. The pin order check passed, so no PHY,
mesh stop or clock pin moved. ``make signoff`` gave ``SIGNOFF PASS`` for
``d2d_lane`` and ``d2d_lane_18g``, and ``SIGNOFF OPEN d2d_rx`` and ``SIGNOFF
OPEN d2d_rx_18g`` on the hold item alone, at the PHY pins in the functional
mode. The partition's figures stayed within the records of bb113af and the
top's within those of 5b51305 (141.36 mW against 140.56 mW at 1.0 GHz), so
every ``record`` item passed. The shift-mode rows of ``signoff/pending``
had nothing left under them, which sign-off noted, and they are removed after
6ca73d0.

``make checks`` then ran in the same clone and passed every check at both
grades: the four-state run, the release latency, scan shift through the
partition's chains and all 20 of the block (none inverted, the chains'
lengths unchanged), the Gray buses of both grades at SS and FF, the
partition's clocks, the clocks of both levels flat at SS and FF (mesh stop
port registers -24.1 to -2.5 ps and -26.0 to +1.6 ps from the block's mean),
the floorplan metrics and flat timing of both levels in both modes at SS and
FF at both grades, whose figures equal the development build's. ``make
signoff`` exited 0 after 2 hours 31 minutes. At 6ca73d0 the spare check was
not yet in the ``checks`` list, so ``make check-spares`` ran on its own in the
same clone after it and passed at both levels (worst reach 14.3 and 28.5 um).

``signoff run --release`` of all four configurations ran on this build, each
into its own folder, while ``make checks`` ran. It gave ``SIGNOFF PASS
d2d_lane`` and ``SIGNOFF PASS d2d_lane_18g``, and ``SIGNOFF FAIL d2d_rx`` and
``SIGNOFF FAIL d2d_rx_18g`` on ``slack`` alone, the PHY pins' functional hold,
since a release run lets no item stay open. ``make -k checks-bad
check-spares-bad`` ran in the same clone from 04:49 to 04:58, and every one
of its 16 bad inputs failed as expected. In the same clone, moved to
dfa76a6, ``make handoff`` rebuilt nothing and wrote the manifest of 35 files.
CI in a fresh clone of dfa76a6 with an empty home passed in 11 minutes, the
partition's flow with its 18 spare groups and the floorplan check included.

Release 3.1
-----------

Release 3.1 is the build of commit ee0d882. A clean ``make signoff`` ran in a
fresh clone of ee0d882 with an empty ``build/`` from 22:01, at the pinned
thread counts, beside a development build of the same flow.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS
     - 22:19
   * - partition views, with the input slew limit
     - 22:20
   * - top, synthesis to GDS
     - 22:54
   * - top's ECO stage (nothing to repair) and GDS
     - 22:57
   * - top views, standalone SDC of both grades with checks, pin order
       check, manifest of 34 files
     - 23:01
   * - ``signoff run`` of the partition at both grades
     - 23:11
   * - ``signoff run`` of the top at both grades
     - 23:29
   * - ``make checks``
     - 00:25

The partition's database, netlist and views came out byte for byte those of
release 3.0, and the top's final database byte for byte that of the
development build. The pin order check passed, so no PHY or mesh stop pin
moved. ``make signoff`` gave ``SIGNOFF PASS`` for ``d2d_lane`` and
``d2d_lane_18g``, and ``SIGNOFF OPEN d2d_rx`` and ``SIGNOFF OPEN d2d_rx_18g``
on the hold item alone, at the PHY pins; the top's figures stayed within the
records of 5b51305 (140.39 mW against 140.56 mW at 1.0 GHz), so its
``record`` item passed.

``make checks`` then ran in the same clone and passed every check at both
grades: the four-state run, the release latency, scan shift through the
partition's chains and all 20 of the block (none inverted), the Gray buses of
both grades at SS and FF, the partition's clocks, the clocks of both levels
flat at SS and FF (mesh stop port registers -12.5 to +10.4 ps and -19.1 to
+8.9 ps from the block's mean), the floorplan metrics and flat timing of both
levels in both modes at SS and FF at both grades. ``make signoff`` exited 0
after 2 hours 24 minutes.

``signoff run --release`` of all four configurations ran on this build, each
into its own folder, while ``make checks`` ran. It gave ``SIGNOFF PASS
d2d_lane`` and ``SIGNOFF PASS d2d_lane_18g``, and ``SIGNOFF FAIL d2d_rx``
and ``SIGNOFF FAIL d2d_rx_18g`` on ``slack`` alone, the PHY pins' hold, since
a release run lets no item stay open. ``make -k checks-bad`` ran in the same
clone after ``make signoff``, from 00:26 to 00:38, and every one of its 15
bad inputs failed as expected.

The clock pins' table in ``doc/pins/`` and its line in the manifest came
after ee0d882 and change nothing that the flow reads. In the same clone,
moved to them, ``make handoff`` rebuilt nothing, passed the pin order check
with the new table, and wrote the manifest of 35 files. CI in a fresh clone
with an empty home passed on cf12cc6 in 10 minutes.

Release 3.0
-----------

Release 3.0 is the build of commit 402a20d. A clean ``make signoff`` ran in a
fresh clone of 402a20d with an empty ``build/`` from 18:12, at the pinned
thread counts, beside a development trial of the top.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS
     - 18:30
   * - partition views, with the input slew limit
     - 18:31
   * - top, synthesis to GDS
     - 19:03
   * - top's ECO stage (nothing to repair) and GDS
     - 19:05
   * - top views, standalone SDC of both grades with checks, pin order
       check, manifest of 34 files
     - 19:10
   * - ``signoff run`` of the partition at both grades
     - 19:21
   * - ``signoff run`` of the top at both grades
     - 19:39
   * - ``make checks``
     - 20:27

The partition's database and netlist came out byte for byte those of the
second build (4c6b428), and the top's final database byte for byte that of
the development build of the same flow. ``make signoff`` gave ``SIGNOFF PASS``
for ``d2d_lane`` and ``d2d_lane_18g``, and ``SIGNOFF OPEN d2d_rx`` and
``SIGNOFF OPEN d2d_rx_18g`` on the hold item alone; the top's figures stayed
within the records of 5b51305 (140.44 mW against 140.56 mW at 1.0 GHz), so
its ``record`` item passed.

``make checks`` then ran in the same clone and passed every check at both
grades: the four-state run, the release latency, scan shift through the
partition's chains and all 20 of the block, the Gray buses of both grades at
SS and FF, the partition's clocks, the clocks of both levels flat at SS and
FF (mesh stop port registers -21.9 to +12.5 ps and -14.9 to +10.7 ps from the
block's mean), the floorplan metrics and flat timing of both levels in both
modes at SS and FF at both grades. ``make signoff`` exited 0 after 2 hours
14 minutes.

``signoff run --release`` of all four configurations ran on this build, each
into its own folder, while ``make checks`` ran. It gave ``SIGNOFF PASS
d2d_lane`` and ``SIGNOFF PASS d2d_lane_18g``, and ``SIGNOFF FAIL d2d_rx``
and ``SIGNOFF FAIL d2d_rx_18g`` on ``slack`` alone, since a release run lets
no item stay open. ``make -k checks-bad`` ran in the same clone after
``make signoff``, from 20:31 to 20:47, and every one of its 15 bad inputs
failed as expected. CI in a fresh clone with an empty home passed on 52d784e in
10 minutes.

Second build of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second build of release 3.0 had the build inputs of commit 4c6b428, whose partition is byte for byte
the first build's below. A clean ``make signoff`` ran in a fresh clone of
4c6b428 with an empty ``build/`` from 13:43, at the pinned thread counts,
with a development build of the same commit beside it.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS
     - 13:55
   * - partition views, with the input slew limit
     - 13:56
   * - top, synthesis to GDS
     - 14:23
   * - top's ECO stage (nothing to repair) and GDS
     - 14:25
   * - top views, standalone SDC of both grades with checks, pin order
       check, manifest of 34 files
     - 14:28
   * - ``signoff run`` of the partition at both grades
     - 14:42
   * - ``signoff run`` of the top at both grades
     - 15:06

The partition's database, views aside, came out byte for byte that of the
first build of release 3.0, and the top's final database byte for byte that
of the development build. ``make signoff`` took 1 hour 23 minutes to the
end of the top's sign-off. It gave ``SIGNOFF PASS`` for ``d2d_lane`` and
``d2d_lane_18g``. Both runs of the top failed the ``record`` item on power
alone (145.76 mW against 140.44 mW recorded, and 157.97 mW against
152.63 mW), which ended ``make signoff`` before ``make checks``. Each top had
counted its partitions at the power of whichever partition run had ended
last, here the 18 Gb/s one (8 x 5.872 mW) for both. Commit d872a8f names each
grade's own partition run in the top's configuration and changes nothing
else that the build reads. The clone moved to it, the top's sign-off at both
grades ran again there with ``--record`` (commit 5b51305), and gave
``SIGNOFF OPEN d2d_rx`` and ``SIGNOFF OPEN d2d_rx_18g`` on the hold item
alone, with 140.56 mW at 1.0 GHz. ``make checks`` then ran in the same
clone. It passed the four-state run, the release latency, scan shift
through all 20 chains, the Gray buses of both grades at SS and FF and the
partition's clocks, and failed the clocks of both levels flat at SS, where
``u_mesh_port.mesh_line[48]`` is clocked 34.3 ps before the block's mean
arrival (the limit is 30 ps), which stops ``make checks``. The rest ran
with ``make -k`` on the development build: the floorplan metrics pass, and
flat timing fails at both grades on hold at ``mesh_credit`` (-4.0 ps in the
functional mode at FF), with every setup figure positive (+4.1 ps at SS at
18 Gb/s, at the same input).

``signoff run --release`` of all four configurations ran on this build, each
into its own folder. It gave ``SIGNOFF PASS d2d_lane`` and ``SIGNOFF PASS
d2d_lane_18g``, and ``SIGNOFF FAIL d2d_rx`` and ``SIGNOFF FAIL d2d_rx_18g``
on ``slack`` alone, since a release run lets no item stay open. ``make
checks-bad`` ran on the
development build, whose layout is the same, and every one of its 15 bad
inputs failed as expected. CI in a fresh clone with an empty home passed on
5b51305 in 639 s, beside the release runs.

First build of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of release 3.0 had the build inputs of commit 5d85b5f (the
partition's) and f74759e (the top's), and was built twice.

The build that the records come from started as ``make release`` in a fresh
clone of 5d85b5f at 07:42. The partition was routed with no violation at 07:58, and its
``signoff run --record`` at both grades gave ``SIGNOFF PASS d2d_lane`` and
``SIGNOFF PASS d2d_lane_18g``. The top was stopped in detailed routing at
08:19, when a development build had shown that its ECO stage could not route
a sized driver. The clone moved to f74759e, which changes the top's slew
margin and the ECO stage only, the top's folder was emptied, and ``make
release`` rebuilt the top from synthesis while the partition stayed up to
date by content. The top was routed with no violation at 08:57, its ECO stage
found no miss, and ``make handoff`` passed the hand-off's SDC checks of both
grades and the pin order check, with ``doc/pins`` unchanged, and wrote a
manifest of 34 files. ``signoff run --record`` gave ``SIGNOFF OPEN d2d_rx``
and ``SIGNOFF FAIL d2d_rx_18g`` on hold, before the 18 Gb/s rows were in
``signoff/pending``. ``make checks`` passed every check but flat timing,
which failed on hold at ``mesh_credit`` (-21.3 ps at FF, both grades) and on
setup at 18 Gb/s (-16.1 ps at SS), and the 18 Gb/s flat timing then ran on
its own target (``make check-flat-18g``).

A clean ``make signoff`` then ran in a fresh clone of bb113af with an empty
``build/`` from 09:03, at the pinned thread counts, beside the first build's
sign-off runs and checks. The clone moved to 831757d, which changes records
only, before the top's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS
     - 09:28
   * - partition views
     - 09:29
   * - top, synthesis to GDS
     - 10:17
   * - top's ECO stage and GDS
     - 10:20
   * - top views, standalone SDC of both grades with checks, pin order
       check, manifest
     - 10:25
   * - ``signoff run`` of the partition at both grades
     - 10:36
   * - ``signoff run`` of the top at both grades
     - 11:13

Both levels' final databases, the partition's views and both SPEF files
apart from their date lines came out byte for byte those of the first build,
and the two GDS files differ only in the dates of their library and cell
records. ``make signoff`` took 2 hours 10 minutes up to the top's sign-off,
sharing the machine with the first build's sign-off runs, checks and a CI run.
It gave ``SIGNOFF PASS`` for ``d2d_lane`` and ``d2d_lane_18g``, against the
first build's record, and ``SIGNOFF OPEN`` for ``d2d_rx`` and ``d2d_rx_18g``,
open on the hold item alone, with the same figures. ``make checks`` then
passed the four-state run, the release latency, scan shift through all 20
chains, the Gray buses of both grades at SS and FF, the clocks of the
partition and of both levels flat and the floorplan metrics, as on the first
build, and flat timing failed as there, on hold at ``mesh_credit`` (-21.3 ps
in the functional mode at FF), which ends ``make signoff`` with an error.
The 18 Gb/s flat figures, with the setup miss of -16.1 ps at SS, come from
the first build's ``make check-flat-18g``.

``signoff run --release`` on the first build gave ``SIGNOFF PASS d2d_lane``
and ``SIGNOFF PASS d2d_lane_18g``. Its runs of the top ran four top sign-offs
at once, and the router of the ``routing`` check was killed (exit -9) as the
memory ran out, so they ran again on the clean build, where they gave ``SIGNOFF FAIL d2d_rx``
and ``SIGNOFF FAIL d2d_rx_18g`` on ``slack`` alone, since a release run lets no
item stay open. CI runs in fresh clones with an empty home passed on f74759e
in 585 s and on 135e359 in 1,351 s, the second beside both builds' sign-off
runs.

Commit dcafa7e, release 2.0
---------------------------

``make signoff`` ran in a fresh clone of commit dcafa7e beside the locked
limits, with an empty ``build/``, from 03:55 at the pinned thread counts. It
shared the machine with another clean build (of commit 389bcc4, below) until
04:41, with an outline trial and with development runs of the partition. The
partition's flow router ended with no violation, and the top's too, before and
after its ECO stage, which found no slew miss to mend and changed nothing.
The hand-off's SDC checks and the pin order check passed, with ``doc/pins``
unchanged (the PHY and mesh stop orders of release 1.0), and the manifest
lists 30 files, all built at dcafa7e but the pin orders, committed at 0964d4c.
``signoff run`` gave ``SIGNOFF PASS d2d_lane`` at 05:06 and ``SIGNOFF FAIL
d2d_rx`` at 05:18, on ``record`` alone (the cell area recorded for release
1.2, 2,317.5 um2 against 2,147.5) with the PHY hold ``tool:`` rows open. That
failure stopped ``make signoff`` before ``make checks``, so the record of both
levels was renewed by ``signoff run --record``, and ``make checks`` ran on the
same build.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS
     - 04:12
   * - partition views
     - 04:13
   * - top, synthesis to GDS
     - 04:53
   * - top's ECO stage and GDS
     - 04:56
   * - top views, standalone SDC with checks, pin order check, manifest
     - 04:59
   * - ``signoff run`` of the partition; of the top
     - 05:06; 05:18
   * - ``signoff run --record`` of both levels; ``make checks``
     - 05:36 and 05:40; 06:07
   * - ``signoff run --release`` of both levels
     - 05:59 and 06:03

``make signoff`` took 1 hour 23 minutes up to the top's sign-off. ``signoff
run --record`` gave ``SIGNOFF PASS d2d_lane`` and ``SIGNOFF OPEN d2d_rx``,
open on the PHY hold ``tool:`` rows alone, and its ``runs/signoff.csv`` was
committed as 22ed9e9. The clone then moved to that commit, which changes
records and documents only, and ``signoff run --release`` gave ``SIGNOFF PASS
d2d_lane`` and ``SIGNOFF FAIL d2d_rx``, failed on ``slack`` alone, since a
release run lets no item stay open. ``make checks`` passed every check: the
four-state run, the release latency, scan shift through all 20 chains, the
Gray buses at SS and FF, the clocks of the partition and of both levels flat,
the floorplan metrics, and flat timing in both modes at SS and FF. A CI run of
dcafa7e in a fresh clone with an empty home passed in 19 minutes beside it.

Commit 389bcc4, release 2.0 candidate
-------------------------------------

``make signoff`` of commit 389bcc4 in a fresh clone, from 02:53, rebuilt the
candidate's partition and top as recorded: ``SIGNOFF PASS d2d_lane`` against
the candidate's record, and the top's cells, power, setup and PHY hold rows to
the last digit that the recovery record gives, with ``SIGNOFF FAIL d2d_rx`` on
``record`` alone. Its ECO stage sized the same inverter to INVx8 and routed
the top again with no violation. A clone of commit 2ee5c85, started at 03:22,
was stopped during its top's placement, when commit dcafa7e changed the
chains' order again.


Commits a89cf19, 75c7384 and 38dd980, release 2.0 candidate, not finished
---------------------------------------------------------------------------

``make signoff`` started at 21:03 in a fresh clone of commit a89cf19 beside the
locked limits, with an empty ``build/``. The partition was built to GDS and
its views by 21:40. The top's flow was stopped during its synthesis at 21:41,
when a development top showed 8 ``M6.W.3`` markers on the trunk's wires, and
the clone moved to commit 75c7384 with the top's folder emptied, so that the
top started again from synthesis while the partition stood as built. The top
routed with no violation by 22:20, and its ECO stage then stopped on a slew
miss at an inverter (326 ps against 320 ps), which it could size only at a
buffer. Commit 38dd980 sizes inverters too, and ``make signoff`` went on from
the ECO stage at 22:22. The stage sized the inverter to INVx8 and routed the
top again. Its detailed routing took 14.5 minutes for its first iteration
(47 violations, M1 and M2 spacing and four shorts, on a top that the flow had
left clean) and ended with none at 22:55. The hand-off's SDC checks and the pin
order check passed (``doc/pins`` unchanged, the PHY and mesh stop orders of
release 1.0), and the manifest lists 30 files. ``signoff run`` then gave
``SIGNOFF PASS d2d_lane`` and ``SIGNOFF FAIL d2d_rx``, on ``record`` alone
(release 1.2's recorded cell area) with the PHY hold ``tool:`` rows open, and
``make checks`` passed. Since the build ran over three commits, it does not
count as a clean build of one commit.

``signoff run --record`` of the clone's partition (built from commit a89cf19;
no later commit changes its inputs) gave the figures in the recovery record
(``recovery.rst``).

Commit 8695c26 and 0989108, release 1.2
---------------------------------------

``make signoff`` ran in a fresh clone of commit 8695c26 beside the locked
limits, with an empty ``build/``, from 14:40 to 17:40 (3 hours) at the
pinned thread counts, and ended without error. At 15:36, while the top's flow
ran, the clone was moved forward to commit 0989108, which adds the recorded
figures of both ECO configurations (``runs/signoff.csv``), the pending rows'
wording and documents, and changes nothing that the build reads. Its sign-off
steps therefore compared with release 1.2's records. Every stage that the
manifest of release 1.2 lists was built after 15:36, so the manifest names
0989108 for all of them, and 0964d4c for the committed pin orders. A CI run of 0989108 (21 minutes),
``signoff run --record`` and ``--release`` of both ECO configurations and
``make checks-eco1`` on the development build shared the machine in the first
hour and a half.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS, and its views
     - 14:58
   * - top, synthesis to GDS, its ECO stage and views (release 1.0)
     - 15:53
   * - ECO 1: patched synthesis, the partition's ECO stage and views, the
       top's GDS and views
     - 16:13
   * - standalone SDC, pin order check and manifest of release 1.2
     - 16:15
   * - ``signoff run`` on ``d2d_lane``, ``d2d_rx``, ``d2d_lane_eco1``,
       ``d2d_rx_eco1``
     - 16:20, 16:30, 16:37, 16:48
   * - ``make checks``, ``make checks-eco1``
     - 17:14, 17:40

Against the development build of the records, release 1.0's final databases
and netlists of both levels, and ECO 1's partition database, netlist, LEF and
Liberty views and the top's LEF and Liberty views came out byte for byte the
same, the partition's SPEF apart from its date line. Both ECO GDS files differ
only in their date fields: KLayout's layout comparison finds them identical.
The patched synthesis differs only in the source paths of its attributes.
Every recorded figure came out as recorded (``record`` passes at all four
configurations).

.. code-block:: text

    SIGNOFF PASS d2d_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS d2d_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN d2d_rx_eco1 (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, faults
    PIN ORDER CHECK PASS: doc/pins is as the routed databases give it
    HANDOFF SDC PASS d2d_lane                        (release 1.2)
    HANDOFF SDC PASS d2d_rx                          (release 1.2)

``make checks`` on release 1.0's layouts and ``make checks-eco1`` on release
1.2's gave the same lines as the development build, the latter with the
figures of ``eco1.rst``:

.. code-block:: text

    FOUR-STATE PASS                                  (release 1.0 RTL; patched RTL)
    RELEASE LATENCY PASS
    SCAN PASS                                        (partition, block: 20 chains; both releases)
    GRAY PASS                                        (SS, FF; with the overflow count in release 1.2)
    CLOCK PASS                                       (partition SS, FF; both levels flat SS, FF; both releases)
    FLOORPLAN METRICS PASS
    FLAT PASS                                        (each of the four; both releases)

The build took 3 hours against 2 hours 25 minutes for release 1.1: the
partition's ECO stage now routes 1,664 nets again and took 18 minutes, and
the machine was shared as said above.

Commit 458b973, release 1.1
---------------------------

``make signoff`` ran in a fresh clone of commit 458b973 beside the locked
limits, with an empty ``build/``, from 06:41 to 09:06 (2 hours 25 minutes) at
the pinned thread counts, and ended without error. It
builds release 1.0, applies ECO 1, writes the hand-off of release 1.1, runs
``signoff`` on all four configurations and then ``make checks`` and ``make
checks-eco1``. A CI run of commit a9d9286 (17 minutes) and ``signoff run
--release`` of both ECO configurations on the development build shared the
machine in the first hour. ``make checks`` and ``make checks-eco1`` also ran
once each from the same checkout while ``make signoff`` was still in its flow
and sign-off steps, as soon as their layouts existed, and gave the same lines
as the runs of ``make signoff`` below.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS, and its views
     - 07:04
   * - top, synthesis to GDS, its ECO stage and views (release 1.0)
     - 07:37
   * - ECO 1: patched synthesis, the partition's ECO stage and views, the
       top's GDS and views
     - 07:51
   * - standalone SDC, pin order check and manifest of release 1.1
     - 07:52
   * - ``signoff run`` on ``d2d_lane``, ``d2d_rx``, ``d2d_lane_eco1``,
       ``d2d_rx_eco1``
     - 07:57, 08:05, 08:10, 08:21
   * - ``make checks``, ``make checks-eco1``
     - 08:42, 09:06

Against the development build of the records, release 1.0's final databases,
netlists and views of both levels, and ECO 1's partition database, netlist,
LEF and Liberty views and the top's database, LEF and Liberty views came out
byte for byte the same, the SPEF files apart from their date lines. The
patched synthesis differs only in the source paths of its attributes. Every
recorded figure came out as recorded (``record`` passes at all four
configurations).

.. code-block:: text

    SIGNOFF PASS d2d_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN d2d_lane_eco1 (not signed off): 28 passed; open: equiv; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN d2d_rx_eco1 (not signed off): 29 passed; open: slack, levels; not applicable: antenna, rebuilt, faults
    PIN ORDER CHECK PASS: doc/pins is as the routed databases give it
    HANDOFF SDC PASS d2d_lane                        (release 1.1)
    HANDOFF SDC PASS d2d_rx                          (release 1.1)

``make checks`` on release 1.0's layouts:

.. code-block:: text

    FOUR-STATE PASS
    RELEASE LATENCY PASS
    SCAN PASS                                        (partition, block)
    GRAY PASS                                        (SS, FF)
    CLOCK PASS                                       (partition SS, FF; both levels flat SS, FF)
    FLOORPLAN METRICS PASS
    FLAT PASS                                        (each of the four)

``make checks-eco1`` on release 1.1's layouts, with the same figures as in
``eco1.rst``:

.. code-block:: text

    FOUR-STATE PASS                                  (patched RTL)
    EQUIV PARITY PASS: 7 of 7 undecided registers proved equal by their affine forms
    SCAN PASS                                        (partition, block: 20 chains)
    GRAY PASS                                        (SS, FF, with the overflow count)
    CLOCK PASS                                       (partition SS, FF; both levels flat SS, FF)
    FLAT PASS                                        (each of the four)

Commit df51cac, release 1.0
---------------------------

``make signoff`` ran in a fresh clone of commit df51cac beside the locked
limits, with an empty ``build/``, from 00:22 to 01:55 (1 hour 33 minutes) at
the pinned thread counts. A CI run of the same commit shared the machine for
its first 8 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - partition, synthesis to GDS, and its views
     - 00:40
   * - top, synthesis to GDS
     - 01:08
   * - ECO stage and the top's views
     - 01:12
   * - standalone SDC, pin order check and manifest (``make handoff``)
     - 01:13
   * - ``signoff run`` on the partition, then the top
     - 01:19, 01:29
   * - ``make checks``
     - 01:55

Both levels' final databases, netlists, LEF and Liberty views, and the top's
SPEF apart from its date line, came out byte for byte those of the build
recorded in ``closure.rst``. Every sign-off figure came out as recorded
(``record``, 17 of 17 at each level). The project's checks gave the same lines
as that build, the clock report's means and port offsets as they are given by
commit 14725af, which takes each register midway between its early and late
arrival. Every figure of the README's table was compared with these runs and
is unchanged. The manifest names df51cac for every stage it built, and 0964d4c
for the committed pin orders, the commit that last changed them.

.. code-block:: text

    SIGNOFF PASS d2d_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults
    PIN ORDER CHECK PASS: doc/pins is as the routed databases give it
    FOUR-STATE PASS
    RELEASE LATENCY PASS
    SCAN PASS                                        (partition, block)
    GRAY PASS                                        (SS, FF)
    CLOCK PASS                                       (partition SS, FF; both levels flat SS, FF)
    FLOORPLAN METRICS PASS
    FLAT PASS                                        (each of the four)

``signoff run --release`` on each level of the same build, each with a folder
of its own:

.. code-block:: text

    SIGNOFF PASS d2d_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL d2d_rx (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's PHY hold under its
``tool:`` rows fails the release run. Release 1.0 is therefore not signed off,
and flat timing of both levels stands in for that item.


Commit 7c8ceb4
--------------

``make signoff`` ran again in a fresh clone of commit 7c8ceb4 with an empty
``build/``, from 15:21 to 17:21 (2 hours) at the pinned thread counts. The CI
run of the next commit shared the machine for its first 9 minutes. Commit
7c8ceb4 has the same flow, constraints and RTL as 0538749.

Against the build of 0538749 kept on the same machine, the partition's final
database, netlist, LEF and three Liberty views, and the top's routed and ECO
databases, netlist, LEF and three Liberty views came out byte for byte the
same. The two GDS files differ only in their library and structure dates
(139 BGNLIB and BGNSTR records of the partition's stream). Every figure of
``runs/signoff.csv`` came out as recorded (``record``, 17 of 17 at each level),
and the project's checks gave the same lines as in the run below.

.. code-block:: text

    SIGNOFF PASS d2d_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults
    FOUR-STATE PASS
    RELEASE LATENCY PASS
    SCAN PASS                                        (partition, block)
    GRAY PASS                                        (SS, FF)
    CLOCK PASS                                       (four runs)
    FLOORPLAN METRICS PASS
    FLAT PASS                                        (each of the four)

The testbench's twelve runs took 18.1 s of simulation at the partition and
22.4 s at the top (``rtl_simulation_s``), against 18.6 s and 17.4 s in the run
of 0538749.

Commit 0538749
--------------

``make signoff`` ran in a fresh clone of commit 0538749 with an empty
``build/`` on a newly installed machine, from 12:43 to 14:27 (1 hour 44
minutes) on its 15 cores at the pinned thread counts (partition 8, top 8, ECO
stage 4). Only the CI run of the same commit (6 minutes) shared the machine.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition, synthesis to GDS, and its views
     - 12:43 to 12:58
   * - top, synthesis to GDS
     - 12:58 to 13:25
   * - ECO stage and the top's views
     - 13:25 to 13:46
   * - ``signoff run`` on both levels
     - 13:46 to 13:59
   * - ``make checks``
     - 13:59 to 14:27

No earlier database was left on the new machine, so the results were compared
by their figures. Every figure of ``runs/signoff.csv`` came out as recorded
(the ``record`` check, 17 of 17 at each level), and so did every figure of the
project's checks. The CI clone's partition netlist, floorplan and placement,
built in the same hour, are byte for byte those of the release clone.

.. code-block:: text

    SIGNOFF PASS d2d_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults
    hold/func/SS  -0.1078 ns, phy1_word[3] to u_lane1/phy_word[3]; 648 of 6329 endpoints miss (the tool row)
    FOUR-STATE PASS
    RELEASE LATENCY PASS                             (1,175 of 1,175 lines, 7 core cycles, limit 10)
    SCAN PASS                                        (partition, 2 chains; block, 20 chains)
    GRAY PASS                                        (SS, FF)
    CLOCK PASS                                       (partition SS, FF; both levels flat SS, FF)
    FLOORPLAN METRICS PASS
    func   SS             31.5          0.0          7.3          0.0
    func   FF            185.6          0.0          4.3          0.0
    shift  SS            256.6          0.0         19.1          0.0
    shift  FF            483.3          0.0          3.7          0.0
    FLAT PASS                                        (each of the four)

``lock`` passed at both levels, since this clone sat beside the locked limits.
The clone then ran ``make handoff`` again in 2 s, every level and view up to
date with its inputs. A second checkout of the same commit, with every file
dated anew and given the same ``build/``, did the same in 2 s. Before the
content stamps, the flow's own makefile would have started such a checkout
again from synthesis.

The run took under half the four hours of the earlier one. That run shared the
machine with other flow runs, and this one had it nearly to itself.

Commit a698ba4
--------------

``make signoff`` in a fresh clone of the repository, with an empty ``build/``,
started at commit e30c506 and fast-forwarded to a698ba4 before its sign-off
step (a698ba4 changed only records and ``signoff/pending``). It ran from 02:48
to 06:51 (4 hours) on the machine's 15 cores, beside other runs, at the pinned thread
counts (partition 8, top 8, ECO stage 4).

What it built, against the recorded databases of the working tree:

.. list-table::
   :header-rows: 1

   * - result
     - clean rebuild
   * - partition ``6_final.odb``, ``6_final.v``, LEF, slow Liberty view
     - byte for byte the same
   * - partition typical and fast Liberty views
     - the same lines, with the ``rclk`` and ``scan_clk`` arcs of some pins in
       another order
   * - top ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``6_final.odb``,
       ``6_final.v``
     - byte for byte the same
   * - ECO stage's ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``
     - byte for byte the same
   * - SPEF and GDS files
     - differ in their date stamps

Every figure of sign-off and of the project's checks came out as recorded:

.. code-block:: text

    SIGNOFF PASS d2d_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN d2d_rx (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed        (each level, against runs/signoff.csv)
    FOUR-STATE PASS
    SCAN PASS                                        (partition, 2 chains; block, 20 chains)
    GRAY PASS                                        (SS, FF)
    CLOCK PASS                                       (partition SS, FF; both levels flat SS, FF)
    FLOORPLAN METRICS PASS
    func   SS             31.5          0.0          7.3          0.0
    func   FF            185.6          0.0          4.3          0.0
    shift  SS            256.6          0.0         19.1          0.0
    shift  FF            483.3          0.0          3.7          0.0
    FLAT PASS                                        (each of the four)

The top's only open item is the ``tool:`` row of ``signoff/pending`` (hold at
the PHY pins, -107.8 ps). ``lock`` was not applicable in the clone, whose place
on the machine gave sign-off no locked limits to compare them with; in the
working tree the same check passes.
