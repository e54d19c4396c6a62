release-1.2: make signoff of both revisions from a clean checkout, judged with --release
========================================================================================

Release 1.2 is commit aa3facd. ``SIGNOFF_RELEASE=1 make signoff`` ran in a
fresh clone of that commit, with its own empty ``build/`` folder, from
09:34:42 UTC on 2026-12-25 to 13:22:22 UTC (13,660 s), as one command to its
end: both revisions rebuilt (every base level from synthesis to GDS, the
ECO levels on the base layouts), ``signoff run --release`` on all four
configurations, then each revision's own checks. The clone stood beside
the specification's lock, so the lock check ran at every level. It is the
``make signoff`` run from a clean checkout that the README names for both
levels' sign-off.

Against release 1.1 (commit 2fe414c) the commit changes:

- the bank crossings are routed first, at most their pins' span and 5 um,
  and the north crossings' buffers are put back over their tracks and fixed
  after repair (slice-route-6, recorded by make-signoff-3);
- the ECO stage of the routed top puts each crossing's launch buffer that
  stands more than 20 um off its run under the run (slice-route-7): 24
  south launch buffers moved here, as in the trial;
- the ECO top's cone copier holds only the crossings' wires over the banks
  (``cross_wire*``), so that ECO 2's patch reads behind a landing buffer
  (eco-slice-4);
- ``signoff/pending`` is empty: both tops' slew rows are gone;
- the bad-input case of the own check ``wire-slew`` is at 200 ps.

Verdicts
--------

::

   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS l2s_bank_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   SIGNOFF PASS l2s_slice: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS l2s_slice_eco: 31 passed; not applicable: antenna, rebuilt,
   faults

The run ended with ``38 passed, 0 failed``. Every configuration signs off
with ``--release``: the bank partition and the top of both revisions.
Every own check of both revisions passed. The record checks passed at
every level (bank 18 items, ECO bank 20, top 19, ECO top 21), so every
figure of the committed record was made again within its tolerance; no
figure had to be recorded anew. ``signoff/pending`` is empty.

Steps
-----

======================== ========= ================================================
step                     result    time and figure
======================== ========= ================================================
synth-bank               PASS      7 s; 28,118 cells, 8,893 flops
gds-bank                 PASS      154 s, floorplan to GDS
views-bank               PASS      18 s, a session per corner
signoff-bank             PASS      1,188 s; SIGNOFF PASS l2s_bank (--release),
                                   setup +75.9 ps, hold +6.5 ps
synth-slice              PASS      11 s; 50,358 cells, 17,941 flops
gds-slice                PASS      2,323 s, floorplan to GDS; the ECO stage moved
                                   24 launch buffers (20.5 to 40.2 um off their
                                   runs), 394 cells in all, and routed 708 nets
                                   again
signoff-slice            PASS      5,549 s; SIGNOFF PASS l2s_slice (--release):
                                   electrical 13 of 13 (worst slew
                                   ``cross_land3704/A`` 289.9 ps at SS, 282.5 ps
                                   at TT, 278.9 ps at FF), setup +36.1 ps, hold
                                   +7.5 ps, DRC 258 rules clean, LVS 0 of 99,475
                                   nets open and 0 shorts, record 19 of 19
eco-bank                 PASS      391 s; 199 cells added, 6 moved
signoff-bank-eco         PASS      1,276 s; SIGNOFF PASS l2s_bank_eco (--release),
                                   setup +34.6 ps, hold +6.5 ps, 205 cells changed
eco-slice                PASS      395 s; 106 cells added, 6 moved; router setup
                                   +32.1 ps, hold +6.9 ps
signoff-slice-eco        PASS      4,963 s; SIGNOFF PASS l2s_slice_eco
                                   (--release): electrical 13 of 13 (worst
                                   ``cross_land3704/A`` 289.9 ps at SS), setup
                                   +34.7 ps, hold +7.5 ps, 112 cells changed (at
                                   most 150), frozen items 0 changes, record 21
                                   of 21
scan-bank, scan-slice    PASS      16 bank chains, 96 top chains
xcheck                   PASS      four-state reset check
slvt-bank, slvt-slice    PASS      bank 0.22%, slice with its banks 2.41% of
                                   244,920 cells (at most 28%)
channel-gap              PASS      4.644 um in both pairs (0 to 12 um)
utilization-bank         PASS      46.30% (the 46% target)
wire-slew                PASS      314 s; worst 246.7 ps at SS
                                   (``load_slew14021/A``), 182.2 ps at TT, 175.9 ps
                                   at FF, in both modes, on the flow's extraction
test-wire-slew           PASS      the check fails at a 200 ps limit, as it must
flat-timing              PASS      759 s; func SS setup +16.8 ps, FF hold +6.5 ps;
                                   shift SS +739.1 ps, FF +928.3 ps
