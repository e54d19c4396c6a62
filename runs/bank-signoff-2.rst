bank-signoff-2: whole sign-off of the rebuilt bank
==================================================

The routed bank of bank-route-2 was signed off with ``signoff run
signoff/l2s_bank.toml --out build/signoff-bank2 -j 8``, run from a clean
export of the committed files. It took 21 minutes.

::

   SIGNOFF FAIL l2s_bank (not signed off): 26 passed; failed: ir, record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

The bench, coverage, mutants, gate simulations and power ran this time, now
that the configuration has the model of the top's buffer macro, and all
passed. The scan enable tree meets the slew limit.

================================== ===================== =====================
figure                             bank-signoff-1        bank-signoff-2
================================== ===================== =====================
setup slack at SS (ns)             0.106                 0.080
hold slack (ns)                    0.007                 0.008
pins over the SS slew limit        27                    0
workload power (mW)                not run               69.0
IR drop, VDD / VSS                 not run               0.97% / 0.92%
cell area (um2)                    5,933.1               5,846.9
failed checks                      8                     2 (ir, record)
================================== ===================== =====================

Failures
--------

**ir.** The static drop misses the bank's share of 0.5% on both rails:

::

   fail drop/VDD: 0.97114 % (at most 0.5), 6.8 mV at u_state.u_macro (146.038, 26.88)
   fail drop/VSS: 0.92371 % (at most 0.5), 6.47 mV at u_state.u_macro (146.038, 26.88)

Only the state macro's supply terminal misses. The next worst point on VDD
is 2.24 mV (0.32%), at the clock buffers by the data macros' pins on the
north edge. The straps therefore carry the bank's 69 mW within the limit,
and the miss lies in how the state macro, with its assumed 1.5 mW, is tied
to the grid. The next step is to find which straps and vias reach that
macro's supply pins in the grid stage, and to add connections there. This
is not yet done, and the row stands in signoff/pending.

**record.** ``runs/signoff.csv`` has no row for the bank. It is written with
``--record`` once the IR drop passes, and stands in signoff/pending until
then.

Notes
-----

Three mutants survived within the mutants check's bar: one in the replay
buffer's retry mask and two in the writeback slot credit of
``l2s_bank_resources``. Paths through the macros are estimates, because
their timing views are typical only.
