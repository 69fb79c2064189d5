Release 4.0: spare cells in both levels
=======================================

Release 3.1 held no spare cell, so any change after tape-out would have needed
new base layers in all eight partitions and the top. Release 4.0 designs
spare groups into both levels (specification, section "Spare cells") and
changes nothing else. Outlines, floorplans, macro places, power grids and pin
orders are release 3.1's (``make pin-order-check`` passes). Both levels are
built again from global placement, which is the first stage that the spares
touch. The figures below come from the clean ``make signoff`` of 6ca73d0
(``runs/clean-build.rst``) unless a line names another run. A development
build of the same inputs, at the same thread counts, gave the same partition
and top databases and netlists, byte for byte, and the reach costs and the
spares' power were measured on it.

The stage
---------

``flow/scripts/spares.tcl`` runs after global placement in both flows
(``POST_GLOBAL_PLACE_TCL``). It finds the area that the placed registers
span, lays a grid of ``SPARE_PITCH`` over it, and builds one group in each
window, in two rows at the row run nearest the window's centre whose row above
is free over the same width. Runs inside a macro's keep-out are cut away by
query of each macro's halo, and a run must hold a group, which leaves out the
channels between the partitions. Every setting is read from the level's
configuration (``SPARE_CELLS``, ``SPARE_FLOP_CELL``, ``SPARE_TIE_CELL``,
``SPARE_CLOCKS``, ``SPARE_PITCH``, ``SPARE_REACH``), and no coordinate is
written in the script.

::

    Spare flops on rclk take net rclk_root (433 registers)
    Spare flops on core_clk take net core_clk_root (196 registers)
    Spare cells: 18 groups of 14 cells on a grid of 3 by 6 windows, 252 cells

    Spare flops on core_clk take net clk (2444 registers)
    Spare cells: 22 groups of 14 cells on a grid of 11 by 2 windows, 308 cells
    Clock trunk: 2488 top registers on 8 taps, west to east: 196 227 355 413 599 269 218 211

How the tools treat the spares:

- ``global_connect`` skips every ``dont_touch`` cell (ODB-0383), so the stage
  connects the supplies before it sets the marks. Later stages print the
  warning for each spare, which is expected.
- Repair (``repair_design``, ``repair_timing``, hold repair) and the top's ECO
  stage left every spare as built. The census after routing is the stage's,
  with the flops still ``DFFHQNx1``. The database refuses to connect,
  disconnect or destroy a pin of a ``dont_touch`` cell or net (ODB-0362,
  ODB-0372), which the bad input of the check had to clear first.
- The tree builder took the spare flops as sinks of their domain. In the
  partition it clusters by place, and two leaves (``clkbuf_leaf_2_rclk_root_regs``
  and ``clkbuf_leaf_11_core_clk_root_regs``) drive seven spare flops each and a
  dummy load. In the top the trunk hands the 44 spare flops to the column
  taps with the other registers, and every leaf that drives a spare also
  drives design registers.
- Detailed placement legalized the groups with the rest. Its largest move
  was 1.1 um in the partition and 3.8 um in the top (0.9 and 3.7 um in
  release 3.1). Fill fills around the groups, and both routers ended with no
  marker.
- Sign-off's ``equiv``, ``rtl`` and ``structure`` checks needed no entry for
  the spares: the gates have no fan-out and the flops hold a constant.
- The flops stay out of the scan chains through ``scan::excluded`` (reason
  "spare register"), so the chains keep their lengths and the floorplan
  check's scan count is unchanged.

Census and reach
----------------

``make check-spares`` reads each level's final database. It fails on a short
or extra group, a spare outside the core or in a keep-out, an unconnected
supply pin, a loaded spare output, an input off the group's tie net, a flop on
none of the level's clocks, or a register beyond the reach.

