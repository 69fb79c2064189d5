Mallee-D2DRX integration notes
==============================

Mallee-D2DRX (``d2d_rx``) is the receive side of one die-to-die port of the
compute chiplet. It takes eight PHY lanes at its south edge, delivers 64-byte
lines to the mesh stop at its north edge against credits, and sends replay
requests and configuration answers to the transmit bridge at its east edge. The
chiplet has four such ports. The ports and their rules are in the interface,
and the floorplan and clocking in the specification.

The outline, pins, clock insertion, power sources and sign-off figures in
these notes come from both levels' final layouts of release 5.1, the build of
commit c36cd68, the top's through its ECO stage (records *Clean rebuild and
sign-off* and *Release 5.0: deskew realignment*). Release 5.1's partition is
release 5.0's, and its top was built again with the release controller's
registered head compare. Where a table names release 5.0 or 4.0, its figures
were not measured again on release 5.1. Each table names the check or run
that gives its figures.

Hand-off views
--------------

``make handoff`` builds every view of release 5.1 from a checkout of its
commit and gathers them in ``build/handoff/``. The views described here come
from an incremental build on release 5.0's, and a clean build of 8e6f85e,
whose flow inputs are release 5.1's, gave the same views and layout. Release
5.0 built both levels again from synthesis with the repaired realignment, and release 5.1 the top alone, with
no pin moved. The partition is one five-site step
wider than release 4.0's, 42.93 x 85.86 um, so the partitions' pitch, the
block's outline (387.666 x 129.492 um) and every PHY, mesh stop and clock pin
moved, while the pins' order along each edge is unchanged (``doc/pins/``,
``make pin-order-check``). Every view of both levels is new. The partition's
views keep the same ports, arcs and modes.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - view
     - level
     - variants
   * - GDS
     - ``d2d_rx``, ``d2d_lane``
     - one each, the top's with the eight partitions and the nine SRAMs
   * - LEF abstract
     - ``d2d_rx``, ``d2d_lane``
     - one each
   * - Liberty timing model
     - ``d2d_rx``, ``d2d_lane``
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), each with the arcs of both
       modes, written without a driving cell on the inputs
   * - Verilog netlist
     - ``d2d_rx``, ``d2d_lane``
     - final, with the scan chains stitched
   * - SPEF
     - ``d2d_rx``, ``d2d_lane``
     - one each, since ASAP7 has one RC set
   * - SDC
     - ``d2d_rx``, ``d2d_lane``
     - functional and scan shift at each speed grade, standalone
       (``LEVEL.MODE.16g.sdc`` and ``LEVEL.MODE.18g.sdc``, see below), with
       the check of each against the project's own constraints
       (``LEVEL.sdc_check.txt``)
   * - pin order
     - each PHY (``d2d_rx`` south edge), mesh stop and clock pins (``d2d_rx``
       north edge), the partition's PHY pins
     - one table each: port, bit, direction, layer and the pin centre from
       the die's lower left corner, in um; committed in ``doc/pins/``
   * - manifest
     - both
     - ``manifest.csv``, one row for each of its 35 files with its level,
       corner or mode, speed grade, flow stage and commit

Each Liberty view holds the arcs of its functional clocks and of
``scan_clk``, with the level's clock trees inside every arc. The top's
functional constraints therefore hold ``scan_clk`` low and its shift
constraints hold ``core_clk`` and every ``rclkN`` low, so that each mode times
only its own arcs. The chiplet can place the block from its own LEF and
Liberty views, or time it flat from the netlists and SPEF of both levels. Each
view was written in a session that loaded only its own corner.

The views' checks and delays are scalars, taken at a sharp edge on each
input, because the views are written without a driving cell. Each data input
of both levels' views therefore carries a ``max_transition`` of 100 ps, and
the level above must keep its edges within it. At a slower edge the view
would understate the path behind the pin: the top's first build delivered
the release strobe to partition 0 with 297 ps of slew, and flat timing read
79 ps more than the view on that path.

