Top, views for both modes and the first detailed routes
=======================================================

Partition views for both modes
------------------------------

The top had been placed on partition views written from the functional
constraints, so its shift mode timed the partitions against ``core_clk`` and
``rclkN`` arcs while every register shifted on ``scan_clk``. The release
decision missed the 800 ps crossing bound by 225 ps and ``scan_out[15]`` missed
by 105 ps (``top-place-cts.rst``).

The views are now written from the partition's flow constraints, in which the
test inputs are free and all three clocks are defined, one corner a session
(``make lane-abstract``). Each view carries 317 ``scan_clk`` arcs beside the 317
functional ones. The top's shift constraints define ``scan_clk`` alone, and the
top's flow constraints leave ``test_mode`` and ``scan_en`` free like the
partition's. A trial of the CI's early run on the top then failed
``constrained``: the partitions' ``scan_clk`` pins had no clock in the
functional mode, and their functional clock pins none in the shift mode. Each
mode now holds the other mode's clock ports low by case analysis, and the early
run passes. At the clock tree (``4_cts``, estimated parasitics, 8 threads):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF hold
   * - func
     - +31.3 ps
     - +36.0 ps, -107.7 ps at the PHY pins
     - -83.8 ps at the PHY pins
   * - shift
     - +552.7 ps
     - +16.8 ps
     - +13.0 ps

PHY pins
--------

::

    Startpoint: phy0_word[3] (input port clocked by rclk0)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by rclk0)
                   0.0    0.0   clock network delay (propagated)
                   1.3    1.3 ^ phy0_word[3] (in)
                  19.3   20.6 ^ input653/Y (BUFx2_ASAP7_75t_L)
                  10.0   10.0   clock network delay (propagated)
                 110.3  128.4   library hold time
                        -107.7   slack (VIOLATED)

The hold arc of the partition view holds the partition's own ``rclk`` tree.
The PHY budget counts from the mean clock arrival at the registers that take
the PHY word, and those registers are all inside the partitions. Sign-off's
``at_mean_arrival`` leaves hardened blocks out, so at the top it finds no
register on ``rclkN`` and the budget counts from the port's ideal edge. The
partition meets the same budget alone (hold +7.3 ps at SS), and flat timing
counts from the partitions' own registers. The flow does not pad the 648 PHY
inputs for the difference.

SRAM pins off their tracks
--------------------------

The first detailed route of the top stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net u_line_buffer.u_sram5.read_data\[5\] in worker of routeBox ( 271320 119700 ) ( 275310 123690 ).
    Failed to find a path between pin u_line_buffer.u_sram5.u_macro/wdata_in[16] and source aps:
    ( 309 618 3 ) (Idx) / ( 271320 114204 ) (coords)

Twelve such errors came from the pin edges of SRAMs 5 to 7, four each, one
for every worker along the edge. Two runs that did not find the cause came
first. Placement blockages in a band 3.24 um deep in front of every pin edge
moved the cells and hold buffers away from the pins, and a second run also gave
that band no M2 or M3 capacity so that the nets reached the pins on M4. Both
stopped with the same twelve errors.

The cause was the SRAMs' height. Each pin is a 24 nm square on M4, and the
floorplan script placed the SRAMs with every pin centre 12 nm off its M4 track.
The script's comment took the pins' offset from the origin as 27.892 um in
place of 0.004 um past a whole number of pitches, and added instead of
subtracting. With the origin 4 nm below an M4 track, every pin is on its track.
SRAMs 0 to 4 and 8 had the same offset. The errors all came from one batch of
workers, and the run stopped after it, so their pin edges were never routed in
the failing runs.

First routed top and its whole sign-off run
-------------------------------------------

With the pins on their tracks the top routed (``make rx-route rx-final``, 8
threads): global route without overflow, and detailed route from 4,052
violations after the first iteration to 555, 277, 1, 1 and 0, in about 27
minutes. The finished top has 19,905 cells of its own, of which 8,084 are
timing repair buffers, most of them hold buffers on the scan inputs of the
top's 2,444 registers and on the SRAM inputs.

``signoff run signoff/d2d_rx.toml --record`` on that layout gave SIGNOFF FAIL,
26 checks passed and three failed:

- ``slack``: hold at the PHY pins, as above, -107.8 ps at SS on 648 PHY pins
  and two partition scan inputs. Setup +75.8 ps at SS.
- ``routing``: eight shorts, one a partition, ``VSS to the obstruction of
  u_lane0 on M2 at 27.378 3.514 um``. The partitions sit on a row boundary, and
  the top's M1 and M2 supply rail along that boundary (3.501 to 3.519 um) runs
  under the whole row and touches each partition's M2 obstruction.
