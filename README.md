# Mallee-D2DRX

Mallee-D2DRX is the receive side of a lane-striped die-to-die bridge in ASAP7.
Eight lanes arrive as 80-bit PHY words, each on its own recovered clock. Eight
identical hardened partitions (`d2d_lane`) lock to their lane's markers,
descramble it, check its lane CRC and carry its words into the core clock. The
top (`d2d_rx`) releases the eight words of each line together, checks the line
CRC and tag, keeps good lines in a 64-line buffer of nine SRAMs and sends them
to the mesh stop against credits. A bad or missing line is dropped and
replayed from the transmit bridge (go-back-N). One layout serves two speed
grades: 16 Gb/s, with `core_clk` and each `rclk` at 1.0 GHz, and 18 Gb/s, at
1.125 GHz.

<img src="runs/d2d_rx_final.png" width="600" alt="d2d_rx routed: eight partitions along the south edge, SRAMs above them, port registers at the north edge">

**Release 3.1 is not signed off.** Its build inputs are those of commit
ee0d882. The partition passes sign-off at both grades (`SIGNOFF PASS
d2d_lane` and `d2d_lane_18g`). The top passes every sign-off check but hold,
at both grades (`SIGNOFF OPEN d2d_rx` and `d2d_rx_18g`), and misses hold
only at the PHY pins, where the sign-off command's port budget helper cannot
serve this design (`tool:` rows in `signoff/pending`, with flat timing
standing in). The design's own shift-mode hold miss at `mesh_credit` of
release 3.0 is closed. Every project check passes, flat timing and the port
registers' clock window included. The figures below come from the clean
`make signoff` of ee0d882 (2 hours 24 minutes, `runs/clean-build.rst`), its
sign-off at both grades, whose `record` item passed against the records of
5b51305 in `runs/signoff.csv`, and the project's checks on that layout,
unless a row names another run.

## Release 3.1

Release 3.1 changes only the top's clock entry and tree, on release 3.0's
partition and outlines (`runs/shift-hold.rst`).

- `scan_clk` enters at the centre of the north edge, between
  `mesh_credit[1]` and `core_clk`, where release 3.0 took it at the west
  edge over three repeaters. Sign-off's shift-mode budget at `mesh_credit`
  counts from a register whose clock it derates early against the credit
  register's late, so the shared feed cost that check 12 ps at SS and 9 ps
  at FF. Shift hold at the credit registers went from -5.5, -3.8 and
  -4.9 ps at SS, TT and FF to +15.1, +12.0 and +8.7 ps, and the PHY pins'
  shift misses under the `tool:` row from 504 (-10.9 ps) to 355 (-5.9 ps)
  at FF. No PHY or mesh stop pin moved (`make pin-order-check`), and the
  clock pins have a table of their own in `doc/pins/`.
- The north-west trunk tap's tree, one level shallower than the others,
  gets a buffer in front of it, found by query in `flow/d2d_rx/post_cts.tcl`.
  Its registers moved 18 ps later at SS, inside the other taps' spread, and
  the mesh stop port registers now sit from -12.5 to +10.4 ps of the
  block's mean at SS (release 3.0: -21.9 to +12.5 ps).
- The top's clock aim past the flow's estimate (10 ps) was measured again
  and read 10.0 ps, so it stays a constant.
- The credit input's functional setup at 18 Gb/s fell from +29.7 to
  +23.2 ps in sign-off and is now the top's worst path there. Its functional
  hold rose from +6.1 to +10.5 ps at FF.

`signoff run --release` gives `SIGNOFF PASS` for `d2d_lane` and
`d2d_lane_18g` and `SIGNOFF FAIL` for `d2d_rx` and `d2d_rx_18g`, on the hold
item alone (`runs/clean-build.rst`).

In a checkout of commit 5f06bf6 or later, `make handoff` builds release 3.1
(the build inputs of ee0d882) into `build/handoff/` with the clock pin table
and its manifest, and `make signoff` rebuilds and signs off both levels at
both grades. `doc/integration.rst` says what the chiplet
must provide and may assume, and which files serve which grade.

