Mallee-D2DRX releases
=====================

Each release of Mallee-D2DRX is the build of one commit, and ``make handoff``
or ``make signoff`` in a checkout of that commit builds it again. No release
is signed off. Release 5.1 closes release 5.0's setup miss at 18 Gb/s and
leaves both top configurations open on hold at the PHY pins alone, both
``tool:`` rows. Release 5.0 repaired the deskew realignment and missed top
setup at 18 Gb/s. Release 4.0 adds spare cells to both levels, signs off the
partition at both grades and leaves the top open on functional hold at the
PHY pins alone. Release 3.1 signed off the partition at both grades and left
the top open on hold at the PHY pins alone. Release 3.0 signed off the
partition at both grades and left the top open on hold at the PHY pins
(``tool:``) and at the ``mesh_credit`` registers in the shift mode. Release
2.0 signed off the partition and left the top open on the PHY hold ``tool:``
rows alone, and releases 1.0 and 1.2 ended the same way. The earlier
releases' ``signoff run`` at today's commit fails the lock item where the
locked testbench has changed since. Paths below are given from the
repository's root.

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 24

   * - release
     - commit
     - build
     - records
   * - 5.1, 16 and 18 Gb/s, registered head compare
     - c36cd68
     - ``make handoff`` or ``make signoff`` in a checkout of c36cd68 or
       later (first built incrementally on release 5.0's build; a clean
       build of 8e6f85e gave the same layout and figures)
     - ``runs/realign.rst``, ``runs/clean-build.rst``
   * - 5.0, 16 and 18 Gb/s, deskew realignment
     - bb98453
     - ``make handoff`` or ``make signoff`` in a checkout of bb98453 or
       later
     - ``runs/realign.rst``, ``runs/clean-build.rst``
   * - 4.0, 16 and 18 Gb/s, spare cells
     - 6ca73d0
     - ``make handoff`` or ``make signoff`` in a checkout of 6ca73d0 or
       later (2 hours 31 minutes clean)
     - ``runs/spares.rst``, ``runs/clean-build.rst``
   * - 3.1, 16 and 18 Gb/s
     - build inputs of ee0d882 (records to 0eb3c9c)
     - ``make handoff`` or ``make signoff`` in a checkout of 0eb3c9c
       (2 hours 24 minutes clean)
     - ``runs/shift-hold.rst``, ``runs/clean-build.rst``
   * - 3.0, 16 and 18 Gb/s
     - 402a20d (records to d912422)
     - ``make handoff`` or ``make signoff`` in a checkout of 402a20d
       (2 hours 14 minutes clean)
     - ``runs/speed-grade.rst``, ``runs/clean-build.rst``
   * - 2.0, 16 Gb/s only
     - dcafa7e (records to 27cfa8e)
     - ``make handoff`` or ``make signoff`` in a checkout of dcafa7e
       (1 hour 23 minutes clean)
     - ``runs/recovery.rst``, ``runs/clean-build.rst``
   * - 1.2, ECO 1 on release 1.0's layout
     - 0989108 (build inputs of 8695c26)
     - ``make handoff`` in a checkout of 0989108 builds 1.2, and ``make
       handoff-1.0`` there builds 1.0. ``make signoff`` rebuilds and signs
       off both (3 hours clean).
     - ``runs/eco1.rst``, ``runs/clean-build.rst``
   * - 1.0
     - df51cac
     - ``make handoff`` or ``make signoff`` in a checkout of df51cac
       (1 hour 33 minutes clean)
     - ``runs/closure.rst``, ``runs/clean-build.rst``

The RTL was frozen at commit 65c60a1. Since then three changes have been made
to it, ECO 1's patch, release 3.0's register on ``stat_clear``, release
5.0's realignment and release 5.1's head compare, each for the reason given
under its release. The testbench is locked, and its twelve
runs and the overflow run pass at both levels and both grades (63.958 GB/s at
16 Gb/s, 71.96 GB/s at 18 Gb/s).

Release 5.1
-----------

