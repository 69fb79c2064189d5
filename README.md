# Mallee-D2DRX

Mallee-D2DRX is the receive side of a lane-striped die-to-die bridge in ASAP7.
Eight lanes arrive as 80-bit PHY words, each on its own recovered 1.0 GHz
clock. Eight identical hardened partitions (`d2d_lane`) lock to their lane's
markers, descramble it, check its lane CRC and carry its words into the 1.0 GHz
core clock. The top (`d2d_rx`) releases the eight words of each line together,
checks the line CRC and tag, keeps good lines in a 64-line buffer of nine
SRAMs and sends them to the mesh stop against credits. A bad or missing line is
dropped and replayed from the transmit bridge (go-back-N).

<img src="runs/d2d_rx_final.png" width="600" alt="d2d_rx routed: eight partitions along the south edge, SRAMs above them, port registers at the north edge">

**Release 2.0 is not signed off.** Its build is commit dcafa7e. The partition
passes sign-off (`SIGNOFF PASS d2d_lane`). The top passes every sign-off check
but hold at the PHY pins, where the sign-off command's port budget helper
cannot serve this design. That item stays open under `tool:` rows in
`signoff/pending`, and the project's flat timing of both levels, which stands
in for it, passes in both modes at SS and FF. The figures below come from the
clean `make signoff` of commit dcafa7e (`runs/clean-build.rst`), its `signoff
run --record` of both levels and `make checks` on that build, unless a row
names another run.

## Release 2.0

Release 2.0 rebuilds both levels from synthesis with ECO 1 folded into the
source, on release 1.0's outlines and pin orders, to take back the area and
power that release 1.2's layout had left behind (`runs/recovery.rst`).

- ECO 1's patch is part of `rtl/`, `tb/`, `constraints/` and `tests/`. Its
  crossing testbench is the unit test `tests/test_unit_overflow_crossing.py`,
  which fails on release 1.0's RTL (11 overflows lost with the lane clock 300
  ppm fast). ECO 1's registers are scanned now, apart from the count's
  synchronizer first stages.
- Both levels stitch their scan chains after the clock tree and before hold
  repair, in the order of the tree's leaves (`flow/scripts/scan_stitch.tcl`),
  with the chain counts, ports and balanced lengths of release 1.0. A tree
  cell's own registers follow its subtrees, and each leaf is entered at least
  8 um from the last register, since a shorter hop into another leaf has the
  OCV of both leaf branches against it. The top's scan repair buffers fell
  from 601 to 81.
- The 79 registers that drive each partition's `lane_word`, `lane_word_ok`
  and `lane_head_seq` hang one buffer below their leaf, and each SRAM's clock
  on the trunk's tap above its leaf. The buffers between partition outputs and
  the slice registers fell from 1,066 to 162, and those on SRAM inputs from
  447 to 113.
- The top's clock trunk (`flow/d2d_rx/clock_trunk.tcl`) finds its lines, taps
  and roots from the partition pins, the register columns, the SRAM halos and
  the core area by query, and holds no coordinate. `make rx-trial-tall` runs
  the top through the tree on a die 15 rows taller, where every clock target
  holds (`runs/recovery.rst`).
- The partition's flow repairs its scan inputs' hold against a budget 10 ps
  earlier than the shift constraints, since the routed partition read about
  4 ps less there than the flow.

The block's placed cells fell from 99,373 to 93,203 and its power from 141.43
to 140.56 mW. Open: the top's PHY hold (`tool:` rows), and the partition's own
hold at FF, +9.4 ps against the +10 ps kept for what flat timing can lose, at
one scan hop (`d2d_lane_hold_alone`). `signoff run --release` gives
`SIGNOFF PASS d2d_lane` and `SIGNOFF FAIL d2d_rx` on the PHY hold item alone.

In a checkout of commit dcafa7e or later, `make handoff` builds release 2.0
into `build/handoff/` with its manifest, and `make signoff` rebuilds and signs
off both levels. `doc/integration.rst` says what the chiplet must provide and
may assume.

## Earlier releases

Releases 1.0 and 1.2 build from their own commits. The ECO stage, its
configurations and `make eco1` left the main line with the fold, because they
patch release 1.0's routed partition, which the folded source no longer
builds. Their locked limits stay in `signoff/`, because the lock holds them.
Both releases end `SIGNOFF PASS` on the partition and open on the same PHY
hold `tool:` rows at the top, so neither is signed off. Their `signoff run`
at today's commit fails the lock item, since the locked testbench is now the
folded one.

| release | commit | build | records |
|---|---|---|---|
| 1.0 | df51cac | `make handoff` or `make signoff` in a checkout of df51cac (1 hour 33 minutes clean) | `runs/closure.rst`, `runs/clean-build.rst` |
| 1.2, ECO 1 on release 1.0's layout | 0989108 (build inputs of 8695c26) | `make handoff` in a checkout of 0989108 builds 1.2, `make handoff-1.0` there builds 1.0, `make signoff` rebuilds and signs off both (3 hours clean) | `runs/eco1.rst`, `runs/clean-build.rst` |