- ``ir``: VSS drop 2.15 % against the top's 2 %, 15 mV at the clock buffer of
  SRAM 7, with VDD within its share. The drop is spread over the SRAM band and
  the lane slices (10 to 15 mV), not one spot.

DRC (1,299 s), LVS, equivalence, crossings, mutants, coverage, gate-level
simulation, power (141.9 mW for the block) and clocks passed.

Fixes for the next run: one row is cut above and below every macro
(``MACRO_ROWS_HALO_Y`` of 0.27 um), which takes the rail off the partitions'
edge, and the top's M6 straps are twice as dense (pitch near 5.4 um), since
the core grid's M5 straps in the slice band were fed from M6 every 10.8 um only.

Second routed top
-----------------

The second run (``make rx-redo-floorplan rx-place rx-cts rx-route rx-final``, 8
threads) routed from 4,359 violations after the first iteration to 388, 271
and 0. Its whole sign-off run gave SIGNOFF FAIL with 25 checks passed:

.. list-table::
   :header-rows: 1

   * - item
     - first routed top
     - second routed top
   * - setup at SS
     - +75.8 ps
     - +32.3 ps
   * - hold, PHY pins aside
     - +6.0 ps (FF)
     - +0.6 ps (FF, functional); -7.1 ps (FF, shift)
   * - hold at the PHY pins
     - -107.8 ps
     - -107.8 ps
   * - shorts at the partitions' edge
     - 8
     - 8
   * - VSS drop
     - 2.15 %
     - 2.04 %
   * - slew
     - passes
     - 353.5 ps against 320 ps at one driver
   * - top's own cells, timing repair buffers
     - 19,905, 8,084
     - 18,818, 6,995

The denser M6 straps took the VSS drop down by a tenth, not below the 2 %
share. The row halo did not cut the row under the partitions, so the shorts
remain: the cut keeps a row whose edge only touches the halo. The shift-mode
hold miss is the head of chain 18 (``scan_in[18]`` to
``u_release.head_sample[29]``), reached through the port buffer alone. The
slew miss is an INVx3 that drives ``rel_seq[0]`` to all eight partitions over
about 330 um. Each open item is listed in ``signoff/pending`` with its cause.
Flat timing and the clock report across both levels are in ``runs/checks.rst``;
the ``core_clk`` skew over both levels rose from 83.0 to 104.4 ps, over its
100 ps limit, because the top's tree reaches the eight partition pins from 176 to 220 ps
after the port at SS.

Not done here: an ECO on the routed top for the slew and shift hold misses,
the rail cut under the partitions, the balance of the partition clock pins and
the IR fix. Each needs another run of the top.

Third routed top: rail cut, partition clock pins balanced, full bump array
---------------------------------------------------------------------------

Changes to the flow (``make rx-redo-floorplan rx-place rx-cts rx-route
rx-final``, 8 threads, 63 minutes):

- The tap cell step cuts rows by each macro's own halo, not by
  ``MACRO_ROWS_HALO_Y``, and the floorplan gave the partitions no halo below.
  Each partition now has a halo of one row below it, which cuts the row under
  it and with it the supply rail along its edge.
- After the tree, every partition ``core_clk`` pin that comes early gets a
  clock buffer in front of it, of the size that brings it nearest the latest
  pin (``flow/d2d_rx/balance.tcl``). At the slow corner with placement
  parasitics the pins went from 181.0 to 225.7 ps (44.7 ps apart) to 218.0 to
  234.1 ps (16.1 ps apart), with seven buffers.
- Slew and capacitance are repaired with 20 % to spare.
- The flow repairs hold at the heads of the top's chains 16 to 19 against a
  shift budget 80 ps earlier than the top's own (flow constraints), for flat
  timing of the block, whose budgets count from both levels' registers.
- The bump array fills the die: 10 by 3 bumps at the 40 um pitch where there
  were 9 by 3, with every 16 um pad inside the die.

Global route without overflow; detailed route from 4,594 violations after the
first iteration to 436, 223 and 0. ``signoff run signoff/d2d_rx.toml
--record`` gave SIGNOFF FAIL with 25 checks passed:

- ``routing``, ``electrical`` and the shift-mode hold failed only because their
  rows in ``signoff/pending`` no longer had anything under them: the shorts,
  the ``rel_seq[0]`` slew and the chain 18 hold are gone. DRC passed (1,163 s).
- ``slack``: setup +28.7 ps at SS, from ``mesh_credit[0]`` through six hold
  buffers to ``u_mesh_port.credit_return[0]``; hold at the PHY pins -107.8 ps
  as before (the tool row).
