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

**Release 3.1 is not signed off.** Its build inputs are those of commit
ee0d882. The partition passes sign-off at both grades (`SIGNOFF PASS
d2d_lane` and `d2d_lane_18g`). The top passes every sign-off check but hold at
both grades (`SIGNOFF OPEN d2d_rx` and `d2d_rx_18g`), and misses hold only at
the PHY pins, under the `tool:` rows of `signoff/pending`. Every project check passes. The figures below come from the
clean `make signoff` of ee0d882 (2 hours 24 minutes, `runs/clean-build.rst`),
its sign-off at both grades, whose `record` item passed against the records
of 5b51305 in `runs/signoff.csv`, and the project's checks on that layout,
unless a row names another run.

## Targets and results

Where a target does not depend on the period, one figure serves both grades.

| target | limit | 16 Gb/s | 18 Gb/s | from |
|---|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +174.1 ps, top +134.4 ps, flat +128.9 ps | partition +66.0 ps, top +23.2 ps, flat +17.7 ps, both at `mesh_credit` | sign-off of each configuration, `make check-flat` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +11.9 ps at FF, both modes. Top `mesh_credit` +10.5 ps (func, FF), +15.1, +12.0 and +8.7 ps (shift, SS, TT, FF). PHY pins -98.0 ps (func, SS), -5.9 ps (shift, FF), `tool:` rows. Every other endpoint passes. Flat +13.0, +7.8 ps (func, SS, FF), +35.0, +11.8 ps (shift, SS, FF) | as at 16 Gb/s | sign-off, `make check-flat` |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | the same, in cycles | `make check-release-latency` (RTL, credits never short) |
| throughput, sustained workload | >= 63.85 and >= 71.83 GB/s | 63.958 GB/s | 71.96 GB/s | bench run `workload` |
| lanes skewed across the deskew range, 300 ppm apart | no loss, no duplicate, every corrupted line replayed | passes | passes | bench runs `skew`, `corrupt` |
| every overflow counted, lanes 300 ppm fast and slow | no loss | passes | passes | `tests/test_unit_overflow_crossing.py`, bench run `overflow` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | | `runs/lane-first-synthesis.rst` |
| partition cells | 20,000 planned, 40,000 ceiling | 8,579 synthesized, 9,853 placed | | sign-off `size` |
| top's own cells | 15,000 planned, 30,000 ceiling | 11,504 synthesized, 14,352 placed | | sign-off `size` |
| block cells | about 175,000 placed | 93,176 placed | | sign-off `size` of both levels |
| block power, workload at TT | at 1.0 GHz at most 143.37 mW (release 2.0 + 2 %) | 140.39 mW | 157.77 mW at 1.125 GHz, each partition at its 5.872 mW | sign-off `power` |
| outline | goal 3,700 um2 partition, 50,200 um2 top | 3,639.75 and 49,565.5 um2 | | sign-off `goals` |
| partition starting utilization | 58 % | 58 % set in the flow, 65.2 % routed | | `make lane-check-floorplan`, metrics |
| channels between partitions | <= 12 um | 4.43 um | | `make check-floorplan-metrics` |
| SLVT share | <= 35 % | partition 9.7 %, top 5.8 %, block 9.1 % | | `make check-floorplan-metrics` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 402.1 to 481.2 ps, skew 79.1 ps at SS. 243.5 to 295.5 ps, skew 52.0 ps at FF | | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | mesh stop -12.5 to +10.4 ps, transmit bridge -0.5 to +9.9 ps at SS. -19.1 to +8.9 and -1.9 to +9.8 ps at FF. The top's own registers 19.3 ps in sign-off | | `make check-clocks-flat`, sign-off `clocks` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 258.0 to 277.6 ps, skew 19.7 ps at SS. 142.9 to 161.5 ps, skew 18.6 ps at FF | | `make check-clocks-flat` |
| Gray pointer buses, all 24 | skew <= 200 ps, delay < 800 and < 711 ps | worst skew 59.7 ps, worst delay 221.5 ps (read pointer, SS) | the same arrivals, under 711 ps | `make check-gray` on the routed partition |
| static IR drop, SRAMs at 4 and 4.5 mW | 1 % partition, 2 % top | partition 0.353 %, top 1.45 % | partition 0.397 %, top 1.63 % | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | both levels pass | | sign-off `drc`, `lvs` |
| scan shift through every chain | all 20 chains | 20 of 20 (1,684, 2,146 and 610 registers) | | `make check-scan-block` |
| no control output unknown after reset | four-state run | passes | | `make check-four-state` |
| mutants | 85 % of 30, 70 % of 20 in control | top 27 of 30 and 19 of 20, partition 29 of 30 and 19 of 20, every survivor fails a unit testbench | | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | top 98.7 % and 97.4 %, partition 100 % and 99.1 % | | sign-off `coverage` |

## Open items

Both open items are hold at the top's PHY pins at both grades, under the
`tool:` rows of `signoff/pending`. They are a fault of the sign-off command
for this design, not of the layout. Its port budget helper leaves hardened
blocks out, while the registers that take the PHY word sit inside the
partitions. Flat timing of both levels counts these budgets from the
partitions' registers, and it stands in and passes.

- Functional mode, -98.0 ps at SS on all 648 PHY pins, counted from the
  port's ideal edge.
- Shift mode, -5.9 ps at FF on 355 PHY pins, counted from the top's own
  registers.

[doc/releases.rst](doc/releases.rst) gives both in full in its section
"Release 3.1", and lists the known weaknesses.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the five unit testbenches with the
mutants that each must catch, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, `signoff run --only
lock,design,bench` on both levels' 18 Gb/s configurations, the partition's flow
through the clock tree with the floorplan and scan check on its database, and
`signoff run --early` on both levels.

| target | what it does |
|---|---|
| `make` or `make handoff` | both levels to GDS and the hand-off in `build/handoff/`, with `manifest.csv` of each file's stage and commit (`HANDOFF_COMMIT_UNKNOWN=1` admits stages built before commits were recorded) |
| `make handoff-sdc` | standalone SDC (`LEVEL.MODE.GRADE.sdc`) with its check |
| `make pin-order`, `pin-order-check`, `pin-order-check-bad` | the pin orders in `doc/pins/` and their check |
| `make signoff` | `make handoff`, `signoff run` of `signoff/d2d_lane.toml`, `d2d_lane_18g.toml`, `d2d_rx.toml` and `d2d_rx_18g.toml`, then `make checks` |
| `make checks`, `checks-bad` | the project's checks by grade (`CHECK_GRADES`, e.g. `make check-flat-18g`), and on bad inputs |
| `make lane-path-classes`, `rx-path-classes` | setup by class of paths (`LANE_CLASS_ODB`, `RX_CLASS_ODB`, `CLASS_SPEED`) |
| `make model` | the Murphi models (needs `rumur`, outside CI) |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `rx-synth`, `rx-place`, ... `rx-eco` | the flows into `build/d2d_lane/` and `build/d2d_rx/`, the ECO stage giving the top's final layout |
| `make lane-abstract`, `rx-abstract` | LEF and Liberty views |
| `make rx-ir-trial`, `rx-trial-tall`, `rx-trial-clocks` | trials of bumps half a pitch north, a taller top (`RX_TRIAL_ROWS`, 15 by default), a tree's clocks (`RX_TRIAL_ODB`) |
| `REPAIR_ODB=... openroad -no_init -exit scripts/repair_buffers.tcl` | repair buffers by what they feed |
| `make picture PICTURE_ODB=... PICTURE_PNG=...` | a layout picture |

In a checkout of 5f06bf6 or later, `make handoff` gives release 3.1.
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
