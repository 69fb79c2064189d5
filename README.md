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

**The design is not signed off.** The partition passes sign-off
(`SIGNOFF PASS d2d_lane`). The top is routed to GDS and finished by a scripted
ECO stage on its routed database. `make signoff` from a clean checkout of
commit 0538749, and again of 7c8ceb4, rebuilds both levels with every recorded
figure unchanged and gives `SIGNOFF OPEN d2d_rx`: every check passes but one. Hold at the PHY pins,
where the sign-off command's port budget helper cannot serve this design,
stays open under a `tool:` row in `signoff/pending`.
The project's own flat timing of both levels, which stands in for that item,
passes in both modes at SS and FF. The layout figures come from the runs
recorded in [runs/runs.rst](runs/runs.rst): the partition as built by the flow
of commit 39d053c, and the top as built by the flow of commit 59db3f1 (its
fourth routed run) and finished by the ECO stage of commit e30c506. The bench,
mutant and coverage figures come from `signoff run` on the RTL of commit
65c60a1, which is the frozen RTL. The four unit testbenches, on the same RTL,
pass at commit dc781fd and fail on each of their 13 mutants.

## RTL freeze

The RTL is frozen at commit 65c60a1. Nothing under `rtl/` has changed since,
and the routing and sign-off runs of both levels called for no RTL change.
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5 % OCV, 30 ps uncertainty | >= 0 | partition +40.9 ps; top +21.3 ps; flat +31.5 ps | sign-off of each level, `make check-flat` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | partition +3.5 ps (shift, FF); top apart from the PHY pins +7.3 ps (FF, functional) and +8.4 ps (FF, shift); PHY pins -107.8 ps at the top (see open items); flat +7.3 ps (functional, SS), +4.3 ps (functional, FF), +19.1 ps (shift, SS), +3.7 ps (shift, FF) | sign-off, `make check-flat` |
| release to the mesh stop port | <= 10 cycles | 7 cycles on each of 1,175 lines | `make check-release-latency` (RTL, credits never short) |
| throughput, sustained workload | >= 63.85 GB/s | 63.958 GB/s | bench run `workload` |
| lanes skewed across the deskew range, 300 ppm apart | no loss, no duplicate, every corrupted line replayed | passes | bench runs `skew`, `corrupt` |
| deskew depth | 16 to 24, nearest 20,000 cells | 24 | `runs/lane-first-synthesis.rst` |
| partition cells | 20,000 planned, 40,000 ceiling | 8,602 synthesized, 9,865 placed | sign-off `size`, `make check-floorplan-metrics` |
| top's own cells | 15,000 planned, 30,000 ceiling | 11,476 synthesized, 20,537 placed and routed | same |
| block cells | about 175,000 placed | 99,457 placed | `make check-floorplan-metrics` |
| partition starting utilization | 58 % | 58.2 % (65.2 % routed) | `make lane-check-floorplan`, metrics |
| channels between partitions | <= 12 um | 4.43 um | `make check-floorplan-metrics` |
| SLVT share | <= 35 % | partition 10.0 %, top 4.1 % | `make check-floorplan-metrics` |
| `core_clk` insertion and skew, all levels | <= 595 ps, <= 100 ps | 421.6 to 505.2 ps, skew 83.6 ps at SS (79.2 ps at FF) | `make check-clocks-flat` |
| `rclk` insertion and skew | <= 350 ps, <= 80 ps | 243.5 to 275.0 ps, skew 31.4 ps at SS | `make check-clocks-flat` |
| Gray pointer buses, all 16 | skew <= 200 ps, delay < 800 ps | worst bus 43.4 ps skew, 153.7 ps delay (SS) | `make check-gray` on the routed partition |
| static IR drop | 1 % partition, 2 % top | partition 0.35 %; top VDD 1.46 %, VSS 1.97 % | sign-off `ir` |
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
  (`runs/lane-signoff.rst`).
- The top: routed to M7 with its M8 and M9 grid, finished by the ECO stage
  (`make rx-eco`, `flow/d2d_rx/eco.tcl`), GDS written, and a whole sign-off
  run in both modes (`runs/top-route.rst`). DRC, LVS, equivalence, crossings,
  routing (no shorts), IR drop, electrical (slew, capacitance), power, clocks,
  bench, coverage, mutants and gate-level simulation pass; `core_clk` skew over
  both levels passes (83.6 ps at SS), with the partitions' clock pins and the
  top's register tree balanced after the tree (`flow/d2d_rx/balance.tcl`).
- The project's own checks for what sign-off does not measure, run on the
  routed levels (`runs/checks.rst`), each seen to fail on a bad input
  (`make checks-bad`). Flat timing of both levels passes in both modes at SS
  and FF.
- `make signoff` from a clean checkout of commit 0538749 on a new machine
  (`runs/clean-build.rst`): both levels rebuilt to GDS and taken through
  sign-off and the project's checks in 1 hour 44 minutes, with every figure as
  recorded. A second clean run, of commit 7c8ceb4 (the same flow and RTL),
  rebuilt every database, netlist and view of both levels byte for byte in
  2 hours, with the GDS files different only in their dates.
  An earlier clean run of commit a698ba4 rebuilt the databases byte for byte.