ECO 1 carries the lane's FIFO overflows to the core clock as a 2-bit Gray
count, where release 1.0's toggle synchronizer could lose a pair of events
between two core edges. The change and its proof are in `runs/eco1.rst` and
rows E1 to E12 of `doc/design_review.rst`.

## RTL

The RTL was frozen at commit 65c60a1. ECO 1's patch is its only change since,
and its reason is the crossing test above. The testbench is locked with ECO 1
folded in, and its twelve runs and the overflow run pass at both levels
(63.958 GB/s).

## Targets and results

| target | limit | release 2.0 | from |
|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +33.4 ps; top +42.1 ps; flat +28.1 ps | sign-off of each level, `make check-flat` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +9.4 ps (FF, both modes; see open items); top apart from the PHY pins +18.0 ps (SS), +0.7 ps (FF); PHY pins -103.2 ps (functional, SS) and -12.2 ps (shift, FF) under the `tool:` rows; flat +36.1 ps (functional, SS), +9.4 ps (functional, FF), +36.2 ps (shift, SS), +9.4 ps (shift, FF) | sign-off, `make check-flat` |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | `make check-release-latency` (RTL, credits never short) |
| throughput, sustained workload | >= 63.85 GB/s | 63.958 GB/s | bench run `workload` |
| lanes skewed across the deskew range, 300 ppm apart | no loss, no duplicate, every corrupted line replayed | passes | bench runs `skew`, `corrupt` |
| every overflow counted, lanes 300 ppm fast and slow | no loss | passes; release 1.0's RTL loses 11 and 14 | `tests/test_unit_overflow_crossing.py`, bench run `overflow` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | `runs/lane-first-synthesis.rst` |
| partition cells | 20,000 planned, 40,000 ceiling | 8,579 synthesized, 9,877 placed (release 1.2: 10,358) | sign-off `size` |
| top's own cells | 15,000 planned, 30,000 ceiling | 11,476 synthesized, 14,187 placed (release 1.2: 16,509) | sign-off `size` |
| block cells | about 175,000 placed | 93,203 placed | `make check-floorplan-metrics` |
| block power, workload at TT | below release 1.2's 141.43 mW | 140.56 mW | sign-off `power` |
| outline | goal: 3,700 um2 partition, 50,200 um2 top | 3,639.75 and 49,565.5 um2 | sign-off `goals` |
| partition starting utilization | 58 % | 58 % set in the flow; 65.2 % after the tree, 65.3 % routed | `make lane-check-floorplan`, metrics |
| channels between partitions | <= 12 um | 4.43 um | `make check-floorplan-metrics` |
| SLVT share | <= 35 % | partition 9.9 %, top 6.0 %, block 9.3 % | `make check-floorplan-metrics` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 397.3 to 477.3 ps, skew 80.0 ps at SS; 244.8 to 284.9 ps, skew 40.1 ps at FF | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | mesh stop -17.5 to +5.9 ps, transmit bridge -10.3 to +5.0 ps at SS; -5.2 to +13.6 and -1.2 to +12.6 ps at FF | `make check-clocks-flat` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 260.7 to 281.6 ps, skew 20.9 ps at SS; 142.8 to 156.8 ps, skew 14.0 ps at FF | `make check-clocks-flat` |
| Gray pointer buses, all 24 | skew <= 200 ps, delay < 800 ps | worst skew 41.8 ps, worst delay 178.2 ps (read pointer, SS) | `make check-gray` on the routed partition |
| static IR drop | 1 % partition, 2 % top | partition 0.475 %; top 1.61 % | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | both levels pass | sign-off `drc`, `lvs` |
| scan shift through every chain | all 20 chains | 20 of 20 (1,684, 2,145 and 610 registers) | `make check-scan-block` |
| top's scan repair buffers | < 100 (release 1.2: 601) | 81 | `scripts/repair_buffers.tcl` |
| no control output unknown after reset | four-state run | passes | `make check-four-state` |
| mutants | 85 % of 30, 70 % of 20 in control | top 27 of 30 and 19 of 20; partition 29 of 30 and 19 of 20; every survivor fails a unit testbench | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | top 98.7 % and 97.4 %; partition 100 % and 99.0 % | sign-off `coverage` |

## What is closed and what is open

Closed:

- The specification, the interface and the review table, with the findings of
  the design review, a second review of the plan (S1 to S5), model checking
  (P1, P2), ECO 1 (E1 to E12) and release 2.0's changes (T1 to T4) in
  `doc/design_review.rst`.
- Both Murphi models pass under `make model` (`doc/protocol_model.rst`).
- The Python reference model with 36 passing tests (`tests/test_model.py`).
- Five unit testbenches (`tb/unit/`, `tests/test_unit_*.py`) for what the
  top's runs cannot reach: the lane status counters and the 16-bit latency
  timer run into saturation, the SRAM wrapper with inputs valid only around
  the rising edge, the clock gate against its latch, the partition's reports
  during each reset, by the rule of the interface's section "Resets", and the
  overflow count's crossing with the lanes 300 ppm apart. Each fails on its
  mutants, among them every mutant that survives sign-off's mutant run at
  either level.