## Release 3.0

Release 3.0 closes both levels at 18 Gb/s on release 2.0's outlines and pin
orders and signs the one layout off at both grades (`runs/speed-grade.rst`).

- Constraints by grade: `constraints/speed_16g.sdc` and `speed_18g.sdc` set
  the periods (1000 and 999.7 ps, 888.8 and 888.5 ps) and the bound on
  crossings and reset assertion (800 and 711 ps). Each mode's constraints are
  read after one of them. The flow reads the 18 Gb/s file, sign-off has a
  configuration of each level at each grade (`signoff/d2d_lane_18g.toml`,
  `signoff/d2d_rx_18g.toml` with the locked 18 Gb/s limits), and `make
  handoff` writes the standalone SDC of both grades.
- A trial at placement and after the tree, with each class of paths timed at
  both periods (`make lane-path-classes`, `make rx-path-classes`), found every
  class within 1.125 GHz at placement. After the tree the classes that fell
  were inputs whose hold buffers sat on their setup path.
- The partition registers `stat_clear` at its edge before the fan-out to the
  status counters, and the configuration block raises it in the access cycle
  instead of the cycle after, so the counters clear at the same edge as
  before (review row G1). The clear's class went from +3.3 ps after the tree
  to +68.1 ps routed at 18 Gb/s.
- The top's flow repairs slew with 30 % to spare, and the ECO stage tries a
  faster flavour of a driver's size before sizing it up. On a development
  build the routed `rel_align` net read 330 ps against 320 ps, and sizing its
  driver on the routed top could not be routed again.
- The partition's timing views carry a 100 ps slew limit on every data
  input, because their checks are taken at a sharp edge. The first build of
  release 3.0 (f74759e) delivered the release strobe to partition 0 with
  297 ps of slew, and flat timing read 79 ps more than the view there
  (-16.1 ps of setup at 18 Gb/s). The top now buffers those nets near the
  pins.
- The top's clock keeps to the block's mean at both corners: the balance
  buffers behind its test clock mux are regular-Vt, like the partitions'
  clock gates and mux, and the flow aims them 10 ps past its estimate of the
  partitions' mean. The second build had the top's registers 10.2 ps early
  at SS and 2.6 ps late at FF; now +0.2 and +1.0 ps. The mesh stop port
  registers came back into their 30 ps window (-21.9 to +12.5 ps at SS,
  were -34.3 ps), and the top's repair buffers behind the partitions'
  outputs fell from 505 to 238.
- The two credit registers take their clock from their column's tap through
  a chain of three regular-Vt buffers of their own. Flat hold at
  `mesh_credit` went from -4.0 to +2.8 ps at FF, with +24.1 ps of flat setup
  at 18 Gb/s. Sign-off's functional hold there is +6.1 ps at FF.
- Sign-off of the top counts each partition at its own grade's power
  (5.222 mW at 1.0 GHz, 5.872 mW at 1.125 GHz).
- The project's checks run per grade where the period matters (flat timing,
  Gray buses against 800 or 711 ps), and CI runs the testbench at both grades.