::

    Spare check of .../d2d_lane/base/6_final.odb
    Spare cells: 252 in 18 groups, flops by clock: core_clk 18 rclk 18
    Reach: 3861 registers, worst 14.3 um (u_fifo.g_entry\[5\].word\[71\]$_DFF_P_ to spare_g05), 0 beyond 20 um
    Second and third nearest groups: at most 27.5 and 27.7 um from a register
    SPARE PASS

    Spare check of .../d2d_rx/eco/6_final.odb
    Spare cells: 308 in 22 groups, flops by clock: core_clk 44
    Reach: 2444 registers, worst 28.5 um (u_protocol.timer\[1\]$_SDFFE_PP0P_ to spare_g17), 0 beyond 30 um
    Second and third nearest groups: at most 43.9 and 61.7 um from a register
    SPARE PASS

``make check-spares-bad`` takes one NAND out of group 3 of the partition and
chains the two inverters of group 5, and the check fails as it must::

    SPARE FAIL: input spare_g05_5_invx1/A is not on its group's tie cell
    SPARE FAIL: output spare_g05_4_invx1/Y is loaded (net spare_used_net)
    SPARE FAIL: spare_g03 holds 1 of 2 NAND2x1_ASAP7_75t_L
    SPARE FAIL: 3 findings

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - figure
     - partition, plan
     - partition, build
     - top, plan
     - top, build
     - source
   * - groups
     - 18
     - 18
     - 22
     - 22
     - ``make check-spares``
   * - spare cells
     - 252
     - 252
     - 308
     - 308
     - ``make check-spares``
   * - spare area
     - 32.8 um², 1.5 %
     - 32.8 um², 1.5 %
     - 40.1 um², 1.9 %
     - 40.1 um², 1.8 %
     - against the build's cell area
   * - worst reach
     - 20 um
     - 14.3 um
     - 30 um
     - 28.5 um
     - ``make check-spares``

Reach cost
----------

``scripts/spare_reach_cost.tcl`` (``make lane-run`` and ``make rx-run``) picks
the register and group whose distance comes nearest the reach, puts the
group's ``XOR2x1`` into the register's D input, alone or followed by the
group's two inverters, and compares the setup slack there at SS with the
flow's wire estimate and the 18 Gb/s constraints. On the final databases:

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - level
     - change
     - cost
     - register D inputs with less setup slack
   * - ``d2d_lane``
     - one gate at 20 um
     - 58.9 ps
     - none of 3,857 (the least has 84.4 ps)
   * - ``d2d_lane``
     - three gates at 20 um
     - 90.5 ps
     - 9: ``u_deskew.flush`` (84.4 ps), ``strobe``, ``align``,
       ``expected_seq[0,1,3,4,5]`` and ``clear_request``
   * - ``d2d_rx``
     - one gate at 30 um
     - 59.3 ps
     - 2 of 2,443: ``u_mesh_port.credit_return[1]`` (15.9 ps) and ``[0]``
       (18.2 ps)
   * - ``d2d_rx``
     - three gates at 30 um
     - 79.9 ps
     - 4: the two above and ``u_release.rel_seq[4]`` (76.3 ps) and ``[5]``
       (78.4 ps)

The estimate does not see the routed wire, which ran longer than the estimate
elsewhere in this design, and sign-off's slack at these registers is lower
than the estimate's (the partition's registers fed from ``rel_*`` have 66 to
69 ps in sign-off at 18 Gb/s). A change at these registers needs a spare flop
as a new pipeline stage, or new base layers.

Power
-----

``scripts/spare_power.tcl`` times each level's final netlist with its SPEF at
TT and 1.0 GHz in OpenSTA, with the clocks toggling and every spare input held
by its tie cell. It sums the spares and the clock cells that drive spare
flops alone, with their dummy loads.

::

    d2d_lane: Spare cells: 252, leakage 0.301 uW, all power 44.439 uW
              Clock cells that serve spare flops alone: 4, 23.171 uW
              Spare power: 67.609 uW
    d2d_rx:   Spare cells: 308, leakage 0.368 uW, all power 53.973 uW
              Clock cells that serve spare flops alone: 0, 0.000 uW
              Spare power: 53.973 uW