The block has two speed grades on one layout. The 16 Gb/s grade runs
``core_clk`` at 1000 ps and each ``rclkN`` at 999.7 ps, and the 18 Gb/s grade
at 888.8 ps and 888.5 ps. A speed file (``constraints/speed_16g.sdc`` or
``constraints/speed_18g.sdc``) sets the periods and the bound on clock
crossings and reset assertion (800 ps or 711 ps), and each mode's constraints
(``constraints/LEVEL.MODE.sdc``) are read after it. Budgets, uncertainty,
derates and every other figure are the same at both grades. The flow closed
both levels at 18 Gb/s, and sign-off judges the one layout at each grade.

The Liberty views, LEF, GDS, netlists and SPEF serve both grades. A Liberty
timing model holds delays and checks, which do not depend on the period, so
the chiplet times the block at either grade from the same views with that
grade's clocks. Only the SDC files differ by grade.

The SDC files of the hand-off are written by ``make handoff`` from the speed
file and the project's constraints read on each level's routed database, and need neither the project's files nor the sign-off command's
helper for port budgets (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). That
helper counts a budget from the register clock pin nearest the mean clock
arrival at the level's registers, and chooses it afresh at each corner, so the
files resolve those reference pins per corner. The variable ``sdc_corner`` must
be set to SS, TT or FF before a file is read. At the top the ``rclkN`` reach no
register outside the partitions, which the helper leaves out, so the PHY
budgets count from each ``rclkN``'s ideal edge at its port. Read so, each file
times its level as the project's constraints do, to the last figure
(``LEVEL.sdc_check.txt``).

The manifest names the commit that built each stage. A stage that was up to
date keeps the commit of the build that made it, and ``unknown`` is written
only when asked for (``HANDOFF_COMMIT_UNKNOWN=1``), for a stage built before
such records were kept.

The SRAMs are the kit's ``fakeregfile_64x64``, for which the kit gives a
typical Liberty view only. Timing through them is derated by 10 %, and figures
that rest on that view are estimates. The top's Liberty views say so in their
library comment.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - clock
     - what the chiplet provides
   * - ``rclkN``
     - PHY N's recovered clock, 1.0 GHz or 1.125 GHz ±300 ppm by grade
       (999.7 ps or 888.5 ps in the constraints), at the south edge under
       partition N. It is asynchronous
       to every other clock.
   * - ``core_clk``
     - The chiplet clock, 1.0 GHz or 1.125 GHz by grade (1000 ps or
       888.8 ps), at the centre of the north edge.
   * - ``scan_clk``
     - 100 MHz at the centre of the north edge, between ``mesh_credit[1]``
       and ``core_clk``, used only in test mode, and held low in the
       functional mode. Release 3.0 and earlier took it at the west edge.

The specification limits the insertion of ``core_clk`` to 595 ps with 100 ps
of skew across both levels, and that of ``rclkN`` to 350 ps with 80 ps of skew.
The table gives the insertion from each clock port, as the latest arrival at
each clock pin with 5 % OCV.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 20 20

   * - port
     - clock pins
     - count
     - SS, ps
     - FF, ps
   * - ``core_clk``
     - the top's own registers, spare flops among them
     - 2,738
     - 421.9 to 455.5
     - 238.7 to 275.7
   * - ``core_clk``
     - the partitions' registers, spare flops among them
     - 17,416
     - 435.4 to 482.0
     - 258.2 to 293.9
   * - ``core_clk``
     - the SRAMs
     - 9
     - 373.2 to 381.2
     - 220.6 to 225.4
   * - ``core_clk``
     - every register of both levels, and its skew
     - 20,154
     - 421.9 to 482.0, skew 60.1
     - 238.7 to 293.9, skew 55.2
   * - ``rclkN``
     - partition N's registers, spare flops among them, and their skew
     - 1,715
     - 255.0 to 289.4, skew 34.4
     - 143.3 to 158.1, skew 14.8

