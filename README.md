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
The partition passes sign-off at both grades (`SIGNOFF PASS d2d_lane` and
`d2d_lane_18g`). The top gives `SIGNOFF OPEN d2d_rx` at 16 Gb/s, open only
on functional hold at the PHY pins (`tool:` rows of `signoff/pending`), and
`SIGNOFF FAIL d2d_rx_18g` at 18 Gb/s. There, besides the same hold rows,
setup misses by 19.3 ps at six endpoints of the release controller (worst
`rel_seq[4]`), on the new first-release decision that compares every
lane's reported head with the target (see Open items). The partition is one
five-site step wider than release 4.0's (42.93 x 85.86 um), so the top's
outline (387.666 x 129.492 um) and every pin position of both levels moved,
with the pins' order along each edge unchanged (`doc/pins/`, `make
pin-order-check`). The figures below come from the build of bb98453
(`runs/clean-build.rst`) and its sign-off at both grades, recorded in
`runs/signoff.csv`. Rows from the project's checks name their run.

## Targets and results

Where a target does not depend on the period, one figure serves both grades.

| target | limit | 16 Gb/s | 18 Gb/s | from |
|---|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +104.4 ps, top +91.9 ps (`u_lane7/lane_head_seq` to `u_release.rel_seq[4]`) | partition +43.4 ps, top **-19.3 ps** at the same path, 6 endpoints | sign-off of each configuration |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +13.2 ps, both modes. Top shift mode +12.2, +10.6 ps at `mesh_credit` (SS, TT), +3.2 ps at FF. PHY pins -93.4 ps (func, SS), `tool:` rows; every other endpoint passes | as at 16 Gb/s | sign-off |
| skew within 20 words at every realignment, lanes 300 ppm fast or slow | no word lost | 12 of 12 cases, at most 33 words held in deskew buffer and FIFO; release 4.0 loses words in 5 | the same, in cycles | `tests/test_unit_realign.py` |
| PHY sampling of a line's last word to its accept, in RUN | stated in the interface | 14 to 21 cycles | the same, in cycles | realignment bench |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | the same, in cycles | `make check-release-latency` |
| throughput, sustained workload | >= 63.85 and >= 71.83 GB/s | 63.958 GB/s | 71.96 GB/s | bench run `workload` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | | `runs/lane-first-synthesis.rst` |
| partition cells | 40,000 ceiling | 8,782 synthesized | | sign-off `size` |
| top's own cells | 30,000 ceiling | 12,741 synthesized | | sign-off `size` |
| block power, workload at TT | at 1.0 GHz at most 143.37 mW (release 2.0 + 2 %) | 142.31 mW, each partition 5.342 mW | 159.93 mW at 1.125 GHz, each partition 6.006 mW | sign-off `power` |
| outline at 58 % starting utilization | goal 3,700 um2 partition, 50,200 um2 top | 3,686.0 and 50,199.6 um2 | | sign-off `goals` |
| static IR drop, SRAMs at 4 and 4.5 mW | 1 % partition, 2 % top | partition 0.279 %, top 1.53 % | partition 0.314 %, top 1.72 % | sign-off `ir`, with the bumps 0.27 um off the new outline's (`runs/clean-build.rst`) |
| DRC, LVS | no class beyond a stock block's | both levels pass | | sign-off `drc`, `lvs` |
| mutants | 85 % of 30, 70 % of 20 in control | both levels pass; every survivor fails a unit testbench | | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | both levels pass | | sign-off `coverage` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 425.7 to 475.8 ps, skew 50.1 ps at SS. 243.3 to 287.9 ps, skew 44.6 ps at FF | | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | mesh stop -12.6 to +13.4 ps, transmit bridge +0.4 to +10.2 ps at SS. -19.1 to +9.5 and -0.4 to +8.2 ps at FF | | `make check-clocks-flat` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 255.0 to 289.4 ps, skew 34.4 ps at SS. 143.3 to 158.1 ps, skew 14.8 ps at FF | | `make check-clocks-flat` |
| Gray pointer buses, all 24 | skew <= 200 ps, delay < 800 and < 711 ps | worst skew 49.5 ps, worst delay 194.0 ps (write pointer), at SS | the same arrivals | `make check-gray` |
| cells, utilization, channels, SLVT | 58 % start, <= 12 um, <= 35 % | partition 10,483 cells, 66.2 % routed; top 16,225, 70.3 %; block 100,089; channels 4.59 um; SLVT 7.6, 4.3 and 7.0 % | | `make check-floorplan-metrics` |
| four-state run, release latency, scan shift through all 20 chains | pass | all pass | | `make check-four-state`, `check-release-latency`, `check-scan-block` |
| flat timing of both levels | setup and hold >= 0 | setup +88.6 and +246.2 ps (func, shift at SS), hold +6.6 and +12.6 ps (func, shift at FF), every 16 Gb/s run passes | **-22.6 ps** setup (func, SS, `rel_seq[4]`), hold +10.5 ps; the other 18 Gb/s runs were not reached | `make check-flat`, `make check-flat-18g` |
| spare cells | every register within the reach | 18 groups a partition, 22 in the top; worst reach 14.8 of 20 um and 28.1 of 30 um | | `make check-spares` |


## Open items

Two items are open. At both grades the top misses functional hold at its
648 PHY pins, -93.4 ps at SS counted from each port's ideal edge (the `tool:`
rows of `signoff/pending`). It is a fault of the sign-off command's port
budget helper, which leaves hardened blocks out, while the registers that take
the PHY word sit inside the partitions. The project's flat timing of both
levels counts these budgets from the partitions' registers and stands in for
it.

At 18 Gb/s the top misses setup by 19.3 ps on six endpoints (52.6 ps in all),
from each partition's `lane_head_seq` report through the compare of every head
with the target into the release registers (worst `rel_seq[4]`). The flow's repair after global
route had left +11.7 ps there. The decision can take a registered compare, one
cycle later, at the cost of one word held at an alignment. That change needs
a new top run and was not made in this release. [doc/releases.rst](doc/releases.rst) gives every open item and the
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
