release-1.4: make signoff of both revisions from a clean checkout, judged with --release
========================================================================================

Release 1.4 is commit e8216ae. ``SIGNOFF_RELEASE=1 make signoff`` ran in a
fresh clone of that commit, with its own empty ``build/`` folder, from
16:20:38 UTC on 2026-12-26 to 20:19:28 UTC (14,330 s), as one command to its
end: both revisions rebuilt (every base level from synthesis to GDS, the
ECO levels on the base layouts), ``signoff run --release`` on all four
configurations, then each revision's own checks. The clone stood beside
the specification's lock, so the lock check ran at every level. It is the
``make signoff`` run from a clean checkout that the README names for both
levels' sign-off.

Against release 1.3 (commit a47deaf) the RTL of both revisions carries the
mends at the memory-side port (commits 57d6ff4, 0c2d83c and 242d0f0), and
both levels were laid out anew: the bank in make-signoff-4, the top within
the frozen outline in slice-place-21 and make-signoff-5. The commit adds
to make-signoff-5's flow only run records; ``runs/signoff.csv`` held
make-signoff-5's recorded figures of all four configurations.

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

The run ended with ``38 passed, 0 failed`` (``checks took 14330 s on 3
slots``). Every configuration signs off with ``--release``: the bank
partition and the top of both revisions. Every own check of both revisions
passed. The record checks passed at every level against
``runs/signoff.csv`` as committed (base top 19 of 19, ECO top 21 of 21), so
no figure had to be recorded anew. ``signoff/pending`` is empty.

Steps
-----

Times as the run printed them; the figures of each step are in its log in
``build/signoff-logs``.

======================== ======= =========
step                     result  time
======================== ======= =========
xcheck                   PASS    0 s
synth-bank               PASS    7 s
synth-slice              PASS    8 s
gds-bank                 PASS    130 s
slvt-bank                PASS    0 s
utilization-bank         PASS    0 s
views-bank               PASS    15 s
scan-bank                PASS    82 s
eco-bank                 PASS    399 s
signoff-bank             PASS    1,373 s
equiv-bank-eco           PASS    15 s
supply-bank-eco          PASS    4 s
scan-bank-eco            PASS    92 s
xcheck-eco               PASS    0 s
slvt-bank-eco            PASS    1 s
utilization-bank-eco     PASS    1 s
gds-slice                PASS    1,801 s
signoff-bank-eco         PASS    1,476 s
scan-slice               PASS    107 s
slvt-slice               PASS    2 s
channel-gap              PASS    0 s
eco-slice                PASS    283 s
test-wire-slew           PASS    86 s
wire-slew                PASS    279 s
equiv-slice-eco          PASS    19 s
supply-slice-eco         PASS    7 s
slvt-slice-eco           PASS    2 s
channel-gap-eco          PASS    1 s
scan-slice-eco           PASS    108 s
wire-slew-eco            PASS    277 s
signoff-slice            PASS    5,223 s
clock-insertion          PASS    355 s
ir-sum                   PASS    0 s
flat-timing              PASS    812 s
signoff-slice-eco        PASS    6,176 s
ir-sum-eco               PASS    1 s
clock-insertion-eco      PASS    415 s
flat-timing-eco          PASS    904 s
======================== ======= =========

Figures of the steps:

- synthesis: bank 27,971 cells, 8,910 flops; top 51,380 cells, 18,296 flops.
- signoff-bank: setup +112.0 ps, hold +7.5 ps; mutants 26 of 30, 16 of 20.
- signoff-bank-eco: setup +67.0 ps, hold +7.5 ps, 241 cells changed (at most
  400); mutants 27 of 30, 15 of 20.
- signoff-slice: setup +38.1 ps, hold +4.8 ps; mutants 29 of 30, 16 of 20.
- signoff-slice-eco: setup +37.7 ps, hold +5.0 ps, 108 cells changed (at
  most 150); mutants 29 of 30, 16 of 20.
- scan: 16 bank chains, 96 top chains, in both revisions.
- SLVT: bank 0.67%; slice with its banks 2.22% of 249,661 cells (ECO 2.30%
  of 250,369).
- channel gap 4.644 um; bank utilization 46.39%.
- wire slew on the flow's extraction: base worst 238.5 ps at SS
  (``cross_launch11697/A``), ECO 245.0 ps (``eco2_cell173/A1``); the
  bad-input test failed at 200 ps, as it must.
- flat timing: base func SS setup +21.3 ps, FF hold +5.2 ps, shift SS
  +738.3 ps; ECO +21.4 ps, +5.4 ps, +738.0 ps.
