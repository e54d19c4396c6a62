# Gorget-L2S

Gorget-L2S is one slice of a GPU L2 cache in ASAP7 at 850 MHz. It holds
128 KB in four banks of 32 KB with a MOESI state for every 32-byte sector,
and it connects four upstream clients to one home agent through a credit-based
memory-side port. The slice is built at two levels: the bank partition
`l2s_bank`, hardened once and placed four times, and the top `l2s_slice`
with the crossbars, the fill merge and writeback buffers, the memory-side
port and the AHB-Lite registers. It has 48 SRAM macros.

![Routed bank partition](doc/images/l2s_bank_routed.png)

The picture shows the routed bank (run bank-route-2): the eight data macros
stand in a row along the north edge as four mirrored pairs, and the tag and
state macros sit in the logic band above the pin edge on the south side.

![Routed top](doc/images/l2s_slice_routed.png)

The routed top (release-1.3, `make picture-slice-routed`): the four
banks as abstracts, two along the north edge and two along the south edge,
covered by the M7 wires of the bank crossings; the spine between the pairs
holds the crossbars, the merge and writeback buffers and the clock trunk;
the strips along the north and south die edges hold the port and
memory-side registers.

**Status.** Release 1.3 is commit a47deaf. One `SIGNOFF_RELEASE=1 make
signoff` from a clean checkout of it (run release-1.3) rebuilt both
revisions from synthesis to GDS and judged all four configurations with
`signoff run --release`; each figure below names its run.

- Base revision (`base`): the bank partition and the top are **signed
  off**: SIGNOFF PASS `l2s_bank` (29 passed) and SIGNOFF PASS `l2s_slice`
  (30 passed), both with `--release`, and every own check passes.
  `signoff/pending` is empty. Against release 1.2 the core skew has its
  margin back: 88.4 ps against the 100 ps limit, where release 1.2 left
  0.2 ps, because the ECO stage of the routed top now puts a tree buffer
  ahead of the two clock leaves that reached eight port registers about
  45 ps before the top registers' mean (slice-route-8).
- ECO revision (`eco`): the ECO bank is signed off (SIGNOFF PASS
  `l2s_bank_eco`, 30 passed, with `--release`), and so is the ECO top:
  SIGNOFF PASS `l2s_slice_eco` (31 passed, with `--release`), with 112
  cells added and moved (at most 150), the frozen items unchanged, and
  every own check of the ECO revision passing.

**RTL freeze** is declared at commit 1517ea4 (see below).

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per run), and the bench figures come from
`tests/run_bench.sh` and the sign-off command's function checks.

### Base revision

