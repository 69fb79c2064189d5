Runs
====

Each row is one flow run that decided something. Slack is at SS for setup and
at the named corner for hold, in ps. Records with the tool's lines, the cause
and the fix are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - ``d2d_lane``
     - synthesis, depth 16, 20, 24
     - 
     - 
     - 
     - 
     - 
     - 6,502 to 7,545 cells
     - ``lane-first-synthesis.rst``
   * - ``d2d_lane``
     - ``3_place``
     - +144.4
     - 0
     - +10.8 SS
     - 
     - 
     - 8,527 cells, 58.7 %
     - ``lane-place-cts.rst``
   * - ``d2d_lane``
     - ``4_cts``
     - +50.2
     - 0
     - +10.0 FF
     - 
     - 
     - 9,909 cells, 65.3 %
     - ``lane-place-cts.rst``
   * - ``d2d_rx``
     - ``3_place``
     - +155
     - 0
     - -32 FF (before repair)
     - 
     - 
     - 13,540 cells
     - ``top-place-cts.rst``
   * - ``d2d_rx``
     - ``4_cts``
     - +57
     - 0
     - -112 SS at PHY pins
     - 
     - 
     - 15,879 cells
     - ``top-place-cts.rst``
   * - ``d2d_lane``
     - detailed route, 2 iterations, stopped
     - 
     - 
     - 
     - 0
     - 947
     - 
     - ``lane-route-study.rst``
   * - ``d2d_lane``
     - ``6_final``
     - +55.0
     - 0
     - +6.8 FF
     - 0
     - 0
     - 2,197 um2, 65 %
     - ``lane-route-study.rst``
   * - ``d2d_lane``
     - sign-off, whole, both modes
     - +40.9
     - 0
     - +3.5 FF (shift)
     - 0
     - 0
     - 2,175 um2, 65.2 %
     - ``lane-signoff.rst``
   * - ``d2d_rx``
     - detailed route, stopped at iteration 0 (three runs)
     - 
     - 
     - 
     - 0
     - DRT-0255 on SRAM pins
     - 
     - ``top-route.rst``
   * - ``d2d_rx``
     - ``6_final``, sign-off whole, both modes
     - +75.8
     - 0
     - -107.8 SS at PHY pins
     - 0
     - 0 (8 shorts at the partitions' edge)
     - 19,905 cells, 70.7 %
     - ``top-route.rst``
   * - ``d2d_rx``
     - ``6_final``, sign-off whole, both modes (second route)
     - +32.3
     - 0
     - -107.8 SS at PHY pins; -7.1 FF shift
     - 0
     - 0 (8 shorts at the partitions' edge)
     - 18,818 cells, 70.5 %
     - ``top-route.rst``
   * - ``d2d_rx``
     - ``6_final``, sign-off whole, both modes (third route)
     - +28.7
     - 0
     - -107.8 SS at PHY pins
     - 0
     - 0
     - 18,576 cells, 70.5 %
     - ``top-route.rst``
   * - ``d2d_rx``
     - ``6_final``, sign-off whole, both modes (fourth route)
     - +21.0
     - 0
     - -107.8 SS at PHY pins
     - 0
     - 0
     - 20,533 cells, 70.8 %
     - ``top-route.rst``
   * - ``d2d_rx``
     - ECO round on the fourth route, signed off up to ``electrical`` (failed)
     - 
     - 
     - 
     - 
     - 0
     - five buffers added
     - ``top-route.rst``
   * - ``d2d_rx``
     - ECO, second round on the fourth route: sign-off whole, both modes
     - +21.3
     - 0
     - -107.8 SS at PHY pins (tool row); +7.3 FF elsewhere
     - 0
     - 0
     - 20,537 cells, 70.8 %
     - ``top-route.rst``
   * - both levels
     - clean rebuild of a698ba4, ``make signoff``: partition PASS, top OPEN on the
       tool row
     - +21.3
     - 0
     - -107.8 SS at PHY pins (tool row); +7.3 FF elsewhere
     - 0
     - 0
     - databases byte for byte as recorded
     - ``clean-build.rst``
   * - both levels
     - clean rebuild of 0538749 on a new machine, ``make signoff``: partition
       PASS, top OPEN on the tool row
     - +21.3
     - 0
     - -107.8 SS at PHY pins (tool row); +7.3 FF elsewhere
     - 0
     - 0
     - every recorded figure unchanged
     - ``clean-build.rst``
   * - both levels
     - clean rebuild of 7c8ceb4, ``make signoff``: partition PASS, top OPEN on
       the tool row
     - +21.3
     - 0
     - -107.8 SS at PHY pins (tool row); +7.3 FF elsewhere
     - 0
     - 0
     - databases byte for byte those of 0538749
     - ``clean-build.rst``
   * - ``d2d_lane``
     - ``6_final``, pointer exceptions bound to their clocks, hold margin 14
       ps; margins of 17 and 20 ps stopped the tree stage (RSZ-0060)
     - +38.8
     - 0
     - +8.6 FF (shift)
     - 0
     - 0
     - 10,304 cells, 66.2 %
     - ``closure.rst``
   * - ``d2d_rx``
     - detailed route with the clock trunk at double width on M4 and M5,
       stopped at iteration 20
     -
     -
     -
     - 0
     - 118
     -
     - ``closure.rst``
   * - ``d2d_rx``
     - clock trunk, M6 supply pair, ECO stage: sign-off whole, both modes
     - +38.5
     - 0
     - -103.8 SS and -15.5 FF (shift) at PHY pins (tool rows); +8.4 FF
       elsewhere
     - 0
     - 0
     - 16,509 cells, 70.2 %
     - ``closure.rst``
   * - both levels
     - clean rebuild of df51cac (release 1.0), ``make signoff``: partition
       PASS, top OPEN on the tool rows; ``--release``: partition PASS, top FAIL
     - +38.5
     - 0
     - -103.8 SS and -15.5 FF (shift) at PHY pins (tool rows); +8.4 FF
       elsewhere
     - 0
     - 0
     - databases byte for byte as recorded
     - ``clean-build.rst``
   * - ``d2d_lane``
     - ECO 1 on ``6_final``
     - +40.7
     - 0
     - +8.6 FF
     - 
     - 0
     - 72 cells added, 25 removed, 725 nets routed again
     - ``eco1.rst``
   * - ``d2d_lane``
     - ECO 1 on ``6_final``, release 1.2: parity trees of the patched
       synthesis copied too; ``SIGNOFF PASS d2d_lane_eco1``
     - +38.4
     - 0
     - +8.5 FF
     - 
     - 0
     - 377 cells added, 323 removed, 1,667 nets routed again
     - ``eco1.rst``
   * - both levels
     - clean rebuild of 8695c26 (release 1.2, records of 0989108), ``make
       signoff``: ``d2d_lane`` and ``d2d_lane_eco1`` PASS, ``d2d_rx`` and
       ``d2d_rx_eco1`` OPEN on the tool rows
     - +38.4 (partition ECO), +38.5 (top)
     - 0
     - -107.2 SS and -15.9 FF (shift) at PHY pins (tool rows); +8.5 FF
       partition
     - 0
     - 0
     - databases byte for byte as the development build, GDS geometry equal
     - ``clean-build.rst``
   * - both levels
     - release 2.0 candidate, partition of a89cf19, top of 75c7384 with the
       ECO stage of 38dd980: partition PASS, top FAIL on its record with the
       tool rows open
     - +37.7 (partition), +21.1 (top)
     - 0
     - +9.6 FF (partition, shift); -102.5 SS and -13.3 FF (shift) at PHY
       pins (tool rows)
     - 0
     - 0
     - 9,890 and 14,481 cells
     - ``recovery.rst``
   * - ``d2d_lane``
     - ``4_cts``, leaves by falling arrival within 40 um
     -
     -
     - scan class 208 buffers against 73
     -
     -
     -
     - ``recovery.rst``
   * - ``d2d_lane``
     - GDS, development: own registers after subtrees, scan inputs repaired
       10 ps early; sign-off timing only
     - +34.6
     - 0
     - +13.5 FF (both modes)
     -
     -
     -
     - ``recovery.rst``
   * - ``d2d_rx``
     - ``4_cts``, leaves entered at least 8 um from the last register
     -
     -
     - scan class 36 buffers against 88
     -
     -
     -
     - ``recovery.rst``
   * - both levels
     - clean rebuild of 389bcc4: the candidate reproduced
     - +37.7 (partition), +21.1 (top)
     - 0
     - as the candidate
     - 0
     - 0
     - 9,890 and 14,481 cells
     - ``clean-build.rst``
   * - both levels
     - release 2.0, clean rebuild of dcafa7e, ``make signoff``: partition
       PASS, top FAIL on its record with the tool rows open; after
       ``--record``: partition PASS, top OPEN on the tool rows; ``--release``:
       partition PASS, top FAIL on ``slack`` alone
     - +33.4 (partition), +42.1 (top)
     - 0
     - +9.4 FF (partition, both modes); -103.2 SS and -12.2 FF (shift) at
       PHY pins (tool rows)
     - 0
     - 0
     - 9,877 and 14,187 cells; block 93,203
     - ``clean-build.rst``, ``recovery.rst``
   * - ``d2d_rx``
     - ``4_cts`` on a die 15 rows taller (``make rx-trial-tall``)
     -
     -
     -
     -
     -
     - 51,122 um2 die; ``core_clk`` 517.0 ps, skew 78.3 ps at SS
     - ``recovery.rst``
   * - ``d2d_lane``
     - GDS, development: flow hold margin 16 ps; sign-off timing and power
     - +34.4
     - 0
     - +14.0 FF (functional), +10.6 FF (shift)
     - 0
     -
     - 818 hold buffers at the tree stage against 572; 5.274 mW
     - ``recovery.rst``
   * - ``d2d_lane``
     - ``4_cts`` at 18 Gb/s, trial from release 2.0's RTL
     - -0.2 (flow), +3.3 at ``stat_clear``
     - 0
     - +14.2 FF (flow)
     -
     -
     -
     - ``speed-grade.rst``
   * - ``d2d_lane``
     - ``4_cts`` at 18 Gb/s, trial with a 25 ps setup margin in repair
     - 0 (flow)
     -
     - -8.8 FF (flow, RSZ-0064)
     -
     -
     -
     - ``speed-grade.rst``
   * - ``d2d_rx``
     - ``4_cts`` at 18 Gb/s, trial on release 2.0's partition views
     - 0 (flow)
     -
     - ``mesh_credit`` short of the 15 ps margin (RSZ-0064)
     -
     -
     -
     - ``speed-grade.rst``
   * - ``d2d_lane``
     - GDS at 18 Gb/s, development, ``stat_clear`` registered; sign-off
     - +51.4 (18 Gb/s)
     - 0
     - +12.8 FF
     - 0
     - 0
     - 10,006 cells; 5.244 mW at 1.0 GHz
     - ``speed-grade.rst``
   * - ``d2d_rx``
     - ECO stage at 18 Gb/s, development: one inverter sized up, the
       whole top routed again, stopped
     - +18.8 (flow, before the ECO)
     -
     -
     -
     - 49 after two iterations, DRT-1231
     -
     - ``speed-grade.rst``
   * - both levels
     - release 3.0, build of f74759e (partition of 5d85b5f): after
       ``--record``, partition PASS at both grades, top OPEN (16 Gb/s) and
       FAIL (18 Gb/s) on hold
     - +174.1 and +66.0 (partition), +141.3 and +30.1 (top), at 16 and
       18 Gb/s
     - 0
     - +11.9 FF (partition); top -25.3 FF shift and -15.1 FF functional at
       ``mesh_credit``, -98.0 SS at PHY pins (tool)
     - 0
     - 0
     - 9,853 and 14,514 cells; block 93,338
     - ``clean-build.rst``, ``speed-grade.rst``
   * - ``d2d_rx``
     - release 3.0, build of 4c6b428: views with an input slew limit, credit
       registers one leaf stage early; GDS, ECO stage with nothing to repair,
       ``--record`` OPEN at both grades on hold
     - +133.8 and +22.6 (top), at 16 and 18 Gb/s; flat +4.1 at 18 Gb/s
     - 0
     - top -9.7 FF shift at ``mesh_credit``, +1.5 FF functional; -98.0 SS at
       PHY pins (tool); flat -4.0 FF at ``mesh_credit``
     - 0
     - 0
     - 14,686 cells; block 93,510
     - ``clean-build.rst``, ``speed-grade.rst``
   * - ``d2d_rx``
     - release 3.0, build of 402a20d: regular-Vt balance buffers aimed 10 ps
       past the estimate, credit registers on a regular-Vt chain from their
       tap; GDS, ECO stage with nothing to repair, OPEN at both grades on
       hold
     - +130.4 and +19.2 (top), at 16 and 18 Gb/s; flat +24.1 at 18 Gb/s
     - 0
     - top -5.5 SS, -3.8 TT, -4.9 FF shift at the ``mesh_credit`` registers'
       D pins, +6.1 FF functional; -98.0 SS at PHY pins and -2.8 FF at
       ``scan_in[6]`` (tool); flat +2.8 FF
     - 0
     - 0
     - 14,418 cells; block 93,242
     - ``clean-build.rst``, ``speed-grade.rst``
   * - ``d2d_rx``
     - trial, not released: the credit chain one trunk stage higher, four
       regular-Vt buffers, from the same placement
     - flat +18.9 at 18 Gb/s
     - 0
     - top -2.1 SS shift at the ``mesh_credit`` registers' D pins, +1.9 TT,
       +2.8 FF; +13.7 FF functional; flat +11.0 FF
     - 0
     - not judged
     - 
     - ``speed-grade.rst``
   * - ``d2d_rx``
     - release 3.1, build of ee0d882: ``scan_clk`` beside ``core_clk`` at the
       north edge's centre, the north-west tap's tree one level deeper; top
       from its floorplan on release 3.0's partition, GDS, ECO stage with
       nothing to repair, OPEN at both grades on the PHY pins' hold alone
     - +134.4 and +23.2 (top, ``mesh_credit[0]``), at 16 and 18 Gb/s; flat
       +17.7 at 18 Gb/s
     - 0
     - top +15.1 SS, +12.0 TT, +8.7 FF shift at the ``mesh_credit``
       registers' D pins, +10.5 FF functional; -98.0 SS functional and -5.9
       FF shift at PHY pins (tool); flat +7.8 FF
     - 0
     - 0
     - 14,352 cells; block 93,176
     - ``clean-build.rst``, ``shift-hold.rst``
   * - ``d2d_lane``
     - release 4.0, build of 6ca73d0: 18 spare groups placed after global
       placement, GDS, PASS at both grades
     - +166.7 and +79.4, at 16 and 18 Gb/s
     - 0
     - +10.5 FF, both modes
     - 0
     - 0
     - 10,120 cells, 252 of them spares
     - ``clean-build.rst``, ``spares.rst``
   * - ``d2d_rx``
     - release 4.0, build of 6ca73d0: 22 spare groups placed after global
       placement, GDS, ECO stage with nothing to repair, OPEN at both grades on the PHY pins' functional hold alone
     - +131.6 and +20.4 (top, ``mesh_credit[1]``), at 16 and 18 Gb/s; flat
       +3.9 at 18 Gb/s
     - 0
     - top +14.4 SS, +12.5 TT, +9.5 FF shift at the ``mesh_credit``
       registers' D pins, +11.9 FF functional; -98.4 SS functional at PHY
       pins (tool), shift passes (+0.3 FF); flat +8.6 FF
     - 0
     - 0
     - 14,644 cells, 308 of them spares; block 95,604
     - ``clean-build.rst``, ``spares.rst``
   * - ``d2d_lane``
     - 9a7a27c (realignment repair): GDS, sign-off FAIL on ``goals``
       (outline 3,732.5 um2), run stopped
     - +144.1 at 16 Gb/s
     - 0
     - +7.7
     - 0
     - 0
     - synthesized 1,721.8 um2, 8,977 cells
     - ``realign.rst``
   * - ``d2d_rx``
     - 0cd0a17: global route, stopped on setup
     - -40.9 (flow, ``u_release.most_held[1]``)
     - -89.6
     - n/a
     - 0
     - n/a
     - n/a
     - ``realign.rst``
   * - ``d2d_lane``
     - release 5.0, layout of 0cd0a17 (inputs as bb98453): GDS, PASS at
       both grades
     - +104.4 and +43.4, at 16 and 18 Gb/s
     - 0
     - +13.2, both modes
     - 0
     - 0
     - 8,782 cells synthesized, 3,686.0 um2
     - ``clean-build.rst``, ``realign.rst``
   * - ``d2d_rx``
     - release 5.0, build of bb98453: GDS, ECO stage with nothing to
       repair, OPEN at 16 Gb/s on PHY hold alone, FAIL at 18 Gb/s
     - +91.9 and -19.3 (``u_lane7/lane_head_seq`` to ``u_release.rel_seq[4]``)
     - -52.6 at 18 Gb/s
     - -93.4 SS functional at PHY pins (tool); shift +12.2 SS, +3.2 FF
     - 0
     - 0
     - 12,741 cells synthesized, 50,199.6 um2
     - ``clean-build.rst``, ``realign.rst``
   * - ``d2d_rx``
     - release 5.1, build of c36cd68 on release 5.0's partition: GDS, ECO
       stage with nothing to repair, OPEN at both grades on PHY hold alone
     - +133.2 and +22.0 (``u_lane7`` to ``u_release.next_seq[0]``)
     - 0
     - -93.4 SS functional at PHY pins (tool); shift +16.3 SS, -1.7 FF at
       four PHY pins (tool)
     - 0
     - 0
     - 12,723 cells synthesized, 50,199.6 um2
     - ``clean-build.rst``, ``realign.rst``
   * - both levels
     - clean rebuild of 8e6f85e (release 5.1's flow inputs), ``make
       signoff``: partition PASS, top OPEN on the ``tool:`` rows, the same
       layout and figures as the build of c36cd68
     - +133.2 and +22.0
     - 0
     - -93.4 SS functional at PHY pins (tool); shift -1.7 FF at four PHY
       pins (tool)
     - 0
     - 0
     - 8,782 and 12,723 cells synthesized
     - ``clean-build.rst``
