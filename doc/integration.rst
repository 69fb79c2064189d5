Mallee-D2DRX integration notes
==============================

Mallee-D2DRX (``d2d_rx``) is the receive side of one die-to-die port of the
compute chiplet. It takes eight PHY lanes at its south edge, delivers 64-byte
lines to the mesh stop at its north edge against credits, and sends replay
requests and configuration answers to the transmit bridge at its east edge. The
chiplet has four such ports. The ports and their rules are in the interface
(``doc/interface.rst``), and the floorplan and clocking in the specification.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and gathers them in
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - view
     - level
     - variants
   * - GDS
     - ``d2d_rx``
     - one, with the eight partitions and the nine SRAMs
   * - LEF abstract
     - ``d2d_rx``, ``d2d_lane``
     - one each
   * - Liberty timing model
     - ``d2d_rx``, ``d2d_lane``
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), each with the arcs of both
       modes
   * - Verilog netlist
     - ``d2d_rx``, ``d2d_lane``
     - final, with the scan chains stitched
   * - SPEF
     - ``d2d_rx``, ``d2d_lane``
     - one each, since ASAP7 has one RC set
   * - SDC
     - ``d2d_rx``, ``d2d_lane``
     - functional and scan shift
   * - pin order
     - PHY (south edge), mesh stop (north edge)
     - one each, with every pin's edge, layer and position

Each Liberty view holds the arcs of its functional clocks and of
``scan_clk``, with the level's clock trees inside every arc. The top's
functional constraints therefore hold ``scan_clk`` low and its shift constraints
hold ``core_clk`` and every ``rclkN`` low, so that each mode times only its own
arcs. The chiplet can place the block from its own LEF and Liberty views, or
time it flat from the netlists and SPEF of both levels. Each view was written
in a session that loaded only its own corner. The constraints take the sign-off
command's helper for port budgets (``at_mean_arrival``, sourced from
``/opt/signoff/sdc.tcl``), which counts a budget from the mean clock arrival at
the registers.

The SRAMs are the kit's ``fakeregfile_64x64``, for which the kit gives a
typical Liberty view only. Timing through them is derated by 10%, and figures
that rest on that view are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - signal
     - what the chiplet provides
   * - ``rclkN``
     - PHY N's recovered clock, 1.0 GHz ±300 ppm, at the south edge under
       partition N. It is asynchronous to every other clock.
   * - ``core_clk``
     - The chiplet clock, 1.0 GHz, at the centre of the north edge. Its
       insertion inside the block is at most 595 ps.
   * - ``scan_clk``
     - 100 MHz at the west edge, used only in test mode.
   * - ``core_rst_n``
     - Shared with the mesh stop. It may be asserted at any time.
   * - ``laneN_rst_n``
     - One for each PHY lane. It may be asserted at any time.

Both resets are asserted asynchronously and released through synchronizers
inside the block. The assertion reaches the logic at the third clock edge, so a
reset must stay asserted until each clock that it resets has given three rising
edges. A lane reset resets logic on ``rclkN`` and ``core_clk``, and a core reset
on ``core_clk`` and every ``rclkN``. A PHY that stops ``rclkN`` during a lane
reset must therefore restart it before the release. After a release, the block
takes inputs from the sixth rising edge of each clock, and its outputs are valid
from then. A lane reset holds the link in alignment until the lane locks
again, and the lost lines are replayed. A core reset is a link reset, and the
lines in the block's buffer are lost.

Mesh stop
---------

The mesh stop must:

- Share ``core_rst_n`` with the block and return its initial credits after the
  release, the first no earlier than the 16th ``core_clk`` rising edge after
  it.
- Grant at least six credits for one line per cycle, and at most 64.
- Return one credit for each set bit of ``mesh_credit``, so up to two in a
  cycle.
- Take a line in every cycle in which ``mesh_valid`` is high, since there is no
  backpressure beyond the credits.
- Register ``mesh_valid`` and ``mesh_line`` on arrival and drive
  ``mesh_credit`` from a register, within the port budgets below.

Lines arrive in tag order, once each, with all 576 bits as received.
Configuration and restart lines never reach the mesh stop. Metadata bytes 2 to 5
are the mesh stop's own, and the block does not read them.

Transmit bridge
---------------

``txb_replay`` and ``txb_cfg_valid`` are one-cycle pulses without
backpressure, and both can come in one cycle. ``txb_tag`` always shows the
expected tag E and acknowledges every line before it. The transmit bridge and
the transmitter of our lanes must together:

- Keep at most 128 lines unacknowledged, and take a ``txb_tag`` outside the
  window of unacknowledged lines as no acknowledgement.
- Answer each ``txb_replay`` by sending again from ``txb_tag`` (go-back-N).
- Answer a request with ``txb_restart`` by sending a restart line with tag 0,
  followed by new lines from tag 1. A further restart request while that
  restart line is unacknowledged is answered by sending again from it, without
  discarding anything.
- Put on every line the line CRC of the interface's section "Line", and carry
  configuration requests in lane 0's payload.
- Take every configuration answer on ``txb_cfg_*``. There is one for each
  access, in order, within 8 cycles of the accept.

Test mode and scan
------------------

``test_mode`` is static. Held high, it switches every clock in the block to
``scan_clk`` through test clock muxes, and held low it leaves the functional
clocks. ``scan_en`` selects the scan path and opens every clock gate. There are
20 chains. Chains 2N and 2N + 1 run through lane N's ``rclk`` and ``core_clk``
registers, and chains 16 to 19 through the top's own registers. The RTL ties
``scan_out`` low, so the chain order comes from the final netlist. Shift is
timed at 100 MHz in the scan shift mode, and no at-speed mode is signed off.
The first two stages of each reset synchronizer are not scanned, so the tester
must hold ``core_rst_n`` and every ``laneN_rst_n`` high throughout test mode.

Port budgets
------------

A budget is the share of the cycle that lies outside the block. It counts from
the mean clock arrival at the block's port registers, so the chiplet's tree must
bring the clock to the mesh stop's and the transmit bridge's registers at that
arrival. A PHY word must reach its pins between 0 and 400 ps after the ``rclkN``
edge reaches the partition's input registers. The partition's Liberty model
gives the setup and hold of ``phy_word`` against ``rclk`` with that insertion
included, and the block's model those of ``phyN_word`` against ``rclkN`` at the
block's pins. The minimum input and output delays are 0 ps. The constraints take a
``BUFx4_ASAP7_75t_R`` as the driver of the PHY and mesh stop inputs and a load
of 3 fF on the mesh stop and transmit bridge outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - interface
     - ports
     - budget outside
     - left inside
   * - PHY
     - ``phyN_valid``, ``phyN_word``, against ``rclkN``
     - input 400 ps
     - about 550 ps
   * - mesh stop
     - ``mesh_valid``, ``mesh_line``
     - output 650 ps
     - about 320 ps
   * - mesh stop
     - ``mesh_credit``
     - input 650 ps
     - about 320 ps
   * - transmit bridge
     - ``txb_*``
     - output 450 ps
     - about 520 ps

The test ports have no budget in the specification, and the resets are
asynchronous.
