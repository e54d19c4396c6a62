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

The routed top (slice-route-2, `make picture-slice-routed`): the four banks
as abstracts in the corners, covered by the M7 wires of the bank crossings;
the spine between them holds the crossbars, the merge and writeback buffers
and the clock trunk; the strips along the north and south edges hold the
port and memory-side registers.

**Status: not signed off.** The bank partition signs off (SIGNOFF PASS in
bank-signoff-4, rebuilt from an empty build folder). The top is routed with
no router marker, LVS and DRC pass, and its whole sign-off run in both modes
(slice-signoff-2) passes timing at every corner, the clocks, IR drop and the
rest, but misses the slew limit at 41 pins, and its record check found no
figures of the top to compare, since that run was made without `--record`:
the top is therefore not signed off. Every miss stands in `signoff/pending`
with its figure and cause.

**RTL freeze** is declared at commit 1517ea4 (see below).

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per run), and the bench figures come from
`tests/run_bench.sh` and the sign-off command's function checks.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, bank | 1.176 ns, slack at least 0 | +75.9 ps | bank-signoff-4 |
| hold, bank (worst corner, FF) | at least 0 | +6.5 ps | bank-signoff-4 |
| core clock, setup at SS, top | slack at least 0 | +54.3 ps (router's extraction: +82.9 ps) | slice-signoff-2, slice-route-2 |
| hold, top (worst corner, FF) | at least 0 | +9.1 ps | slice-signoff-2 |
| top detailed route | no violation | 214 router markers, 0 after the ECO stage; 0 opens, shorts and rule violations in the routing check | slice-route-2, slice-signoff-2 |
| DRC and LVS, top | no violation, no short or open | deck clean; 0 shorts, 0 of 106,079 nets open | slice-signoff-2 |
| slew, top | at most 320 ps at every pin | **missed**: 41 pins over at SS, worst 502 ps (39 on bank crossings) | slice-signoff-2 |
| clock port skew and clock slew, top | 58.8 ps, 60 ps | 37.5 ps at SS, 46.5 ps at TT | slice-signoff-2 |
| core insertion, top pin to every sink | at most 595 ps | 465.9 ps at SS over 53,352 sinks (bank flops, top flops, 60 SRAM clock pins); bank clock pins about 205 to 230 ps (bank flop mean less the bank's own 219 ps) | slice-flat-2 (`make clock-insertion`) |
| core skew | at most 100 ps | 84.4 ps flat; top flops 59.6 ps, each bank 30.1 ps | slice-flat-2 |
| flat timing across the hierarchy | slack at least 0 | setup +54.3 ps at SS, hold +6.5 ps at FF, both modes | slice-flat-2 (`make flat-timing`) |
| SLVT share | at most 28% of cells | bank 0.22%, slice 1.66% of 251,524 cells | `make slvt-bank slvt-slice` on bank-signoff-4 and slice-route-2 |
| bank utilization | 46% | 46.30% routed | bank-signoff-4, `make utilization-bank` |
| channel between banks | at most 12 um | 4.64 um | `make channel-gap` on slice-route-2 |
| static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.34% VDD, 0.32% VSS; top 2.07% VDD, 2.04% VSS from bump pads; sum 2.42% VDD, 2.36% VSS | bank-signoff-4, slice-signoff-2, `make ir-sum` |
| scan shift through every chain | every chain | 16 bank chains, 96 top chains on the routed netlists | `make scan-bank scan-slice` on slice-route-2 |
| sectors per cycle, four banks | at least 4.0 | 4.000 | bench, `test=workload` |
| read hit, port to port | at most 10 cycles | 10 | bench, `test=workload` |
| partial writes | stated rate 0.5 a cycle per bank | 2.000 sectors a cycle, four banks | bench, `test=workload` |
| coverage, lines and branches | at least 90% | 100% (1,232 lines) and 100% (505 branches); also in CI | slice-signoff-2, `bash .ci/run` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | slice-signoff-2 (survivors studied in slice-mutants-1) |
| DRC and LVS, bank | no class of error beyond a stock block's | 0 violations beyond a stock block's classes; LVS pass | bank-signoff-4 |
| workload power | none | bank 69.2 mW, top 369.3 mW with four banks (estimates, typical-only macro views) | bank-signoff-4, slice-signoff-2 |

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
| `make signoff` | every level from synthesis to GDS, `signoff run` on the bank and the top, then the own checks below and flat timing, insertion and the IR sum (logs in `build/signoff-logs`) |
| `make gds-slice`, `make signoff-slice` | the top's layout to GDS on the routed bank, and its whole sign-off |
| `make flat-timing`, `make clock-insertion`, `make ir-sum` | flat timing of both levels, insertion and skew from the top pin to every sink, and the bank's drop added to the top's, on the sign-off runs' data |
| `make bump-sources` | writes the bump feed points of the top's IR analysis from its grid |
| `make picture-slice-routed` | the picture of the routed top in `doc/images` |
| `make own-checks` | scan shift through every chain, the four-state reset check, SLVT share, channel gap, routed utilization |
| `make model` | the protocol models (outside CI) |
| `make congestion-slice` | the probabilistic congestion estimate of the top |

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

Misses of the sign-off command and of the project's own checks stand in
`signoff/pending`, each with its figure and the run that found it:

- 41 pins of the top miss the 320 ps slew limit at SS (14 at TT, 3 at FF):
  39 landing buffers of bank crossings, whose 180 um of M7 over a bank adds
  as much RC as their launch buffer gives, and two detoured repeater nets in
  the spine. Larger launch buffers brought the crossings within the limit
  in an STA trial on the sign-off's parasitics, but in the flow the strips'
  edge rows then had no room, and landing buffers were pushed up to 91 um
  off their tracks by the clock stage's hold buffers (slice-route-3). The
  next try needs room kept for the crossing buffers before the tree.
- The ECO stage's check of the limits on extracted wires read no wires
  (its extraction lacks `-for_timing`), so it made no repair; the committed
  stage is the one that built the signed-off layout.
- The top's whole run was made once, without `--record`, so the record
  check has no figures of the top to compare.
- `make signoff` ran from a clean checkout through the bank's sign-off
  (SIGNOFF PASS) and the top's GDS, with every DEF byte for byte the
  signed-off ones, and was stopped at the top's two-hour sign-off
  (make-signoff-1); the remaining steps ran on the same data on their own
  (slice-signoff-2, slice-flat-2). It has not run to its end as one command.