- clock insertion: base 456.6 ps, skew 84.4 ps over 53,775 sinks; ECO
  456.4 ps, 84.3 ps over 53,778.
- IR sum: base 2.414% VDD, 2.436% VSS; ECO 2.422% VDD, 2.444% VSS (at most
  3%).
- equivalence of both routed ECO netlists with the patched RTL: EQUIVALENT;
  supply wiring of both ECO levels as in the base.

The same layouts as make-signoff-5
----------------------------------

The release's routed DEFs equal, byte for byte, those of make-signoff-5's
build: the base bank (``build/l2s_bank/pnr/final.def``), the base top
(``build/l2s_slice/pnr/final.def``), the ECO bank and the ECO top
(``build/eco/l2s_*/final.def``).

Excerpt of the base top's report (signoff-slice, --release)
-----------------------------------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    9 of 9 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 270 s
   PASS  bench        14 of 14 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  grid         7 of 7 items passed, 629 s
   PASS  parasitics   3 of 3 items passed, 688 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  slack        42 of 42 items passed, 698 s
   PASS  corners      11 of 11 items passed, 703 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  lvs          7 of 7 items passed, 947 s
   PASS  gatesim      20 of 20 items passed, 1027 s
   PASS  macros       11 of 11 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  routing      5 of 5 items passed, 2342 s
   PASS  exceptions   3 of 3 items passed, 3458 s
   PASS  constrained  19 of 19 items passed, 3460 s
   PASS  clocks       16 of 16 items passed, 3460 s
   PASS  sdc          23 of 23 items passed, 3463 s
   PASS  mutants      2 of 2 items passed, 3745 s
   PASS  drc          3 of 3 items passed, 5200 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l2s_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and its clock, slew and slack items::

   port_skew/func/SS/core_clk  0.03123 ns (at most 0.0588),
                               g_port[3].u_port.first_addr[13]$_DFF_P_/CLK at 0.3722, mean 0.4034;
                               0 of 3145 port registers over
   slew/func/TT (clock)        36.557 ps (at most 60); 0 of 18296 pins over
   slew/func/SS                0 pins over; worst cross_land7014/A 0.2837 ns (at most 0.32)
   slack setup/func/SS         0.038069 ns, g_port[3].u_port.second_valid$_SDFF_PP0_/QN to
                               g_req_xbar[3].u_req_xbar.req_data[144]$_DFF_P_/D
   slack hold/func/FF          0.004819 ns, u_merge_buf.g_home[2].high_q[210]$_DFF_P_/QN to
                               u_bank2/home_data[210]
   ir drop/VDD                 2.0716 % (at most 2.5), 14.5 mV at u_bank3 (387.342, 93.306)
   lvs opens                   0 of 102949 nets open
   drc deck                    ran 258 rules (531 of the die's 2652 windows)

Excerpt of the ECO top's report (signoff-slice-eco, --release)
--------------------------------------------------------------

::

   frozen clock_tree      0 changes
   frozen pins            0 changes
   frozen pin_order       0 changes
   frozen outline         0 changes
   frozen layer/V7, M8, V8, M9  0 changes each
   goals eco_cells_changed  108 (at most 150)
   slew/func/SS           0 pins over; worst cross_land7014/A 0.2837 ns (at most 0.32)
   slack setup/func/SS    0.037736 ns, up3_rsp_ready to g_port[3].u_port.out_opcode[1]$_SDFFE_PP0P_/D
   slack hold/func/FF     0.004962 ns, u_merge_buf.g_home[2].high_q[210]$_DFF_P_/QN to u_bank2/home_data[210]
   mutants                29 of 30 and 16 of 20; survivors 7, 98, 102, 108, 110
   SIGNOFF PASS l2s_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` ran in the release's clone
with ``HANDOFF_base_BUILD=`` and ``HANDOFF_eco_BUILD=`` (collecting from the
release's databases, which stood already) and each level's run named
release-1.4, while the top sign-offs ran. Both manifests passed (18 views
each) and are committed as ``runs/handoff-base.rst`` and
``runs/handoff-eco.rst``.

What is left
------------

- The bank's mutant check left 8 survivors in each revision (base 0, 13,
  23, 27, 93, 94, 100 and 105; ECO 0, 13, 27, 93, 94, 100, 103 and 105),
  which have no answer yet; both pass their bars.
- Core skew is 84.4 ps against the limit of 100 ps. The latest sinks are
  bank 2's table registers at 456.6 ps, the earliest port 3's
  ``first_addr`` registers at 372.2 ps.