Release 5.1 registers the compare of every lane's head with the alignment
target in the release controller's head check (``runs/realign.rst``). In
release 5.0 that compare fed the release decision and ``rel_seq`` in the same
cycle and missed setup at 18 Gb/s by 19.3 ps.

- The first line after an alignment goes a cycle later, and a head past the
  target fails the check a cycle later. The target's loop count is 14 cycles,
  so the target is H + max(0, a - 10) (specification, "Release and
  alignment").
- From the PHY sampling of a line's last word to its release decision in
  RUN, the realignment bench's cases now measure 9 to 17 core edges (release
  5.0: 9 to 16). The interface states the range from the PHY pins to the
  accept ("Deskew and release"). The most words that a lane holds within the
  20-word range stays 33.
- The realignment bench checks every lane's head and count at each release
  decided in the head check, and a mutant whose compare passes every lane that
  holds words fails it. The release controller's unit bench models the
  registered compare and catches a seventh mutant, the compare left
  combinational.
- Only the top was built again. The partition's flow inputs did not change,
  so its database, views and pins are release 5.0's, and no pin of either
  level moved (``make pin-order-check``).
- The top's new tree moved the mesh stop port registers earlier against the
  block's mean ``core_clk`` arrival: -24.5 to +4.5 ps at SS and -28.7 to
  +4.2 ps at FF, inside the 30 ps window by 1.3 ps at FF (release 5.0: -12.6
  to +13.4 and -19.1 to +9.5 ps). The top's clock aim was not changed.

Sign-off of the build of c36cd68, recorded in 8f935d3, ran from a checkout
of c36cd68 for the partition and of 8b615a6, with its ``tool:`` rows, for the
top. It gives ``SIGNOFF PASS`` for
``d2d_lane`` and ``d2d_lane_18g`` (setup +104.4 and +43.4 ps, hold +13.2 ps,
5.342 and 6.007 mW at TT) and ``SIGNOFF OPEN`` for ``d2d_rx`` and
``d2d_rx_18g``, open on hold at the PHY pins alone, and a clean ``make
signoff`` of 8e6f85e, whose flow inputs are c36cd68's, gave the same layout,
verdicts and figures. Top setup is +133.2 ps at
16 Gb/s and +22.0 ps at 18 Gb/s, at the RUN decision from a partition's count
into ``next_seq``. Functional hold at the PHY pins reads -93.4 ps at SS as in
release 5.0. The shift mode's hold at the PHY pins, +3.2 ps at FF in release
5.0, reads -1.7 ps at FF on four pins of lane 6, counted from a top register
on ``scan_clk`` that the budget helper picks in place of the partitions'
registers, and has a ``tool:`` row of its own. Shift hold at ``mesh_credit``
is +16.3 ps at SS and +12.9 ps at TT. The block draws 142.22 mW at 1.0 GHz
(limit 143.37 mW) and 159.83 mW at 1.125 GHz, and static IR drop at the top
is 1.46 % at 16 Gb/s and 1.64 % at 18 Gb/s, now with power sources at the
bumps of the outline that release 5.0 drew. Every figure is recorded in
``runs/signoff.csv``. ``signoff run --release`` gives ``SIGNOFF PASS`` for both partition
configurations and ``SIGNOFF FAIL`` for both top configurations, on ``slack``
alone. Every one of the project's checks passes at both grades, flat timing
of both levels included (+10.0 ps of setup at 18 Gb/s, at
``u_mesh_port.credit_return[1]``), and ``runs/clean-build.rst`` gives the
build, its steps and the bad inputs of ``make -k checks-bad``.

Release 5.0
-----------

Release 5.0 repairs the deskew realignment. Up to release 4.0 an alignment
could leave the leading lane holding more words than its deskew buffer and
FIFO take at full rate with the skew within 20 words, so a write was lost, the
link went through ALIGN a second time and a replay was requested
(``runs/realign.rst``). Both levels are built again from synthesis.