The block's spares draw 8 x 67.6 + 54.0 = 594.9 uW by this count, of which
2.8 uW is leakage.

Before and after
----------------

Release 3.1 against release 4.0, both from their clean builds. Sign-off
figures are the top's at SS unless a corner is named, flat figures come from
``make check-flat``, and the clocks from ``make check-clocks-flat``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 3.1
     - release 4.0
   * - setup, top, 16 and 18 Gb/s (sign-off, both at ``mesh_credit[1]``)
     - +134.4, +23.2 ps
     - +131.6, +20.4 ps
   * - setup, partition, 16 and 18 Gb/s (sign-off)
     - +174.1, +66.0 ps
     - +166.7, +79.4 ps
   * - setup, flat, func SS at 16 and 18 Gb/s
     - +128.9, +17.7 ps
     - +115.1, +3.9 ps
   * - setup, flat, func FF at 16 and 18 Gb/s
     - +207.6, +96.4 ps
     - +200.1, +88.9 ps
   * - setup, flat, shift SS and FF at 16 Gb/s
     - +303.9, +525.8 ps
     - +303.2, +528.4 ps
   * - hold, flat, func SS and FF
     - +13.0, +7.8 ps
     - +25.0, +8.6 ps
   * - hold, flat, shift SS and FF
     - +35.0, +11.8 ps
     - +35.7, +8.6 ps
   * - hold, partition, FF, both modes (sign-off)
     - +11.9 ps
     - +10.5 ps
   * - hold at ``mesh_credit``, shift SS, TT, FF (sign-off)
     - +15.1, +12.0, +8.7 ps
     - +14.4, +12.5, +9.5 ps
   * - hold at ``mesh_credit``, func FF (sign-off)
     - +10.5 ps
     - +11.9 ps
   * - hold at the PHY pins, func SS, TT, FF (sign-off, ``tool:`` row)
     - -98.0, -79.3, -75.6 ps
     - -98.4, -81.3, -75.8 ps
   * - hold at the PHY pins, shift FF (sign-off)
     - -5.9 ps on 355 pins (``tool:`` row)
     - passes, +0.3 ps at ``phy4_word[2]``
   * - cells, partition (without spares)
     - 9,853
     - 10,120 (9,868)
   * - cells, top (without spares)
     - 14,352
     - 14,644 (14,336)
   * - cells, block (without spares)
     - 93,176
     - 95,604 (93,280)
   * - repair buffers, partition and top
     - 871, 1,163
     - 888, 1,128
   * - utilization, partition and top
     - 65.2 %, 69.9 %
     - 66.2 %, 70.0 %
   * - power at 1.0 GHz and 1.125 GHz (limit 143.37 mW at 1.0 GHz)
     - 140.39, 157.77 mW
     - 141.36, 158.86 mW
   * - power of a partition, 16 and 18 Gb/s
     - 5.222, 5.872 mW
     - 5.324, 5.987 mW
   * - IR drop, top and partition, 16 Gb/s
     - 1.45 %, 0.353 %
     - 1.45 %, 0.252 %
   * - ``core_clk``, flat, SS
     - 402.1 to 481.2 ps, skew 79.1 ps
     - 428.2 to 479.4 ps, skew 51.2 ps
   * - ``core_clk``, flat, FF
     - 243.5 to 295.5 ps, skew 52.0 ps
     - 242.4 to 289.8 ps, skew 47.4 ps
   * - ``rclk``, flat, SS
     - 258.0 to 277.6 ps, skew 19.7 ps
     - 236.3 to 293.3 ps, skew 57.0 ps
   * - ``rclk``, flat, FF
     - 142.9 to 161.5 ps, skew 18.6 ps
     - 133.0 to 162.8 ps, skew 29.8 ps
   * - mesh stop port registers against the block's mean, SS and FF
     - -12.5 to +10.4, -19.1 to +8.9 ps
     - -24.1 to -2.5, -26.0 to +1.6 ps
   * - transmit bridge port registers against the block's mean, SS and FF
     - -0.5 to +9.9, -1.9 to +9.8 ps
     - -12.5 to -3.0, -8.0 to +1.2 ps
   * - the top's port registers in sign-off (``clocks``)
     - 19.3 ps
     - 20.1 ps

