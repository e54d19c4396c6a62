make-signoff-5: both tops of the RTL of 242d0f0 in the frozen outline, judged with --record
=============================================================================================

The run laid out the top of both revisions again for the RTL of commit
242d0f0 (the memory-side port's probe hold by request) in the outline frozen
at RTL freeze, and judged both tops with ``signoff run --record``. It ran the
steps of ``make signoff`` by hand in the checkout's own build, one after the
other as each trial of slice-place-21 settled, on commit 8cfa31a's flow:

======================== =====================================================
step                     what ran
======================== =====================================================
``make synth-bank``,     the bank's netlist came out as make-signoff-4's, and
``make synth-slice``     every bank stage after it kept its DEF byte for byte
``make gds-slice``       slice-place-21's last trial, its ECO stage again on
                         8cfa31a
``make signoff-slice``   ``SIGNOFF_RECORD=--record``, ``-j 6``
``make eco-slice``       the ECO top on that base
``make signoff-slice-    ``SIGNOFF_RECORD=--record``, ``-j 4``, side by side
eco``                    with the base top's sign-off, with a watch that would
                         stop it if free memory fell under 5 GB
own checks               scan, SLVT, channel and wire slew of both tops;
                         equivalence and supply comparison of the ECO top
======================== =====================================================

The two bank sign-offs did not run again: the bank's layouts are byte for
byte those that make-signoff-4 signed off (SIGNOFF PASS ``l2s_bank``, 28
passed; ``l2s_bank_eco``, 29 passed).

Layout
------

======================== ================================================
figure                   value
======================== ================================================
die                      516.348 x 504.36 um (260,425.3 um2)
top routed               0 markers, 0 wiring faults; setup +15.4 ps, hold
                         +7.8 ps on the flow's extraction
ECO top                  108 cells added, 0 moved; setup +15.4 ps, hold
                         +7.9 ps
======================== ================================================

Own checks
----------

Passed on the base top: scan shift through 96 chains, SLVT 2.22% of 249,661
cells (slice 4.61%, bank 0.67%), channel gap 4.644 um, wire slew on the
flow's extraction (worst ``cross_launch11697/A`` 238.5 ps at SS in the shift
mode). Passed on the ECO top: equivalence of the routed ECO netlist with the
patched RTL, supply wiring as in the base (124,828 VDD and 125,329 VSS wires
and vias), scan shift through 96 chains, SLVT 2.30%, channel gap 4.644 um.

Verdicts
--------

The two sign-off runs had not ended when this record was first committed.