- Each level's flow and views are redone only when the content of their inputs
  changes, so a checkout laid anew over a kept `build/` rebuilds nothing.

Open, with a row in `signoff/pending`:

- Hold at the top's PHY pins, -107.8 ps at SS on all 648 PHY pins (tried
  again with signoff 1.6d on 2026-12-22, unchanged). Sign-off's port budget
  helper leaves hardened blocks out, so at the top it finds no register on
  `rclkN` and counts the PHY budget from the port's ideal edge, while the
  partition views' hold arcs hold the partitions' own `rclk` trees. This is a
  fault of the sign-off command for this design, not of the layout. Flat
  timing of both levels, which counts the budget from the partitions' own
  registers, stands in and passes in both modes at SS and FF.

Weaknesses:

- The `core_clk` skew over both levels passes at SS by 16.4 ps and at FF by
  20.8 ps. The top's register tree is aligned to the partitions at SS only,
  with a partition insertion (272.6 ps) measured once on the routed partition
  and set in the top's flow configuration; a new partition layout needs it
  measured again.
- The top's VSS drop of 1.97 % passes its 2 % share by 0.2 mV, and the third
  routed top showed that the phase of the bump array against the dense rows
  above the partitions moves it by several mV.
- The planned cell count: every deskew depth gives far fewer cells than the
  plan's 20,000 per partition, and no logic was added.
- Sign-off's mutant run counts the top's testbench alone, so it still reports
  the survivors that the testbench cannot reach within its 40 s: three that
  need the latency timer to saturate (65,535 cycles), an SRAM write clock
  inverted (the interface rules out the read that would show it), a clock
  gate's test enable inverted on a register read only when it is defined, and
  the reset value of `lane_overflow`, seen only while the lane is in reset.
  Each of these faults fails a unit testbench (`make unit-test`), outside
  sign-off's count.
- The deskew overflow count crosses to the core clock through a toggle
  synchronizer, so with `rclk` faster than `core_clk` two overflows on
  consecutive lane cycles can count as none. Seen with clocks 1 % apart, not
  within the 300 ppm of the specification.
- The bench's twelve runs took 17.4 to 22.4 s of simulation at each level in
  the two clean sign-off runs, but 33 to 45 s in earlier runs that shared a
  loaded machine, against their 40 s guide.
- The partition's shift-mode hold of +3.5 ps is thinner than the few ps that
  flat timing can lose.
- Flat timing passes thinly: +3.7 ps of hold at FF in the shift mode (a Gray
  pointer bit into its synchronizer's first stage, both on `scan_clk` there)
  and +4.3 ps at FF in the functional mode at `mesh_credit[1]`, whose path the
  ECO stage left as the flow built it.
- The `mesh_credit` inputs have a narrow window (650 ps late, 0 ps early), and
  the mesh port's registers, at the end of the top's tree, which is more wire
  than cell, swing from 66 ps before the block's mean clock arrival at SS to
  82 ps after it at FF. The ECO stage mends `mesh_credit[0]` by super-low hold
  buffers; a new top layout needs its list of such ports (`ECO_WINDOW_PORTS`)
  judged again on flat timing.
- In the shift mode, flat timing leaves out the D checks of scan flops whose
  scan enable is held at 1, proved from the flops' next state in the Liberty;
  sign-off still times those checks at the top, where they pass.
- The ECO stage is a script that `make` applies to whatever routed top the
  flow builds: it sizes the drivers of the slew misses that it finds and
  changes the hold buffers on the ports that its configuration names. Its
  recorded result is the one on the fourth routed top.
- SRAM timing and power rest on the kit's typical-only view and the 4 mW per
  SRAM of the specification, so those figures are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the four unit testbenches with the
mutants that each must catch, `signoff run --only lock,design,bench,mutants`
on both levels, the partition's flow through placement with the floorplan and
scan check on its database, and `signoff run --early` on both levels.

| target | what it does |
|---|---|
| `make` or `make handoff` | both levels from a clean checkout to GDS, and the hand-off views in `build/handoff/` (top GDS, LEF and Liberty, netlists and SPEF, partition LEF, Liberty and GDS, SDC by mode, pin orders); a level or its views are redone when the content of their inputs changes |
| `make signoff` | `make handoff`, then `signoff run` on both levels and `make checks` |
| `make checks`, `make checks-bad` | the project's own checks, and each of them on a bad input |
| `make model` | the two Murphi models of the replay protocol and the accept pipeline (needs `rumur`; outside CI) |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final` | the partition flow into `build/d2d_lane/` |
| `make lane-abstract`, `make rx-abstract` | each level's LEF and Liberty views, one corner per session |
| `make rx-synth`, `rx-place`, ... | the top flow into `build/d2d_rx/` |
| `make rx-eco` | the ECO stage on the routed top, as the flow variant `eco`, whose results are the top's final layout; redone when its inputs' content changes |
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
- [doc/interface.rst](doc/interface.rst): ports, formats, rules and registers
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
