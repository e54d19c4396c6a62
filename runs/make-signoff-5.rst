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
``make signoff-bank``,   ``SIGNOFF_RECORD=--record``, after the top's run;
``make signoff-bank-     the ECO top's run was stopped first
eco``
``make ir-sum``,         on the base top's and the bank's runs
``clock-insertion``,
``flat-timing``
======================== =====================================================

The bank's layouts are byte for byte those that make-signoff-4 signed off;
their sign-offs ran again after the top's (Verdicts).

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
bank's sign-offs were then run again on this commit, both with
``--record``:

::

   SIGNOFF PASS l2s_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS l2s_bank_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Their figures in ``runs/signoff.csv`` are make-signoff-4's but one: the ECO
bank's bench figure ``bench_same_line_sectors_per_cycle`` reads 0.601
(make-signoff-4: 0.605), from the slice's RTL under the bank's bench. The
top's run was not repeated after them: it takes some 95 minutes, which the
session no longer had.

The ECO top's sign-off ran side by side with the base top's, with ``-j 4``,
and had passed lock, size, structure, design, crossings and frozen (9 of 9
items) after 100 minutes, with its DRC not yet begun. It was stopped to give
the bank sign-offs the machine, since its levels group would read the ECO
bank's report of make-signoff-4, which the same two files make stale. It is
not judged.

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

Own checks on the sign-off data
-------------------------------

On the base top's sign-off run and the bank's run of this commit:

- ``make ir-sum``: 0.343% + 2.072% = 2.414% VDD, 0.400% + 2.036% = 2.436% VSS
  against 3%; pass.
- ``make clock-insertion``: insertion 456.6 ps at SS over 53,775 sinks
  against 595 ps, skew 84.4 ps against 100 ps (earliest
  ``g_port[3].u_port.first_addr[13]`` at 372.2 ps, latest bank 2's table
  registers at 456.6 ps; each bank 30.3 ps); pass.
- ``make flat-timing``: setup +21.3 ps at SS and hold +5.2 ps at FF in the
  functional mode, +738.3 ps and +5.2 ps in the shift mode, 0 unlinked and
  0 unannotated; pass.

The ECO revision's forms of these checks follow its top's sign-off and did
not run.

The ECO top's sign-off, again
-----------------------------

On commit a21f9ed, with both banks' sign-offs of that commit standing,
``SIGNOFF_RECORD=--record make signoff-slice-eco`` ran alone on the
machine with ``-j 6`` from 14:53 to 16:20 UTC on 2026-12-26 (5,129 s). The
ECO layouts were those of the steps above; every stage kept its inputs.

::

   SIGNOFF PASS l2s_slice_eco: 30 passed; not applicable: antenna,
   rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``: setup +37.7 ps, hold
+5.0 ps, 108 cells changed, 51,386 synthesized cells, cell area
15,044 um2, 84,088 timed endpoints, power 374.1 mW.
