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

**Release 2.0 is in progress and not signed off.** ECO 1 is folded into the
source, the scan chains are stitched in the clock tree's order, the slice
outputs hang on late leaves, the SRAMs on the trunk's taps, and the trunk is
placed by query (`runs/recovery.rst`). A candidate build of both levels
(partition from commit a89cf19, top from 75c7384 and 38dd980) gives
`SIGNOFF PASS d2d_lane`, and the top fails only on its recorded figures with
the PHY hold `tool:` rows open. It has 9,890 and 14,481 placed cells against
release 1.2's 10,358 and 16,509, and 140.69 mW against 141.43 mW, and `make
checks` passes on it. Open: the top's record, `--release` runs, the release
2.0 hand-off and a clean build of one commit, the top's scan repair buffers
(116 against fewer than 100) and the partition's shift hold at FF (+9.6 ps
against +10 ps). The sections below describe releases 1.0 and 1.2.

**Releases 1.0 and 1.2 are not signed off.** In release 1.0 the partition passes
sign-off (`SIGNOFF PASS d2d_lane`). The top is routed to GDS and finished by a
scripted ECO stage on its routed database, and every sign-off check passes but
one: hold at the PHY pins, where the sign-off command's port budget helper
cannot serve this design, stays open under `tool:` rows in `signoff/pending`.
The project's own flat timing of both levels, which stands in for that item,
passes in both modes at SS and FF. Release 1.2 (below) changes the partition
by a functional ECO. Its partition passes sign-off (`SIGNOFF PASS
d2d_lane_eco1`), and its top ends `SIGNOFF OPEN d2d_rx_eco1` on the same PHY
hold rows alone.

The layout figures below come from the build of commit 3dad784, whose flow
rebuilt both levels from synthesis (`runs/closure.rst`): the partition with
its crossing exceptions bound to their clocks and 14 ps of hold margin, and
the top with its clock trunk, its supply pair above the partition row and the
ECO stage. The bench, mutant and coverage figures come from `signoff run` on
the RTL of commit 65c60a1, which is the frozen RTL, in the same build. The
four unit testbenches, on the same RTL, pass at commit dc781fd and fail on
each of their 13 mutants.

## Release 1.0

Release 1.0 is commit df51cac. In a checkout of that commit, `make handoff`
builds everything of it that chip integration takes into `build/handoff/`
(`make handoff-1.0` does the same at commit 0989108), with a manifest of each file and the
commit that built it, and `doc/integration.rst` says what the chiplet must
provide and may assume. `make signoff` from a clean checkout of df51cac took
1 hour 33 minutes and rebuilt both levels byte for byte as recorded, with
every figure below unchanged (`runs/clean-build.rst`). `signoff run
--release` gives `SIGNOFF PASS d2d_lane` and `SIGNOFF FAIL d2d_rx`, since the
top's PHY hold stays open under the `tool:` rows above. **Release 1.0 is not
signed off**, and flat timing of both levels stands in for that item. Later
commits change records and documents only, none of which the build reads.

## Release 1.2: ECO 1

Release 1.2 is commit 0989108, release 1.0 with one functional ECO on the
partition. Its build inputs are those of commit 8695c26, and it adds the
records. Later commits change records and documents only, none of which the
build reads. Release 1.1 (commit 458b973) was
the first cut of the same ECO, and builds from its commit.

In release 1.0 each lane's FIFO overflows crossed to `core_clk` through a toggle
synchronizer, which loses a pair of events when two overflows fall between two
core edges or a change is captured one edge late. A lane that runs ahead in
RUN can overflow on every lane cycle, so its overflow count (`LANE_STATUS`
bits 23:20) and the `lane_overflow` pulses that the release controller acts on
could read low. ECO 1 carries overflows as a 2-bit Gray count, whose width the
specification derives in its section "Event crossings", and the status counter
adds up to two overflows a cycle. The marker and lane CRC error crossings keep
their toggles, and every run of the testbench asserts the three-cycle spacing
that they need.

- The change is the patch `eco/eco1.patch` to the RTL, testbench, unit tests
  and constraints, which `make eco1-source` applies to a copy in
  `build/eco1/src`. Nothing under `rtl/`, `tb/` or `constraints/` changed, and
  the RTL stays equal to the locked release 1.0 files.
- `make eco1` synthesizes the patched RTL as the partition was synthesized,
  finds the registers whose fan-in changed by comparing both synthesized
  netlists by function (`eco/eco_cones.py`), and copies their cones into the
  routed partition of release 1.0 (`eco/lane_eco.tcl`). Gates left without a
  load are swept, only new cells are placed, and only the nets whose pins
  changed, with those of the cells beside the new ones, are routed again. The
  partition keeps its outline, pins and LEF, so the top keeps its database and
  only its GDS and Liberty views change.
- What changed against release 1.1: the stage also copies the cones of the 16
  lane CRC registers (`u_rx.stage_word_crc`) whose parity trees the patched
  synthesis built otherwise than release 1.0's. Release 1.1 kept release
  1.0's trees there, and sign-off's equivalence check could not decide 7 of
  them against the patched synthesis. The rule that picks these registers is
  derived from both netlists and gives exactly those 16. The stage now adds
  368 cells and sweeps 315, with goals derived again from that size, and the
  parity proof that stood in for the check is gone.
- In a checkout of commit 0989108, `make handoff` builds release 1.2 into
  `build/handoff/`, and `make signoff` rebuilds and signs off releases 1.0
  and 1.2. The paths of this section are those of that commit.
- The record of the ECO is `runs/eco1.rst`, and the review of the change is
  rows E1 to E12 of `doc/design_review.rst`.

`signoff run` gives `SIGNOFF PASS d2d_lane_eco1` and `SIGNOFF OPEN
d2d_rx_eco1`, open on the PHY hold `tool:` rows alone. `signoff run --release`
passes the partition and fails the top on that item alone, so **release 1.2
is not signed off**, for the same reason as release 1.0.

The figures of release 1.2 come from the build of commit 8695c26 through its
ECO stages, `signoff run --record` of both ECO configurations and `make
checks-eco1` on that build (`runs/eco1.rst`). `make signoff` from a clean
checkout rebuilt release 1.0 and ECO 1 as that build, with GDS geometry
equal and every recorded figure reproduced, in 3 hours (`runs/clean-build.rst`).
A figure that release 1.2 shares with release 1.0 is in the table further down.

| target | limit | release 1.2 | from |
|---|---|---|---|
| every overflow counted, lanes 300 ppm fast and slow, a change in the capture window taken one edge late | no loss | passes; release 1.0 loses 11 and 14 | `eco/tests/test_overflow_crossing.py` |
| sustained overflows at a double edge, per-lane counts against the reference | exact | passes, seeds 1 to 12; release 1.0 reads 6 for 8 | bench run `overflow` (extra bench) |
| marker and lane CRC error events | >= 3 `rclk` cycles apart | asserted in every run, 1024 apart | every bench run |
| equivalence with the resynthesized patched RTL | proved | 3,860 of 3,860 registers (release 1.1: 7 undecided) | `d2d_lane_eco1` equiv |
| ECO cells added, removed, moved, resized; nets routed again | <= 457, <= 323, 0, 0; <= 4,570 (from the ECO's size) | 377, 323, 0, 0; 1,667 | goals of `d2d_lane_eco1` |
| top database, LEF, pins and pin order | unchanged | frozen 8 of 8; LEF and pin orders equal | `d2d_rx_eco1` frozen, `make eco1-rx-views`, `make pin-order-check` |
| setup at SS | >= 0 | partition +38.4 ps; top +38.5 ps; flat +21.8 ps | sign-off, `make checks-eco1` |
| hold at SS and FF | >= 0 | partition +8.5 ps (FF); top PHY pins -107.2 ps (functional, SS) and -15.9 ps (shift, FF) under the `tool:` rows; flat +33.2 ps (functional, SS), +8.4 ps (FF, both modes), +33.2 ps (shift, SS) | sign-off, `make checks-eco1` |
| Gray buses, all 24 | skew <= 200 ps, delay < 800 ps | worst skew 55.6 ps (overflow count), worst delay 161.5 ps (SS) | `make checks-eco1` |
| `core_clk` skew, all levels; port registers | <= 100 ps; within 30 ps | 77.1 ps SS, 44.7 ps FF; -21.2 to +0.6 ps SS, -6.7 to +11.6 ps FF | `make checks-eco1` |
| scan shift through every chain | all 20 chains | 20 of 20, lengths as release 1.0 | `make checks-eco1` |
| no control output unknown after reset | four-state run | passes on the patched RTL | `make checks-eco1` |
| DRC, LVS, IR drop, power | as release 1.0 | pass; partition 0.354 %, 5.267 mW; top 1.46 %, 141.43 mW | sign-off of both ECO configurations |
| mutants, coverage | as release 1.0 | partition 29 of 30 and 19 of 20, 100 % and 99.0 %; top 27 of 30 and 19 of 20, 98.7 % and 97.4 % | `d2d_lane_eco1`, `d2d_rx_eco1` |

## ECO 1 in the source

After release 1.2, ECO 1 is folded into the source: `eco/eco1.patch` is
applied to `rtl/`, `tb/`, `constraints/` and `tests/`, and its crossing
testbench is now the unit test `tests/test_unit_overflow_crossing.py`. That
test fails on release 1.0's RTL (11 overflows lost with the lane clock 300 ppm
fast), which is the reason for the RTL change. The locked testbench is the
folded one, and it passes at both levels (12 runs and the extra overflow run,
63.958 GB/s).

The ECO stage, its configurations and `make eco1` have left the main line.
They patch and rebuild release 1.0's routed partition, which the next full
build no longer makes, and keeping them would mean building release 1.0 from
sources in the history beside the folded RTL. Releases 1.0 and 1.2 therefore
build from their own commits, as the sections above say. Their `signoff run`
compares the testbench with today's locked one, so the lock item fails there,
while every other item stands as recorded. The locked limits of the ECO
configurations stay in `signoff/`, because the lock holds them.

## RTL freeze

The RTL is frozen at commit 65c60a1. Nothing under `rtl/` has changed since,
and the routing and sign-off runs of both levels called for no RTL change.
Releases 1.1 and 1.2 change the partition's RTL only through the ECO's patch,
whose reason is the lost overflows above.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +38.8 ps; top +38.5 ps; flat +21.9 ps | sign-off of each level, `make check-flat` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +8.6 ps (shift, FF), +12.5 ps (functional, FF); top apart from the PHY pins +8.4 ps (FF); PHY pins -103.8 ps (functional, SS) and -15.5 ps (shift, FF) at the top (see open items); flat +32.8 ps (functional, SS), +8.4 ps (functional, FF), +33.2 ps (shift, SS), +8.4 ps (shift, FF) | sign-off, `make check-flat` |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | `make check-release-latency` (RTL, credits never short) |
| throughput, sustained workload | >= 63.85 GB/s | 63.958 GB/s | bench run `workload` |
| lanes skewed across the deskew range, 300 ppm apart | no loss, no duplicate, every corrupted line replayed | passes | bench runs `skew`, `corrupt` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | `runs/lane-first-synthesis.rst` |
| partition cells | 20,000 planned, 40,000 ceiling | 8,602 synthesized, 10,304 placed | sign-off `size`, `make check-floorplan-metrics` |
| top's own cells | 15,000 planned, 30,000 ceiling | 11,476 synthesized, 16,509 placed and routed | same |
| block cells | about 175,000 placed | 98,941 placed | `make check-floorplan-metrics` |
| outline | goal: 3,700 um2 partition, 50,200 um2 top | 3,639.75 and 49,565.5 um2 | sign-off `goals` |
| partition starting utilization | 58 % | 58.2 % (66.2 % routed) | `make lane-check-floorplan`, metrics |
| channels between partitions | <= 12 um | 4.43 um | `make check-floorplan-metrics` |
| SLVT share | <= 35 % | partition 9.5 %, top 5.2 % | `make check-floorplan-metrics` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 386.5 to 463.2 ps, skew 76.7 ps at SS; 237.7 to 282.8 ps, skew 45.0 ps at FF | `make check-clocks-flat` |
| mesh stop and transmit bridge registers against the block's mean `core_clk` arrival | within 30 ps | -21.1 to +0.7 ps at SS, -6.6 to +11.7 ps at FF | `make check-clocks-flat` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 240.4 to 273.5 ps, skew 33.0 ps at SS | `make check-clocks-flat` |
| Gray pointer buses, all 16 | skew <= 200 ps, delay < 800 ps | worst bus 34.7 ps skew, 161.6 ps delay (SS) | `make check-gray` on the routed partition |
| static IR drop | 1 % partition, 2 % top | partition 0.35 %; top VDD 1.46 %, VSS 1.22 % (1.02 % and 1.09 % with the bumps moved half a pitch north) | sign-off `ir`, `make rx-ir-trial` |
| DRC, LVS | no class beyond a stock block's | both levels pass | sign-off `drc`, `lvs` |
| scan shift through every chain | all 20 chains | 20 of 20 | `make check-scan-block` |
| no control output unknown after reset | four-state run | passes | `make check-four-state` |
| mutants | 85 % of 30, 70 % of 20 in control | top 27 of 30 and 19 of 20; partition 29 of 30 and 19 of 20; every survivor fails a unit testbench | sign-off `mutants`, `make unit-test` |
| coverage | 90 % of lines and branches | top 98.7 % and 97.3 %; partition 100 % and 99 % | sign-off `coverage` |

## What is closed and what is open

Closed:

- The specification, the interface and the review table, with the findings of
  the design review, a second review of the plan (S1 to S5) and model checking
  (P1, P2) in `doc/design_review.rst`.
- Both Murphi models pass under `make model` (`doc/protocol_model.rst`).
- The Python reference model with 36 passing tests (`tests/test_model.py`).
- Four unit testbenches (`tb/unit/`, `tests/test_unit_*.py`) for what the
  top's runs cannot reach: the lane status counters and the 16-bit latency
  timer run into saturation, the SRAM wrapper with inputs valid only around
  the rising edge, the clock gate against its latch, and the partition's
  reports during each reset, by the rule of the interface's section "Resets".
  Each fails on its mutants (13 in all), among them every mutant that
  survives sign-off's mutant run at either level.
- The RTL of both levels at full size, frozen, and the testbench: twelve runs
  pass at both levels, with mutants and coverage above their bars.
- The partition: routed, finished and signed off in both modes
  (`runs/lane-signoff.rst`, rebuilt in `runs/closure.rst`).
- The top: routed to M7 with its M8 and M9 grid, finished by the ECO stage
  (`make rx-eco`, `flow/d2d_rx/eco.tcl`), GDS written, and a whole sign-off
  run in both modes (`runs/closure.rst`). DRC, LVS, equivalence, crossings,
  routing, IR drop, electrical, power, clocks, bench, coverage, mutants and
  gate-level simulation pass.
- The top's clock distribution (`flow/d2d_rx/clock_trunk.tcl`): `core_clk`
  and `scan_clk` reach the partition pins and eight column taps of the top
  over placed H-trees, so both levels' clock delay is mostly cell delay and
  tracks from SS to FF. The skew over both levels fell from 83.6 to 76.7 ps at
  SS and from 79.2 to 45.0 ps at FF, the port registers lie within 30 ps of
  the block's mean arrival at both corners, the mesh stop's input window is
  met by the flow's own repair, and the top's repair buffers fell from 7,455
  to 3,366.
- The project's own checks for what sign-off does not measure, run on the
  routed levels (`runs/checks.rst`, `runs/closure.rst`), each seen to fail on
  a bad input (`make checks-bad`). Flat timing of both levels passes in both
  modes at SS and FF, the shift mode now with every scan input timed.
- The hand-off (`make handoff`): views of both levels, standalone SDC checked
  against the project's constraints, pin orders in `doc/pins/` with their
  check, and a manifest; the integration notes in `doc/integration.rst`.
- `make signoff` from a clean checkout of release 1.2 (commit 8695c26, moved
  to 0989108 before its sign-off step), of release 1.1's commit 458b973, of
  release 1.0's commit df51cac, and earlier of 0538749 and 7c8ceb4, rebuilt
  both levels byte for byte and reproduced every recorded figure
  (`runs/clean-build.rst`).
- Each level's flow and views are redone only when the content of their inputs
  changes, so a checkout laid anew over a kept `build/` rebuilds nothing.

- ECO 1: the patch, the crossing testbench that fails on release 1.0
  and passes on the patch (in CI), the overflow run and the spacing assertion,
  the review rows E1 to E12, the ECO stage in `make`, both ECO configurations
  with a whole `signoff run` and their records, and the hand-off of 1.2
  (`runs/eco1.rst`). In release 1.2 the partition passes sign-off, its
  equivalence with the resynthesized patched RTL included.

Open, with a row in `signoff/pending`:

- Hold at the top's PHY pins: -103.8 ps at SS on all 648 PHY pins in the
  functional mode, and -15.5 ps at FF on 580 of them in the shift mode (signoff
  1.6d, 2026-12-22). Sign-off's port budget helper leaves hardened blocks out,
  so at the top it counts the PHY budget from the port's ideal edge in the
  functional mode and from the top's own registers in the shift mode, while
  the registers that take the PHY word sit inside the partitions. This is a
  fault of the sign-off command for this design, not of the layout. Flat
  timing of both levels, which counts the budget from the partitions' own
  registers, stands in and passes in both modes at SS and FF.
- The top's PHY hold rows stand for release 1.2 as for release 1.0:
  -107.2 ps at SS in the functional mode and -15.9 ps at FF in the shift mode with the partition views of release 1.2.
- The partition alone has +8.6 ps of hold at FF in the shift mode, against the
  +10 ps kept for what flat timing can lose. Its four worst scan inputs came
  out of routing 5.4 ps worse than the repair at the tree left them, and a
  larger hold margin stopped the tree stage on its buffer limit
  (`runs/closure.rst`).

Weaknesses:

- The planned cell count: every deskew depth gives far fewer cells than the
  plan's 20,000 per partition, and no logic was added (the specification's
  section "Sizes").
- Sign-off's mutant run counts the top's testbench alone, so it still reports
  the survivors that the testbench cannot reach within its 40 s: three that
  need the latency timer to saturate (65,535 cycles), an SRAM write clock
  inverted (the interface rules out the read that would show it), a clock
  gate's test enable inverted on a register read only when it is defined, and
  the reset value of `lane_overflow`, seen only while the lane is in reset.
  Each of these faults fails a unit testbench (`make unit-test`), outside
  sign-off's count.
- In release 1.0 the deskew overflow count crosses to the core clock through
  a toggle synchronizer, so two overflows on consecutive lane cycles can count
  as none. ECO 1 mends it. The crossing testbench's failures on release
  1.0 come from its capture model alone: without it, the phase slip at 300 ppm
  did not put a double edge into a burst at seed 1.
- The four registers that ECO 1 adds to each partition are not scanned, so
  the chains keep release 1.0's lengths and order, and about 62 stuck-at
  faults a partition are left to functional test (`runs/eco1.rst`).
- The router ends ECO 1's stage with 65 markers, 24 more than it finds on
  release 1.0's database routed again. Three rounds of routing their 17 nets
  again gave the same markers back. Sign-off's routing check, LVS and DRC
  find nothing there, and the DEF shows no short, but the 7 end-of-line and
  cut spacing markers follow LEF rules that the deck does not have
  (`runs/eco1.rst`).
- The overflow run of ECO 1 expects 8 overflows a burst, where the flush was
  measured to free space after 9 or 10, so a slow lane keeps one word of
  margin.
- The bench's twelve runs took 17.4 to 22.4 s of simulation at each level in
  the clean sign-off runs, but 33 to 45 s in earlier runs that shared a
  loaded machine, against their 40 s guide.
- The mesh stop's port registers reach 21.1 ps before the block's mean arrival
  at SS, of the 30 ps kept for them, since the flow balances the top at SS on
  estimated wires.
- In the shift mode, flat timing leaves out the D checks of scan flops whose
  scan enable is held at 1, proved from the flops' next state in the Liberty;
  sign-off still times those checks at the top.
- The clock trunk's nets carry their driving buffers' names until the ECO
  stage renames them, so the top's `base` netlist and SPEF, before the ECO
  stage, leave those nets without parasitics in a separate OpenSTA session.
  Only the ECO stage's files are handed off and timed.
- The ECO stage is a script that `make` applies to whatever routed top the
  flow builds: it sizes the drivers of the slew misses that it finds and
  changes the hold buffers on the ports that its configuration names (none
  now). On the current top it found nothing to repair.
- SRAM timing and power rest on the kit's typical-only view and the 4 mW per
  SRAM of the specification, so those figures are estimates. Sign-off's power
  check adds the 4 mW to the power that the kit's view gives for each SRAM
  rather than replacing it, so the top's power and drop figures are likely
  high.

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
| `make rx-trial-tall` | the top on an outline `RX_TRIAL_ROWS` rows taller (15 by default) through the clock tree, as the flow variant `tall`, which the release does not build |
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
- [doc/integration.rst](doc/integration.rst): integration notes for the chiplet
- [doc/pins/](doc/pins/): PHY and mesh stop pin orders, generated from the routed layouts
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