- The RTL of both levels at full size with ECO 1 folded in, and the locked
  testbench: twelve runs and the overflow run pass at both levels, with
  mutants and coverage above their bars.
- Release 2.0: both levels rebuilt from synthesis by a clean `make signoff` of
  one commit, the partition signed off in both modes, the top passing every
  sign-off check but the PHY hold item, the project's own checks passing
  (`make checks`, each seen to fail on a bad input under `make checks-bad`),
  the hand-off with its manifest, and the records of `--record` and
  `--release` (`runs/clean-build.rst`, `runs/recovery.rst`).
- The scan chains in the order of the clock tree at both levels, with the
  top's scan repair buffers at 81 (release 1.2: 601).
- The top's clock trunk found by query, with the outline trial on a taller die.
- Placed cells of both levels and the block's power below release 1.2's.
- Releases 1.0 and 1.2, each rebuilt byte for byte by a clean `make signoff`
  of its commit (`runs/clean-build.rst`).
- Each level's flow and views are redone only when the content of their inputs
  changes, so a checkout laid anew over a kept `build/` rebuilds nothing.

Open, with a row in `signoff/pending`:

- Hold at the top's PHY pins: -103.2 ps at SS on all 648 PHY pins in the
  functional mode, and -12.2 ps at FF on 401 of them in the shift mode (signoff
  1.6d, 2026-12-24, as on 2026-12-22 and 2026-12-23). Sign-off's port budget
  helper leaves hardened blocks out, so at the top it counts the PHY budget
  from the port's ideal edge in the functional mode and from the top's own
  registers in the shift mode, while the registers that take the PHY word sit
  inside the partitions. This is a fault of the sign-off command for this
  design, not of the layout. Flat timing of both levels, which counts the
  budget from the partitions' own registers, stands in and passes in both
  modes at SS and FF.
- The partition alone has +9.4 ps of hold at FF in both modes, against the
  +10 ps kept for what flat timing can lose, at one scan hop into a leaf 43 ps
  later than its launch. Three attempts are in the row
  (`d2d_lane_hold_alone`). A flow hold margin of 16 ps closed it on a
  development partition, but with 246 more hold buffers a partition, so
  release 2.0 does not carry it. A hold buffer on that endpoint in a
  partition ECO stage is the next step.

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
- The top's functional hold at the partitions' `rclk`-chain scan inputs is
  +0.7 ps at FF in sign-off, whose helper counts that budget from the port's
  ideal edge as it does the PHY's. Flat timing counts it from the partitions'
  registers.
- The overflow run expects 8 overflows a burst, where the flush was measured
  to free space after 9 or 10, so a slow lane keeps one word of margin.
- The mesh stop's port registers come 17.5 ps before the block's mean arrival
  at SS, of the 30 ps kept for them, since the flow balances the top at SS on
  estimated wires. On the trial's taller die the earliest came within 1.4 ps
  of the limit after the tree.
- In the shift mode, flat timing leaves out the D checks of scan flops whose
  scan enable is held at 1, proved from the flops' next state in the Liberty;
  sign-off still times those checks at the top.
- The clock trunk's nets carry their driving buffers' names until the ECO
  stage renames them. The flat views of an earlier stage rename them in their
  own session, and only the ECO stage's files are handed off and timed.
- The ECO stage is a script that `make` applies to whatever routed top the
  flow builds: it sizes the drivers of the slew misses that it finds and
  changes the hold buffers on the ports that its configuration names (none
  now). On the release top it found nothing to repair.
- SRAM timing and power rest on the kit's typical-only view and the 4 mW per
  SRAM of the specification, so those figures are estimates. Sign-off's power
  check adds the 4 mW to the power that the kit's view gives for each SRAM
  rather than replacing it, so the top's power and drop figures are likely
  high.
- No Vt recovery of leakage was tried in release 2.0.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the five unit testbenches with the
mutants that each must catch, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition's flow
through the clock tree with the floorplan and scan check on its database, and
`signoff run --early` on both levels.

| target | what it does |
|---|---|
| `make` or `make handoff` | both levels from a clean checkout to GDS, and the hand-off in `build/handoff/` (each level's GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF, standalone SDC by mode with its check, pin orders) with `manifest.csv` of each file's stage and the commit that built it; a level or its views are redone when the content of their inputs changes. A stage built before commits were recorded fails the manifest unless `HANDOFF_COMMIT_UNKNOWN=1` |
| `make handoff-sdc` | each level's standalone SDC of both modes from its routed database, checked against the project's constraints at SS and FF |
| `make pin-order`, `make pin-order-check`, `make pin-order-check-bad` | the committed pin orders in `doc/pins/` from the routed databases; the check fails when they differ from a regeneration, and must fail on an altered copy |
| `make signoff` | `make handoff`, then `signoff run` on both levels and `make checks` |
| `make checks`, `make checks-bad` | the project's own checks, and each of them on a bad input |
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
- [doc/pins/](doc/pins/): PHY and mesh stop pin orders, generated from the routed layouts
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
