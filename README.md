# Mallee-D2DRX

Mallee-D2DRX is the receive side of a lane-striped die-to-die bridge in ASAP7.
Eight lanes arrive as 80-bit PHY words, each on its own recovered clock. Eight
identical hardened partitions (`d2d_lane`) lock to their lane's markers,
descramble it, check its lane CRC and carry its words into the core clock. The
top (`d2d_rx`) releases the eight words of each line together, checks the line
CRC and tag, keeps good lines in a 64-line buffer of nine SRAMs and sends them
to the mesh stop against credits. A bad or missing line is dropped and
replayed from the transmit bridge (go-back-N). One layout serves two speed
grades, 16 Gb/s with `core_clk` and each `rclk` at 1.0 GHz, and 18 Gb/s at
1.125 GHz.

<img src="runs/d2d_rx_final.png" width="600" alt="d2d_rx routed: eight partitions along the south edge, SRAMs above them, port registers at the north edge">

## Status

**Release 5.0 is not signed off.** It is the build of commit bb98453 and
repairs the deskew realignment, which could overflow the leading lane's FIFO
with the skew within 20 words (`runs/realign.rst`). Lanes now discard words
before the latest head while the others fill, and the alignment target moves
past that head by the words that the fullest lane would otherwise hold beyond
its deskew buffer (specification, section "Release and alignment").
The partition passes sign-off at both grades (`SIGNOFF PASS d2d_lane` and `d2d_lane_18g`, recorded in `runs/signoff.csv`). The top of bb98453 was still being routed and signed off when this status was written, so the top's and the block's figures below are still release 4.0's. The partition is one five-site step wider than release 4.0's (42.93 x 85.86 um), so the top's outline (387.666 x 129.492 um) and every pin position of both levels moved, with the pins' order along each edge unchanged (`doc/pins/`, `make pin-order-check`).

## Targets and results

Where a target does not depend on the period, one figure serves both grades.

Release 5.0's partition, from its sign-off at both grades, and the
realignment bench on the RTL of bb98453:

| target | limit | 16 Gb/s | 18 Gb/s | from |
|---|---|---|---|---|
| partition setup and hold at SS and FF | >= 0 | setup +104.4 ps, hold +13.2 ps | setup +43.4 ps, hold +13.2 ps | sign-off |
| partition cells, power at TT, outline | 40,000 ceiling, 3,700 um2 goal | 8,782 synthesized, 5.342 mW, 3,686.0 um2 | 6.006 mW | sign-off `size`, `power`, `goals` |
| partition IR drop | 1 % | 0.279 % | 0.314 % | sign-off `ir` |
| skew within 20 words at every realignment, lanes 300 ppm fast or slow | no word lost | 12 of 12 cases, at most 33 words held in deskew buffer and FIFO (release 4.0 loses words in 5) | the same, in cycles | `tests/test_unit_realign.py` |
| PHY sampling of a line's last word to its accept, in RUN | stated | 14 to 21 cycles | the same, in cycles | realignment bench |

Release 4.0's figures, for the top and the block until release 5.0's top is
signed off:

