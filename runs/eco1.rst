ECO 1: overflows counted across the clock crossing
===================================================

Release 1.0 carried each lane's FIFO overflows to ``core_clk`` through a
toggle synchronizer. A lane that runs ahead in RUN overflows on every lane
cycle until the release controller's flush reaches it, and a toggle that
changes twice between two core edges, or once inside the capture window, loses
a pair of events. ECO 1 carries them as a 2-bit Gray count (specification,
section "Event crossings"). This record covers the change, its tests and the
stage that put it into the routed partition. It was cut twice. Release 1.1
kept release 1.0's gates wherever a register's function was unchanged, and its
figures come from the build of commit 14bd3a8 and its ``signoff run`` on both
ECO configurations. Release 1.2 also takes the patched synthesis's parity
trees (section "Release 1.2"), and its figures come from the build of commit
8695c26, unless a line names another run.

The change
----------

The patch (``eco/eco1.patch``) adds ``d2d_event_sync``, a Gray count on the
``rclk`` side, two-flop synchronizers and a binary difference on the
``core_clk`` side. The status counter takes 0 to 3 overflows a cycle and
saturates at 15, and ``lane_overflow`` is high in each cycle with a
difference. The patched constraints put the count's first stages under the
crossing's 800 ps bound with its hold false path. The patch also carries the
testbench's spacing assertion and overflow run, the status unit testbench on
the 2-bit input, and the new file in the lane reset unit test's source list.