Against release 2.0, the block's power at 1.0 GHz is 140.44 mW, inside the
143.37 mW allowed, and the partition's own hold at FF rose from +9.4 to
+11.9 ps, which meets the +10 ps it keeps for flat timing. Open: the top's
hold at the PHY pins (`tool:`) and at the `mesh_credit` registers' D pins in
the shift mode (the design's). `signoff run --release` gives `SIGNOFF PASS`
for `d2d_lane` and `d2d_lane_18g` and `SIGNOFF FAIL` for `d2d_rx` and
`d2d_rx_18g`, on the hold item alone.

Release 3.0's build inputs are those of 402a20d (records to d912422), and
its second build, from 4c6b428, is kept in the records
(`runs/speed-grade.rst`).

## Earlier releases

Each release builds from its own commit. Release 3.0 signed off the
partition at both grades and left the top open on hold at the PHY pins
(`tool:`) and at the `mesh_credit` registers in the shift mode. Release 2.0
signed off the partition and left the top open on the PHY hold `tool:` rows
alone. Releases 1.0 and 1.2 ended the same way. None of them is signed off.
Their `signoff run` at today's commit fails the lock item where the locked
testbench has changed since.

| release | commit | build | records |
|---|---|---|---|
| 1.0 | df51cac | `make handoff` or `make signoff` in a checkout of df51cac (1 hour 33 minutes clean) | `runs/closure.rst`, `runs/clean-build.rst` |
| 1.2, ECO 1 on release 1.0's layout | 0989108 (build inputs of 8695c26) | `make handoff` in a checkout of 0989108 builds 1.2, `make handoff-1.0` there builds 1.0, `make signoff` rebuilds and signs off both (3 hours clean) | `runs/eco1.rst`, `runs/clean-build.rst` |
| 2.0, 16 Gb/s only | dcafa7e (records to 27cfa8e) | `make handoff` or `make signoff` in a checkout of dcafa7e (1 hour 23 minutes clean) | `runs/recovery.rst`, `runs/clean-build.rst` |
| 3.0, 16 and 18 Gb/s | 402a20d (records to d912422) | `make handoff` or `make signoff` in a checkout of 402a20d (2 hours 14 minutes clean) | `runs/speed-grade.rst`, `runs/clean-build.rst` |

ECO 1 carries the lane's FIFO overflows to the core clock as a 2-bit Gray
count, where release 1.0's toggle synchronizer could lose a pair of events
between two core edges. The change and its proof are in `runs/eco1.rst` and
rows E1 to E12 of `doc/design_review.rst`.

## RTL

The RTL was frozen at commit 65c60a1. Since then ECO 1's patch and release
3.0's register on `stat_clear` have changed it, each for the reason above.
The testbench is locked, and its twelve runs and the overflow run pass at
both levels and both grades (63.958 GB/s at 16 Gb/s, 71.96 GB/s at 18 Gb/s).

## Targets and results

Where a target does not depend on the period, one figure serves both grades.

| target | limit | 16 Gb/s | 18 Gb/s | from |
|---|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +174.1 ps; top +134.4 ps; flat +128.9 ps | partition +66.0 ps; top +23.2 ps; flat +17.7 ps, both at `mesh_credit` | sign-off of each configuration, `make check-flat` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +11.9 ps at FF in both modes. Top: `mesh_credit` +10.5 ps (functional, FF) and +8.7 ps (shift, FF; +15.1 ps at SS, +12.0 ps at TT); PHY pins -98.0 ps (functional, SS) and -5.9 ps (shift, FF) under the `tool:` rows; every other endpoint passes. Flat +13.0 ps (functional, SS), +7.8 ps (functional, FF), +35.0 ps (shift, SS), +11.8 ps (shift, FF), the same at 18 Gb/s | as at 16 Gb/s | sign-off, `make check-flat` |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | the same, in cycles | `make check-release-latency` (RTL, credits never short) |
| throughput, sustained workload | >= 63.85 and >= 71.83 GB/s | 63.958 GB/s | 71.96 GB/s | bench run `workload` |
| lanes skewed across the deskew range, 300 ppm apart | no loss, no duplicate, every corrupted line replayed | passes | passes | bench runs `skew`, `corrupt` |
| every overflow counted, lanes 300 ppm fast and slow | no loss | passes | passes | `tests/test_unit_overflow_crossing.py`, bench run `overflow` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | | `runs/lane-first-synthesis.rst` |
| partition cells | 20,000 planned, 40,000 ceiling | 8,579 synthesized, 9,853 placed (release 2.0: 9,877) | | sign-off `size` |
| top's own cells | 15,000 planned, 30,000 ceiling | 11,504 synthesized, 14,352 placed (release 3.0: 14,418) | | sign-off `size` |
| block cells | about 175,000 placed | 93,176 placed | | sign-off `size` of both levels |
| block power, workload at TT | at 1.0 GHz at most 143.37 mW (release 2.0 + 2 %) | 140.39 mW | 157.77 mW at 1.125 GHz, with each partition at its 5.872 mW | sign-off `power` |
| outline | goal: 3,700 um2 partition, 50,200 um2 top | 3,639.75 and 49,565.5 um2 | | sign-off `goals` |
| partition starting utilization | 58 % | 58 % set in the flow; 65.2 % routed | | `make lane-check-floorplan`, metrics |
| channels between partitions | <= 12 um | 4.43 um | | `make check-floorplan-metrics` |
| SLVT share | <= 35 % | partition 9.7 %, top 5.8 %, block 9.1 % | | `make check-floorplan-metrics` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 402.1 to 481.2 ps, skew 79.1 ps at SS; 243.5 to 295.5 ps, skew 52.0 ps at FF | | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | mesh stop -12.5 to +10.4 ps, transmit bridge -0.5 to +9.9 ps at SS; -19.1 to +8.9 and -1.9 to +9.8 ps at FF; sign-off, the top's own registers: 19.3 ps | | `make check-clocks-flat`, sign-off `clocks` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 258.0 to 277.6 ps, skew 19.7 ps at SS; 142.9 to 161.5 ps, skew 18.6 ps at FF | | `make check-clocks-flat` |
| Gray pointer buses, all 24 | skew <= 200 ps; delay < 800 and < 711 ps | worst skew 59.7 ps, worst delay 221.5 ps (read pointer, SS) | the same arrivals, under 711 ps | `make check-gray` on the routed partition |
| static IR drop, SRAMs at 4 and 4.5 mW | 1 % partition, 2 % top | partition 0.353 %; top 1.45 % | partition 0.397 %; top 1.63 % | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | both levels pass | | sign-off `drc`, `lvs` |
| scan shift through every chain | all 20 chains | 20 of 20 (1,684, 2,146 and 610 registers) | | `make check-scan-block` |
| no control output unknown after reset | four-state run | passes | | `make check-four-state` |
| mutants | 85 % of 30, 70 % of 20 in control | top 27 of 30 and 19 of 20; partition 29 of 30 and 19 of 20; every survivor fails a unit testbench | | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | top 98.7 % and 97.4 %; partition 100 % and 99.1 % | | sign-off `coverage` |

## What is closed and what is open

Closed:

- The specification, the interface and the review table, with the findings of
  the design review, a second review of the plan (S1 to S5), model checking
  (P1, P2), ECO 1 (E1 to E12), release 2.0's changes (T1 to T4) and release
  3.0's register on `stat_clear` (G1) in `doc/design_review.rst`.
- Both Murphi models pass under `make model` (`doc/protocol_model.rst`).
- The Python reference model with 36 passing tests (`tests/test_model.py`).
- Six unit testbenches (`tb/unit/`, `tests/cases/`, `tests/test_unit_*.py`)
  for what the top's runs cannot reach: the lane status counters and the
  16-bit latency timer run into saturation, LANE_STATUS accesses through the
  configuration block into eight partitions with lines back to back, the SRAM
  wrapper with inputs valid only around the rising edge, the clock gate
  against its latch, the partition's reports during each reset, by the rule
  of the interface's section "Resets", and the overflow count's crossing with
  the lanes 300 ppm apart. Each fails on its mutants, among them every mutant
  that survives sign-off's mutant run at either level.
- The RTL of both levels at full size, and the locked testbench at both
  grades, with mutants and coverage above their bars.
- Release 3.1: the top rebuilt from its floorplan with `scan_clk` beside
  `core_clk` and the trunk taps' trees at one depth, the partition signed off
  at both grades in both modes, the top passing every sign-off check but hold
  at the PHY pins at both grades, the hand-off and the records of `--record`
  and `--release` (`runs/clean-build.rst`, `runs/shift-hold.rst`). Every one
  of the project's own checks passes at both grades on the release build,
  flat timing of both levels and the port registers' clock window included,
  and each of their 15 bad inputs (`make checks-bad`) failed as it must on
  the same layout.
- Hold at the top's `mesh_credit` registers in the shift mode, the design's
  own miss in release 3.0 (-5.5 ps at SS, -4.9 ps at FF), now +15.1 ps at
  SS, +12.0 ps at TT and +8.7 ps at FF in sign-off at both grades.
- The north-west trunk tap's shallow tree (its registers 17 ps early at SS in
  release 3.0), and the clock aim's constant, measured again on this build
  (10.0 ps against 10).
