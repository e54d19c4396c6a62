release-1.3: make signoff of both revisions from a clean checkout, judged with --release
========================================================================================

Release 1.3 is commit a47deaf. ``SIGNOFF_RELEASE=1 make signoff`` ran in a
fresh clone of that commit, with its own empty ``build/`` folder, from
14:48:26 UTC on 2026-12-25 to 18:07:39 UTC (11,953 s), as one command to its
end: both revisions rebuilt (every base level from synthesis to GDS, the
ECO levels on the base layouts), ``signoff run --release`` on all four
configurations, then each revision's own checks. The clone stood beside
the specification's lock, so the lock check ran at every level. It is the
``make signoff`` run from a clean checkout that the README names for both
levels' sign-off.

Against release 1.2 (commit aa3facd) the commit adds one step to the ECO
stage of the routed top (slice-route-8): each clock leaf whose registers
arrive on average more than 45 ps before the top registers' mean, on the
stage's own extraction at SS, gets a BUFx12f tree buffer ahead of its sinks.
Two leaves qualify, ``clknet_leaf_38_core_clk`` and
``clknet_leaf_37_core_clk``, with the eight port registers of ports 2 and 3
that set release 1.2's skew. The step's legalize-and-route part is shared
with the crossings' step, which moved the same 24 launch buffers as before.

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
Every own check of both revisions passed.
The record checks passed at every level against ``runs/signoff.csv`` as
committed (base top: setup 34.7 ps against the recorded 35.0 ps, within
23.5 ps; hold 7.5 ps as recorded), so no figure had to be recorded anew.
``signoff/pending`` is empty.

Steps
-----

======================== ========= ================================================
step                     result    time and figure
======================== ========= ================================================
synth-bank               PASS      5 s; 28,118 cells, 8,893 flops
gds-bank                 PASS      146 s, floorplan to GDS
views-bank               PASS      20 s, a session per corner
signoff-bank             PASS      1,110 s; SIGNOFF PASS l2s_bank (--release),
                                   setup +75.9 ps, hold +6.5 ps
synth-slice              PASS      10 s; 50,358 cells, 17,941 flops
gds-slice                PASS      2,183 s, floorplan to GDS; the ECO stage
                                   buffered 2 clock leaves (46 cells moved or
                                   added, 82 nets routed again), moved 24
                                   launch buffers (394 cells, 708 nets), and
                                   ended with 0 markers and setup +28.5 ps on
                                   its own extraction
signoff-slice            PASS      4,650 s; SIGNOFF PASS l2s_slice (--release):
                                   electrical 13 of 13 (worst slew
                                   ``cross_land8560/A`` 286.7 ps at SS, 279.8 ps
                                   at TT, 276.3 ps at FF), setup +34.7 ps, hold
                                   +7.5 ps, port skew 35.6 ps at SS, DRC 258
                                   rules clean, LVS 0 of 99,477 nets open and 0
                                   shorts, record 19 of 19
eco-bank                 PASS      390 s; 199 cells added, 6 moved
signoff-bank-eco         PASS      1,136 s; SIGNOFF PASS l2s_bank_eco (--release),
                                   setup +34.6 ps, hold +6.5 ps, 205 cells changed
eco-slice                PASS      344 s; 106 cells added, 6 moved; router setup
                                   +32.3 ps, hold +6.9 ps
signoff-slice-eco        PASS      4,362 s; SIGNOFF PASS l2s_slice_eco
                                   (--release): electrical 13 of 13 (worst
                                   ``cross_land8560/A`` 286.7 ps at SS), setup
                                   +35.0 ps, hold +7.5 ps, 112 cells changed (at
                                   most 150), frozen items 0 changes, record 21
                                   of 21
scan-bank, scan-slice    PASS      16 bank chains, 96 top chains
xcheck                   PASS      four-state reset check
slvt-bank, slvt-slice    PASS      bank 0.22%, slice with its banks 2.41% of
                                   244,922 cells (at most 28%)
channel-gap              PASS      4.644 um in both pairs (0 to 12 um)
utilization-bank         PASS      46.30% (the 46% target)
wire-slew                PASS      269 s; worst 246.7 ps at SS
                                   (``load_slew14021/A``), 182.2 ps at TT, 171.2 ps
                                   at FF, in both modes, on the flow's extraction
test-wire-slew           PASS      the check fails at a 200 ps limit, as it must
flat-timing              PASS      691 s; func SS setup +16.2 ps, FF hold +6.5 ps;
                                   shift SS +738.1 ps, FF +928.0 ps