- While lanes fill after a flush, the release controller keeps each lane's
  first head and sends every new latest first head with ``rel_align``, and a
  lane discards the words before it at once, a whole run of consecutive
  sequence numbers in one cycle (interface, "Deskew and release").
- The target is the latest head H, moved on by the words that the fullest
  lane would hold beyond its deskew buffer at the first pop, at most 23. The
  first line goes when every lane reports head T, and a head past T fails the
  head check at once.
- Within the 20-word range a lane holds at most 25 words besides those in
  flight at the first pop (specification, "Release and alignment"). The
  realignment bench (``tb/unit/d2d_realign_tb.sv``) holds 12 cases within the
  range and 3 beyond it, and the release controller's unit bench checks every
  output at every edge. Release 4.0's RTL fails 5 of the 12 cases on
  overflows.
- In RUN the bench's cases measured 14 to 21 core cycles from the PHY
  sampling of a line's last word to its accept.
- The partition's head and tail became indices and one register holds the
  words to discard next, which keeps its outline at 42.93 x 85.86 um
  (3,686.0 um2) at 58 % starting utilization, one step wider than release
  4.0's. The first run of the repair had grown it to 3,732.5 um2, over the
  3,700 um2 goal.
- The documents now state the rules that a reader had to guess: the skew's
  definition, bits 62:36 of a configuration request, a write's answer data,
  fewer than six credits, the edge of the first restart request and a line
  decided at the replay timer's first expiry.

Sign-off of bb98453 gives ``SIGNOFF PASS`` for ``d2d_lane`` and
``d2d_lane_18g`` (setup +104.4 and +43.4 ps, hold +13.2 ps, 5.342 and 6.006 mW
at TT, 3,686.0 um2), ``SIGNOFF OPEN d2d_rx`` on the PHY pins' functional hold
alone (``tool:`` rows, -93.4 ps at SS), and ``SIGNOFF FAIL d2d_rx_18g``. At 18
Gb/s the top also misses setup by 19.3 ps on six endpoints, from the
partitions' ``lane_head_seq`` reports through the compare of every head with
the target into the release registers, worst at ``rel_seq[4]`` (16 Gb/s:
+91.9 ps on the same path). The block draws 142.31 mW at 1.0 GHz (limit 143.37 mW) and 159.93 mW
at 1.125 GHz, and the top's outline is 50,199.6 um2 against its goal of
50,200. Every figure is recorded in ``runs/signoff.csv``. The project's
checks are in ``runs/clean-build.rst``.

Open in release 5.0, besides the ``tool:`` rows: the setup miss at 18 Gb/s.
The first release after an alignment can read a registered compare of the
heads with the target, a cycle later, which costs one word held at an
alignment and needs a new top run. Release 5.1 makes that change.

Release 4.0
-----------

Release 4.0 designs spare cells into both levels, so that a later change to
the logic can be made in metal alone, and changes nothing else
(specification, section "Spare cells", and ``runs/spares.rst``). Outlines,
floorplans, macro places, power grids and pin orders are release 3.1's
(``make pin-order-check``).

- ``flow/scripts/spares.tcl`` runs after global placement in both flows and
  lays one group of 14 cells (two NAND2, two NOR2, two inverters, a BUFx4f,
  an XOR2, an XNOR2, an AOI22, an OAI22, two flops and a tie cell) in each
  window of a grid over the placed registers: 18 groups in each partition
  and 22 in the top, 1.5 % and 1.8 % of the levels' cell area. Gates and tie
  cells are ``dont_touch``. The flops hang on their domain's ungated clock
  net, become leaves of its tree, and stay out of the scan chains.
- ``make check-spares`` gives each level's census and fails on a register
  beyond the reach (20 um in the partition, 14.3 um measured; 30 um in the
  top, 28.5 um measured), a missing, loaded or misplaced spare. ``make
  check-spares-bad`` sees it fail.
- One gate at the reach costs about 59 ps of setup at 18 Gb/s by the flow's
  estimate, and three gates 80 to 91 ps (``scripts/spare_reach_cost.tcl``).
  The registers with less slack are named in the record.
