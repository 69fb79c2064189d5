Release 3.1: shift-mode hold at mesh_credit
===========================================

Release 3.0 signed off the partition at both grades and left the top open on
hold. Apart from the PHY pins under the ``tool:`` rows, one miss was the
design's own: sign-off's shift-mode hold on the D pins of the two
``mesh_credit`` registers, -5.5, -3.8 and -4.9 ps at SS, TT and FF. Release
3.1 closes it at its cause and changes nothing else in the design. Its build
inputs are those of ee0d882. The partition is release 3.0's, and the top is
built again from its floorplan on release 3.0's outlines.

The cause
---------

The input's 0 ps hold budget counts from a reference register at the mean
``scan_clk`` arrival. Sign-off derates that register's clock path early and
the credit register's late, with no common-path credit between them, so
every picosecond of clock path that the two share costs 10 % of itself in
the check. ``scan_clk`` entered on the west edge with the test pins and
reached the top's test clock mux over three BUFx16f repeaters. The
report of release 3.0's sign-off at SS shows that shared path, early and
late::

      16.0928   16.0928 ^ scan_clk (in)
      26.0513   42.1441 ^ clock_trunk_scan_feed_1/Y (BUFx16f_ASAP7_75t_L)
      20.5847   66.0534 ^ clock_trunk_scan_feed_2/Y (BUFx16f_ASAP7_75t_L)
      20.5295   89.8792 ^ clock_trunk_scan_feed_3/Y (BUFx16f_ASAP7_75t_L)
       4.6848   94.5640 ^ clock_trunk_scan_root/A (BUFx16f_ASAP7_75t_L)
    ...
       5.6475  109.3580 ^ clock_trunk_scan_root/A (BUFx16f_ASAP7_75t_L)

The 14.8 ps between the two arrivals at the scan root is the part of the
shift check's deficit that ``core_clk``, whose pin stands beside its root,
does not pay.

Candidates
----------

The first and third candidates were timed on the extracted top of release
3.0, in OpenROAD with sign-off's own layout, parasitics, libraries and
constraints of the mode and corner, with the change made in the session. The
same session without a change read exactly sign-off's figures (-5.52 and
-3.92 ps at SS). The second candidate had been built as release 3.0's fifth
trial, and its figures are sign-off's on that build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - candidate, how it was timed
     - shift hold SS
     - shift hold TT
     - shift hold FF
   * - release 3.0 as built
     - -5.5
     - -3.8
     - -4.9
   * - 1. ``scan_clk`` beside ``core_clk``: the scan root's input moved onto
       the port's net, the feed left without load
     - +6.6
     - +6.4
     - +3.9
   * - 2. the credit registers' chain one trunk stage higher (four
       regular-Vt buffers), built in release 3.0's fifth trial
     - -2.1
     - +1.9
     - +2.8
   * - 3. HB1xp67 in place of each credit input's hold buffer
     - -2.7
     - -1.8
     - -3.4

