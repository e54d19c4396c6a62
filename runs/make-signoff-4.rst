make-signoff-4: both revisions of the mended RTL, judged with --record
======================================================================

The run rebuilt both levels of both revisions of the RTL that mends the
three memory-side faults (commits 57d6ff4 and 0c2d83c), in a fresh clone
with its own empty ``build/`` folder beside the specification's lock, and
recorded each configuration's figures in ``runs/signoff.csv``
(``SIGNOFF_RECORD=--record``). It took five attempts, each started from the
build of the one before, since the stages are redone only when their inputs
change:

=========== ======== ============================================================
attempt     commit   end
=========== ======== ============================================================
1, 01:48    a29f0db  ``make signoff``: the top's global route stopped on
                     GRT-0116 in the north-east corner (slice-place-20); the
                     ECO bank's design check failed on 14 bench runs, at most
                     12 (the memory-side tests were then merged into one run)
2, 02:38    e95307f  ``make signoff``: both banks SIGNOFF PASS (recorded); the
                     ECO stage of the routed top stopped on a crossing whose
                     landing buffer the tree stage had put across bank 2
                     (slice-place-20, south strip)
3, 03:24    470c88b  the steps of ``make signoff`` but the two bank sign-offs,
                     whose inputs the later commits do not change; stopped by
                     hand after a trial of its layout read four crossing
                     landing pins over the slew limit
4, 03:55    cd4d4bc  as 3; stopped by hand after a trial read two pins over
5, 04:16    9193f17  as 3, then ``make eco-slice`` and the ECO top's own checks
                     again on c9ae490, whose scan splice mends the ECO top's
                     equivalence
=========== ======== ============================================================

Attempt 5 is this record's layout. Its commit differs from c9ae490 only in
``flow/eco_route.tcl`` and documents; the ECO top was laid out again with
c9ae490's script before its sign-off.

Verdicts
--------

::

   SIGNOFF PASS l2s_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS l2s_bank_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   SIGNOFF FAIL l2s_slice (not signed off): 28 passed; failed: goals; not
   applicable: frozen, antenna, rebuilt, faults, record
           fail die_area_um2: 2.6154e+05 (at most 2.6043e+05)

The bank runs are attempt 2's (commit e95307f), on the layouts that the
later attempts kept. The top fails the die area goal of the specification's
limits, which freeze its outline at 516.348 x 504.36 um: the south strip of
7.56 um (commit 470c88b) makes the die 506.52 um tall. Every other group of
the top passed. The ECO top's sign-off (``signoff-slice-eco``) started after
the base top's and had not ended when this record was written; it keeps the
base outline and so cannot pass the same goal.

Figures
-------

======================== ================================================
figure                   value
======================== ================================================
bank setup, hold         +112.0 ps at SS, +7.5 ps at FF
ECO bank setup, hold     +67.0 ps, +7.5 ps; 241 cells added and moved
top setup, hold          +13.1 ps at SS, +3.7 ps at FF (func and shift)
top slew                 worst ``cross_land6930/A`` 288.2 ps at SS, 280.7
                         ps at TT, 277.1 ps at FF; 0 pins over
top clock                port skew 34.5 ps at SS, clock slew 37.0 ps at TT
top DRC, LVS, routing    258 rules clean; 0 shorts, 0 of 103,942 nets
                         open; 0 of 103,940 signal nets open, 0 rule
                         violations
top IR                   2.076% VDD, 2.037% VSS (at most 2.5%)
bench, coverage,         14 of 14 bench items; lines 99.7%, branches 99.8%;
mutants (top)            29 of 30 and 16 of 20 caught
power                    bank 69.2 mW, top 370.6 mW (workload, TT)
top cells                51,120 synthesized, 18,248 flops; 107,453 placed
                         with taps
ECO top                  105 cells added, 0 moved; proven equal to the
                         patched RTL after c9ae490's splice
======================== ================================================

Own checks
----------

Passed on the base: xcheck, scan shift (16 bank and 96 top chains), SLVT
(bank 0.67%, slice 2.69% of 250,646 cells), channel gap 4.644 um, bank
utilization 46.39%, wire slew (worst 246.8 ps at SS on the flow's
extraction) and its bad-input test. Passed on the ECO revision: equivalence
of both routed ECO netlists, supply comparison of both levels, scan shift,
SLVT, channel gap, utilization and wire slew. ``make clock-insertion`` on the base:
insertion 450.0 ps at SS over 53,727 sinks, skew 86.7 ps (top flops 371.4 to
440.1 ps, each bank 30.3 ps). ``make ir-sum``: 2.419% VDD, 2.437% VSS of the
3% limit. ``make flat-timing`` on the base: setup
+21.5 ps at SS and hold +3.7 ps at FF in both modes, 0 unlinked and 0
unannotated. The ECO revision's flat timing, insertion and IR sum follow its
sign-off run and had not ended when this record was written.

The ECO top's equivalence check first failed (``NOT-EQUIVALENT``, the designs
differ at ``u_bank3.rsp_buf_ready`` in frame 20). The base top's routed
netlist was proven equal to its RTL by the same job, and the ECO netlist
showed the cause: the scan splice had moved the input of a repair buffer
(``rebuffer23257``) that drove both the scan hop behind
``g_arrival[3].u_buf_arrival.count[1]`` and that register's functional
loads. Commit c9ae490 splices behind the last cell that feeds only the
hop; the ECO top was laid out again with it and proven equal.