- The spares draw about 0.6 mW of clock power and leakage across the block
  at TT (``scripts/spare_power.tcl``). Sign-off's power at 1.0 GHz rose from
  140.39 to 141.36 mW (limit 143.37 mW) and at 1.125 GHz from 157.77 to
  158.86 mW.
- The shift-mode hold at the PHY pins, a ``tool:`` row in release 3.1
  (-5.9 ps at FF on 355 pins), now passes in sign-off (+0.3 ps at FF), and
  its rows are gone. The helper's fault is unchanged, and the reference
  register it picks moved with the new trees.
- The partition's trees were built again with the spare flops among the
  sinks. Its mean ``core_clk`` arrival moved 12.9 ps later, while the top
  still aims at the constant partition insertion
  (``RX_LANE_CORE_INSERTION``, 269.9 ps), which was not measured again.
  The mesh stop port registers now sit from -24.1 to -2.5 ps of the block's
  mean at SS (limit 30 ps), and flat setup at ``credit_return[1]``
  at 18 Gb/s fell from +17.7 to +3.9 ps. The ``rclk`` skew rose from 19.7 to
  57.0 ps at SS (limit 80 ps), in the design's registers as well.

``make signoff`` gives ``SIGNOFF PASS`` for ``d2d_lane`` and
``d2d_lane_18g`` and ``SIGNOFF OPEN`` for ``d2d_rx`` and ``d2d_rx_18g``, on
functional hold at the PHY pins alone. ``signoff run --release`` gives
``SIGNOFF PASS`` for both partition configurations and ``SIGNOFF FAIL`` for
both top configurations, on the hold item alone (``runs/clean-build.rst``).
A development top aimed at the partition's new insertion closed 3 ps of the
12 ps clock gap and is not carried (``runs/spares.rst``).

In a checkout of 6ca73d0 or later, ``make handoff`` builds release 4.0 into
``build/handoff/`` with its manifest, and ``make signoff`` rebuilds and signs
off both levels at both grades.

Release 3.1
-----------

Release 3.1 changes only the top's clock entry and tree, on release 3.0's
partition and outlines (``runs/shift-hold.rst``).

- ``scan_clk`` enters at the centre of the north edge, between
  ``mesh_credit[1]`` and ``core_clk``. Release 3.0 took it in at the west
  edge over three repeaters. Sign-off's shift-mode budget at ``mesh_credit``
  counts from a register whose clock it derates early against the credit
  register's late, so the shared feed cost that check 12 ps at SS and 9 ps at
  FF. Shift hold at the credit registers went from -5.5, -3.8 and -4.9 ps at
  SS, TT and FF to +15.1, +12.0 and +8.7 ps. The PHY pins' shift misses under
  the ``tool:`` row went from 504 (-10.9 ps) to 355 (-5.9 ps) at FF. No PHY
  or mesh stop pin moved (``make pin-order-check``), and the clock pins have
  a table of their own in ``doc/pins/``.
- The north-west trunk tap's tree, one level shallower than the others, gets
  a buffer in front of it, found by query in ``flow/d2d_rx/post_cts.tcl``.
  Its registers moved 18 ps later at SS, inside the other taps' spread. The
  mesh stop port registers now sit from -12.5 to +10.4 ps of the block's mean
  at SS, where release 3.0 had -21.9 to +12.5 ps.
- The top's clock aim past the flow's estimate (10 ps) was measured again and
  read 10.0 ps, so it stays a constant.
- The credit input's functional setup at 18 Gb/s fell from +29.7 to +23.2 ps
  in sign-off and is now the top's worst path there. Its functional hold rose
  from +6.1 to +10.5 ps at FF.
- The top placed 14,352 cells of its own, against 14,418 in release 3.0.

``signoff run --release`` gives ``SIGNOFF PASS`` for ``d2d_lane`` and
``d2d_lane_18g`` and ``SIGNOFF FAIL`` for ``d2d_rx`` and ``d2d_rx_18g``, on
the hold item alone (``runs/clean-build.rst``). ``make signoff`` gives
``SIGNOFF OPEN`` for the two top configurations on the same item.