| target | limit | measured | run |
|---|---|---|---|
| sign-off, bank and top | SIGNOFF PASS | SIGNOFF PASS `l2s_bank` (29 passed), SIGNOFF PASS `l2s_slice` (30 passed), both with `--release` | release-1.3 |
| core clock, setup at SS, bank | 1.176 ns, slack at least 0 | +75.9 ps | release-1.3 (the same layout since bank-signoff-4) |
| hold, bank (worst corner) | at least 0 | +6.5 ps | release-1.3 |
| core clock, setup at SS, top | slack at least 0 | +34.7 ps (release-1.2: +36.1 ps; release-1.1: +6.6 ps) | release-1.3 |
| hold, top (worst corner) | at least 0 | +7.5 ps (release-1.1: +3.2 ps) | release-1.3 |
| top routing | no violation | 0 router markers; 0 opens of 99,475 signal nets, 0 shorts, 0 rule violations | release-1.3 |
| DRC and LVS, top | no violation, no short or open | deck clean (258 rules); 0 shorts, 0 of 99,477 nets open | release-1.3 |
| slew, top | at most 320 ps at every pin | 0 pins over on the sign-off's extraction at SS, TT and FF in both modes, worst `cross_land8560/A` 286.7 ps at SS (release-1.2: 289.9 ps; make-signoff-3: 1 pin, 346.0 ps; release-1.1: 9 pins, 351.2 ps); on the flow's extraction (`make wire-slew`) worst 246.7 ps at SS | release-1.3, slice-route-7 |
| clock port skew and clock slew, top | 58.8 ps, 60 ps | 35.6 ps at SS (release-1.2: 47.2 ps), 47.7 ps at TT | release-1.3 |
| core insertion, top pin to every sink | at most 595 ps | 480.7 ps at SS over 53,352 sinks (bank flops, top flops, 60 SRAM clock pins) | release-1.3 (`make clock-insertion`) |
| core skew | at most 100 ps | 88.4 ps flat (release-1.2: 99.8 ps; release-1.1: 79.3 ps); top flops 79.6 ps, each bank 30.1 ps | release-1.3, slice-route-8 |
| flat timing across the hierarchy | slack at least 0 | setup +16.2 ps at SS, hold +6.5 ps at FF, both modes | release-1.3 (`make flat-timing`) |
| SLVT share | at most 28% of cells | bank 0.22%, slice with its banks 2.41% of 244,922 cells | release-1.3 |
| bank utilization | 46% | 46.30% routed | release-1.3 |
| channel between banks | at most 12 um | 4.644 um | release-1.3 |
| static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.343% VDD, 0.317% VSS; top 2.073% VDD, 2.038% VSS from bump pads; sum 2.415% VDD, 2.355% VSS | release-1.3 (`make ir-sum`) |
| scan shift through every chain | every chain | 16 bank chains, 96 top chains | release-1.3 |
| sectors per cycle, four banks | at least 4.0 | 4.000 | bench, `test=workload` |
| read hit, port to port | at most 10 cycles | 10 | bench, `test=workload` |
| partial writes | stated rate 0.5 a cycle per bank | 2.000 sectors a cycle, four banks | bench, `test=workload` |
| coverage, lines and branches | at least 90% | bank 100% (679, 302); top 100% (1,232 lines, 505 branches) | release-1.3 |
| mutants | at least 85% and 70% | bank 27 of 30, 16 of 20; top 29 of 30, 17 of 20 | release-1.3 |
| workload power | none | bank 69.2 mW, top 370.8 mW with four banks (estimates, typical-only macro views) | release-1.3 |
| placed cells | about 127,000 (Gorget-L2S requirements) | 278,205, taps included, fill and decap cells not counted: bank 43,825 each, top 102,905 | release-1.3 (specification, size section) |

### ECO revision

