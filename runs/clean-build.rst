Clean rebuild and sign-off
==========================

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
