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

**Release 5.1 is not signed off.** It is the build of commit c36cd68. Release
5.0 repaired the deskew realignment, which could overflow the leading lane's
FIFO with the skew within 20 words (`runs/realign.rst`): lanes discard words
before the latest head while the others fill, and the alignment target moves
past that head by the words that the fullest lane would otherwise hold beyond
its deskew buffer (specification, section "Release and alignment"). Release
5.1 registers the head check's compare of every head with the target, which
had missed setup at 18 Gb/s by 19.3 ps, so the first line after an alignment
goes a cycle later.
The partition passes sign-off at both grades (`SIGNOFF PASS d2d_lane` and
`d2d_lane_18g`). The top gives `SIGNOFF OPEN` for `d2d_rx` and `d2d_rx_18g`,
open only on hold at the PHY pins, in the functional mode and now also at FF
in the shift mode (`tool:` rows of `signoff/pending`, see Open items). Only
the top was built again: the partition's database and every pin of both
levels are release 5.0's (`doc/pins/`, `make pin-order-check`). The figures
below come from the build of c36cd68 (`runs/clean-build.rst`) and its sign-off
at both grades, recorded in `runs/signoff.csv`; a clean build of 8e6f85e,
with the same flow inputs, gave the same layout and figures. Rows from the
project's checks name their run.

## Targets and results

Where a target does not depend on the period, one figure serves both grades.

| target | limit | 16 Gb/s | 18 Gb/s | from |
|---|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +104.4 ps, top +133.2 ps (`u_lane7` to `u_release.next_seq[0]`) | partition +43.4 ps, top +22.0 ps at the same path | sign-off of each configuration |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +13.2 ps, both modes. Top shift mode +16.3, +12.9 ps at `mesh_credit` (SS, TT). PHY pins -93.4 ps (func, SS) and -1.7 ps (shift, FF, 4 pins), `tool:` rows; every other endpoint passes | as at 16 Gb/s | sign-off |
| skew within 20 words at every realignment, lanes 300 ppm fast or slow | no word lost | 12 of 12 cases, at most 33 words held in deskew buffer and FIFO; release 4.0 loses words in 5 | the same, in cycles | `tests/test_unit_realign.py` |
| PHY sampling of a line's last word to its accept, in RUN | stated in the interface | 13 to 22 cycles | the same, in cycles | realignment bench, its cases and three runs of 40,000 word times (`runs/realign.rst`) |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | the same, in cycles | `make check-release-latency` |
| throughput, sustained workload | >= 63.85 and >= 71.83 GB/s | 63.958 GB/s | 71.96 GB/s | bench run `workload` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | | `runs/lane-first-synthesis.rst` |
| partition cells | 40,000 ceiling | 8,782 synthesized | | sign-off `size` |
| top's own cells | 30,000 ceiling | 12,723 synthesized | | sign-off `size` |
| block power, workload at TT | at 1.0 GHz at most 143.37 mW (release 2.0 + 2 %) | 142.22 mW, each partition 5.342 mW | 159.83 mW at 1.125 GHz, each partition 6.007 mW | sign-off `power` |
| outline at 58 % starting utilization | goal 3,700 um2 partition, 50,200 um2 top | 3,686.0 and 50,199.6 um2 | | sign-off `goals` |
| static IR drop, SRAMs at 4 and 4.5 mW | 1 % partition, 2 % top | partition 0.279 %, top 1.46 % | partition 0.314 %, top 1.64 % | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | both levels pass | | sign-off `drc`, `lvs` |
| mutants | 85 % of 30, 70 % of 20 in control | both levels pass; every survivor fails a unit testbench | | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | both levels pass | | sign-off `coverage` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 421.9 to 482.0 ps, skew 60.1 ps at SS. 238.7 to 293.9 ps, skew 55.2 ps at FF | | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | mesh stop -24.5 to +4.5 ps, transmit bridge -16.4 to +2.5 ps at SS. -28.7 to +4.2 and -12.8 to +4.4 ps at FF | | `make check-clocks-flat` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 255.0 to 289.4 ps, skew 34.4 ps at SS. 143.3 to 158.1 ps, skew 14.8 ps at FF | | `make check-clocks-flat` |
| Gray pointer buses, all 24 | skew <= 200 ps, delay < 800 and < 711 ps | worst skew 49.5 ps, worst delay 194.0 ps (write pointer), at SS | the same arrivals | `make check-gray` |
| cells, utilization, channels, SLVT | 58 % start, <= 12 um, <= 35 % | partition 10,483 cells, 66.2 % routed; top 15,878, 70.3 %; block 99,742; channels 4.59 um; SLVT 7.6, 5.9 and 7.3 % | | `make check-floorplan-metrics` |
| four-state run, release latency, scan shift through all 20 chains | pass | all pass | | `make check-four-state`, `check-release-latency`, `check-scan-block` |
| flat timing of both levels | setup and hold >= 0 | setup +121.2 and +294.2 ps (func, shift at SS), hold +11.5 ps (func and shift at FF), every 16 Gb/s run passes | setup +10.0 ps (func, SS, `credit_return[1]`) and +205.2 ps (shift, SS), hold +11.5 ps, every 18 Gb/s run passes | `make check-flat`, `make check-flat-18g` |
| spare cells | every register within the reach | 18 groups a partition, 22 in the top; worst reach 14.8 of 20 um and 28.5 of 30 um | | `make check-spares` |


## Open items

Both open items are `tool:` rows of `signoff/pending`, at both grades. The top
misses functional hold at its 648 PHY pins, -93.4 ps at SS counted from each
port's ideal edge, and shift-mode hold at four PHY pins of lane 6, -1.7 ps at
FF counted from a top register on `scan_clk`. Both come from the sign-off
command's port budget helper, which leaves hardened blocks out, while the
registers that take the PHY word sit inside the partitions. The functional
rows were tried again on release 5.1 and read as before. The project's flat
timing of both levels counts these budgets from the partitions' registers and
stands in for them. [doc/releases.rst](doc/releases.rst) gives every open item
and the known weaknesses in full.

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

In a checkout of c36cd68 or later, `make handoff` gives release 5.1, release
5.0 builds in a checkout of bb98453 and release 4.0 in one of e08dbfe.
Release 5.1 was first built incrementally on release 5.0's build. A clean
`make signoff` of 8e6f85e, whose flow inputs are c36cd68's, then rebuilt it
in 3 hours 43 minutes with the same layout, verdicts and figures
(`runs/clean-build.rst`).
`doc/integration.rst` describes the hand-off.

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
| 5.1 | c36cd68 | head check's compare registered, top setup at 18 Gb/s met |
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