These are the lines of ``make check-clocks-flat`` on release 5.1's final
netlists and SPEF of both levels, and they are the same at both grades. Every ``rclkN``
gives the same figures. The mean
``scan_clk`` arrival at the top's registers and at the partition's is given
with the budget references below.

Port budgets
------------

A budget is the share of the cycle that lies outside the block. The
constraints count each budget from the mean clock arrival at the registers of
its clock, with each register taken midway between its early and late
arrival, and name as reference the register clock pin nearest that mean at
every corner. The chiplet's tree must bring ``core_clk`` to the mesh stop's and
the transmit bridge's registers at the arrival that the top's budgets count
from. The minimum input and output delays are 0 ps. The constraints take a
``BUFx4_ASAP7_75t_R`` as the driver of every input and a load of 3 fF on every
output.

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 18 16

   * - interface
     - ports
     - clock
     - budget outside
     - left inside, 16 and 18 Gb/s
   * - PHY
     - ``phyN_valid``, ``phyN_word``
     - ``rclkN``
     - input 400 ps
     - about 550 and 458 ps
   * - mesh stop
     - ``mesh_valid``, ``mesh_line``
     - ``core_clk``
     - output 650 ps
     - about 320 and 209 ps
   * - mesh stop
     - ``mesh_credit``
     - ``core_clk``
     - input 650 ps
     - about 320 and 209 ps
   * - transmit bridge
     - ``txb_*``
     - ``core_clk``
     - output 450 ps
     - about 520 and 409 ps
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 100 ps
     -
   * - every data port, shift mode
     - ``scan_in``, ``scan_out``, ``phyN_*``, ``mesh_*``, ``txb_*``
     - ``scan_clk``
     - 4,000 ps
     -
   * - resets
     - ``core_rst_n``, ``laneN_rst_n``
     - none
     - at most 800 ps (16 Gb/s) or 711 ps (18 Gb/s) to the reset
       synchronizers, no hold check
     -

The means that the budgets count from, with their reference pins, are these.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 32 10 10

   * - constraints
     - clock
     - registers counted
     - reference clock pin
     - mean SS, ps
     - mean FF, ps
   * - top, sign-off
     - ``core_clk``
     - the top's own
     - ``g_slice[4].u_slice.held_word[27]$_DFF_P_/CLK`` at SS,
       ``g_slice[5].u_slice.held_word[6]$_DFF_P_/CLK`` at FF
     - 408.0
     - 244.2
   * - top, sign-off
     - ``scan_clk``
     - the top's own
     - chosen afresh at each corner
     - 435.1
     - 257.8
   * - top, sign-off
     - ``rclkN``
     - none, the partitions are left out
     - none, the port's ideal edge
     - 0
     - 0
   * - partition
     - ``rclk``
     - 1,715
     - ``u_fifo.g_entry[0].word[51]$_DFF_P_/CLK`` at SS,
       ``u_fifo.g_entry[2].word[34]$_DFF_P_/CLK`` at FF
     - 250.9
     - 139.3
   * - partition
     - ``core_clk``
     - the partition's own
     - ``u_deskew.g_entry[14].word[40]$_DFF_P_/CLK`` at SS,
       ``u_deskew.g_entry[8].word[58]$_DFF_P_/CLK`` at FF
     - 261.9
     - 145.2
   * - partition
     - ``scan_clk``
     - the partition's own
     - chosen afresh at each corner
     - 340.3
     - 189.3
   * - flat timing
     - ``core_clk``
     - both levels' 20,154
     - chosen in the flat session
     - 418.9
     - 252.0
   * - flat timing
     - ``rclkN``
     - partition N's 1,715
     - chosen in the flat session
     - 252.0
     - 139.9

