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

**Status: not signed off.** The bank partition signs off (SIGNOFF PASS in
run bank-signoff-3). The top is placed, its clock tree is built and it is
routed (slice-route-1), but the detailed route left 998 violations, and its
one whole sign-off run (slice-signoff-1) stopped before its last checks. Its
misses stand in `signoff/pending`. The design is therefore not signed off,
and RTL freeze has not been declared.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per run), and the bench figures come from
`tests/run_bench.sh` and the sign-off command's function checks.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, bank | 1.176 ns, slack at least 0 | +75.9 ps | bank-signoff-3 |
| hold, bank (worst corner, FF) | at least 0 | +6.5 ps | bank-signoff-3 |
| core clock, top at placement | within 59 ps of closure | +85.1 ps placed, -28.0 ps on global routes | slice-place-18 |
| core clock, top after the tree and on global routes | slack at least 0 | +37.5 ps after the tree, -18.2 ps on global routes (flow estimates) | slice-cts-1, slice-grt-1 |
| top detailed route | no violation | 998 router violations left, 135 shorts in LVS; sign-off slack passes at every corner on that layout | slice-route-1, slice-signoff-1 |
| core insertion, top pin to every sink | at most 595 ps | 568.1 ps flat on extracted data, bank clock pins about 280 ps against the 230 ps share | slice-flat-1 |
| core skew | at most 100 ps | 92.2 ps flat over 53,352 sinks; bank 30 ps alone | slice-flat-1, bank-signoff-3 |
| flat timing across the hierarchy | slack at least 0 | setup +75.8 ps at SS, hold +6.4 ps at FF, both modes | slice-flat-1 (on the layout with shorts) |
| SLVT share | at most 28% of cells | bank 0.5%, top 13.7%, slice 4.9% | `make slvt-bank slvt-slice` on bank-place-7 and slice-place-18 |
| bank utilization | 46% | 46.3% routed | bank-signoff-3, `make utilization-bank` |
| channel between banks | at most 12 um | 4.64 um | `make channel-gap` on slice-place-18 |
| static IR drop | 3% per rail (0.5% bank, 2.5% top) | bank 0.34% VDD, 0.32% VSS; top not yet measured | bank-signoff-3 |
| sectors per cycle, four banks | at least 4.0 | 4.000 | bench, `test=workload` |
| read hit, port to port | at most 10 cycles | 10 | bench, `test=workload` |
| partial writes | stated rate 0.5 a cycle per bank | 2.000 sectors a cycle, four banks | bench, `test=workload` |
| coverage, lines and branches | at least 90% | 100% and 100% | sign-off coverage check, run signoff-cov5 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | sign-off mutant check, run signoff-mut7 (slice-mutants-1) |
| DRC and LVS, bank | no class of error beyond a stock block's | 0 violations beyond a stock block's classes; LVS pass | bank-signoff-3 |
| workload power, bank | none | 69.2 mW (estimate, typical-only macro views) | bank-signoff-3 |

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

## Open items

Misses of the sign-off command and of the project's own checks stand in
`signoff/pending`, each with its figure and the run that found it. The main
open work is at the top:

- the detailed route of the top leaves 998 violations at the spine column
  near x = 219 um and on one writeback buffer macro's pins, which gives the
  LVS shorts and DRC markers;
- 36 pins on the bank crossings miss the slew limit;
- the top's whole sign-off run has not completed, so its IR drop, the IR
  sum over the levels and the levels check are not measured;
- the clock tree reaches the bank clock pins at about 280 ps against the
  230 ps share of the plan, although the total insertion and skew meet
  their limits;
- `make signoff`, which rebuilds every level from a clean checkout and runs
  the sign-off command and the own checks, is not written yet, and RTL
  freeze is not declared.