clock-insertion          PASS      348 s; 480.7 ps, skew 99.8 ps over 53,352 sinks
                                   (top flops 380.9 to 471.9 ps, each bank 30.1 ps)
ir-sum                   PASS      VDD 0.343% + 2.073% = 2.415%, VSS 0.317% +
                                   2.038% = 2.355% (at most 3.0%)
equiv-bank-eco,          PASS      each routed ECO netlist proven equal to the
equiv-slice-eco                    patched RTL
supply-bank-eco,         PASS      supply wiring equal to the base's
supply-slice-eco
scan-bank-eco,           PASS      16 bank chains; 96 top chains
scan-slice-eco
xcheck-eco, slvt-\*-eco, PASS      as the base's
channel-gap-eco,
utilization-bank-eco
wire-slew-eco            PASS      324 s; worst 246.7 ps at SS
                                   (``load_slew14021/A``), 194.3 ps at TT and
                                   176.3 ps at FF (``eco2_cell183/A``)
flat-timing-eco          PASS      646 s; func SS setup +16.2 ps, FF hold +6.5 ps;
                                   shift SS +738.9 ps, FF +928.2 ps
clock-insertion-eco      PASS      278 s; 480.8 ps, skew 99.8 ps over 53,355
                                   sinks
ir-sum-eco               PASS      VDD 0.343% + 2.081% = 2.423%, VSS 0.317% +
                                   2.046% = 2.363%
======================== ========= ================================================

The same layouts as the trials
------------------------------

The release's routed DEFs were compared byte for byte with earlier builds:
the base bank and the ECO bank equal make-signoff-3's (and so release
1.1's), the base top equals trial S1 of slice-route-7 (make-signoff-3's
routed top through the new ECO stage), and the ECO top equals the ECO top
built on S1 in the same trial folder.

Excerpt of the base top's report (signoff-slice, --release)
-----------------------------------------------------------

The groups in the order the run finished them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  crossings    9 of 9 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  bench        13 of 13 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  grid         7 of 7 items passed, 651 s
   PASS  parasitics   3 of 3 items passed, 789 s
   PASS  electrical   13 of 13 items passed, 790 s
   PASS  slack        42 of 42 items passed, 796 s
   PASS  corners      11 of 11 items passed, 801 s
   PASS  gatesim      18 of 18 items passed, 892 s
   PASS  power        4 of 4 items passed, 894 s
   PASS  macros       11 of 11 items passed, 894 s
   PASS  lvs          7 of 7 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  routing      5 of 5 items passed, 2783 s
   PASS  exceptions   3 of 3 items passed, 3565 s
   PASS  clocks       16 of 16 items passed, 3566 s
   PASS  constrained  19 of 19 items passed, 3566 s
   PASS  sdc          23 of 23 items passed, 3570 s
   PASS  mutants      2 of 2 items passed, 3745 s
   PASS  drc          3 of 3 items passed, 5526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l2s_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and its electrical group's slew items::

   slew/func/SS   0 pins over; worst cross_land3704/A 0.2899 ns (at most 0.32)
   slew/func/TT   0 pins over; worst cross_land3704/A 0.2825 ns (at most 0.32)
   slew/func/FF   0 pins over; worst cross_land3704/A 0.2789 ns (at most 0.32)
   slew/shift/SS  0 pins over; worst cross_land3704/A 0.2899 ns (at most 0.32)

Excerpt of the ECO top's report (signoff-slice-eco, --release)
--------------------------------------------------------------

The items that judge the ECO against its base, and the verdict::

   frozen clock_tree      0 changes
   frozen pins            0 changes
   frozen pin_order       0 changes
   frozen outline         0 changes
   frozen layer/V7, M8, V8, M9  0 changes each
   goals eco_cells_changed  112 (at most 150)
   slew/func/SS           0 pins over; worst cross_land3704/A 0.2899 ns (at most 0.32)
   SIGNOFF PASS l2s_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

What is left
------------

- Core skew is 99.8 ps against the limit of 100 ps, as in make-signoff-3:
  the top flops' arrivals spread from 380.9 to 471.9 ps, and the bank flops
  reach 480.7 ps. The check passes with 0.2 ps to spare; a change to the
  clock tree or the top flops' leaves needs that margin back first.
- The hand-off views of both revisions were made from this run's layouts
  (``runs/handoff-base.rst``, ``runs/handoff-eco.rst``, at commit aa3facd).
- The sign-off's extraction still reads the crossings slower than the
  flow's: its worst pin, ``cross_land3704/A``, reads 278.9 ps at FF on the
  sign-off's extraction and 175.9 ps on the flow's; the hand-off SPEF is the
  flow's (``doc/integration.rst``).