The sign-off rows are the mean arrivals of sign-off's ``clocks`` check, with
the reference pins that the standalone SDC files name, for the top from its
``core_clk`` port and for the partition from its own clock pins. Means and
reference pins are the same at both grades, since the period does not move a
clock tree's arrivals. The flat
rows are the means of ``make check-clocks-flat``, each register taken midway
between its early and late arrival as the budgets take it. Note that a timer
that stops ``scan_clk`` at the clock gates while ``scan_en`` holds their test
enable, as plain OpenSTA does, counts the partition's ``scan_clk`` mean from
fewer registers (327.5 ps at SS in the standalone SDC, against sign-off's
340.3 ps). Every count includes the level's spare flops.

PHY
~~~

The PHY budget counts from the mean ``rclkN`` arrival at partition N's
registers, and every register on ``rclkN`` lies inside the partition.
Sign-off's port budget helper leaves hardened partitions out at the top, so
there it finds no register on ``rclkN`` and counts the budget from the port's
ideal edge, while the partition views' hold arcs hold the partitions' own
``rclk`` trees. Sign-off of release 5.1 therefore reports hold of -93.4 ps at
SS, -79.1 ps at TT and -75.4 ps at FF on all 648 PHY pins, at both grades, and that part
stays open under the ``tool:`` part of a row in ``signoff/pending``. The same
helper counts the functional budget of the partitions' ``rclk`` chain scan
inputs from that ideal edge, where they pass. In the shift mode the helper
counts the PHY inputs' budget from the top's own registers instead. Release
3.1 missed there by up to 5.9 ps at FF on 355 pins, release 5.0 passed by
+3.2 ps at FF, and release 5.1 misses by 1.7 ps at FF on four pins of lane 6,
under a ``tool:`` row of its own. The
project's
flat timing of both levels counts the PHY and scan budgets from the
partitions' own registers and stands in for these checks (see `What is not
signed off`_).

The PHY must change ``phyN_valid`` and ``phyN_word`` at the block's pins no
earlier than the ``rclkN`` edge reaches partition N's registers, and must
settle them no later than 400 ps after that arrival. Counted from the
``rclkN`` edge at the block's pin:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - mean arrival at the partition's registers
     - earliest change at the pins
     - latest settling at the pins
   * - SS
     - 252.0 ps
     - 252.0 ps
     - 652.0 ps
   * - FF
     - 139.9 ps
     - 139.9 ps
     - 539.9 ps

The arrivals are those of the flat rows above. A PHY that launches its word on the edge that it drives out on
``rclkN``, with the two wires matched, brings the word to the registers about
one insertion too early and misses hold. The chiplet can time the PHY against
the block's Liberty views, which carry the setup and hold of ``phyN_*`` at the
block's pins with the partition's insertion included.

Resets
------

Both resets are asserted asynchronously and released through synchronizers
inside the block, by the rules of the interface's section "Resets". A lane
reset resets logic on ``rclkN`` and ``core_clk``, and a core reset on
``core_clk`` and every ``rclkN``.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - step
     - event
     - rule
   * - 1
     - assertion
     - ``core_rst_n`` and each ``laneN_rst_n`` may be asserted at any time and
       in any order. Each is held for at least four rising edges of every
       clock that it resets.
   * - 2
     - clocks
     - Every clock that a reset resets runs before that reset is released. A
       PHY that stops ``rclkN`` during a lane reset restarts it first.
   * - 3
     - release
     - The resets may be released in any order and at any edges. The block
       takes inputs, and its outputs are valid, from the sixth rising edge of
       each clock after the release of the reset on it.
   * - 4
     - mesh stop
     - The mesh stop shares ``core_rst_n`` and returns its first credit no
       earlier than the 16th ``core_clk`` rising edge after the release of
       ``core_rst_n``.
   * - 5
     - restart
     - After a core reset the block sends a restart request at once and a
       second one when the replay timer first expires (512 cycles at reset).
       It accepts only a restart line that arrives after that expiry, as the
       interface's section "Restart" orders.
   * - 6
     - lock and alignment
     - Each lane locks at the second of its markers 1024 words apart, and the
       link leaves ALIGN once every lane is up.

A lane reset holds the link in ALIGN until the lane locks again, and the lost
lines are replayed. A core reset is a link reset, and the lines in the block's
buffer are lost.

Mesh stop
---------

The mesh stop must:

- Share ``core_rst_n`` with the block and return its initial credits after the
  release, as step 4 of `Resets`_ orders.
- Grant at least six credits for one line per cycle, and at most 64.
- Return one credit for each set bit of ``mesh_credit``, so up to two in a
  cycle.
- Take a line in every cycle in which ``mesh_valid`` is high, since there is no
  backpressure beyond the credits.
- Register ``mesh_valid`` and ``mesh_line`` on arrival and drive
  ``mesh_credit`` from a register, within the port budgets above.

Lines arrive in tag order, once each, with all 576 bits as received.
Configuration and restart lines never reach the mesh stop. Metadata bytes 2 to
5 are the mesh stop's own, and the block does not read them.

Transmit bridge
---------------

``txb_replay`` and ``txb_cfg_valid`` are one-cycle pulses without
backpressure, and both can come in one cycle. ``txb_tag`` always shows the
expected tag E and acknowledges every line before it. The transmit bridge and
the transmitter of our lanes must together:

- Keep at most 128 lines unacknowledged, and take a ``txb_tag`` outside the
  window of unacknowledged lines as no acknowledgement.
- Answer each ``txb_replay`` by sending again from ``txb_tag`` (go-back-N),
  with a round trip from the request to the first line that it causes shorter
  than the reset value of ``REPLAY_TIMEOUT``, 512 cycles.
- Answer a request with ``txb_restart`` by sending a restart line with tag 0,
  followed by new lines from tag 1. A further restart request while that
  restart line is unacknowledged is answered by sending again from it, without
  discarding anything.
- Put on every line the line CRC of the interface's section "Line", and carry
  configuration requests in lane 0's payload.
- Keep, with the PHYs, every lane's PHY inputs within 20 DATA words of every
  other lane's at any time. The block absorbs that skew at every alignment and
  in RUN (interface, "Deskew and release"). A larger skew fails the alignment,
  or, where a traffic gap aligns it, can overflow a lane's FIFO and return the
  link to ALIGN.
- Take every configuration answer on ``txb_cfg_*``. There is one for each
  access, in order, within 8 cycles of the accept, and an access that a core
  reset overtakes is not answered.

Test mode and scan
------------------

``test_mode`` is static. Held high, it switches every clock in the block to
``scan_clk`` through test clock muxes, and held low it leaves the functional
clocks. ``scan_en`` selects the scan path and opens every clock gate. The RTL
ties ``scan_out`` low, so the chain order comes from the final netlist. The
first two stages of each reset synchronizer are not scanned, so the tester
must hold ``core_rst_n`` and every ``laneN_rst_n`` high throughout test mode.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 16 16

   * - chain
     - registers
     - length
     - output
     - clock in the functional mode
   * - 2N
     - lane N's ``rclk`` registers
     - 1,684
     - not inverted
     - ``rclkN``
   * - 2N + 1
     - lane N's ``core_clk`` registers
     - 2,146
     - not inverted
     - ``core_clk``
   * - 16 to 19
     - the top's own registers
     - 610 each
     - not inverted
     - ``core_clk``

The lengths come from ``make check-scan-block``, which shifts through all 20
chains of the final netlists. ECO 1's registers are in the chains, apart from
the overflow count's synchronizer first stages, and so is the register that
release 3.0 adds on ``stat_clear`` at the partition's edge, which makes each
partition's ``core_clk`` chain one register longer than release 2.0's. The
order follows the clock tree and changes with every build, and so does
whether a chain's output is inverted. Release 2.0 inverted each partition's
``core_clk`` chain, and releases 3.0 and 3.1 invert none. An inverted chain returns
the complement of the bits shifted in. All chains shift on
``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` high, through
``scan_in[19:0]`` and ``scan_out[19:0]`` at the west edge next to ``scan_en``
and ``test_mode``, while ``scan_clk`` enters beside ``core_clk``. Shift is
timed at 100 MHz in the scan shift mode, and no at-speed mode is signed off.

