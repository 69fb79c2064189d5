Project checks
==============

Short excerpts of the project's own checks (``make checks``) on the routed
levels. Each check was also run on a bad input and failed as it must
(``make checks-bad``). The partition's figures come from its ``6_final``
database of ``runs/lane-route-study.rst``, the top's and the flat figures from
the ECO stage's layout of the fourth routed top (its second round, commit
e30c506, ``runs/top-route.rst``).

Partition, from its own layout
------------------------------

``make check-four-state check-scan check-gray check-clocks`` on the partition's
``6_final`` database and SPEF.

Four-state simulation (Icarus, whole block from RTL)::

    Checked 3196 core cycles from edge 6 after the core reset's release
    Seen: 1175 lines on mesh_valid, 3 replay requests (3 restarts), 2 configuration answers
    FOUR-STATE PASS

Scan shift through the partition's two chains::

    chain  0: expected  1683 registers,     inverted; measured  1683,     inverted; 0 unknown bits after the fill
    chain  1: expected  2143 registers,     inverted; measured  2143,     inverted; 0 unknown bits after the fill
    SCAN PASS

Gray pointer buses at SS (the partition is placed eight times, so these two
buses stand for all 16)::

    bus                 skew ps     limit ps     delay ps       limit ps
    write_pointer          18.1          200         94.0    under 800.0
    read_pointer           43.4          200        153.7    under 800.0
    GRAY PASS

and at FF 10.4 and 20.9 ps of skew, 48.9 and 76.8 ps of delay.

Clock arrivals of the partition alone, from its own clock pins, at SS::

    clock      registers  earliest ps    latest ps   skew ps  insertion max  skew max
    core_clk        2160        225.9        289.5      63.6            595       100
    rclk            1696        242.4        273.8      31.4            350        80
    CLOCK PASS

Whole block
-----------

Release decision to the mesh stop port (``make check-release-latency``, Icarus,
whole block on the frozen RTL). The four-state bench's traffic
runs with lanes 300 ppm apart and a mesh stop that grants 16 credits, so no
line waits for a credit. Each line on ``mesh_valid`` is found among the lines
sent, and its sequence number names the release that sent it::

    Release to mesh port: 1175 of 1175 lines measured, 7 to 7 core cycles, limit 10
    RELEASE LATENCY PASS

With two credits granted (``make check-release-latency-bad``) lines wait in the
buffer and the check fails (``sequence 40 took 35 cycles``). A line that waited
64 releases or more would be paired with a later release of its sequence
number, so the check reads such a wait as a short one. Only the first lines of
a backlog are then caught, which is enough to fail it.

Scan shift through all 20 chains of the block, the eight partition instances
included (``make check-scan-block``, Icarus)::

    chain  0: expected  1683 registers,     inverted; measured  1683,     inverted; 0 unknown bits after the fill
    chain  1: expected  2143 registers,     inverted; measured  2143,     inverted; 0 unknown bits after the fill
    ...
    chain 16: expected   610 registers, not inverted; measured   610, not inverted; 0 unknown bits after the fill
    chain 19: expected   610 registers, not inverted; measured   610, not inverted; 0 unknown bits after the fill
    SCAN PASS

Clock arrivals over both levels, flat, at SS (``make check-clocks-flat``)::

    clock      registers  earliest ps    latest ps   skew ps  insertion max  skew max
    core_clk       19724        421.6        505.2      83.6            595       100
    rclk0           1696        243.5        275.0      31.4            350        80
    core_clk      9 SRAM clock pins from 433.9 to 463.1 ps, not counted
    CLOCK PASS

Every ``rclkN`` gives the same figures. At FF ``core_clk`` runs from 256.9 to
336.1 ps (79.2 ps of skew) and passes. The second routed top had 104.4 ps at
SS, before the partitions' clock pins and the top's register tree were
balanced after the tree.

Utilization, channels and SLVT share (``make check-floorplan-metrics``)::

    level           cells       SLVT     SLVT %  utilization %   unplaced
    d2d_lane         9865        983       10.0           65.2          0
    d2d_rx          20537        852        4.1           70.8          0
    block           99457       8716        8.8
    u_lane0 to u_lane1            4.428       12.0
    FLOORPLAN METRICS PASS

Flat timing of both levels in sta, each level's final netlist and SPEF, one mode
and corner a session (``make check-flat``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - hold TNS
     - worst hold endpoint
   * - func, SS
     - +31.5 ps
     - +7.3 ps
     - 0
     - ``u_lane3/u_deskew.lane_word[51]`` (SI)
   * - func, FF
     - +185.6 ps
     - +4.3 ps
     - 0
     - ``u_mesh_port.credit_return[1]`` (from ``mesh_credit[1]``)
   * - shift, SS
     - +256.6 ps
     - +19.1 ps
     - 0
     - ``u_lane0/u_fifo.u_write_pointer_sync.first_stage[3]``
   * - shift, FF
     - +483.3 ps
     - +3.7 ps
     - 0
     - the same

In the shift mode scan_en holds every scan flop's mux on its scan input, and
the kit's Liberty gives the D pin's checks no condition on SE, so the analysis
would time the functional inputs into D against ``scan_clk``. The check leaves
out the D checks of the 33,048 scan flops whose SE is at logic 1 in that mode,
after proving from each scan flop's next state in the corner's Liberty that it
does not depend on D with SE at 1; checks into SI and every other pin stay.
With the constraints' ``scan_en`` case left out the rule refuses to apply
(``make check-flat-shift-bad``). On the fourth top without the ECO, the rule
took shift FF hold from -23.4 ps (``mesh_credit[0]`` and PHY inputs into D)
to +3.7 ps; sign-off itself still times those D checks at the top, where they
pass.

The functional FF miss of the fourth top, -10.3 ps at ``mesh_credit[0]``, lay
between the block's mean arrival, which the partitions' registers set and from
which flat timing counts the port budgets, and the mesh port's register at the
end of the top's tree: 66 ps before the mean at SS and 82 ps after it at FF.
The ECO stage's super-low hold buffers on that path took it to +7.7 ps, with
its setup at SS from +38.0 to +33.5 ps (``runs/top-route.rst``).