clock-insertion          PASS      299 s; 480.7 ps, skew 88.4 ps over 53,352 sinks
                                   (top flops 392.2 to 471.9 ps, each bank 30.1 ps)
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
wire-slew-eco            PASS      247 s; worst 246.7 ps at SS
                                   (``load_slew14021/A``), 194.3 ps at TT and
                                   176.3 ps at FF (``eco2_cell183/A``)
flat-timing-eco          PASS      587 s; func SS setup +16.1 ps, FF hold +6.5 ps;
                                   shift SS +737.9 ps, FF +927.9 ps
clock-insertion-eco      PASS      267 s; 480.8 ps, skew 88.5 ps over 53,355
                                   sinks
ir-sum-eco               PASS      VDD 0.343% + 2.081% = 2.423%, VSS 0.317% +
                                   2.046% = 2.363%
======================== ========= ================================================

The same layouts as the trials
------------------------------

The release's routed DEFs were compared byte for byte with earlier builds:
the base bank and the ECO bank equal release 1.2's, and the base top equals
trial L45 of slice-route-8 (release 1.2's routed top through the ECO stage
with the new step).

Excerpt of the base top's report (signoff-slice, --release)
-----------------------------------------------------------

The groups in the order the run finished them::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        13 of 13 items passed, 123 s
   PASS  crossings    9 of 9 items passed, 156 s
   PASS  rtl          6 of 6 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  grid         7 of 7 items passed, 531 s
   PASS  gatesim      18 of 18 items passed, 641 s
   PASS  macros       11 of 11 items passed, 658 s
   PASS  parasitics   3 of 3 items passed, 665 s
   PASS  electrical   13 of 13 items passed, 666 s
   PASS  slack        42 of 42 items passed, 673 s
   PASS  corners      11 of 11 items passed, 676 s
   PASS  power        4 of 4 items passed, 766 s
   PASS  lvs          7 of 7 items passed, 872 s
   PASS  ir           2 of 2 items passed, 1410 s
   PASS  routing      5 of 5 items passed, 2432 s
   PASS  exceptions   3 of 3 items passed, 2947 s
   PASS  clocks       16 of 16 items passed, 2948 s
   PASS  constrained  19 of 19 items passed, 2948 s
   PASS  sdc          23 of 23 items passed, 2953 s
   PASS  mutants      2 of 2 items passed, 3044 s
   PASS  drc          3 of 3 items passed, 4630 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l2s_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and its clock and slew items at SS::

   port_skew/func/SS/core_clk  0.035587 ns (at most 0.0588), g_port[2].u_port.out_id[5]$_DFF_P_/CLK
                               at 0.3922, mean 0.4278; 0 of 3135 port registers over
   slew/func/SS   0 pins over; worst cross_land8560/A 0.2867 ns (at most 0.32)
   slack setup/func/SS  0.034737 ns, up1_rsp_ready to g_port[1].u_port.u_out_gate.u_icg/ENA
   slack hold/func/FF   0.007479 ns, ahb_haddr[5] to u_regs.word[3]$_DFFE_PP_/D

Excerpt of the ECO top's report (signoff-slice-eco, --release)
--------------------------------------------------------------

The items that judge the ECO against its base, and the verdict::

   frozen clock_tree      0 changes
   frozen pins            0 changes
   frozen pin_order       0 changes
   frozen outline         0 changes
   frozen layer/V7, M8, V8, M9  0 changes each
   goals eco_cells_changed  112 (at most 150)
   slew/func/SS           0 pins over; worst cross_land8560/A 0.2867 ns (at most 0.32)
   SIGNOFF PASS l2s_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

What is left
------------

- Core skew is 88.4 ps against the limit of 100 ps. The latest sinks are
  bank 3's flops at 480.7 ps, reached through the longest of the four bank
  clock branches; the earliest are now port 2's ``out_id`` registers at
  392.2 ps behind its output clock gate. A 40 ps margin buffered that leaf
  and the skid gate's leaf as well, and the hold margin of the scan hops
  into the skid registers fell to 5.1 ps (slice-route-8, trial L40).
- The worst crossing landing pin on the sign-off's extraction is now
  ``cross_land8560/A`` at 286.7 ps, where release 1.2's was
  ``cross_land3704/A`` at 289.9 ps. Which of the rerouted nets changed it
  was not traced. On the flow's extraction no pin reads over 246.7 ps.