Power
-----

The top is fed from bumps on M9, which sign-off takes as ideal supplies. The
array is computed from the top's outline by ``make rx-power-sources``
(``flow/d2d_rx/power_sources.tcl``), which also writes the feed points of the
top's power configuration (``signoff/d2d_rx.power.toml``). The package's bump
map must give the block at least these supply bumps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - array
     - 10 columns by 3 rows at a pitch of 40 um, with 16 um pads, as many as
       fit with every pad inside the die
   * - nets
     - VDD and VSS alternate like a chessboard, 15 bumps each, with VDD where
       the column and row numbers add up to an even number
   * - first bump
     - VDD, centred at (12.186, 24.746) um from the die's lower left corner
   * - die
     - 387.666 x 129.492 um
   * - feed points
     - 360 on each net, 2 um apart along the M9 straps under each pad

Static IR drop of 3 % per rail is shared out as 1 % in the partition and 2 %
in the top, because the partition's drop adds to the drop of the top's grid
that feeds it. Each level is measured by sign-off's ``ir`` check at the
workload's power of each grade, the partition from its own M5 pins. Each cell
gives the drop at 16 Gb/s and then at 18 Gb/s.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - level
     - share
     - VDD
     - VSS
     - worst place
   * - ``d2d_lane``
     - 1 %
     - 0.252 % and 0.284 %, 1.76 and 1.98 mV
     - 0.229 % and 0.258 %, 1.60 and 1.80 mV
     - buffers of the ``core_clk`` tree
   * - ``d2d_rx``
     - 2 %
     - 1.45 % and 1.63 %, 10.2 and 11.4 mV
     - 1.22 % and 1.37 %, 8.53 and 9.58 mV
     - SRAM 7 (VDD), SRAM 0 (VSS)