One item stays open, with rows in ``signoff/pending``. It is hold at the
top's PHY pins, -98.0 ps at SS on all 648 PHY pins in the functional mode and
-5.9 ps at FF on 355 of them in the shift mode (signoff 1.6d, 2026-12-24,
measured again on release 3.1). Sign-off's port budget helper leaves hardened
blocks out. At the top it therefore counts the PHY budget from the port's
ideal edge in the functional mode and from the top's own registers in the
shift mode, while the registers that take the PHY word sit inside the
partitions. This part is a fault of the sign-off command for this design, not
of the layout. Flat timing of both levels, which counts those budgets from the
partitions' own registers, stands in for it.

In a checkout of commit 0eb3c9c, ``make handoff`` builds release 3.1
(the build inputs of ee0d882) into ``build/handoff/`` with the clock pin table
and its manifest. ``make signoff`` rebuilds and signs off both levels at both
grades. ``doc/integration.rst`` says what the chiplet must provide and may
assume, and which files serve which grade.

Release 3.0
-----------

Release 3.0 closes both levels at 18 Gb/s on release 2.0's outlines and pin
orders and signs the one layout off at both grades (``runs/speed-grade.rst``).

- Constraints are kept by grade. ``constraints/speed_16g.sdc`` and
  ``speed_18g.sdc`` set the periods (1000 and 999.7 ps, 888.8 and 888.5 ps)
  and the bound on crossings and reset assertion (800 and 711 ps). Each
  mode's constraints are read after one of them. The flow reads the 18 Gb/s
  file, and sign-off has a configuration of each level at each grade
  (``signoff/d2d_lane_18g.toml``, ``signoff/d2d_rx_18g.toml`` with the locked
  18 Gb/s limits). ``make handoff`` writes the standalone SDC of both grades.
- A trial at placement and after the tree, with each class of paths timed at
  both periods (``make lane-path-classes``, ``make rx-path-classes``), found
  every class within 1.125 GHz at placement. After the tree the classes that
  fell were inputs whose hold buffers sat on their setup path.
- The partition registers ``stat_clear`` at its edge before the fan-out to
  the status counters. The configuration block raises it in the access cycle
  instead of the cycle after, so the counters clear at the same edge as
  before (review row G1). The clear's class went from +3.3 ps after the tree
  to +68.1 ps routed at 18 Gb/s.
- The top's flow repairs slew with 30 % to spare, and the ECO stage tries a
  faster flavour of a driver's size before sizing it up. On a development
  build the routed ``rel_align`` net read 330 ps against 320 ps, and sizing
  its driver on the routed top could not be routed again.
- The partition's timing views carry a 100 ps slew limit on every data input,
  because their checks are taken at a sharp edge. The first build of release
  3.0 (f74759e) delivered the release strobe to partition 0 with 297 ps of
  slew, and flat timing read 79 ps more than the view there (-16.1 ps of
  setup at 18 Gb/s). The top now buffers those nets near the pins.
- The top's clock keeps to the block's mean at both corners. The balance
  buffers behind its test clock mux are regular-Vt, like the partitions'
  clock gates and mux, and the flow aims them 10 ps past its estimate of the
  partitions' mean. The second build had the top's registers 10.2 ps early
  at SS and 2.6 ps late at FF, and now they sit at +0.2 and +1.0 ps. The mesh
  stop port registers came back into their 30 ps window (-21.9 to +12.5 ps at
  SS, from -34.3 ps), and the top's repair buffers behind the partitions'
  outputs fell from 505 to 238.
- The two credit registers take their clock from their column's tap through
  a chain of three regular-Vt buffers of their own. Flat hold at
  ``mesh_credit`` went from -4.0 to +2.8 ps at FF, with +24.1 ps of flat
  setup at 18 Gb/s. Sign-off's functional hold there is +6.1 ps at FF.
- Sign-off of the top counts each partition at its own grade's power
  (5.222 mW at 1.0 GHz, 5.872 mW at 1.125 GHz).