- Flat setup at 18 Gb/s from the release controller to the western
  partitions, -16.1 ps in the first build of release 3.0, now that the
  partition's views carry an input slew limit.
- Flat hold at `mesh_credit` (-4.0 ps at FF in the second build of release
  3.0, +7.8 ps now) and the mesh stop port registers' clock window
  (`mesh_line[48]` 34.3 ps early at SS in that build, the earliest port
  register now 12.5 ps early at SS and 19.1 ps at FF), with the top's clock
  kept to the block's mean at both corners.
- The partition's own hold at FF, +11.9 ps in both modes against the +10 ps
  kept for flat timing, open in release 2.0.
- Releases 1.0, 1.2, 2.0 and 3.0, each rebuilt by a clean `make signoff` of
  its commit (`runs/clean-build.rst`).
- Each level's flow and views are redone only when the content of their inputs
  changes, so a checkout laid anew over a kept `build/` rebuilds nothing.

Open, with rows in `signoff/pending`:

- Hold at the top's PHY pins: -98.0 ps at SS on all 648 PHY pins in the
  functional mode, and -5.9 ps at FF on 355 of them in the shift mode
  (signoff 1.6d, 2026-12-24, measured again on release 3.1). Sign-off's port
  budget helper leaves hardened blocks out, so at the top it counts the PHY
  budget from the port's ideal edge in the functional mode and from the
  top's own registers in the shift mode, while the registers that take the
  PHY word sit inside the partitions. This part is a fault of the sign-off
  command for this design, not of the layout. Flat timing of both levels,
  which counts those budgets from the partitions' own registers, stands in
  for it.