The power is sign-off's ``power`` check on the bench run ``workload`` at TT
(0.7 V), from the final netlist, its extracted parasitics and the activity of
the run, at 1.0 GHz for 16 Gb/s and at 1.125 GHz for 18 Gb/s.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - mode
     - part
     - power
   * - functional
     - the block
     - 141.36 mW at 16 Gb/s, 158.86 mW at 18 Gb/s
   * - functional
     - eight partitions, from the partition's own run at each grade
     - 8 x 5.324 mW at 16 Gb/s, 8 x 5.987 mW at 18 Gb/s
   * - scan shift
     - the block
     - not estimated

The cells of both levels are computed, not estimated, although the activity
comes from a run without cell delays, so glitch power is left out. The SRAMs
are estimates. Sign-off adds the specification's 4 mW at 16 Gb/s and 4.5 mW
at 18 Gb/s to each SRAM on top of the power that the kit's typical-only view
gives it, and the top's IR drop rests on that figure. The top's sign-off
counts each partition with the power of its own run at the same grade. The bench has no workload in
the scan shift mode, so that mode has no power figure.

Spare cells
-----------

Both levels hold spare groups for a later change in metal alone
(specification, section "Spare cells"): 18 in each partition and 22 in the
top, each of two NAND2, two NOR2, two inverters, a BUFx4f, an XOR2, an XNOR2,
an AOI22, an OAI22, two flops and a tie cell. They serve no function. Their
inputs are tied low, their outputs are open, and the flops hold 0 on their
domain's clock, so they change no view's ports or arcs, and the chiplet needs
to do nothing about them. Every register of a partition lies within 20 um of
a group and every register of the top within 30 um (``make check-spares``).
A later release that uses them changes metal and vias only, and the chiplet
then takes new GDS, netlists, SPEF and views of the changed level with the
same LEF.

