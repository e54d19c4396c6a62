make-signoff-3: make signoff of both revisions from a clean checkout, with the crossings routed first
======================================================================================================

``SIGNOFF_RECORD=--record make signoff`` ran in a fresh clone of commit
113550b, with its own empty ``build/`` folder, from 05:09:42 to 07:17:52 UTC
on 2026-12-25 (7,690 s of steps on 3 slots), as one command: both revisions
rebuilt (every base level from synthesis to GDS, the ECO levels on the base
layouts), the sign-off command on all four configurations with
``--record``, then each revision's own checks. The clone stood beside the
specification's lock, so the lock check ran at every level. This is no
release run: a run cannot both record and release, and the top's layout
changed, so its figures had to be recorded first.

Against release 1.1 (commit 2fe414c) the commit lays the top anew with the
bank crossings routed first and the north crossings' buffers held over their
tracks (slice-route-6, trial V-b). The base top's DEF came out byte for byte
V-b's; the bank and the ECO bank came out byte for byte release 1.1's.

Verdicts
--------

::

   SIGNOFF PASS l2s_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS l2s_bank_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   SIGNOFF OPEN l2s_slice (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a recording run: it wrote 16 and 17 figures
to ``runs/signoff.csv``. The run ended with ``32 passed, 6 failed``, one of
them open (``signoff-slice``):

- The base top fails only the electrical group, on one pin, as in trial
  V-b: ``cross_land6742/A`` at 346.0 ps at SS (338.5 ps at TT, 335.0 ps at
  FF, in both modes), listed in ``signoff/pending``. Every other group
  passes, DRC (258 rules) and LVS (0 of 99,475 nets open, 0 shorts)
  included.
- ``signoff-slice-eco`` was stopped 6 s after it started (below), and four
  ECO checks failed: ``wire-slew-eco`` on the run's ECO layout, and
  ``flat-timing-eco``, ``clock-insertion-eco`` and ``ir-sum-eco``, which
  found no ECO top sign-off to read.

The ECO top of this run
-----------------------

The run's ECO top (``eco-slice`` passed its own steps) was not what the
ECO stage aims at. On the new base, the cone copier read one input of a new
AND5x1 in the spine (``eco2_cell111``) from ``_024564_``, a net in the south
strip ahead of a bank crossing, since the landing nets behind the crossings
(``cross_*``) were held from the patch. The repair then buffered that net
from the strip's AND3x1 across bank 2 to a new buffer in the spine
(2.9 kOhm, 28 fF). The router's result:

- setup -57.3 ps (TNS -3,286.6 ps), hold +6.9 ps; 154 cells added and 40
  moved, against the goal of at most 150;
- ``wire-slew-eco``: 5 pins over the 320 ps limit in shift mode at SS, worst
  ``rebuffer46736/A`` 466.7 ps, on the flow's extraction.

Its sign-off could only fail, and two top sign-offs at once run this
machine out of memory (release-1.0), so the step was stopped and the ECO
layout mended and signed off apart: run eco-slice-4.

Figures of the base
-------------------

============================== ==================================================
figure                         value
============================== ==================================================
bank, setup and hold           SIGNOFF PASS; figures as release 1.1 (the same
                               layout)
top, setup at SS               +35.0 ps (``setup_slack_ns`` 0.035045)
top, hold                      +7.5 ps (``hold_slack_ns`` 0.007479)
top, slew                      1 pin over 320 ps: ``cross_land6742/A`` 346.0 ps
                               at SS
top, port skew (core_clk)      46.95 ps at SS (at most 58.8)
top, clock slew                47.7 ps at TT (at most 60)
top, routing, LVS, DRC         0 opens of 99,473 signal nets, 0 shorts, 0 rule
                               violations; LVS 0 shorts, 0 opens; DRC clean
top, IR (own drop)             VDD 2.073 %, VSS 2.038 % (at most 2.5 %)
top, cell area, wire length    14,688.7 um2; 2.823 m
top, power                     370.8 mW (estimate, typical-only macro views)
flat timing (make flat-timing) setup +16.3 ps at SS, hold +6.5 ps at FF, func and
                               shift
clock insertion and skew       480.7 ps at SS, skew 99.8 ps over 53,352 sinks
(make clock-insertion)         (top flops 380.9 to 471.8 ps, banks 30.1 ps each)
IR sum (make ir-sum)           VDD 0.343 + 2.073 = 2.415 %, VSS 0.317 + 2.038 =
                               2.355 % (at most 3.0 %)
wire-slew, test-wire-slew      pass: worst 246.7 ps at SS on the flow's
                               extraction; the 200 ps case fails as it must
scan, SLVT, channel, util.     pass (96 top chains, 16 bank chains shift)
============================== ==================================================

Core skew came out at 99.8 ps against the limit of 100 ps (release 1.1:
79.3 ps). The spread is the top's own flops: the earliest,
``g_port[3].u_port.out_opcode[1]`` at 380.9 ps, against bank 3's latest at
480.7 ps. The ECO's new flops join existing leaves, so the ECO revision's
insertion check is its own (eco-slice-4).

Hand-off views of the base were made from this run's databases
(``make handoff-base HANDOFF_base_BUILD= HANDOFF_base_bank_RUN=make-signoff-3
HANDOFF_base_slice_RUN=make-signoff-3``, 41 s): ``runs/handoff-base.rst``.
The sign-off figures it recorded are in ``runs/signoff.csv`` as committed
after this run.