| target | limit | measured | run |
|---|---|---|---|
| bank: setup at SS, hold | slack at least 0 | +45.7 ps (the state loop, `b1_line[37]` to `b3_state[33]`), hold +6.6 ps | eco-bank-1 |
| bank: cells added and moved | at most 400 | 215 (193 added, 22 moved, 0 resized) | eco-bank-1 |
| bank: frozen clock tree, pins, pin order, outline; supply wiring | unchanged | 0 changes; 41,794 VDD and 42,083 VSS wires and vias as in the base | eco-bank-1 |
| bank: equivalence with the patched RTL | proven | proven (routed ECO netlist) | eco-bank-1 |
| bank: every other check (bench with the ECO cases, mutants 27 of 30 and 16 of 20, coverage, crossings, DRC, LVS, IR) | the specification's | pass | eco-bank-1 |
| bank, relaid: sign-off | SIGNOFF PASS | SIGNOFF PASS l2s_bank_eco with `--release`, 30 passed: setup +34.6 ps, hold +6.5 ps, 205 cells added and moved (199, 6), frozen items unchanged | release-1.3 (the same layout since eco-slice-2) |
| top: sign-off | SIGNOFF PASS | SIGNOFF PASS l2s_slice_eco with `--release`, 31 passed (eco-slice-4: OPEN on the base's one crossing pin; release-1.1: FAIL on the base's 9 pins) | release-1.3 |
| top: setup, hold | slack at least 0 | setup +35.0 ps, hold +7.5 ps; ECO 2's changed endpoints +273.4 ps setup and +23.1 ps hold at the router's SS (+868.7 and +46.8 ps before the patch) | release-1.3 |
| top: slew | at most 320 ps | 0 pins over on the sign-off's extraction, worst `cross_land8560/A` 286.7 ps at SS; on the flow's extraction worst 246.7 ps (`make wire-slew-eco`) | release-1.3 |
| top: port buffers | a buffer between every port and logic | 0 ports without one (release-1.0: 4 AHB inputs that the patch read ahead of their buffers) | eco-slice-3, eco-slice-4 |
| top: cells added and moved | at most 150 | 112 (106 added, 6 moved; make-signoff-3's ECO top: 194; eco-slice-1: 412) | release-1.3, as eco-slice-4 |
| top: frozen clock tree, pins, pin order, outline, V7 to M9; supply wiring | unchanged but the new sinks | 0 changes; 123,296 VDD and 124,180 VSS wires and vias as in the base (`make supply-slice-eco`) | release-1.3 |
| top: equivalence with the patched RTL | proven | proven (routed ECO netlist) | release-1.3 |
| top: new flops in scan chains | at most 700 a chain | chains 72, 78 and 64 (572, 573 and 572 flops) and chain 95 (220); 96 chains shift | eco-slice-4; shift in release-1.3 |
| top: other checks | the specification's | pass: every group of the sign-off command but antenna (the kit has no rules), rebuilt and faults (none listed) | release-1.3 |
| IR sum, bank and top | at most 3.0% | VDD 2.423%, VSS 2.363% | release-1.3 (`make ir-sum-eco`) |
| core insertion and skew, flat timing | 595 ps, 100 ps; slack at least 0 | insertion 480.8 ps, skew 88.5 ps over 53,355 sinks (release-1.2: 99.8 ps); flat setup +16.1 ps, hold +6.5 ps over func and shift at SS and FF | release-1.3 (`make clock-insertion-eco flat-timing-eco`) |

## Release 1.3

Release 1.3 is commit a47deaf. `SIGNOFF_RELEASE=1 make signoff` ran in a
fresh clone of it from 14:48 UTC on 2026-12-25 to 18:07 UTC (11,953 s) as
one command, and ended with 38 steps passed and 0 failed
(runs/release-1.3.rst). It is the `make signoff` run from a clean checkout
that signs off both levels of both revisions:

| configuration | `signoff run --release` | open |
|---|---|---|
| `l2s_bank` | SIGNOFF PASS, 29 passed | nothing |
| `l2s_bank_eco` | SIGNOFF PASS, 30 passed | nothing |
| `l2s_slice` | SIGNOFF PASS, 30 passed | nothing |
| `l2s_slice_eco` | SIGNOFF PASS, 31 passed | nothing |

Every own check of both revisions passed: scan shift through all 96 top
and 16 bank chains, the four-state reset check, SLVT share, channel gap,
utilization, wire slew and its bad-input test, flat timing, insertion and
skew, the IR sums, equivalence of both ECO netlists and the supply
comparison. Against release 1.2 the ECO stage of the routed top puts a tree
buffer ahead of each clock leaf whose registers arrive more than 45 ps
before the top registers' mean (slice-route-8). Two leaves qualify, and the
core skew falls from 99.8 to 88.4 ps, with setup +34.7 ps (release 1.2:
+36.1 ps) and hold +7.5 ps as before. The banks of both revisions are byte
for byte release 1.2's, and the base top is byte for byte the layout of
trial L45 in slice-route-8. The hand-off views of both revisions were made
from this run's layouts (runs/handoff-base.rst, runs/handoff-eco.rst).

## Earlier runs

| run | commit | result | record |
|---|---|---|---|
| release-1.2 | aa3facd | all four configurations SIGNOFF PASS with `--release` and every own check passing; core skew 99.8 ps | runs/release-1.2.rst |
| make-signoff-3 | 113550b | `--record` run: both banks SIGNOFF PASS, the top SIGNOFF OPEN on one crossing landing pin at 346.0 ps; the ECO top stopped on a patch input read ahead of a crossing, mended in eco-slice-4 | runs/make-signoff-3.rst |
| release-1.1 | 2fe414c | both banks SIGNOFF PASS; both tops SIGNOFF FAIL on 9 crossing landing pins over the slew limit | runs/release-1.1.rst |
| release-1.0 | 1bf423b | both banks SIGNOFF PASS; both tops SIGNOFF FAIL on the same 9 pins, the ECO top also on 4 AHB inputs without a port buffer | runs/release-1.0.rst |

## Using the repository

You need the installed sign-off command `signoff` (read `signoff help`),
which judges every level and is the only source of SIGNOFF PASS, and the
team's design tools, which `tools/README.rst` lists with their versions and
the steps that each runs. The open tools used are Verilator, Yosys,
OpenROAD, KLayout and rumur.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test command: installs what it needs and runs `make ci` |
| `make ci` | function sign-off of both levels, mutants, coverage, synthesis, the bank through placement, the floorplan check, equivalence, early sign-off of both levels |
| `make synth` | synthesis of both levels into `build/` |
| `make place-bank`, `make place-slice` | layout stages through placement |
| `make route-bank`, `make gds-bank`, `make views-bank` | the bank's clock tree, routing, GDS, LEF and Liberty |
| `make signoff` | both revisions: every base level from synthesis to GDS, the ECO levels on them, `signoff run` on all four configurations, then each revision's own checks, flat timing, insertion and the IR sum (logs in `build/signoff-logs`, three steps at a time, the two top sign-offs one after the other, as two at once run a 47 GB machine out of memory). With `SIGNOFF_RECORD=--record` the runs write `runs/signoff.csv`; with `SIGNOFF_RELEASE=1` each configuration's run is `signoff run --release` instead, which compares its figures with `runs/signoff.csv` as committed, and the own checks read those runs. Its last whole run is release-1.3 |
| `make gds-slice`, `make signoff-slice` | the top's layout to GDS on the routed bank, and its whole sign-off |
| `make flat-timing`, `make clock-insertion`, `make ir-sum` | flat timing of both levels, insertion and skew from the top pin to every sink, and the bank's drop added to the top's, on the sign-off runs' data |
| `make bump-sources` | writes the bump feed points of the top's IR analysis from its grid |
| `make picture-slice-routed` | the picture of the routed top in `doc/images` |
| `make own-checks` | scan shift through every chain, the four-state reset check, SLVT share, channel gap, routed utilization |
| `make wire-slew`, `make test-wire-slew` | slew and load of the routed top on the flow's own extraction, every corner in both modes (`scripts/wire_slew.py`); it reads the flow's own extraction, which the hand-off SPEF carries, beside the sign-off's slew item (which it stood in for while that item was a `tool:` row, up to release 1.1), and its test shows it failing at a limit of 200 ps |
| `make model` | the protocol models (outside CI) |
| `make congestion-slice` | the probabilistic congestion estimate of the top |
| `make eco-source` | the ECO revision's sources: a copy of the frozen sources with the patches of `eco/` applied, in `build/eco/src` |
| `make eco-bench`, `make eco-bench-cases`, `make eco-model-self-test` | the ECO revision's bench, its cases one a run, and the reference model of both revisions |
| `make eco` (`eco-bank`, `eco-slice`) | the ECO revision's layouts: the patched netlist's changed cones placed and routed in the signed-off databases (`ECO_BANK_BASE`, `ECO_SLICE_BASE` name other base databases), views and GDS |
| `make signoff-bank-eco`, `make signoff-slice-eco` | the sign-off command on the ECO revision (`signoff/l2s_*_eco.toml`, with a `[frozen]` table against the base) |
| `make scan-slice-eco`, `flat-timing-eco`, `clock-insertion-eco`, ... | each own check on the ECO revision's layouts and sign-off runs (`mk/signoff.mk`) |
| `make equiv-bank-eco`, `make equiv-slice-eco`, `make supply-bank-eco`, `make supply-slice-eco` | each routed ECO netlist proven equal to the patched RTL; the supply wiring compared with the base (`make test-supply-compare` shows the comparison failing on a moved strap) |
| `make handoff-base`, `make handoff-eco` | every view chip integration needs, per revision, with a manifest (`doc/integration.rst`) |

`build/` holds every result and is never committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/bank.rst` and `doc/top.rst`: the bank pipeline and the top's units
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/verification.rst`: the test plan and its results
- `doc/design_review.rst`: the review findings and the tests that cover them

## RTL freeze

RTL freeze is declared at commit 1517ea4, the last change under `rtl/`.
The routed databases of both levels, the GDS and the sign-off runs
bank-signoff-4 and slice-signoff-2 were built from it. A later RTL change
needs a reason from a report, a review row or a failing test, named in its
commit. The RTL changes of the first full pass, each with its reason:

| commit | change | reason |
|---|---|---|
| 2bc11c0 | keep the merge and writeback write registers | synthesis: 2.6 ps of slack from an arrival buffer's read pointer to the merge macro's write mask |
| 1e9408d | load a home register only when it is empty | placement timing: home_ready fanned out to the fill read arbitration, the record multiplexers and the buffer's read address in one cycle |
| bc7542c | close the upstream ports one edge before the core reset acts | the ready registers saw the reset one edge late, so a port could accept a transfer as the logic behind it entered reset |
| aed587f | decode way and sector in the state and probe result writes | mutant check: with no mutant on, Verilator returned wrong bits for a variable-offset write and the run lost fill and write states |
| a6a1336 | reset the response and memory-request opcode registers | four-state reset check: the opcode outputs were unknown until the first transfer on their channel |
| 4212820, 6768f7a, d009cc2 | registered head requests, arbiter copies and error registers near the spine | slice-place-13: the request grant drove all 345 select gates of a bank's request register; reverted (ebd04e9, 084a1b0, 2956e5a) because they did not address the limiting path and placed worse than the old RTL (slice-place-19: -12.7 ps against +101.4 ps placed) |
| 1517ea4 | drive ahb_hreadyout from a reset chain of its own | crossings check of slice-signoff-1: "stage 1 of 2 (u_fabric_reset.g_ready.ready_q) must feed one flip-flop of its own clock and nothing else, and feeds ahb_hreadyout" |

## Open items

`signoff/pending` is empty: no check of the sign-off command is open at
either level of either revision in release 1.3. The last one, the crossing
landing pin over the slew limit on both tops (346.0 ps in make-signoff-3,
after twenty layout attempts in slice-route-3 to -6), was closed by putting
the far launch buffers under their runs (slice-route-7).

Items that pass but differ from the plan:

- Core skew is 88.4 ps against the limit of 100 ps and the plan's 70 ps
  (release-1.3). The latest sinks are bank 3's flops at 480.7 ps: bank 3's
  clock branch is the longest of the four, and its pin is reached about
  10 ps after those of banks 0 and 1. Balancing it would bring the skew
  nearer 80 ps but move every path between bank 3 and the top
  (slice-route-8).
- ECO 2's size: the flag's setup path and the cells goal of eco-slice-1
  were closed by registering the flag's event (one cycle later) and by the
  mended ECO scripts (eco-slice-2); the patch still adds about 110 cells
  where the plan said about 30, and six flops where it said two (Gorget-L2S
  specification, ECO revision). The ECO top's unbuffered AHB inputs of
  release-1.0 were mended in eco-slice-3 (release-1.1).
- Size: the plan's about 127,000 placed cells (Gorget-L2S requirements)
  stand against 278,205 in the layouts, taps included and fill and decap
  cells not counted (43,825 a bank, 102,905 at the top). Taps, hold cells
  and repair and crossing buffers make most of the difference, with the
  top's own logic at twice its estimate (Gorget-L2S specification, Size).