| target | limit | 16 Gb/s | 18 Gb/s | from |
|---|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +166.7 ps, top +131.6 ps, flat +115.1 ps | partition +79.4 ps, top +20.4 ps, flat +3.9 ps, both at `mesh_credit` | sign-off of each configuration, `make check-flat` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +10.5 ps at FF, both modes. Top `mesh_credit` +11.9 ps (func, FF), +14.4, +12.5 and +9.5 ps (shift, SS, TT, FF). PHY pins -98.4 ps (func, SS), `tool:` rows; in the shift mode they pass (+0.3 ps at FF). Every other endpoint passes. Flat +25.0, +8.6 ps (func, SS, FF), +35.7, +8.6 ps (shift, SS, FF) | as at 16 Gb/s | sign-off, `make check-flat` |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | the same, in cycles | `make check-release-latency` (RTL, credits never short) |
| throughput, sustained workload | >= 63.85 and >= 71.83 GB/s | 63.958 GB/s | 71.96 GB/s | bench run `workload` |
| lanes skewed across the deskew range, 300 ppm apart | no loss, no duplicate, every corrupted line replayed | passes | passes | bench runs `skew`, `corrupt` |
| every overflow counted, lanes 300 ppm fast and slow | no loss | passes | passes | `tests/test_unit_overflow_crossing.py`, bench run `overflow` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | | `runs/lane-first-synthesis.rst` |
| partition cells | 20,000 planned, 40,000 ceiling | 8,579 synthesized, 10,120 placed, 252 of them spares | | sign-off `size`, `make check-floorplan-metrics` |
| top's own cells | 15,000 planned, 30,000 ceiling | 11,504 synthesized, 14,644 placed, 308 of them spares | | sign-off `size`, `make check-floorplan-metrics` |
| block cells | about 175,000 placed | 95,604 placed, 2,324 of them spares | | `make check-floorplan-metrics` |
| block power, workload at TT | at 1.0 GHz at most 143.37 mW (release 2.0 + 2 %) | 141.36 mW (the spares' clock power and leakage about 0.6 mW at TT by `scripts/spare_power.tcl`) | 158.86 mW at 1.125 GHz, each partition at its 5.987 mW | sign-off `power`, `scripts/spare_power.tcl` |
| outline | goal 3,700 um2 partition, 50,200 um2 top | 3,639.75 and 49,565.5 um2 | | sign-off `goals` |
| partition starting utilization | 58 % | 58 % set in the flow, 66.2 % routed | | `make lane-check-floorplan`, metrics |
| channels between partitions | <= 12 um | 4.43 um | | `make check-floorplan-metrics` |
| SLVT share | <= 35 % | partition 9.5 %, top 5.7 %, block 8.9 % | | `make check-floorplan-metrics` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 428.2 to 479.4 ps, skew 51.2 ps at SS. 242.4 to 289.8 ps, skew 47.4 ps at FF | | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | mesh stop -24.1 to -2.5 ps, transmit bridge -12.5 to -3.0 ps at SS. -26.0 to +1.6 and -8.0 to +1.2 ps at FF. The top's own registers 20.1 ps in sign-off | | `make check-clocks-flat`, sign-off `clocks` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 236.3 to 293.3 ps, skew 57.0 ps at SS. 133.0 to 162.8 ps, skew 29.8 ps at FF | | `make check-clocks-flat` |
| Gray pointer buses, all 24 | skew <= 200 ps, delay < 800 and < 711 ps | worst skew 55.3 ps (overflow count), worst delay 216.1 ps (write pointer), both at SS | the same arrivals, under 711 ps | `make check-gray` on the routed partition |
| static IR drop, SRAMs at 4 and 4.5 mW | 1 % partition, 2 % top | partition 0.252 %, top 1.45 % | partition 0.284 %, top 1.63 % | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | both levels pass | | sign-off `drc`, `lvs` |
| spare cells | about 1 to 2 % of each level's cell area, every register within the reach | 18 groups a partition, 22 in the top, 1.5 % and 1.8 %. Worst reach 14.3 of 20 um and 28.5 of 30 um | | `make check-spares` |
| scan shift through every chain | all 20 chains | 20 of 20 (1,684, 2,146 and 610 registers) | | `make check-scan-block` |
| no control output unknown after reset | four-state run | passes | | `make check-four-state` |
| mutants | 85 % of 30, 70 % of 20 in control | top 27 of 30 and 19 of 20, partition 29 of 30 and 19 of 20, every survivor fails a unit testbench | | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | top 98.7 % and 97.4 %, partition 100 % and 99.1 % | | sign-off `coverage` |


## Open items

Release 4.0's top was open at both grades on functional hold at its 648 PHY
pins alone (the `tool:` rows of `signoff/pending`), a fault of the sign-off
command's port budget helper, which leaves hardened blocks out. The
project's flat timing of both levels stands in for it. Release 5.0's top
sign-off, flat timing and project checks had not finished when this was
written. [doc/releases.rst](doc/releases.rst) gives every open item and the
known weaknesses in full.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the seven unit testbenches with the
mutants that each must catch, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, `signoff run --only
lock,design,bench` on both levels' 18 Gb/s configurations, the partition's flow
through the clock tree with the floorplan and scan check on its database, and
`signoff run --early` on both levels.

| target | what it does |
|---|---|
| `make` or `make handoff` | both levels to GDS and the hand-off in `build/handoff/`, with `manifest.csv` of each file's stage and commit |
| `make signoff` | `make handoff`, `signoff run` of the four configurations in `signoff/`, then `make checks` |
| `make checks`, `make -k checks-bad` | the project's checks at both grades, and each on its bad input |
| `make lane-final`, `rx-final`, `rx-eco` | the flows into `build/d2d_lane/` and `build/d2d_rx/` |
| `make model` | the Murphi models (needs `rumur`, outside CI) |

Further targets (standalone SDC, pin orders and their check, path classes,
trials, layout pictures) are described beside their rules in `Makefile` and
`flow/*.mk`.

In a checkout of bb98453 or later, `make handoff` gives release 5.0, and
release 4.0 builds in a checkout of e08dbfe. `doc/integration.rst` describes
the hand-off.

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 (version 12
rejects the RTL's constant functions), KLayout and Python 3 with pytest.
Sign-off is the installed `signoff` command, configured in `signoff/` for
each level. Only its verdict SIGNOFF PASS counts as signed off. Rumur runs
the protocol models.

## Releases

| release | commit | change |
|---|---|---|
| 5.0 | bb98453 | deskew realignment repaired |
| 4.0 | 6ca73d0 | spare cells in both levels |
| 3.1 | ee0d882 | `scan_clk` beside `core_clk`, shift hold at `mesh_credit` closed |
| 3.0 | 402a20d | the 18 Gb/s grade on release 2.0's outlines |
| 2.0 | dcafa7e | recovery of area and power, 16 Gb/s only |
| 1.2 | 0989108 | ECO 1, overflows counted across as a Gray count |
| 1.0 | df51cac | partition signed off, top open on PHY hold |

None is signed off. [doc/releases.rst](doc/releases.rst) gives each
release's changes, open items, build and records, what is closed and the
known weaknesses.

## Documents

The [specification](doc/specification.rst), with floorplan and clocking,
[interface](doc/interface.rst), [pin orders](doc/pins/),
[protocol models](doc/protocol_model.rst),
[design review](doc/design_review.rst) and
[integration notes](doc/integration.rst) are in `doc/` beside the releases.
