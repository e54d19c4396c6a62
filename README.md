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

The routed top (the layout of make-signoff-5 and release 1.4, flow of commit 8cfa31a,
`make picture-slice-routed`): the four banks as abstracts, two along the
north edge and two along the south edge, covered by the M7 wires of the bank
crossings; the spine between the pairs holds the crossbars, the merge and
writeback buffers and the clock trunk; the strips along the north and south
die edges hold the port and memory-side registers.

**Status.** Both levels of both revisions are **signed off** at release
1.4, commit e8216ae: `SIGNOFF_RELEASE=1 make signoff` ran in a fresh clone
of it, rebuilt every layout from synthesis, and gave SIGNOFF PASS with
`--release` for all four configurations, with every own check passing
(runs/release-1.4.rst). Against release 1.3 (commit a47deaf) the RTL of
both revisions mends four faults at the memory-side port (see RTL freeze):
a bank takes fills whatever its client response queue holds, a writeback
or probe slot is used again only after the message that names it has
left, a bank's requests wait for the answers of the probes whose changes
caused them, and that wait covers only the probes that the bank had taken
when it offered the request. The bench passes in both revisions (release
1.4's bench groups: 14 of 14 items at the base top, 16 of 16 at the ECO
top).

The bank's layout is byte for byte make-signoff-4's. The top was laid out
again in the outline frozen at RTL freeze (516.348 x 504.36 um, 260,425.3
um2 of at most 260,426), with a 5.4 um south strip whose rows and supply
straps run up to the south banks, the crossing buffers held through the
shift mode's hold repair, and the ECO stage of the routed top parting
crossings that shared a top-layer track (slice-place-21). Release 1.4
rebuilt all four routed layouts byte for byte as make-signoff-5 had built
them. The mends were laid out by a new run of both levels, not by an ECO on
release 1.3's databases, so no ECO script or metal change of theirs exists.
The two functional ECOs' patches in `eco/` were re-based on the mended
sources with the same changes (commit 0030278); their form for release
1.3's sources runs at commit a47deaf.

| configuration | `signoff run --release` (release-1.4) |
|---|---|
| `l2s_bank` | SIGNOFF PASS, 29 passed |
| `l2s_bank_eco` | SIGNOFF PASS, 30 passed |
| `l2s_slice` | SIGNOFF PASS, 30 passed |
| `l2s_slice_eco` | SIGNOFF PASS, 31 passed |

`runs/signoff.csv` holds make-signoff-5's recorded figures of all four
configurations, and release 1.4's record checks passed against them.

**RTL freeze** is declared at commit 1517ea4 (see below).

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per run), and the bench figures come from
`tests/run_bench.sh` and the sign-off command's function checks. The rows
come from release 1.4, whose layouts are make-signoff-5's byte for byte.

### Base revision