- ``ir``: VSS drop 2.47 %, 17.3 mV at (171.3, 89.9) um, in the first row of
  lane slice registers above the partitions and between two VSS bumps 40 um
  apart, where the nine-column array had a VSS bump 19 um away. VDD 1.64 %.

The project's checks on this top: ``core_clk`` over both levels from 421.2 to
517.1 ps at SS, skew 96.0 ps (46.9 ps at FF), which passes; flat timing passes
in the shift mode at both corners and in the functional mode at FF, and misses
setup at SS by 11.3 ps on the same ``mesh_credit`` path. In flat timing the
budget counts from the mean arrival over both levels, which the partitions'
registers set, and the top's registers now come about 45 ps before them.
Utilization 70.5 %, 18,576 cells of the top's own, SLVT 4.6 %.

Fixes for the next run: the top's register tree is brought to the partitions'
mean arrival by buffers in front of its test clock mux, and the core grid's M5
straps (16 pairs a partition pitch) and M7 straps (pitch 2.7 um) are twice as
dense.

Fourth routed top: register tree aligned, denser core straps
------------------------------------------------------------

Changes to the flow (``make rx-redo-floorplan rx-place rx-cts rx-route
rx-final``, 8 threads, 73 minutes): the core grid's M5 straps are 16 pairs a
partition pitch and its M7 straps 2.7 um apart, twice as dense as before; and
after the partition pins are balanced, buffers in front of the core_clk input
of the top's test clock mux bring the top registers' mean arrival to the
partitions' registers', that is the mean of the partition pins plus the
partition's own mean insertion of 272.6 ps (measured on the routed partition
at SS with 5 % OCV). At the slow corner with placement parasitics the
partition pins went from 176.8 to 206.4 ps to 197.9 to 215.0 ps with four
buffers, and one BUFx24 took the top registers' mean from 440.8 to 471.0 ps
against the partitions' 477.9 ps.

Global route without overflow; detailed route from 4,663 violations after the
first iteration to 604, 347, 5, 3, 3 and 0. ``signoff run signoff/d2d_rx.toml
--record``: SIGNOFF FAIL with 25 checks passed. DRC (1,606 s), LVS, equivalence,
crossings, bench, coverage, mutants, gate-level simulation, power (142.2 mW)
and clocks passed. Against the third top:

.. list-table::
   :header-rows: 1

   * - item
     - third routed top
     - fourth routed top
   * - setup at SS
     - +28.7 ps
     - +21.0 ps (``mesh_credit[1]``)
   * - hold, PHY pins aside
     - passes
     - +25.4 ps SS, +7.3 ps FF functional; +33.9 ps SS, +7.2 ps FF shift
   * - hold at the PHY pins
     - -107.8 ps
     - -107.8 ps (the tool row)
   * - shorts
     - 0
     - 0
   * - VDD, VSS drop
     - 1.64 %, 2.47 %
     - 1.46 %, 1.97 %
   * - slew
     - passes
     - 417.6 ps against 320 ps at ``place3763/A`` (SS)
   * - ``core_clk`` skew over both levels (own check)
     - 96.0 ps SS, 46.9 ps FF
     - 83.2 ps SS, 78.9 ps FF
   * - flat timing (own check)
     - setup -11.3 ps func SS
     - hold -10.3 ps func FF (``mesh_credit[0]``)

The slew miss is a BUFx2 about 120 um from the BUFx2 that drives
``test_mode`` to it and to partitions 4 and 5; repair with 20 % to spare left
the routed net too long. The flat hold miss lies between the block's mean
arrival, which the partitions' registers set, and the top's register that
takes ``mesh_credit[0]``: the register tree was aligned at SS, and at FF the
top's tree, whose delay is more wire than cell, comes relatively later.

ECO round on the fourth top (failed)
------------------------------------

``make rx-eco`` (``flow/d2d_rx/eco.tcl``, 8 threads, 43 minutes) read the
routed database and its SPEF at both corners, repaired slew and capacitance
with 20 % to spare and hold with no margin, legalized only the new and resized
cells, rerouted the nets on them and ran the flow's final report and GDS on
the result. It inserted five buffers in eight nets and resized one cell, found
no hold miss, and routed the 12 changed nets to 0 violations after six
iterations. Sign-off of that layout then failed ``electrical`` with more than
before: the old miss was gone, but slew reached 512.1 ps at ``place3419/A`` and
508.6 ps at ``_15832_/A``, and ``wire10577/Y`` drove 27.0 fF against 23.0 fF.
The repair had no parasitic estimate for the nets it created (EST-0027, wire
load models), so it sized and placed the new buffers blind, and the rerouted
nets came out long. The round is not used.

