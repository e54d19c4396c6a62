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

The routed top (the layout of make-signoff-5, flow of commit 8cfa31a,
`make picture-slice-routed`): the four banks as abstracts, two along the
north edge and two along the south edge, covered by the M7 wires of the bank
crossings; the spine between the pairs holds the crossbars, the merge and
writeback buffers and the clock trunk; the strips along the north and south
die edges hold the port and memory-side registers.

**Status.** The design is this commit. Against release 1.3 (commit
a47deaf) it mends four faults at the memory-side port in the RTL of both
revisions (see RTL freeze): a bank takes fills whatever its client response
queue holds, a writeback or probe slot is used again only after the message
that names it has left, a bank's requests wait for the answers of the
probes whose changes caused them, and that wait covers only the probes that
the bank had taken when it offered the request (commit 242d0f0). The bench
passes in both revisions (`tests/run_bench.sh`: 10 of 10 base runs on this
commit's sources, 12 of 12 eco runs on those of commit 242d0f0), and the
sign-off command's mutant check passes on this RTL (29 of 30, 16 of 20;
survivors 7, 102, 108, 110 and 112, as before).

The bank's layout is byte for byte make-signoff-4's. The top
was laid out again in the outline frozen at RTL freeze (516.348 x 504.36 um,
at most 260,426 um2), with a 5.4 um south strip whose rows and supply
straps run up to the south banks, the crossing buffers held through the
shift mode's hold repair, and the ECO stage of the routed top parting
crossings that shared a top-layer track (slice-place-21). That layout
routed with 0 markers and 0 wiring faults, setup +15.4 ps and hold +7.8 ps
on the flow's extraction, and passes the own checks read so far (scan shift
through 96 chains, SLVT 2.22% of 249,661 cells, channel 4.644 um, wire slew
worst 238.5 ps at SS of 320 ps). Its ECO top adds 108 cells and moves none
(setup +15.4 ps, hold +7.9 ps), is proven equal to the patched RTL, keeps the
base's supply wiring, shifts 96 chains, has 2.30% SLVT cells and passes wire
slew.

make-signoff-5 judged the base top with `signoff run --record`: SIGNOFF
FAIL `l2s_slice`, 28 groups passed and one failed, levels. That group
found the bank's sign-off report (make-signoff-4) older than two files of
`rtl/` that commit 242d0f0 changed, `l2s_mem_port.sv` and `l2s_slice.sv`,
which the bank's configuration lists among its inputs. Every other group
passed, the die area goal (260,425.3 um2 of at most 260,426) among them,
with setup +38.1 ps, hold +4.8 ps, DRC and LVS clean and IR drop 2.072%.
Both bank sign-offs then ran again on this commit and passed. The top's
run was not repeated after them, and the ECO top's run was stopped
unfinished; see Open items.

- Base revision (`base`): bank **signed off**, SIGNOFF PASS `l2s_bank` (28
  passed, make-signoff-5); top **not signed off**: SIGNOFF FAIL on levels
  alone, run before the bank's (make-signoff-5).
- ECO revision (`eco`): ECO bank **signed off**, SIGNOFF PASS
  `l2s_bank_eco` (29 passed, 241 cells added and moved, make-signoff-5);
  ECO top **not signed off**: its run was stopped unfinished.
- `SIGNOFF_RELEASE=1 make signoff` has not been run on the mended RTL.
  `runs/signoff.csv` holds make-signoff-5's figures for `l2s_slice`,
  `l2s_bank` and `l2s_bank_eco`, and release 1.3's for `l2s_slice_eco`.

**RTL freeze** is declared at commit 1517ea4 (see below).

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per run), and the bench figures come from
`tests/run_bench.sh` and the sign-off command's function checks. The top's
rows come from make-signoff-5, on this commit's layout, and so do the
bank's sign-off rows; the other bank rows name make-signoff-4, whose bank
layout is byte for byte this commit's.

### Base revision