- The project's checks run per grade where the period matters (flat timing,
  Gray buses against 800 or 711 ps), and CI runs the testbench at both
  grades.

Against release 2.0, the block's power at 1.0 GHz is 140.44 mW, inside the
143.37 mW allowed. The partition's own hold at FF rose from +9.4 to +11.9 ps,
which meets the +10 ps that it keeps for flat timing. The partition placed
9,853 cells, against 9,877 in release 2.0, and release 3.1 keeps it.

Two items stayed open, the top's hold at the PHY pins (``tool:``) and the
design's own hold at the ``mesh_credit`` registers' D pins in the shift mode.
``signoff run --release`` gives ``SIGNOFF PASS`` for ``d2d_lane`` and
``d2d_lane_18g`` and ``SIGNOFF FAIL`` for ``d2d_rx`` and ``d2d_rx_18g``, on
the hold item alone.

Release 3.0's build inputs are those of 402a20d (records to d912422), and its
second build, from 4c6b428, is kept in the records
(``runs/speed-grade.rst``).

Release 2.0
-----------

Release 2.0 is the build of dcafa7e (records to 27cfa8e), at 16 Gb/s only
(``runs/recovery.rst``). Its changes are reviewed in rows T1 to T4 of the
design review. It signed off the partition and left the top open on the PHY
hold ``tool:`` rows alone. The partition's own hold at FF, +9.4 ps against
the +10 ps kept for flat timing, was open too. The block power target of
later releases, at most 143.37 mW at 1.0 GHz, is release 2.0's figure plus
2 %. The top had 1,049 repair buffers, 162 of them on register inputs behind
partition outputs.

Release 1.2
-----------

Release 1.2 is ECO 1 on release 1.0's layout, from 0989108 with the build
inputs of 8695c26 (``runs/eco1.rst``). ECO 1 carries the lane's FIFO
overflows to the core clock as a 2-bit Gray count, where release 1.0's toggle
synchronizer could lose a pair of events between two core edges. The change
and its proof are in ``runs/eco1.rst`` and in rows E1 to E12 of the design
review (``doc/design_review.rst``). The release ended as release 2.0 did, with
the partition signed off and the top open on the PHY hold ``tool:`` rows.

Release 1.0
-----------

Release 1.0 is the build of df51cac (``runs/closure.rst``). It ended with the
partition signed off and the top open on the PHY hold ``tool:`` rows. ECO 1,
carried by release 1.2, replaces its toggle synchronizer for the lane's FIFO
overflows.

What is closed
--------------

- The specification, the interface and the review table, with the findings
  of the design review, a second review of the plan (S1 to S5), model
  checking (P1, P2), ECO 1 (E1 to E12), release 2.0's changes (T1 to T4) and
  release 3.0's register on ``stat_clear`` (G1) in ``doc/design_review.rst``.
- Both Murphi models pass under ``make model`` (``doc/protocol_model.rst``).
- The Python reference model with 36 passing tests (``tests/test_model.py``).
- Seven unit testbenches (``tb/unit/``, ``tests/cases/``,
  ``tests/test_unit_*.py``) for what the top's runs cannot reach. They cover
  the lane status counters and the 16-bit latency timer run into saturation,
  LANE_STATUS accesses through the configuration block into eight partitions
  with lines back to back, the SRAM wrapper with inputs valid only around the
  rising edge, and the clock gate against its latch. They also cover the
  partition's reports during each reset, by the rule of the interface's
  section "Resets", the overflow count's crossing with the lanes 300 ppm
  apart, realignments with one transmitter a lane and the release
  controller's every output at every edge. Each fails on its mutants, among them every mutant that survives
  sign-off's mutant run at either level.
- The RTL of both levels at full size, and the locked testbench at both
  grades, with mutants and coverage above their bars.