The first candidate alone passed at every corner and costs no setup. The
second left SS 2.1 ps short, and the third gained 2.8 ps of hold at SS for
5.6 ps of functional setup at 18 Gb/s (+29.7 to +24.1 ps).
The first candidate also took the PHY pins' shift misses at FF, under the
``tool:`` row, from 504 to 59 in the same timing. It was carried alone.
The ``scan_clk`` pin now stands between ``mesh_credit[1]`` and ``core_clk``,
0.144 um from ``core_clk``, so that no mesh stop pin moved
(``make pin-order-check`` passes against release 2.0's orders), and the
feed is gone (``flow/d2d_rx/placement.tcl``, ``clock_trunk.tcl``).

The north-west tap
------------------

The tree builder grows one level fewer below a tap with few registers. In
release 3.0 the north-west tap's 192 registers had two levels below it and
the other seven taps three, and its registers came about 17 ps before the
others' at SS (flat, extracted). ``flow/d2d_rx/post_cts.tcl`` now counts the
buffers from each trunk tap to its registers and puts a buffer of the tree's
own root size in front of each shallower tree, one for each missing level,
before the top's clock is balanced. The flow's log of the build::

    Tap clock_trunk_top_0_0_0: 2 levels, now 3
    Tap clock_trunk_top_0_0_1: 3 levels, now 3

The SRAMs' own buffers on the taps are left as they were.

The clock's aim
---------------

The flow aims the top's registers ``RX_TOP_ESTIMATE_LATE`` (10 ps) past its
placement estimate of the partitions' mean, which the second build of
release 3.0 measured. The aim acts where the flow balances the top's clock,
so it is measured there: the estimate's offset from the target without the
aim, against the extracted top's offset from the block's mean (flat timing,
each register midway between early and late).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - build
     - estimate at balance
     - extracted, SS
     - estimate less extraction
   * - second build of 3.0 (4c6b428), no aim
     - within 0.2
     - -10.2
     - 10.0 to 10.4
   * - 3.0 (402a20d)
     - +9.0
     - +0.2
     - 8.8
   * - 3.1 (ee0d882)
     - +10.1
     - +0.1
     - 10.0

The builds agree within 1.6 ps, and this one reads the constant itself, so
the constant stays. At FF, where the flow does not aim, the extracted top's
registers are 0.2 ps after the block's mean (3.0: 1.0 ps). Two other readings of the same estimate differ more:

- After balancing, the flow legalizes its buffers and moves the credit
  registers. Its final estimate of the top's mean is then 2.4 ps later
  (0.8 ps in 3.0), so estimate less extraction reads 12.3 ps (9.6 ps).
  The aim covers that step, since it comes after the balance.
- Counted from the partitions' pins with late arrivals alone, the top's
  tree reads 15.8 ps later in the estimate than extracted at SS and 9.7 ps
  at FF (13.1 and 7.4 ps in 3.0). This leaves out the partition's own
  insertion, which the flow takes from the partition's extraction.

Results
-------

Release 3.0's figures come from its clean build of 402a20d and release
3.1's from the clean build of ee0d882 (``runs/clean-build.rst``). Sign-off
figures are from ``signoff run`` of each configuration. Flat figures are from
``make check-flat`` and ``check-clocks-flat``. The ``scan_clk`` rows come from
flat timing of the shift mode at the registers that ``scan_clk`` reaches
without a clock gate, since OpenSTA passes no edge through a clock gate whose
test enable is held at 1 (2,453 in the top, 629 in each partition).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, ps
     - 3.0
     - 3.1
   * - sign-off, ``mesh_credit`` hold, shift, SS, TT, FF
     - -5.5, -3.8, -4.9
     - +15.1, +12.0, +8.7
   * - sign-off, ``mesh_credit`` hold, func, SS, TT, FF
     - +12.5, +9.8, +6.1
     - +18.7, +14.5, +10.5
   * - sign-off, ``mesh_credit`` setup, func, SS, 16 and 18 Gb/s
     - +140.9, +29.7
     - +134.4, +23.2
   * - sign-off, top setup WNS, 16 and 18 Gb/s
     - +130.4, +19.2 (``scan_out[10]``)
     - +134.4 (``mesh_credit[0]``), +23.2 (``mesh_credit[0]``)
   * - sign-off, PHY pins failing shift hold at FF (worst)
     - 504 (-10.9)
     - 355 (-5.9)
   * - flat, func, SS, setup WNS, 16 and 18 Gb/s
     - +135.3, +24.1
     - +128.9, +17.7 (``mesh_credit[0]``)
   * - flat, func, hold WNS, SS and FF
     - +6.5, +2.8
     - +13.0, +7.8 (``mesh_credit[1]``)
   * - flat, shift, hold WNS, SS and FF
     - +35.0, +9.4
     - +35.0, +11.8
   * - credit registers against the block's mean, SS and FF
     - -7.7, -14.9
     - -12.5, -19.1
   * - mesh stop port registers against the block's mean, SS
     - -21.9 to +12.5
     - -12.5 to +10.4
   * - mesh stop port registers against the block's mean, FF
     - -14.9 to +10.7
     - -19.1 to +8.9
   * - top's registers against the block's mean, SS and FF
     - +0.2, +1.0
     - +0.1, +0.2
   * - ``core_clk`` insertion and skew over both levels, SS
     - 481.2, 79.7
     - 481.2, 79.1
   * - ``scan_clk`` insertion and skew, top, SS and FF
     - 594.1 and 80.5, 361.3 and 55.9
     - 483.3 and 75.6, 289.4 and 52.0
   * - ``scan_clk`` insertion in the partitions, SS and FF
     - 634.7 to 639.3, 393.0 to 397.0
     - 534.4 to 539.8, 328.9 to 333.0
   * - ``scan_clk`` skew in each partition, SS and FF
     - 35.7, 25.9
     - 35.7, 25.9
   * - top's repair buffers
     - 1,229
     - 1,163
   * - top's placed cells, block's power at 1.0 GHz
     - 14,418, 140.44 mW
     - 14,352, 140.39 mW

The shift check at the credit registers now reads 2 to 4 ps less than the
functional one, where it read 18 ps less at SS in 3.0. The credit registers
came 4.8 ps earlier against the block's mean at SS than in 3.0, with the
other registers of their tap 4 ps earlier as well: the new buffer puts the
north-west tap's 192 registers 18 ps later (from 384 to 403 ps at SS, inside
the other taps' 392 to 409 ps), which the balance takes back from every tap. That gave the credit input 6 ps more functional hold
and cost it 6.4 ps of flat setup and 6.5 ps of sign-off setup at 18 Gb/s.
It is now the worst setup path of the top and of the block at that grade,
+23.2 ps in sign-off and +17.7 ps flat, where release 3.0's worst was
+19.2 ps at ``scan_out[10]``. The top's repair buffers fell from 1,229 to
1,163, of them 226 behind the partitions' outputs (238), and ``scan_in[6]``
into ``u_lane3`` passes functional hold at FF again. The credit registers stay inside the port
registers' 30 ps window at both corners, -12.5 ps at SS and -19.1 ps at FF.

What is still open
------------------

The top is still OPEN on hold at both grades, on the ``tool:`` parts of the
rows alone. The PHY pins miss functional hold by -98.0 ps at SS, because
sign-off's budget helper leaves the hardened partitions out and counts the
PHY budget from the ideal edge. In the shift mode 355 PHY pins miss at FF
(worst -5.9 ps), whose budget the helper counts from the top's registers.
Flat timing of both levels passes both.

Not checked: the aim is measured on three builds with one partition; a
different partition would have to be measured again. The first and third
candidates were timed with the change made in the timer, not built, and the
first kept the parasitics of the old port wire. The build read 8.5, 5.6 and
4.8 ps more than that estimate at SS, TT and FF, most of it from the credit
registers, which the build clocked earlier against the block's mean.