| target | limit | measured | run |
|---|---|---|---|
| sign-off, bank and top | SIGNOFF PASS | SIGNOFF PASS `l2s_bank` (28 passed); `l2s_slice`: SIGNOFF FAIL, 28 passed, failed: levels (run before the bank's, whose report of make-signoff-4 predated two top RTL files of commit 242d0f0); die area 260,425.3 um2 of at most 260,426 | make-signoff-5 (`--record`) |
| core clock, setup at SS, bank | 1.176 ns, slack at least 0 | +112.0 ps (release 1.3: +75.9 ps) | make-signoff-4 |
| hold, bank (worst corner) | at least 0 | +7.5 ps | make-signoff-4 |
| core clock, setup at SS, top | slack at least 0 | +38.1 ps (make-signoff-4: +13.1 ps) | make-signoff-5 |
| hold, top (worst corner) | at least 0 | +4.8 ps at FF (make-signoff-4: +3.7 ps) | make-signoff-5 |
| top routing | no violation | 0 router markers after the ECO stage of the routed top; routing check passed (5 of 5 items) | make-signoff-5 |
| DRC and LVS, top | no violation, no short or open | LVS passed (7 of 7 items); DRC deck clean (258 rules); 0 shorts, 0 of 102,949 nets open | make-signoff-5 |
| slew, top | at most 320 ps at every pin | 0 pins over on the sign-off's extraction at SS, TT and FF in both modes, worst `cross_land7014/A` 283.7 ps at SS; on the flow's extraction (`make wire-slew`) worst 238.5 ps at SS | make-signoff-5 |
| clock port skew and clock slew, top | 58.8 ps, 60 ps | 31.2 ps at SS, 36.6 ps at TT | make-signoff-5 |
| core insertion, top pin to every sink | at most 595 ps | 456.6 ps at SS over 53,775 sinks (bank flops, top flops, SRAM clock pins; make-signoff-4: 450.0 ps) | make-signoff-5 (`make clock-insertion`) |
| core skew | at most 100 ps | 84.4 ps flat (make-signoff-4: 86.7 ps); each bank 30.3 ps | make-signoff-5 |
| flat timing across the hierarchy | slack at least 0 | setup +21.3 ps at SS, hold +5.2 ps at FF, both modes (make-signoff-4: +21.5 ps, +3.7 ps) | make-signoff-5 (`make flat-timing`) |
| SLVT share | at most 28% of cells | bank 0.67%, slice with its banks 2.22% of 249,661 cells | make-signoff-5 (`make slvt-slice`) |
| bank utilization | 46% | 46.39% routed | make-signoff-4 |
| channel between banks | at most 12 um | 4.644 um | make-signoff-5 |
| static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.343% VDD, 0.400% VSS; top 2.072% VDD, 2.036% VSS from bump pads; sum 2.414% VDD, 2.436% VSS | make-signoff-5 (`make ir-sum`) |
| scan shift through every chain | every chain | 16 bank chains (make-signoff-4), 96 top chains (make-signoff-5) | make-signoff-4 and -5 |
| sectors per cycle, four banks | at least 4.0 | 4.000 | bench, `test=workload` |
| read hit, port to port | at most 10 cycles | 10 | bench, `test=workload` |
| partial writes | stated rate 0.5 a cycle per bank | 2.000 sectors a cycle, four banks | bench, `test=workload` |
| coverage, lines and branches | at least 90% | bank 99.4% (695 of 699), 99.7% (310 of 311) (make-signoff-4); top 99.7% (1,312 of 1,316 lines), 99.8% (537 of 538 branches) (make-signoff-5); the lines not reached are the bank's slot release for a WriteBack accepted after its slot's pulse, which the top no longer sends in that order | make-signoff-4 and -5 |
| mutants | at least 85% and 70% | bank 27 of 30, 15 of 20 (make-signoff-4); top 29 of 30, 16 of 20 (make-signoff-5) | make-signoff-4 and -5 |
| workload power | none | bank 69.2 mW (make-signoff-4), top 370.6 mW with four banks (make-signoff-5; estimates, typical-only macro views) | make-signoff-4 and -5 |
| placed cells | about 127,000 (Gorget-L2S requirements) | 274,405, taps included, fill and decap cells not counted: bank 44,143 each (make-signoff-4), top 97,833 (make-signoff-5) | make-signoff-4 and -5 |

### ECO revision

| target | limit | measured | run |
|---|---|---|---|
| bank: sign-off | SIGNOFF PASS | SIGNOFF PASS `l2s_bank_eco` (29 passed): setup +67.0 ps, hold +7.5 ps, 241 cells added and moved, frozen items unchanged | make-signoff-5 (`--record`) |
| bank: equivalence with the patched RTL, supply wiring, scan shift | proven, unchanged, every chain | proven; supply as in the base; 16 chains | make-signoff-4 |
| top: cells added and moved | at most 150 | 108 (108 added, 0 moved; make-signoff-4: 105) | make-signoff-5 |
| top: equivalence with the patched RTL | proven | proven (routed ECO netlist) | make-signoff-5 (`make equiv-slice-eco`) |
| top: frozen supply wiring | unchanged | 124,828 VDD and 125,329 VSS wires and vias as in the base (`make supply-slice-eco`) | make-signoff-5 |
| top: scan shift, SLVT, channel, wire slew | every chain, 28%, 12 um, 320 ps | 96 chains; 2.30% of 250,369 cells; 4.644 um; no pin over 320 ps on the flow's extraction | make-signoff-5 |
| top: sign-off | SIGNOFF PASS | not judged: the run was stopped after 100 minutes, unfinished | make-signoff-5 |

## Release 1.3

Release 1.3, of the RTL before the memory-side mends, is commit a47deaf. `SIGNOFF_RELEASE=1 make signoff` ran in a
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
| make-signoff-5 | 8cfa31a | `--record` runs on the RTL of 242d0f0: the top in the frozen outline SIGNOFF FAIL on levels alone, both banks then SIGNOFF PASS, the ECO top's run stopped unfinished | runs/make-signoff-5.rst |
| slice-place-21 | 242d0f0 to 8cfa31a | trials of the top within the frozen outline: strip rows and straps up to the banks, crossing buffers held through the shift-mode hold repair, crossings parted from shared tracks | runs/slice-place-21.rst |
| make-signoff-4 | 9193f17, ECO top c9ae490 | `--record` run of the mended RTL: both banks SIGNOFF PASS, the base top SIGNOFF FAIL on the die area goal alone, the ECO top's sign-off unfinished | runs/make-signoff-4.rst |
| release-1.3 | a47deaf | all four configurations SIGNOFF PASS with `--release`, every own check passing | runs/release-1.3.rst |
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
| `make signoff` | both revisions: every base level from synthesis to GDS, the ECO levels on them, `signoff run` on all four configurations, then each revision's own checks, flat timing, insertion and the IR sum (logs in `build/signoff-logs`, three steps at a time, the two top sign-offs one after the other, as two at once run a 47 GB machine out of memory). With `SIGNOFF_RECORD=--record` the runs write `runs/signoff.csv`; with `SIGNOFF_RELEASE=1` each configuration's run is `signoff run --release` instead, which compares its figures with `runs/signoff.csv` as committed, and the own checks read those runs. Its last whole run is release-1.3; make-signoff-4 ran its steps in five attempts |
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

RTL freeze was declared at commit 1517ea4. The routed databases of both
levels, the GDS and the sign-off runs bank-signoff-4 and slice-signoff-2
were built from it. A later RTL change needs a reason from a report, a
review row or a failing test, named in its commit. The RTL changes of the
first full pass, and the three after release 1.3 that were laid out anew in
both revisions, each with its reason:

| commit | change | reason |
|---|---|---|
| 2bc11c0 | keep the merge and writeback write registers | synthesis: 2.6 ps of slack from an arrival buffer's read pointer to the merge macro's write mask |
| 1e9408d | load a home register only when it is empty | placement timing: home_ready fanned out to the fill read arbitration, the record multiplexers and the buffer's read address in one cycle |
| bc7542c | close the upstream ports one edge before the core reset acts | the ready registers saw the reset one edge late, so a port could accept a transfer as the logic behind it entered reset |
| aed587f | decode way and sector in the state and probe result writes | mutant check: with no mutant on, Verilator returned wrong bits for a variable-offset write and the run lost fill and write states |
| a6a1336 | reset the response and memory-request opcode registers | four-state reset check: the opcode outputs were unknown until the first transfer on their channel |
| 4212820, 6768f7a, d009cc2 | registered head requests, arbiter copies and error registers near the spine | slice-place-13: the request grant drove all 345 select gates of a bank's request register; reverted (ebd04e9, 084a1b0, 2956e5a) because they did not address the limiting path and placed worse than the old RTL (slice-place-19: -12.7 ps against +101.4 ps placed) |
| 1517ea4 | drive ahb_hreadyout from a reset chain of its own | crossings check of slice-signoff-1: "stage 1 of 2 (u_fabric_reset.g_ready.ready_q) must feed one flip-flop of its own clock and nothing else, and feeds ahb_hreadyout" |
| 57d6ff4 | a fill without a free client response credit installs its sector and keeps its table entry, and a later answer operation sends the response | bench `fill_stall` and bank test `fills_while_held`: with a port holding its responses, a bank took no fill and answered no probe (6 of 8 fills not taken at the bank's pins) |
| 0c2d83c | the top frees a writeback or probe slot only after its beat and the WriteBack or probe answer naming it have left, and holds a bank's memory requests while one of its probes is open | bench `memory_side` (`writeback_slot`, `probe_order`) and the home agent's slot check: a slot carried a second beat before the WriteBack naming its first, and an Upgrade caused by a probe's change reached `mem_req` 199 cycles before that probe's answer |
| 242d0f0 | a bank's memory request waits only for the answers of the probes that the bank had taken when it offered the request, not for every open probe | bench `memory_side` (`probe_stream`): with shared probes of bank 2 whenever a probe credit was free, a read miss accepted in cycle 445 reached no memory request in 3,000 cycles, 305 probe answers later |

## Open items

- The tops of both revisions are not signed off on the current RTL. The
  base top's make-signoff-5 run failed the levels group alone, on the
  bank's report of make-signoff-4; both bank sign-offs have since passed on
  this commit, so `make signoff-slice` and `make signoff-slice-eco` are to
  run again (one after the other), then `SIGNOFF_RELEASE=1 make signoff`.
  The ECO top's own checks on the sign-off data (`make flat-timing-eco`,
  `clock-insertion-eco`, `ir-sum-eco`) follow its sign-off and have not
  run.
- The crossings get their tracks before their buffers are legalized
  (`flow/9_repair.tcl`), which is where pairs of crossings on one track
  arise; the ECO stage of the routed top parts them (slice-place-21).
- The hand-off views (`make handoff-base`, `make handoff-eco`) were not made
  again for make-signoff-5's layouts; `doc/integration.rst` gives release
  1.3's timing figures under their run's name.
- make-signoff-4 ran the steps of `make signoff` by hand after its second
  attempt, without the two bank sign-offs, whose inputs did not change after
  that attempt; those two ran in attempt 2 on commit e95307f. The banks of
  this commit are byte for byte those layouts.
- On one top layout (the 7.56 um trial of slice-place-21, not taken) the
  ECO patch builder stopped with one endpoint (`scan_out[76]`) unlike the
  patched netlist after six rounds of rectification; it was not looked into.
- The bank's slot release still has its branch for a WriteBack accepted
  after the slot's pulse; with the top's order of pulse and WriteBack the
  slice never reaches it (coverage: 4 lines and 1 branch of
  `l2s_bank_resources`).
- The protocol models keep a response place for every table entry; the
  bank's deferred answer is checked in simulation only (Gorget-L2S protocol
  models, What it leaves out). The probe hold by request (commit 242d0f0)
  is checked in simulation only.
- Mutant 108 (the writeback buffer's index register of bank 1 loaded in
  every cycle) survives; it has no effect at the ports, since the index is
  read only with its pulse (verification plan, Mutant survivors).
- The commit message of cd4d4bc gives 95 landing and 128 launch buffers
  moved; the trial moved 98 and 125 (slice-place-20).

Items that pass but differ from the plan:

- Core skew is 86.7 ps against the limit of 100 ps and the plan's 70 ps
  (make-signoff-4). The latest sinks are bank 3's flops at 450.0 ps, the
  earliest bank 2's data macro clock pins at 363.3 ps.
- ECO 2's size: the patch adds about 105 cells where the plan said about
  30, and six flops where it said two (Gorget-L2S specification, ECO
  revision).
- Size: the plan's about 127,000 placed cells (Gorget-L2S requirements)
  stand against 284,025 in the layouts, taps included and fill and decap
  cells not counted (44,143 a bank, 107,453 at the top; make-signoff-4). Taps, hold cells
  and repair and crossing buffers make most of the difference, with the
  top's own logic at twice its estimate (Gorget-L2S specification, Size).