Tests that fail on release 1.0
------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0 RTL
     - patched RTL
   * - ``eco/tests/test_overflow_crossing.py``, partition with ``rclk``
       300 ppm fast and slow, a change inside a 20 ps window taken one edge
       late at random, 40,000 core cycles, 767 bursts
     - fails, 11 and 14 mismatches (for example ``overflow count 3, expected
       7``)
     - passes, both directions
   * - bench run ``overflow`` (top, lanes 0, 2, 4 and 6 300 ppm fast, 1, 3, 5
       and 7 slow, 8 overflows a lane with a double edge in the middle of each
       fast lane's burst)
     - fails on seeds 1 to 12, ``lane 0 deskew overflows read 6, expected 8``
     - passes on seeds 1 to 12, 1.4 to 2.5 s
   * - status unit testbench, 0 to 3 overflows a cycle
     - not applicable (1-bit port)
     - passes, and fails on its two new mutants

The twelve runs of release 1.0 pass on the patched RTL with the patched
testbench, and with the released RTL too. The crossing testbench's failures on
release 1.0 come from its capture model: with the window set to 0 the released
RTL passes at seed 1, since the phase slip alone puts two lane edges into one
core cycle only once in about 3,300 cycles.

The stage
---------

``eco/eco_cones.py`` reads the released and the patched synthesized netlists
and compares every register input and output port by function, with the same
random word on each register output, input port and constant in both. It found
11 changed register inputs: the overflow crossing's registers, the status
counter's four bits and ``u_deskew.lane_overflow``. Its edit script renames the
four registers that keep their place in the crossing and the four status bits
to the patched names, adds the four new registers beside their bit-0 twins on
the same clock nets, and copies 59 gates of the patched cones. ``eco/lane_eco.tcl``
then ran as follows.

- The 17 gates that drove only the old toggle crossing and the old counter
  were swept.
- Inputs join the released logic behind the port's buffer chain. A first
  round that joined ``stat_clear`` at the port pin itself left the port
  unbuffered (sign-off ``electrical``) and needed 13 hold buffers; behind the
  chain the cones needed one, on ``u_count_sync.q[1]`` (4.8 ps at FF before,
  16.0 ps after, against the flow's margin of 14 ps).
- Every released cell was locked while the 64 new cells were legalized, with a
  largest move of 1.6 um.
- The router's start is taken before the edits. A round that took it after
  them left all 76 new nets unrouted.
- The wires of the changed nets and of the signal nets of cells within 0.6 um
  of a new cell were taken out, 873 nets. Clock nets keep their wires: a round
  that routed the nets of clock buffers beside new cells again kept 68
  spacing markers on the tree's wider nets through every iteration.
- The router stopped with DRT-1231 on ``u_deskew.g_entry[22].word[29]``, which
  it also does on release 1.0's database with no edit at all. The stage then
  takes out that cell's nets and routes again, which finished.

.. code-block:: text

    ECO: 63 cells added
    ECO: 17 dead gates removed
    ECO: 11 register inputs on changed nets
    ECO: 1 hold buffers
    ECO: 873 nets to route again, with those of 508 neighbouring cells
    ECO: u_deskew.g_entry\[22\].word\[29\]$_DFF_P_ has a pin without access, so its nets are routed again

The picture ``d2d_lane_eco1.png`` shows the partition of release 1.2 after
the ECO, its cells coloured by unit (the synchronizers in blue, the status
counters in red at the north edge, and the lane receiver with the copied CRC
trees in purple at the south edge).

The router's own count ends at 66 markers in its view of the database, and
the unchanged release 1.0 database shows 41 in the same view. Sign-off's DRC
on the GDS finds none. The partition's LEF came out equal to release 1.0's,
and so did the top's.

Targets of the ECO
------------------

The targets follow from the patch's size and are goals of ``d2d_lane_eco1``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
     - measured
   * - ``cells_added``
     - <= 104
     - 63 cells of the patched cones and registers, the 8 renamed registers,
       which sign-off counts as added and removed, and up to 3 hold buffers on
       each of the 11 changed register inputs
     - 72
   * - ``cells_moved``
     - 0
     - every released cell stays
     - 0
   * - ``cells_resized``
     - 0
     - nothing released is resized
     - 0
   * - ``nets_rerouted``
     - <= 1,040
     - about 10 nets a cell: its own and those of the cells within 0.6 um
     - 725
   * - ``cells_removed``
     - none set
     - the 17 swept gates and the 8 renamed registers, each listed under
       ``frozen.except``
     - 25

Sign-off
--------

``signoff run`` of ``d2d_lane_eco1`` ends ``SIGNOFF OPEN``: 27 checks pass, and
``equiv`` leaves 7 of 3,860 registers undecided (``u_rx.stage_word_crc`` bits
5 to 10 and 14), also with ``patience = 8``. Their logic is untouched by the
ECO, but the patched synthesis built their XOR trees otherwise than release
1.0's synthesis did. The file order plays no part: reading the patched files
in release 1.0's order, the new module last, gave the same netlist byte for
byte, and release 1.0's RTL synthesized from another folder gave release 1.0's
netlist but for its source attributes. The trees follow from ABC's single pass over the whole partition, whose
input the patch changes. Each cone is affine, so ``make eco1-equiv-parity`` decides
them exactly from the xor of their leaves and the constant, and proves all 7
equal. It fails on a copy with one XOR and XNOR swapped at such a register
(``make eco1-equiv-parity-bad``). The item stayed open under a ``tool:`` row
in release 1.1. Release 1.2 removed the need and both targets.

.. list-table:: Partition, release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, SS
     - +38.8 ps
     - +40.7 ps
   * - hold, FF (functional and shift)
     - +8.6 ps
     - +8.6 ps
   * - placed cells
     - 10,304
     - 10,351
   * - registers
     - 3,856
     - 3,860
   * - cell area
     - 2,206.8 um2
     - 2,211.5 um2
   * - wire length
     - 69,073 um
     - 69,601 um
   * - power
     - 5.222 mW
     - 5.230 mW
   * - IR drop
     - 0.353 %
     - 0.354 %
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - mutants, all and control
     - 96.7 % and 95.0 %
     - 96.7 % and 95.0 %
   * - coverage, lines and branches
     - 100 % and 99.0 %
     - 100 % and 99.0 %

``signoff run`` of ``d2d_rx_eco1`` ends ``SIGNOFF OPEN``: 28 checks pass, the
PHY-pin hold stays open under the ``tool:`` rows of release 1.0 (-104.2 ps at
SS in the functional mode, -16.2 ps at FF in the shift mode, against -103.8 and
-15.5 ps), and ``levels`` is open because the partition's run is OPEN. The
frozen check finds the top's ports, netlist, clock tree, placement, base
layers, pins, pin order and outline equal to release 1.0's DEF, and its goals
of no cell added, moved or resized and no net routed again pass. The top's
own figures are release 1.0's: setup +38.5 ps, IR drop 1.46 %, power
141.13 mW (141.07 mW), mutants 27 of 30 and 19 of 20, coverage 98.7 % and
97.4 % (97.3 %).

``signoff run --release`` on both configurations of the same build, each with a
folder of its own, fails on the open items alone:

.. code-block:: text

    SIGNOFF FAIL d2d_lane_eco1 (not signed off): 28 passed; failed: equiv; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL d2d_rx_eco1 (not signed off): 29 passed; failed: slack, levels; not applicable: antenna, rebuilt, faults

Release 1.1 is therefore not signed off, as release 1.0 is not.

Project checks
--------------

``make checks-eco1`` ran on the ECO's partition with release 1.0's top.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - flat timing, functional, SS (setup, hold)
     - +21.9 ps, +32.8 ps
     - +21.8 ps, +33.1 ps
   * - flat timing, functional, FF (hold)
     - +8.4 ps
     - +8.4 ps
   * - flat timing, shift, SS and FF (hold)
     - +33.2 ps, +8.4 ps
     - +33.2 ps, +8.4 ps
   * - ``core_clk`` skew over both levels, SS and FF
     - 76.7 ps, 45.0 ps
     - 77.0 ps, 44.7 ps
   * - port registers against the mean, SS and FF
     - -21.1 to +0.7 ps, -6.6 to +11.7 ps
     - -21.2 to +0.6 ps, -6.7 to +11.6 ps
   * - Gray buses, worst skew and delay at SS
     - 34.7 ps, 161.6 ps (two buses)
     - 55.3 ps (overflow count), 161.5 ps (three buses)
   * - overflow count, skew and delay at SS and FF
     - not present
     - 55.3 ps and 142.9 ps, 25.9 ps and 69.8 ps
   * - scan shift
     - 20 of 20 chains
     - 20 of 20, each of the same length (1,683 and 2,143 a partition)
   * - four-state simulation
     - passes
     - passes on the patched RTL
   * - parity proof of sign-off's undecided registers
     - not needed
     - 7 of 7 proved, and the bad input fails

.. code-block:: text

    overflow_count u_overflow_sync.source_count[0]$_SDFFE_PP0P_ u_overflow_sync.u_count_sync.first_stage[0]$_SDFF_PP0_     110.6     142.9
    overflow_count u_overflow_sync.source_count[1]$_SDFFE_PP0P_ u_overflow_sync.u_count_sync.first_stage[1]$_SDFF_PP0_      87.7     108.6
    EQUIV PARITY PASS: 7 of 7 undecided registers proved equal by their affine forms

Release 1.2: the parity trees of the patched synthesis
-------------------------------------------------------

Release 1.1 ended ``SIGNOFF OPEN d2d_lane_eco1`` because sign-off's
equivalence check left 7 lane CRC registers undecided. Their logic was
untouched, but the patched synthesis built their XOR trees of 33 to 44 leaves
otherwise than release 1.0's synthesis, the layout kept release 1.0's trees,
and the check's solver found no internal point to match on either side.
Keeping those trees was the stage's own choice, so release 1.2 changes the
stage rather than the check. ``eco/eco_cones.py`` now also takes, from the
patched netlist, the cone of every unchanged register input that meets this
rule:

- the patched cone holds only XOR, XNOR, inverter and buffer cells, and
- at least one of its XOR or XNOR outputs carries a function that no net of
  the released netlist carries, nor its complement.

Functions are compared with the same random words on every leaf as for the
changed cones. On the two synthesized netlists the rule gives these counts.

.. list-table::
   :header-rows: 1

   * - unchanged register inputs
     - count
   * - with an XOR or XNOR cell in the patched cone
     - 330
   * - of these, with an XOR or XNOR output that release 1.0 lacks
     - 37
   * - of these, parity trees: taken by the stage
     - 16, ``u_rx.stage_word_crc[0]`` to ``[15]``, 30 to 46 gates a cone
       with 23 to 37 unmatched outputs
   * - of these, mixed with other logic: left as released
     - 21: ``u_rx.crc[0]`` to ``[15]``, ``u_fifo.write_address[4]`` and
       four status counter bits, all decided by sign-off in release 1.1

The 16 cones read only ``u_rx.input_word`` and share gates, 305 in all. Of
release 1.0's 306 gates in the same cones, 298 drive nothing once the
registers take the new cones and are swept (``_12451_`` to ``_12749_`` but
``_12636_``), and 8 stay because other logic reads them. With the 59 gates
and 4 registers of the patch's own cones the stage adds 368 cells.

.. code-block:: text

    368 cells added
    315 dead gates removed
    34 register inputs on changed nets
    1 hold buffers
    1664 nets to route again, with those of 845 neighbouring cells
    ECO placed: slow max slack 160.3 ps at u_status.overflows[0]$_SDFF_PP0_/D
    ECO with hold buffers: fast min slack 16.0 ps at u_overflow_sync.u_count_sync.q[1]$_SDFF_PP0_/D
    65 router markers, 17 signal nets among them

The new cones meet setup by more than the three worst endpoints above, which
are the patch's own. The one hold buffer is release 1.1's.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The goals of ``d2d_lane_eco1`` follow from the new size by the rules of
release 1.1, and ``cells_removed`` is set now that the swept gates are many.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 target
     - release 1.2 target
     - derivation
     - measured
   * - ``cells_added``
     - <= 104
     - <= 457
     - 368 cells of the copied cones and new registers, the 8 renamed
       registers, and up to 3 hold buffers on each of the 27 register inputs
       whose cones are copied (11 changed, 16 parity trees)
     - 377
   * - ``cells_removed``
     - none set
     - <= 323
     - the 17 gates of the old crossing and counter, the 298 gates of the
       replaced parity trees and the 8 renamed registers, each listed under
       ``frozen.except``
     - 323
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0, 0
     - every released cell stays at its place and size
     - 0, 0
   * - ``nets_rerouted``
     - <= 1,040
     - <= 4,570
     - about 10 nets a cell
     - 1,667

Router markers
~~~~~~~~~~~~~~

The router's count at the end of the stage is 65 in release 1.2 and was 66 in
release 1.1. The flow's own route of release 1.0 ended with none, but the
router finds 41 when it reads release 1.0's finished database and routes it
again untouched (incremental global route, then ``detailed_route`` with one
iteration and the same seed). The markers by type and layer:

.. list-table::
   :header-rows: 1

   * - type, layer
     - what the marker lies between
     - release 1.0, routed again
     - release 1.1
     - release 1.2
   * - Metal Spacing, M1
     - supply rail and clock net (11), cell and clock net (7), rail and
       signal (1)
     - 19
     - 19
     - 19
   * - Metal Spacing, M2
     - rail and clock net (21), rail and signal (1)
     - 22
     - 22
     - 22
   * - Metal Spacing, M1
     - two signal nets
     - 0
     - 3
     - 3
   * - Metal Spacing, M3
     - rail and signal
     - 0
     - 3
     - 2
   * - Short, M2 and M3
     - two signal nets, or a clock leaf and a signal
     - 0
     - 4
     - 3
   * - end of line (Lef58SpacingEndOfLine, Lef58EolKeepOut), M2 and M3
     - signal and signal or rail
     - 0
     - 5
     - 5
   * - cut spacing table (Lef58CutSpacingTable), V3
     - one signal net
     - 0
     - 2
     - 2
   * - Recheck, M2 and M3
     - one signal net, regions left to check again
     - 0
     - 8
     - 9
   * - total
     -
     - 41
     - 66
     - 65

The 41 markers of release 1.0 lie between the rails and the clock tree's
root and trunk nets, which carry a non-default rule of double spacing. They
stay in both ECOs, since the stage keeps the clock nets' wires. Sign-off's
routing check holds such nets to the LEF's spacing, as its note says, and the
kit's deck has no rule of that kind.

The ECO added 24 markers in release 1.2 (25 in release 1.1), on 17 signal
nets, most of them repair buffers' nets beside the cells whose nets the stage
routed again. We tried to clear them: the stage took the wires of all 17 nets
out and routed them again, three rounds over, and the router gave back the
same 65 markers each time, so that loop was removed again. We then judged
them against what sign-off reads. Sign-off's routing check, which reads every
net's wires and pins from the database, finds no short and no open and no
rule violation, LVS traces the metal of the GDS to the cells' pins without a
fault, and the DRC deck reports no marker of any rule within 0.1 um of 20 of
the 24. Near the other 4 it reports only markers of the stock classes
M1.S.2, V2.M3.AUX.2 and V4.M5.AUX.2, on other layers than the router's. For
the first short (M2, nets ``_03451_`` and ``_07548_``) we also read both nets
from the DEF: their nearest M2 wires lie more than 100 nm apart, so they do
not touch.
None was found to be a real spacing or short, so none was fixed. The 7
end-of-line and cut spacing markers follow LEF rules that the deck has no
counterpart for, and the deck ran on 36 of the partition's 45 windows, so
those 7, and any marker in the 9 windows left out, rest on the router's view
and sign-off's routing check alone.

Scan of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The four registers that ECO 1 adds to each partition stay out of the chains,
as in release 1.1. One is a synchronizer first stage
(``u_overflow_sync.u_count_sync.first_stage[1]``), which the scan rules leave
out in release 1.0 as well. The other three (``source_count[1]``, ``q[1]``
and ``count_seen[1]``) stay out so that both chains of every partition keep
the lengths, order and inversion of release 1.0 that the integration notes
give, since stitching them would change all 16 partition chains for three
registers each. The fault list loses the stuck-at faults of those four
registers' pins and of the 6 gates (19 pins) whose only loads are those
registers, about 62 faults a partition. Their outputs are not controllable in
test, and hold their reset value there. ``make checks-eco1`` shifts through
all 20 chains as built.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` of ``d2d_lane_eco1`` ends ``SIGNOFF PASS``: 28
checks pass, among them ``equiv``, with all 3,860 registers proved equal to
the resynthesized patched RTL in 22 s, and ``frozen`` and ``goals``. The
``rtl`` check leaves 16 compare points, the ``stage_word_crc`` registers, to
its random runs, as a note, where release 1.1 left 15.

``signoff run --record`` of ``d2d_rx_eco1`` ends ``SIGNOFF OPEN``: 29 checks
pass, ``levels`` among them now that the partition passes, and only the PHY
pin hold stays open under the ``tool:`` rows of release 1.0. With the new
partition views the PHY pins read -107.2 ps at SS and -82.3 ps at FF in the
functional mode and -15.9 ps at FF in the shift mode (release 1.1: -104.2,
-16.2 ps), on the same 648 and 578 endpoints. The frozen check finds the
top's ports, netlist, clock tree, placement, base layers, pins, pin order and
outline equal to release 1.0's, the top's LEF came out equal, and ``make
pin-order-check`` passes on the ECO's databases. Setup +38.5 ps, IR drop
1.46 % (VDD) and 1.22 % (VSS), power 141.43 mW (141.13 mW in release 1.1),
mutants 27 of 30 and 19 of 20, coverage 98.7 % and 97.4 %.

.. code-block:: text

    SIGNOFF PASS d2d_lane_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN d2d_rx_eco1 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` on both configurations of the same build, each with
a folder of its own, passes the partition and fails the top on the PHY pin
hold alone, since the release bars allow no open item:

.. code-block:: text

    SIGNOFF PASS d2d_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL d2d_rx_eco1 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

Release 1.2 is therefore not signed off, as release 1.0 is not.

A first run of ``d2d_rx_eco1`` started beside the partition's run and failed
``power``, ``ir`` and ``levels``, since the partition's run had emptied the
folder whose report the top reads. Run after it, the top's checks passed as
above.

.. list-table:: Partition, before and after
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - equivalence with the patched RTL's synthesis
     - not applicable
     - 3,853 of 3,860 registers, 7 undecided
     - 3,860 of 3,860
   * - setup, SS
     - +38.8 ps
     - +40.7 ps
     - +38.4 ps
   * - hold, FF (functional and shift)
     - +8.6 ps
     - +8.6 ps
     - +8.5 ps
   * - placed cells
     - 10,304
     - 10,351
     - 10,358
   * - registers
     - 3,856
     - 3,860
     - 3,860
   * - cell area
     - 2,206.8 um2
     - 2,211.5 um2
     - 2,212.0 um2
   * - wire length
     - 69,073 um
     - 69,601 um
     - 71,094 um
   * - power
     - 5.222 mW
     - 5.230 mW
     - 5.267 mW
   * - IR drop
     - 0.353 %
     - 0.354 %
     - 0.354 %
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0
   * - router markers
     - 41 (routed again)
     - 66
     - 65
   * - mutants, all and control
     - 96.7 % and 95.0 %
     - 96.7 % and 95.0 %
     - 96.7 % and 95.0 %
   * - coverage, lines and branches
     - 100 % and 99.0 %
     - 100 % and 99.0 %
     - 100 % and 99.0 %

``make checks-eco1`` on the same build, against release 1.1:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - flat timing, functional, SS (setup, hold)
     - +21.8 ps, +33.1 ps
     - +21.8 ps, +33.2 ps
   * - flat timing, functional, FF (hold)
     - +8.4 ps
     - +8.4 ps
   * - flat timing, shift, SS and FF (hold)
     - +33.2 ps, +8.4 ps
     - +33.2 ps, +8.4 ps
   * - ``core_clk`` skew over both levels, SS and FF
     - 77.0 ps, 44.7 ps
     - 77.1 ps, 44.7 ps
   * - port registers against the mean, SS and FF
     - -21.2 to +0.6 ps, -6.7 to +11.6 ps
     - -21.2 to +0.6 ps, -6.7 to +11.6 ps
   * - Gray buses, worst skew and delay at SS
     - 55.3 ps (overflow count), 161.5 ps
     - 55.6 ps (overflow count), 161.5 ps
   * - scan shift
     - 20 of 20
     - 20 of 20, each of the same length
   * - four-state simulation
     - passes
     - passes
   * - parity proof of undecided registers
     - 7 of 7 proved
     - removed, nothing is undecided

What was not checked
--------------------

- The four registers that ECO 1 adds to each partition are not scanned, so
  their stuck-at faults are left to functional test (section "Scan of the new
  registers").
- The 24 router markers that the stage adds rest on the router's view and
  sign-off's routing check alone where the deck has no rule of their kind or
  did not run (section "Router markers").
- The overflow run's expected count rests on the flush freeing no FIFO entry
  within 8 overflows. The streak was measured at 9 to 10, so slow lanes keep
  one word of margin.
- In the netlist simulations of sign-off, buffers on the clock path can move
  which core edge takes a lane edge that coincides with it, so there the run
  may not cross its double edge, although a correct netlist still passes.
- The release check ``make check-release-latency`` and the floorplan metrics
  were not run on releases 1.1 and 1.2, since the top and its RTL are release
  1.0's.