What is not signed off
----------------------

The partition passes sign-off at both grades (``SIGNOFF PASS d2d_lane`` and
``SIGNOFF PASS d2d_lane_18g``). The top gives ``SIGNOFF OPEN d2d_rx`` and
``SIGNOFF OPEN d2d_rx_18g``, with every check passed except hold, by the
same figures at both grades, since hold does not depend on the period. The
design is therefore not signed off. The open item is hold at the PHY pins,
which is the sign-off helper's fault, for the reason given under `PHY`_. It
counts the functional budgets from the port's ideal edge (-93.4 ps at SS on
all 648 pins) and the shift-mode budgets from a top register on
``scan_clk`` (-1.7 ps at FF on four pins). Both stay open under the ``tool:``
rows in ``signoff/pending``, and flat timing of both levels stands in for
them. Top setup is +133.2 ps at 16 Gb/s and +22.0 ps at 18 Gb/s, from a
partition's count into the release controller's ``next_seq``. Release 5.0's
setup miss at 18 Gb/s (-19.3 ps at ``u_release.rel_seq[4]``) is closed.

Every other hold endpoint passes at every corner. At the two ``mesh_credit``
inputs sign-off meets hold by +16.3 and +12.9 ps at SS and TT in the shift
mode and by +12.6 ps at FF in the functional mode. Flat timing of both
levels, which stands in for the PHY checks, gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - grade, mode, corner
     - setup WNS
     - hold WNS
     - worst hold endpoint
   * - 16 Gb/s, func, SS
     - +121.2 ps
     - +24.3 ps
     - ``u_mesh_port.credit_return[0]``
   * - 16 Gb/s, func, FF
     - +201.1 ps
     - +11.5 ps
     - ``g_slice[2].u_slice.word[33]`` (SI)
   * - 16 Gb/s, shift, SS
     - +294.2 ps
     - +29.3 ps
     - ``u_lane2/u_deskew.lane_word[15]`` (SI)
   * - 16 Gb/s, shift, FF
     - +517.7 ps
     - +11.5 ps
     - ``g_slice[2].u_slice.word[33]`` (SI)
   * - 18 Gb/s, func, SS
     - +10.0 ps
     - +24.3 ps
     - ``u_mesh_port.credit_return[0]``
   * - 18 Gb/s, func, FF
     - +89.9 ps
     - +11.5 ps
     - ``g_slice[2].u_slice.word[33]`` (SI)
   * - 18 Gb/s, shift, SS
     - +205.2 ps
     - +29.3 ps
     - ``u_lane2/u_deskew.lane_word[15]`` (SI)
   * - 18 Gb/s, shift, FF
     - +428.7 ps
     - +11.5 ps
     - ``g_slice[2].u_slice.word[33]`` (SI)

These are the results of ``make check-flat`` and ``make check-flat-18g`` on
release 5.1. The worst setup path in the functional mode at both grades ends
at ``u_mesh_port.credit_return[1]``, whose input budget counts from the
register nearest the block's mean ``core_clk`` arrival, with +10.0 ps at
18 Gb/s. The release controller's paths from the partitions' reports, which
sign-off finds worst at the top (+22.0 ps at 18 Gb/s), are not the worst in
flat timing. In the shift mode the worst setup path ends at the reset pin of
a partition's read-side reset synchronizer. Hold at FF is +11.5 ps in both
modes, at a scan input of the top's lane slices.

Beyond the open items, the following are outside sign-off or rest on
estimates:

- SRAM timing and power rest on the kit's typical-only view, with the 10 %
  derate on timing and 4 mW (16 Gb/s) or 4.5 mW (18 Gb/s) per SRAM on power.
- Sign-off times ``core_clk`` at the top's own registers only. The insertion
  and skew across both levels, the Gray pointer buses and flat timing come
  from the project's own checks.
- No at-speed test mode is signed off, and the scan shift mode has no power
  figure.