The spares add 252 cells to a partition and 308 to the top, and the flow's
repair changed the rest by +15 and -16 cells. Every target of the
specification is still met. Three figures moved for a reason other than the
spares' own cells:

- ``rclk`` skew rose from 19.7 to 57.0 ps at SS (limit 80 ps), and from
  18.6 to 29.8 ps at FF. The clock report counts the spare flops as
  registers, but without them the partition alone reads the same spread
  (235.2 to 292.2 ps at SS), so the cause is the tree itself, which the
  builder clustered anew with the spare flops among its sinks. Release 3.1's
  tree ran from 256.9 to 276.6 ps. Sign-off's ``rclk`` port registers stay
  within 29.6 ps of their mean (limit 50 ps).
- The partition's mean ``core_clk`` arrival at SS moved 12.9 ps later
  (266.8 ps against 253.9 ps, ``make check-clocks``), since its tree was
  built again with the spare flops among the sinks, and its skew fell from
  73.4 to 33.7 ps. The top aims its registers at a constant partition
  insertion (``RX_LANE_CORE_INSERTION``, 269.9 ps), which was not measured
  again, so the top's registers now sit 12 ps before the block's mean. That
  moved the mesh stop window to -24.1 to -2.5 ps (limit 30 ps).
- The same shift took the flat setup at ``credit_return[1]`` at 18 Gb/s from
  +17.7 to +3.9 ps. The port budget counts from the register nearest the
  block's mean, which is now ``u_lane0/u_deskew.g_entry[1].word[6]`` at
  460.3 ps where release 3.1 had ``u_lane6/u_deskew.g_entry[1].word[30]`` at
  448.6 ps, while the credit register's clock (1257.9 against 1258.3 ps) and
  its data path did not change. Flat timing with the spare flops' clock pins
  disconnected read +4.2 ps, so the flops' own arrivals are not the cause.
  Sign-off's own setup there, counted from the top's registers, fell only
  from +23.2 to +20.4 ps.

The next step is to measure the partition's insertion again and aim the top
at it. One development top was built from release 4.0's placement with
``RX_LANE_CORE_INSERTION`` at 282.8 ps (269.9 + 12.9), through routing and
the ECO stage, and timed flat. It was not signed off and is not carried.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, flat
     - release 4.0
     - aim 282.8 ps
   * - setup at ``credit_return[1]``, 18 Gb/s, SS and FF
     - +3.9, +88.9 ps
     - +9.5, +87.7 ps
   * - mesh stop port registers, SS and FF
     - -24.1 to -2.5, -26.0 to +1.6 ps
     - -21.5 to +2.0, -25.6 to +3.0 ps
   * - mean ``core_clk`` arrival at SS, top and partitions
     - 411.9, 424.3 ps
     - 423.0, 432.4 ps

The aim moved the top's registers 11.1 ps later, but the partitions'
registers moved 8.1 ps later as well, so the gap closed by 3.0 ps only. Why
the partitions moved with the aim was not traced, and the clock aim is left
open for a later release.

What was not done
-----------------

- The reach cost is measured on the flow's wire estimate, not on routed
  wires, and for an XOR2 and an inverter pair, not for every cell type.
- The spares are not used by any change in this release, so no metal-only
  ECO has yet been routed on them, and sign-off's ``[frozen]`` with
  ``keep = ["base_layers"]`` has not been run.
- Scan flops as spares were not tried (specification, section "Spare
  cells").