Weaknesses:

- The planned cell count: every deskew depth gives far fewer cells than the
  plan's 20,000 per partition, and no logic was added (the specification's
  section "Sizes").
- Sign-off's mutant run counts the top's testbench alone, so it still reports
  the survivors that the testbench cannot reach within its 40 s: mutants that
  need the latency timer to saturate (65,535 cycles), an SRAM write clock
  inverted (the interface rules out the read that would show it), a clock
  gate's test enable inverted on a register read only when it is defined, and
  the reset value of `lane_overflow`, seen only while the lane is in reset.
  Each of these faults fails a unit testbench (`make unit-test`), outside
  sign-off's count.
- The LANE_STATUS access testbench never locks its lanes, so its only events
  are sequence mismatches. CRC errors and the latency field stay at 0 there,
  though all 32 bits of each answer are compared.
- The overflow run expects 8 overflows a burst, where the flush was measured
  to free space after 9 or 10, so a slow lane keeps one word of margin.
- The top's repair buffers rose from 1,049 in release 2.0 to 1,163, of them
  226 on register inputs behind partition outputs (162 in release 2.0) and
  119 on the nets into the partitions' inputs for their slew limit.
- The flow aims the top's clock 10 ps past its own estimate. Three builds
  read 10.0 to 10.4, 8.8 and 10.0 ps, all with the one partition; a new partition
  would need the figure measured again.
- The credit input's setup at 18 Gb/s is the block's worst path, +23.2 ps in
  sign-off and +17.7 ps flat, 6.5 ps less than in release 3.0, because the
  balance took back the north-west tap's later registers from every tap.
- The views' input slew limit of 100 ps bounds how far their sharp-edge
  checks can be off, but does not remove that error.