- The build of release 3.1. Its top was rebuilt from its floorplan with
  ``scan_clk`` beside ``core_clk`` and the trunk taps' trees at one depth,
  and passes every sign-off check but hold at the PHY pins at both grades.
  Its partition is signed off at both grades in both modes. The hand-off and
  the records of ``--record`` and ``--release`` are in
  ``runs/clean-build.rst`` and ``runs/shift-hold.rst``. Every one of the
  project's own checks passes at both grades on the release build, flat
  timing of both levels and the port registers' clock window included, and
  each of their 15 bad inputs (``make checks-bad``) failed as it must on the
  same layout.
- Hold at the top's ``mesh_credit`` registers in the shift mode, the design's
  own miss in release 3.0 (-5.5 ps at SS, -4.9 ps at FF), is now +15.1 ps at
  SS, +12.0 ps at TT and +8.7 ps at FF in sign-off at both grades.
- The north-west trunk tap's shallow tree (its registers 17 ps early at SS in
  release 3.0), and the clock aim's constant, measured again on this build
  (10.0 ps against 10).
- The deskew realignment within the 20-word range (release 5.0, 12 cases of
  the realignment bench, at most 33 words held), and top setup at 18 Gb/s in
  the release controller's head check, -19.3 ps in release 5.0 and +22.0 ps
  in release 5.1's sign-off.
- Flat setup at 18 Gb/s from the release controller to the western
  partitions, -16.1 ps in the first build of release 3.0, now that the
  partition's views carry an input slew limit.
- Flat hold at ``mesh_credit``, -4.0 ps at FF in the second build of release
  3.0 and +7.8 ps now, and the mesh stop port registers' clock window. In
  that build ``mesh_line[48]`` was 34.3 ps early at SS, and the earliest port
  register is now 12.5 ps early at SS and 19.1 ps at FF, with the top's clock
  kept to the block's mean at both corners.
- The partition's own hold at FF, +11.9 ps in both modes against the +10 ps
  kept for flat timing, open in release 2.0.
- Releases 1.0, 1.2, 2.0 and 3.0, each rebuilt by a clean ``make signoff`` of
  its commit (``runs/clean-build.rst``).
- Each level's flow and views are redone only when the content of their
  inputs changes, so a checkout laid anew over a kept ``build/`` rebuilds
  nothing.

Known weaknesses
----------------

- The head check sees the skew as each lane's words reach the core clock, so
  it reads a skew within one word. A skew between 19 and 20 words can show
  heads 21 apart and fail alignments until a marker, SKIP or IDLE word falls
  inside it (three in a row in the realignment bench's ``exact_skew_20_phase``).
  Release 4.0 did the same. No head window separates 20 words from the 21.6
  that the testbench must see fail.
- A lane with a full deskew buffer at the head decision is taken to hold 16
  more words in its FIFO. Where it holds fewer, more lines are discarded than
  needed, and at a traffic gap the target may not have been sent yet, so the
  check runs out after 64 cycles and counts an alignment failure.
- Across a break in a lane's sequence numbers the lane discards one word every
  other cycle.
- The first release after an alignment reads each head's compare with the
  target from the cycle before. That holds while a lane keeps its head at the
  target once it shows it, which the realignment bench checks at each of the
  26 first releases in its cases and which is not proven.
- The release controller's unit bench drives no lane down and no overflow
  while the lanes fill after a flush, so it does not check that path.
- The earliest mesh stop port register sits 28.7 ps before the block's mean
  ``core_clk`` arrival at FF in release 5.1, 1.3 ps inside the 30 ps window.
- The 13 to 22 cycles from the PHY pins to the accept are measured in the
  realignment bench and are not a proven bound.
- The realignment bench counts deskew overflows only from the link's first
  RUN on. In ``gap_restart_skew_28`` the alignment at the gap overflows lanes
  5 to 7 before that, so the case passes without showing it. A copy of the
  bench that counts them from the core reset found no overflow in the twelve
  cases within the range (``runs/realign.rst``).
- The realignment bench's expected counts of ALIGN entries and alignment
  failures were taken from the repaired RTL's own runs.
- The Python reference model aligns to the latest head at once, without the
  controller's stages or the target's offset, so its alignments keep more
  lines than the RTL's in continuous traffic.
- The planned cell count. Every deskew depth gives far fewer cells than the
  plan's 20,000 per partition, and no logic was added (the specification's
  section "Sizes").