| target | limit | measured | run |
|---|---|---|---|
| sign-off, bank and top | SIGNOFF PASS | SIGNOFF PASS `l2s_bank` (29 passed) and `l2s_slice` (30 passed), both with `--release`; die area 260,425.3 um2 of at most 260,426 | release-1.4 |
| core clock, setup at SS, bank | 1.176 ns, slack at least 0 | +112.0 ps (release 1.3: +75.9 ps) | release-1.4 |
| hold, bank (worst corner) | at least 0 | +7.5 ps at FF | release-1.4 |
| core clock, setup at SS, top | slack at least 0 | +38.1 ps (release 1.3: +34.7 ps) | release-1.4 |
| hold, top (worst corner) | at least 0 | +4.8 ps at FF (release 1.3: +7.5 ps) | release-1.4 |
| top routing | no violation | 0 router markers after the ECO stage of the routed top; routing check passed (5 of 5 items) | release-1.4 |
| DRC and LVS, top | no violation, no short or open | LVS passed (7 of 7 items); DRC deck clean (258 rules); 0 shorts, 0 of 102,949 nets open | release-1.4 |
| slew, top | at most 320 ps at every pin | 0 pins over on the sign-off's extraction at SS, TT and FF in both modes, worst `cross_land7014/A` 283.7 ps at SS; on the flow's extraction (`make wire-slew`) worst 238.5 ps at SS | release-1.4 |
| clock port skew and clock slew, top | 58.8 ps, 60 ps | 31.2 ps at SS, 36.6 ps at TT | release-1.4 |
| core insertion, top pin to every sink | at most 595 ps | 456.6 ps at SS over 53,775 sinks (bank flops, top flops, SRAM clock pins; release 1.3: 480.7 ps) | release-1.4 (`make clock-insertion`) |
| core skew | at most 100 ps | 84.4 ps flat (release 1.3: 88.4 ps); each bank 30.3 ps | release-1.4 |
| flat timing across the hierarchy | slack at least 0 | setup +21.3 ps at SS, hold +5.2 ps at FF in the functional mode; shift +738.3 ps and +5.2 ps; 0 unlinked, 0 unannotated | release-1.4 (`make flat-timing`) |
| SLVT share | at most 28% of cells | bank 0.67%, slice with its banks 2.22% of 249,661 cells | release-1.4 (`make slvt-slice`) |
| bank utilization | 46% | 46.39% routed | release-1.4 |
| channel between banks | at most 12 um | 4.644 um | release-1.4 |
| static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.343% VDD, 0.400% VSS; top 2.072% VDD, 2.036% VSS from bump pads; sum 2.414% VDD, 2.436% VSS | release-1.4 (`make ir-sum`) |
| scan shift through every chain | every chain | 16 bank chains, 96 top chains | release-1.4 |
| sectors per cycle, four banks | at least 4.0 | 4.000 | release-1.4, bench `test=workload` |
| read hit, port to port | at most 10 cycles | 10 | release-1.4, bench `test=workload` |
| partial writes | stated rate 0.5 a cycle per bank | 2.000 sectors a cycle, four banks | release-1.4, bench `test=workload` |
| coverage, lines and branches | at least 90% | bank 99.4% (695 of 699), 99.7% (310 of 311); top 99.7% (1,312 of 1,316 lines), 99.8% (537 of 538 branches); the lines not reached are the bank's slot release for a WriteBack accepted after its slot's pulse, which the top no longer sends in that order | release-1.4 |
| mutants | at least 85% and 70% | bank 26 of 30, 16 of 20 (survivors 0, 13, 23, 27, 93, 94, 100 and 105, not yet answered: see Open items); top 29 of 30, 16 of 20 (survivors 7, 102, 108, 110 and 112) | release-1.4 |
| workload power | none | bank 69.2 mW, top 370.6 mW with four banks (estimates, typical-only macro views) | release-1.4 |
| placed cells | about 127,000 (Gorget-L2S requirements) | 283,028, taps included, fill and decap cells not counted: bank 44,143 each, top 106,456 (`scripts/cell_kinds.py`; the sign-off's `placed_cells` of the top, 97,833, leaves the taps out) | release-1.4 |

### ECO revision

| target | limit | measured | run |
|---|---|---|---|
| bank: sign-off | SIGNOFF PASS | SIGNOFF PASS `l2s_bank_eco` (30 passed, `--release`): setup +67.0 ps, hold +7.5 ps, 241 cells added and moved, frozen items unchanged; mutants 27 of 30, 15 of 20 | release-1.4 |
| bank: equivalence with the patched RTL, supply wiring, scan shift | proven, unchanged, every chain | proven; supply as in the base; 16 chains | release-1.4 |
| top: sign-off | SIGNOFF PASS | SIGNOFF PASS `l2s_slice_eco` (31 passed, `--release`): setup +37.7 ps at SS, hold +5.0 ps at FF, worst slew `cross_land7014/A` 283.7 ps, port skew 31.2 ps, IR drop 2.079% VDD, LVS 0 of 103,053 nets open, DRC clean (258 rules), frozen clock tree, pins, outline and V7 to M9 unchanged; mutants 29 of 30, 16 of 20 (survivors 7, 98, 102, 108 and 110) | release-1.4 |
| top: cells added and moved | at most 150 | 108 (108 added, 0 moved; release 1.3: 112) | release-1.4 |
| top: equivalence with the patched RTL | proven | proven (routed ECO netlist) | release-1.4 (`make equiv-slice-eco`) |
| top: frozen supply wiring | unchanged | 124,828 VDD and 125,329 VSS wires and vias as in the base (`make supply-slice-eco`) | release-1.4 |
| top: scan shift, SLVT, channel, wire slew | every chain, 28%, 12 um, 320 ps | 96 chains; 2.30% of 250,369 cells; 4.644 um; worst 245.0 ps at SS on the flow's extraction | release-1.4 |
| top: flat timing, insertion and skew, IR sum | slack at least 0, 595 ps and 100 ps, 3% | setup +21.4 ps at SS, hold +5.4 ps at FF (shift +738.0 ps, +5.4 ps); 456.4 ps, skew 84.3 ps over 53,778 sinks; 2.422% VDD, 2.444% VSS | release-1.4 |

## Release 1.4

Release 1.4 is commit e8216ae. `SIGNOFF_RELEASE=1 make signoff` ran in a
fresh clone of it, beside the specification's lock, with its own empty
`build/` folder, from 16:20 UTC on 2026-12-26 to 20:19 UTC (14,330 s) as one command,
and ended with 38 steps passed and 0 failed (runs/release-1.4.rst). It is the `make signoff` run
from a clean checkout that signs off both levels of both revisions. Every
own check of both revisions passed: scan shift through all 96 top and 16
bank chains, the four-state reset check, SLVT share, channel gap,
utilization, wire slew and its bad-input test, flat timing, insertion and
skew, the IR sums, equivalence of both ECO netlists and the supply
comparison. The hand-off views of both revisions were made from this
run's layouts (runs/handoff-base.rst, runs/handoff-eco.rst).

## Earlier runs

| run | commit | result | record |
|---|---|---|---|
| release-1.4 | e8216ae | all four configurations SIGNOFF PASS with `--release`, every own check passing; the layouts of make-signoff-5 | runs/release-1.4.rst |
| make-signoff-5 | 8cfa31a to e8216ae | `--record` runs on the RTL of 242d0f0: the top in the frozen outline SIGNOFF FAIL on levels alone, both banks then SIGNOFF PASS, then the ECO top SIGNOFF PASS; the layouts that release 1.4 rebuilt | runs/make-signoff-5.rst |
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
| `make signoff` | both revisions: every base level from synthesis to GDS, the ECO levels on them, `signoff run` on all four configurations, then each revision's own checks, flat timing, insertion and the IR sum (logs in `build/signoff-logs`, three steps at a time, the two top sign-offs one after the other, as two at once run a 47 GB machine out of memory). With `SIGNOFF_RECORD=--record` the runs write `runs/signoff.csv`; with `SIGNOFF_RELEASE=1` each configuration's run is `signoff run --release` instead, which compares its figures with `runs/signoff.csv` as committed, and the own checks read those runs. Its last whole run is release-1.4 |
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

- The bank's mutant survivors have no answer yet. The bank's check in
  release 1.4 caught 26 of 30 and 16 of 20, leaving mutants 0 and 93
  (`l2s_bank_table`, the answer and done flags of one table entry), 13
  (`u_replay.entry_retry`), 23 and 27 (`l2s_bank_resources`, the slot
  credit count), 94 (`l2s_bank_table`, an entry's wait flag), 100
  (`l2s_bank`, `b3_rsp_macro`) and 105 (`l2s_bank`, the table's allocation
  valid); the ECO bank's check left 0, 13, 27, 93, 94, 100, 103 and 105.
  Neither a test that kills them nor a reason why none can is written yet
  (verification plan, Mutant survivors, covers the top's alone). Both draws
  pass their bars. From reading the changed lines alone, not from a run:
  mutant 27 keeps the slot credit count at 16 or more, so that a bank could
  take an eviction slot still in use once more than 24 of its 28 are held,
  which no bank test holds; mutant 23 lowers the count that gates
  evictions, which may have no effect at the ports.
- The crossings get their tracks before their buffers are legalized
  (`flow/9_repair.tcl`), which is where pairs of crossings on one track
  arise; the ECO stage of the routed top parts them (slice-place-21).
- In slice-place-21, the trials that held the crossing buffers firm through
  the whole tree stage ended the routed top's ECO stage with 1,000 to 1,700
  M7 shorts between crossing wires; holding them through the shift mode's
  hold repair alone routed clean. Why was not found.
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
- The ECO top's mutant draw left survivor 98 (the reset of bank 1's table
  entry pending flags lost, `l2s_bank_table`), which the verification plan
  does not answer; it is of the kind of mutant 101 there (the reset of bank
  2's entry kinds lost), for which no effect was found.
- Mutant 108 of the top (the writeback buffer's index register of bank 1
  loaded in every cycle) survives; it has no effect at the ports, since the
  index is read only with its pulse (verification plan, Mutant survivors).
- The commit message of cd4d4bc gives 95 landing and 128 launch buffers
  moved; the trial moved 98 and 125 (slice-place-20).

Items that pass but differ from the plan:

- Core skew is 84.4 ps against the limit of 100 ps and the plan's 70 ps
  (release-1.4). The latest sinks are bank 2's table registers at 456.6 ps,
  the earliest port 3's `first_addr` registers at 372.2 ps.
- ECO 2's size: the patch adds about 105 cells where the plan said about
  30, and six flops where it said two (Gorget-L2S specification, ECO
  revision).
- Size: the plan's about 127,000 placed cells (Gorget-L2S requirements)
  stand against 283,028 in the layouts, taps included and fill and decap
  cells not counted (44,143 a bank, 106,456 at the top; release-1.4, Gorget-L2S
  specification, Size). Taps, hold cells and repair
  and crossing buffers make most of the difference, with the top's own
  logic at twice its estimate (Gorget-L2S specification, Size).