An earlier trial of the same script on the second routed top, with the flow's
15 ps hold margin, inserted 221 hold buffers and six slew buffers and routed
419 nets to 0 violations in 60 minutes at 4 threads; it was a trial of the
script only and was not signed off.

Second ECO round on the fourth top
----------------------------------

The resizer's EST-0027 warning meant that it had no wire at all on the routed
database, not only on its new nets. The stage was rewritten (commit e30c506,
``make rx-eco``, 4 threads, about 45 minutes): each driver of a slew or
capacitance miss is sized up within its flavour, on the extracted wire, to the
smallest buffer that brings every pin of its net within 90 % of the limit; and
the hold buffers on the ``mesh_credit[0]`` path are changed to the super-low
flavour, with super-low buffers added in front of the register.

Sizing ``place3764`` on the extracted wire, ``place3763/A`` went to 356.7 ps
with BUFx3, 306.7 ps with BUFx6f, 285.2 ps with BUFx12 and 276.1 ps with
BUFx24: the net's wire (40.7 fF) sets the slew. BUFx12 was chosen.

The ``mesh_credit`` window: the input has 650 ps late and 0 ps early, and in
flat timing the port budget counts from the mean arrival over both levels,
which the partitions' registers set. The mesh port's registers at the end of
the top's tree, whose delay is more wire than cell, come 66 ps before that mean
at SS and 82 ps after it at FF. The flow's five hold buffers on the path are
of the regular flavour, whose delay at SS is about 2.5 times that at FF; a
super-low buffer's is about 2.0 times (flat trial in sta, one added buffer:
27.2 ps at SS for 10.9 ps at FF regular, 16.5 ps for 8.1 ps super-low). The
five were made super-low and four super-low buffers added, within 10 ps of the
late arrival that the flow left: in the stage's own estimate, without the new
wires, the late arrival went from 1343.8 to 1352.6 ps and the early one from
446.4 to 464.2 ps.

Ten cells were added, resized or moved and 14 nets rerouted; detailed routing
went from 92 violations through 26, 26, 4 and 4 to 0, and antenna checking
found none. On the extracted result ``place3763/A`` has 147.3 ps of slew (the
rerouted net is shorter than the old one) and no slew or capacitance miss is
left.

``signoff run signoff/d2d_rx.toml --record`` on the ECO's layout: SIGNOFF FAIL
with 27 checks passed. ``electrical`` failed only because the pending row for
the old slew miss no longer matched a miss; with the row removed,
``--only electrical,slack`` passed ``electrical`` (13 of 13) and left ``slack``
open on the tool row alone. DRC, LVS, routing, IR drop, equivalence,
crossings, bench, coverage, mutants, gate-level simulation, power and clocks
passed as before.

.. list-table::
   :header-rows: 1

   * - item
     - fourth routed top
     - after the second ECO round
   * - setup at SS
     - +21.0 ps (``mesh_credit[1]``)
     - +21.3 ps (``mesh_credit[1]``); ``mesh_credit[0]`` +33.2 to +23.3 ps
   * - hold, PHY pins aside
     - +25.4 ps SS, +7.3 ps FF functional; +33.9 ps SS, +7.2 ps FF shift
     - +25.5 ps SS, +7.3 ps FF functional; +34.0 ps SS, +8.4 ps FF shift
   * - hold at the PHY pins
     - -107.8 ps
     - -107.8 ps (the tool row)
   * - slew
     - 417.6 ps at ``place3763/A`` (SS)
     - passes; 147.3 ps there
   * - flat timing, func FF hold (own check)
     - -10.3 ps (``mesh_credit[0]``)
     - +4.3 ps (``mesh_credit[1]``); ``mesh_credit[0]`` +7.7 ps
   * - flat timing, func SS setup (own check)
     - +25.7 ps
     - +31.5 ps (``mesh_credit[1]``); ``mesh_credit[0]`` 38.0 to 33.5 ps
   * - top cells, utilization
     - 20,533, 70.8 %
     - 20,537, 70.8 %

The hold figures apart from the PHY pins are the worst hold slacks in
sign-off's per-endpoint tables with the PHY paths left out: functional
``scan_in[10]`` into ``u_lane5`` at SS and ``scan_in[6]`` into ``u_lane3`` at
FF; in the shift mode ``mesh_line[499]`` to ``mesh_line[484]`` at FF, where the
fourth top had ``mesh_credit[0]`` at +7.2 ps.