- In the shift mode, flat timing leaves out the D checks of scan flops whose
  scan enable is held at 1, proved from the flops' next state in the Liberty;
  sign-off still times those checks at the top.
- The ECO stage is a script that `make` applies to whatever routed top the
  flow builds: it sizes the drivers of the slew misses that it finds and
  changes the hold buffers on the ports that its configuration names (none
  now). On the release top it found nothing to repair. When it does size a
  cell up, the whole top is routed again, which did not converge on a
  development build.
- SRAM timing and power rest on the kit's typical-only view and the
  specification's 4 mW (16 Gb/s) or 4.5 mW (18 Gb/s) per SRAM, so those
  figures are estimates. Sign-off's power check adds that figure to the power
  that the kit's view gives for each SRAM rather than replacing it, so the
  top's power and drop figures are likely high.
- No Vt recovery of leakage was tried.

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
| `make` or `make handoff` | both levels from a clean checkout to GDS, and the hand-off in `build/handoff/` (each level's GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF, standalone SDC by mode and speed grade with its check, pin orders) with `manifest.csv` of each file's stage and the commit that built it; a level or its views are redone when the content of their inputs changes. A stage built before commits were recorded fails the manifest unless `HANDOFF_COMMIT_UNKNOWN=1` |
| `make handoff-sdc` | each level's standalone SDC of both modes and both grades (`LEVEL.MODE.GRADE.sdc`) from its routed database, checked against the project's constraints at SS and FF |
| `make pin-order`, `make pin-order-check`, `make pin-order-check-bad` | the committed pin orders in `doc/pins/` from the routed databases; the check fails when they differ from a regeneration, and must fail on an altered copy |
| `make signoff` | `make handoff`, then `signoff run` of both levels at both grades (`signoff/d2d_lane.toml`, `d2d_lane_18g.toml`, `d2d_rx.toml`, `d2d_rx_18g.toml`) and `make checks` |
| `make checks`, `make checks-bad` | the project's own checks, those that depend on the period at each grade of `CHECK_GRADES` (e.g. `make check-flat-18g`), and each of them on a bad input |
| `make lane-path-classes`, `make rx-path-classes` | worst functional setup at SS by class of paths from a stage's database (`LANE_CLASS_ODB`, `RX_CLASS_ODB`) at `CLASS_SPEED` (16g or 18g) |
| `make model` | the two Murphi models of the replay protocol and the accept pipeline (needs `rumur`; outside CI) |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final` | the partition flow into `build/d2d_lane/` |
| `make lane-abstract`, `make rx-abstract` | each level's LEF and Liberty views, one corner per session |
| `make rx-synth`, `rx-place`, ... | the top flow into `build/d2d_rx/` |
| `make rx-eco` | the ECO stage on the routed top, as the flow variant `eco`, whose results are the top's final layout; redone when its inputs' content changes |
| `make rx-ir-trial` | sign-off's `ir` check on a copy of the power configuration with the bump array moved half a pitch north |
| `make rx-trial-tall` | the top on an outline `RX_TRIAL_ROWS` rows taller (15 by default) through the clock tree, as the flow variant `tall`, which the release does not build, with its clocks reported flat |
| `make rx-trial-clocks` | clock insertion and skew of a top's tree stage (`RX_TRIAL_ODB`, by default the release outline's), flat with the routed partition |
| `scripts/repair_buffers.tcl` | the repair buffers of a routed level by what they feed (`REPAIR_ODB=... openroad -no_init -exit scripts/repair_buffers.tcl`) |
| `make picture PICTURE_ODB=... PICTURE_PNG=...` | a layout picture, cells coloured by unit |

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 (version 12
rejects the RTL's constant functions), KLayout and
Python 3 with pytest. Sign-off is the installed `signoff` command, configured
in `signoff/` for each level; only its verdict SIGNOFF PASS counts as signed
off. Rumur runs the protocol models.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, rules, registers and collisions
- [doc/pins/](doc/pins/): PHY, mesh stop and clock pin orders, generated from the routed layouts
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