- Sign-off's mutant run counts the top's testbench alone, so it still reports
  the survivors that the testbench cannot reach within its 40 s. These are
  mutants that need the latency timer to saturate (65,535 cycles), an SRAM
  write clock inverted (the interface rules out the read that would show it),
  a clock gate's test enable inverted on a register read only when it is
  defined, and the reset value of ``lane_overflow``, seen only while the lane
  is in reset. Each of these faults fails a unit testbench
  (``make unit-test``), outside sign-off's count.
- The LANE_STATUS access testbench never locks its lanes, so its only events
  are sequence mismatches. CRC errors and the latency field stay at 0 there,
  though all 32 bits of each answer are compared.
- The overflow run expects 8 overflows a burst, where the flush was measured
  to free space after 9 or 10, so a slow lane keeps one word of margin.
- The top's repair buffers rose from 1,049 in release 2.0 to 1,163 in
  release 3.1 (1,128 in release 4.0). Of them,
  226 sit on register inputs behind partition outputs (162 in release 2.0)
  and 119 on the nets into the partitions' inputs for their slew limit.
- The flow aims the top's clock 10 ps past its own estimate. Three builds
  read 10.0 to 10.4, 8.8 and 10.0 ps, all with the one partition, and a new
  partition would need the figure measured again.
- The credit input's setup at 18 Gb/s is the block's worst path, +20.4 ps in
  sign-off and +3.9 ps flat in release 4.0 (+23.2 and +17.7 ps in release
  3.1). Release 3.1 lost 6.5 ps against release 3.0, because the balance
  took back the north-west tap's later registers from every tap.
- The views' input slew limit of 100 ps bounds how far their sharp-edge
  checks can be off, but does not remove that error.
- In the shift mode, flat timing leaves out the D checks of scan flops whose
  scan enable is held at 1, proved from the flops' next state in the Liberty.
  Sign-off still times those checks at the top.
- The ECO stage is a script that ``make`` applies to whatever routed top the
  flow builds. It sizes the drivers of the slew misses that it finds and
  changes the hold buffers on the ports that its configuration names (none
  now). On the release top it found nothing to repair. When it does size a
  cell up, the whole top is routed again, which did not converge on a
  development build.
- SRAM timing and power rest on the kit's typical-only view and the
  specification's 4 mW (16 Gb/s) or 4.5 mW (18 Gb/s) per SRAM, so those
  figures are estimates. Sign-off's power check adds that figure to the power
  that the kit's view gives for each SRAM rather than replacing it, so the
  top's power and drop figures are likely high.
- No Vt recovery of leakage was tried.
- The spare flops are ``DFFHQNx1`` outside the scan chains, so a register
  that an ECO builds from one is not scanned and its input cone cannot be
  observed in test. Scan flops as spares would need the shift mode's rule,
  which sets SE at 1 on every scan flop, to tell them apart.
- The tree builder gave spare flops leaves of their own in the partition
  (four clock cells, 23.2 uW at TT).
- The reach cost rests on the flow's wire estimate after the tree, and at a
  few registers a change of three gate levels at the reach has less setup
  slack than it costs (``runs/spares.rst``).
- ``make check-spares`` fails once a spare is used, since it wants every group
  whole. The release that uses spares must list them for the check.
- The top aims its clock at the partition's insertion as a constant
  (``RX_LANE_CORE_INSERTION``). Release 4.0's partition reads 12.9 ps later,
  which was not taken into the aim, so the mesh stop window and the credit
  input's flat setup at 18 Gb/s lost about 12 ps each.
- The partition's ``rclk`` skew is 57.0 ps at SS after the tree was built
  again with the spares (release 3.1: 19.7 ps), against 80 ps allowed.
- The shift-mode PHY hold passes in sign-off only by +0.3 ps at FF, and only
  because the helper's reference register moved. The helper's fault stands.
