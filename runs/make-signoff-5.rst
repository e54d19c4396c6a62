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

::

   SIGNOFF FAIL l2s_slice (not signed off): 28 passed; failed: levels; not
   applicable: frozen, antenna, rebuilt, faults, record
           fail l2s_bank: build/signoff-bank/report.json says PASS, but
           changed since: rtl/l2s_mem_port.sv, rtl/l2s_slice.sv

The base top failed the levels group alone: the bank's sign-off report of
make-signoff-4 names every file of ``rtl/`` among its inputs, and commit
242d0f0 changed two top files there. The bank's own layout is unchanged.
Every other group of the top passed, the die area goal among them. The
bank's sign-off was then run again (below), after which the top's run is to
be repeated; that second top run did not fit in this session.

Figures of the base top
-----------------------

======================== ================================================
figure                   value
======================== ================================================
die area                 260,425.3 um2 (at most 260,426): 516.348 x
                         504.36 um
setup, hold              +38.1 ps at SS, +4.8 ps at FF (func and shift)
slew                     worst ``cross_land7014/A`` 283.7 ps at SS, 276.5
                         ps at TT, 272.9 ps at FF; 0 pins over 320 ps
clocks                   port skew 31.2 ps at SS (at most 58.8 ps), clock
                         slew 36.6 ps at TT (at most 60 ps)
IR drop                  2.072% VDD, 2.036% VSS (at most 2.5%)
DRC                      258 rules, 0 violations (531 of 2,652 windows)
LVS                      0 shorts, 0 of 102,949 nets open
routing                  0 of 102,947 signal nets open, 0 rule violations,
                         0 shorts
coverage                 lines 99.7% (1,312 of 1,316), branches 99.8% (537
                         of 538); not reached: the bank's slot release
                         branch (``l2s_bank_resources.sv`` line 125)
mutants                  29 of 30, 16 of 20 caught
power                    370.6 mW (workload, TT; the buffer macros' views
                         are typical only)
cells                    51,380 synthesized, 18,296 registers; 97,833
                         placed
======================== ================================================

The figures were written to ``runs/signoff.csv`` (``--record``).
