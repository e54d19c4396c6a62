slice-route-7: the crossings' launch buffers put under their runs on the routed top
===================================================================================

make-signoff-3 left the top with one landing pin of a bank crossing over the
320 ps slew limit on the sign-off's extraction, ``cross_land6742/A`` at
346.0 ps at SS (338.5 ps at TT, 335.0 ps at FF, in both modes). Its wire,
``cross_wire6712``, runs over bank 2 on M7 at x = 255.44 um, above its
landing buffer in the south strip, while its launch buffer stood in the
spine at x = 221.18 um: the wire stepped 34 um east through M5 and M6
before it reached its run, 0.98 kOhm ahead of the run's 57.5 fF
(slice-route-6). The repair stage holds only the north crossings' buffers
over their tracks; holding the south ones' at that stage overflowed the
south strip (trial V-a) or, for the spine-side buffers alone, ended in
crossing wires touching other nets' metal (trial V-d).

This run moves the launch buffers on the routed layout instead, as a step
of the ECO stage of the routed database (``flow/14_fix.tcl``), so that only
the few crossings that need it are touched and the rest keep their routes.

Where the launch buffers stood
------------------------------

Read from make-signoff-3's routed DEF (``14_route.def``) with
``flow/crossing_detours.py``, which takes each crossing's longest straight
segment on M2 to M7 as its run (3,931 runs on M7 over a bank, 49 on M3 or
M5 in the channel between the south banks), against the launch buffer's
output pin:

* the north crossings' launch buffers, held over their tracks since
  slice-route-6, lie within 9.1 um of their runs (cell origin against run);
* of the south crossings, 24 launch buffers have their output pin
  more than 20 um off the run, the largest 40.2 um (``cross_launch7071``).

The judge Elmore delay (launch pin to landing pin on the sign-off's own
SPEF, computed outside the repository as in slice-route-5 and -6) put
``cross_wire6712`` at 144.7 ps, 15 ps above any other crossing; the next,
``cross_wire10966`` at 129.5 ps, had its launch buffer 5.1 um off. Many
crossings with a large offset have small judge Elmore delays
(``cross_wire3696``, 37 um off, 79.2 ps): the offset costs most where the
wire's own capacitance is large, as for ``cross_wire6712`` with a long
neighbouring crossing on each side.

The step
--------

The routed layout's ECO stage first lists the runs, then, for each crossing
whose launch buffer is more than ``crossing_detour_um`` = 20 um off its run
(``flow/l2s_slice_backend.json``; at 20 um the steps are about 0.6 kOhm,
30 ps of Elmore delay ahead of a crossing's 50 fF), puts the buffer under
its run in its own row, legalizes, takes the wires off the nets of every
cell that moved and routes them again, global routes incrementally and the
crossings still routed first. The ECO stage's marker, slew and setup
rounds follow as before.

Two attempts, both on a copy of make-signoff-3's build from its routed
database (``14_route.odb``), 8 router threads:

.. list-table::
   :header-rows: 1

   * - attempt
     - legalization
     - cells moved / nets routed again
     - result
   * - S0
     - every cell free
     - 413 / 749
     - stopped after 5 minutes of detailed routing: 2,037 shorts on M7,
       each between two crossings on one track over a bank (six pairs),
       unchanged over its last four rounds. Legalization had shifted other
       crossings' buffers, and their wires, routed again together, took each
       other's tracks.
   * - S1
     - only plain logic free (no flop, clock gate, clock tree cell,
       crossing buffer or fixed cell; 21,819 cells held)
     - 394 / 708
     - the step's route ended with 0 markers (704 shorts on two pairs of
       crossings at its fifth round, mended in its later rounds); the ECO
       stage's slew round then found the same 10 pins over and added the
       same 137 repeaters as in make-signoff-3; setup +28.5 ps on the
       flow's extraction, routed setup +28.4 ps and hold +7.5 ps after the
       finishing stage (make-signoff-3: the same).

S1 is taken into the flow. Its 24 buffers moved from 20.5 to 40.2 um, and
legalization left each output pin within 1.4 um of its run but one
(``cross_launch3913``, 3.4 um). ``cross_wire6712``'s launch buffer now stands
at x = 254.54 um, under a run that the router put at 256.02 um.

Sign-off on S1
--------------

``signoff run signoff/l2s_slice.toml --only electrical,slack`` on S1's
layout (the trial's ``build/so-S1``), with make-signoff-3's pending rows
still in place:

::

   FAIL  electrical   13 of 14 items passed, 474 s
           fail pending/*: nothing fails under the pending row l2s_slice:electrical: remove the row
   PASS  slack        42 of 42 items passed, 475 s
   figures: period_ns=1.176 setup_slack_ns=0.036071 hold_slack_ns=0.007479

and again with the rows removed (``build/so-S2``,
``--only electrical``): ``PASS  electrical  13 of 13 items passed``.

=========================================== ================== ==================
figure (sign-off's extraction)              make-signoff-3     S1
=========================================== ================== ==================
pins over 320 ps, SS / TT / FF, both modes  1 / 1 / 1          0 / 0 / 0
worst landing pin, SS                       346.0 ps           289.9 ps
                                            (cross_land6742/A) (cross_land3704/A)
worst landing pin, TT / FF                  338.5 / 335.0 ps   282.5 / 278.9 ps
judge Elmore delay, cross_wire6712          144.7 ps           103.1 ps
largest judge Elmore delay                  144.7 ps           119.5 ps
crossings at 120 ps or more                 2                  0
setup / hold slack                          +35.0 / +7.5 ps    +36.1 / +7.5 ps
=========================================== ================== ==================

The clock tree was held through the step (no clock tree cell, flop or clock
gate moved, no clock net routed again), so insertion and skew stay as in
make-signoff-3; the whole ``make signoff`` from a clean checkout of the
commit measured them again (release-1.2: insertion 480.7 ps, skew 99.8 ps).

Outcome
-------

* ``flow/14_fix.tcl`` gains the step, ``flow/crossing_detours.py`` reads
  the runs, and the level's backend settings give the 20 um limit; the
  bank has no crossings and its ECO stage's output is unchanged byte for
  byte.
* ``signoff/pending`` loses the rows ``l2s_slice:electrical`` and
  ``l2s_slice_eco:electrical``.
* Not done here: the step moves only launch buffers. A landing buffer far
  off its run puts its steps behind the run, where they drive only the
  landing pin; 9 south landing buffers stand more than 20 um off theirs.
